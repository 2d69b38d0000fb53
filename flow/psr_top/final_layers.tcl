# M8 and M9 resistance
# The platform gives the mesh layers no resistance, and the final report's
# drop analysis stops on them (PSM-0021). We use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

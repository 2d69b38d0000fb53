# psr_top routing

# Antennas
# The platform's technology LEF has no antenna rules and no diode cell, so
# there is nothing to repair, and we skip both repair loops. The router's own
# check still runs at the end of detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Global routing
# The repair on global route parasitics left 28 pins up to 76 ps over the
# 320 ps slew limit once the wires were extracted, so the repairs keep a
# margin.
export SLEW_MARGIN = 25
export PRE_GLOBAL_ROUTE_TCL = flow/psr_top/route_layers.tcl

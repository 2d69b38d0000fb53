# psr_top after detailed placement: setup repair and supplies

# Setup repair
# The stock flow repairs timing only after the clock tree. The reset and the
# configuration nets run the length of the band, and at their synthesized
# sizes they miss setup at placement, so we repair setup once here on
# placement parasitics and legalize again.
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the placed cells
# Buffers added since the floorplan still need the grid's connection rules.
source flow/lib/power.tcl
global_connect
check_supplies {VDD VSS}

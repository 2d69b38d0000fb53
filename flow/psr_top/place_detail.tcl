# psr_top supplies of the placed cells
# Buffers added since the floorplan still need the grid's connection rules.
source flow/lib/power.tcl
global_connect
check_supplies {VDD VSS}

# psr_lane supply check
source flow/lib/power.tcl
check_supplies {VDD VSS} floorplan

# psr_lane floorplan

# Outline
# The core edges sit on both the 0.27 um row grid and the 0.048 um M4 track
# grid, so SRAMs flush with the north and south edges keep their pins on track.
export DIE_AREA = 0 0 225.396 103.68
export CORE_AREA = 2.16 2.16 223.236 101.52

# Macros, pins and scan flops
export MACRO_PLACEMENT_TCL = flow/psr_lane/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = flow/psr_lane/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = flow/psr_lane/floorplan_scan.tcl
export POST_MACRO_PLACE_TCL = flow/psr_lane/floorplan_check_macros.tcl

# Power grid
export PDN_TCL = flow/psr_lane/floorplan_pdn.tcl
export POST_PDN_TCL = flow/psr_lane/floorplan_check_supply.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

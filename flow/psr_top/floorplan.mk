# psr_top floorplan

# Outline
# The core is derived from the lane's abstract: four lanes in a row with plain
# channels between them, a strip of rows above them for the lookup port
# buffers, and the band below them for the neighbor tables, the translate
# stages and the configuration unit.
export BAND_HEIGHT = 46
export STRIP_HEIGHT = 5
export CHANNEL_WIDTH = 10
export END_WIDTH = 6
export PRE_FLOORPLAN_TCL = flow/psr_top/floorplan_outline.tcl

# Macros, pins and scan flops
export MACRO_PLACEMENT_TCL = flow/psr_top/floorplan_macros.tcl
export POST_MACRO_PLACE_TCL = flow/psr_top/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = flow/psr_top/floorplan_scan.tcl
# Rows stop 6.48 um short of every macro in x, which leaves the channels and
# the ends beside the lanes without rows.
export MACRO_ROWS_HALO_X = 6.48
export MACRO_ROWS_HALO_Y = 1.08
# Revision B routes two result buses to the east edge through the band's
# east end.
export EAST_RESERVE_WIDTH = 40

# Power grid
export PDN_TCL = flow/psr_top/floorplan_pdn.tcl
export POST_PDN_TCL = flow/psr_top/floorplan_bumps.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# psr_lane placement

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/psr_lane/place_scan.tcl
export POST_DETAIL_PLACE_TCL = flow/psr_lane/place_check_supply.tcl

# psr_top placement

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/psr_top/place_global.tcl
export POST_DETAIL_PLACE_TCL = flow/psr_top/place_detail.tcl

# psr_lane routing

# Antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The platform has no antenna rules, and each check after the detailed router
# took about 12 minutes here, so we keep only the final one.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/psr_lane/route_layers.tcl

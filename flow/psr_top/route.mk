# psr_top routing

# Antennas
# The platform's technology LEF has no antenna rules and no diode cell, so
# there is nothing to repair, and we skip both repair loops. The router's own
# check still runs at the end of detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Global routing
# route_layers.tcl also sets the slew margin of the repair on global route
# parasitics.
export PRE_GLOBAL_ROUTE_TCL = flow/psr_top/route_layers.tcl

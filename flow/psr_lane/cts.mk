# psr_lane clock tree and the repair after it

# Tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/psr_lane/cts_detach.tcl

# Repair on the built tree
# The stock repair inside the tree step would time the ports against an ideal
# clock, so we skip it and repair in our own hook once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/psr_lane/cts_repair.tcl
export LANE_SDC = constraints/psr_lane.func.sdc
export CLOCK_WIRE_LAYER = M5
export SETUP_SLACK_MARGIN = 10
# Flat timing at the top reads hold inside the lane 4 to 6 ps worse than the
# lane alone, so we repair to 15 ps and keep that much in hand.
export HOLD_SLACK_MARGIN = 15

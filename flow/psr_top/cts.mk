# psr_top clock tree and the repair after it

# Tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/psr_top/cts_detach.tcl

# Lane clocks
# Each lane clock pin gets a chain of buffers from the port, with a buffer at
# most LANE_CHAIN_HOP um from the next. rules.mk gives the lane's own
# insertion delay, against which the chains and the register tree are padded.
export LANE_CHAIN_HOP = 90

# Repair on the built tree
# The stock repair inside the tree step would time the ports against an ideal
# clock, so we skip it and repair in our own hook once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/psr_top/cts_repair.tcl
export TOP_SDC = constraints/psr_top.func.sdc
export CLOCK_WIRE_LAYER = M5
export SETUP_SLACK_MARGIN = 10
# The first routed top missed hold by 2.4 ps on one scan input at FF after a
# repair to 10 ps, so we repair to 15 ps, as the lane does.
export HOLD_SLACK_MARGIN = 15

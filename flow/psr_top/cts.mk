# psr_top clock tree and the repair after it

# Tree
# The trunk from the clock port down to the nodes where the lane branches
# leave it is the one path that both levels' registers share, and it is
# built from the SLVT buffer (TRUNK_SHARED_BUF). Each level's own part below
# those nodes stays LVT: the lane's tree inside its clock pin, and at the top
# the lane branch buffers, the trunk's lower levels, taps, the tree builder's
# trees and the padding (CTS_BUF_LIST). The two branches then scale alike
# between SS and FF, so a balance made at SS holds at FF. With LVT
# throughout, release 1.2's first top came to about 597 ps of flat insertion
# at SS by probe (runs/psr_top_12.rst). The Vt is chosen here, in the tree
# step; no ECO round edits a clock cell's Vt.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export TRUNK_SHARED_BUF = BUFx12_ASAP7_75t_SL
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

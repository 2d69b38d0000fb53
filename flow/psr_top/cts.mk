# psr_top clock tree and the repair after it

# Tree
# The top's tree, trunk, lane chains and padding use the SLVT buffer. With
# the LVT one, the lanes' clock pins came about 750 ps after the port at SS
# and the flat insertion of release 1.2's first top was about 597 ps, over
# the specification's 595 ps. Swapping that top's clock buffers and gates to
# SLVT in memory moved the lanes' pins 96 ps earlier and its registers 78 ps
# (scripts/probes/clock_vt.tcl, runs/psr_top_12.rst), for 0.6 mW more at SS
# without activity. The same swap inside a lane gained 41 ps for 0.7 mW a
# lane, four times over, so the lane keeps LVT. The Vt is chosen here, in the
# tree step, and no ECO round edits a clock cell's Vt.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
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

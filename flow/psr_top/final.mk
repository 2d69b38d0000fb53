# psr_top final database and GDS

# Merged GDS
# The lanes' layout comes from the lane's own GDS. The kit ships no layout for
# the fakeram SRAMs, and the platform lets them stay empty cells.
LANE_GDS ?= build/psr_lane/results/asap7/psr_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = flow/psr_top/final_layers.tcl

# psr_top setup and synthesis

export DESIGN_NAME = psr_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/psr_top.func.sdc

# Lane and SRAM views
# psr_lane is a hardened block, and its Liberty also makes it a black box in
# synthesis. flow/psr_top/rules.mk chooses the folder of its views.
LANE_VIEWS ?= build/psr_top/lane_views/base
export LANE_LEF = $(LANE_VIEWS)/psr_lane.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LANE_VIEWS)/psr_lane_slow.lib

# Flops and clock buffers take the first Vt named
export ASAP7_USE_VT = LVT SLVT

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LANE_VIEWS)/psr_lane_fast.lib

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS, so we leave
# adders to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

include flow/psr_top/floorplan.mk
include flow/psr_top/place.mk
include flow/psr_top/cts.mk
include flow/psr_top/route.mk
include flow/psr_top/final.mk

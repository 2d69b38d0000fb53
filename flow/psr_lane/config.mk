# psr_lane setup and synthesis

export DESIGN_NAME = psr_lane
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/psr_lane.func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Flops and clock buffers take the first Vt named
export ASAP7_USE_VT = LVT SLVT

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS, so we leave
# adders to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

include flow/psr_lane/floorplan.mk
include flow/psr_lane/place.mk
include flow/psr_lane/cts.mk
include flow/psr_lane/route.mk

# psr_top make rules, included by the root Makefile

# Lane views
# The top reads the lane as a hardened block. LANE_SOURCE=routed takes the
# hand-off views that the lane's backend writes from its routed database.
# The default writes an abstract and a timing view a corner from the lane's
# placed database instead, so that the top can run before the lane is routed,
# and every top figure that rests on those views is an estimate. Set it here
# or in the environment: on make's command line it would enter the stamp of
# every stage of both levels.
LANE_SOURCE ?= placed
LANE_VARIANT ?= base

ifeq ($(LANE_SOURCE),routed)
export LANE_VIEWS := $(BUILD)/psr_lane/views/$(LANE_VARIANT)
export LANE_GDS := $(BUILD)/psr_lane/results/asap7/psr_lane/$(LANE_VARIANT)/6_final.gds
psr_top_lane_views := $(addprefix $(LANE_VIEWS)/psr_lane,.lef .v .sdc \
  $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

# Lane insertion delay, measured on the lane's netlist and parasitics
export LANE_LATENCY_FILE := $(BUILD)/psr_top/lane_latency/$(LANE_VARIANT).tcl
$(LANE_LATENCY_FILE): $(psr_top_lane_views) flow/psr_top/lane_latency.tcl
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/psr_lane/config.mk WORK_HOME=$(BUILD)/psr_top/lane_latency \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(LANE_VARIANT) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" run RUN_SCRIPT=flow/psr_top/lane_latency.tcl \
	  LATENCY_FILE=$@ RUN_LOG_NAME_STEM=lane_latency
else
psr_top_lane_database := $(BUILD)/psr_lane/results/asap7/psr_lane/$(LANE_VARIANT)/3_place.odb
export LANE_VIEWS := $(BUILD)/psr_top/lane_views/$(LANE_VARIANT)
psr_top_lane_views := $(LANE_VIEWS)/psr_lane.lef \
  $(foreach corner,slow typical fast,$(LANE_VIEWS)/psr_lane_$(corner).lib)

lane_views = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/psr_lane/config.mk WORK_HOME=$(BUILD)/psr_top/lane_views \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(LANE_VARIANT) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" run RUN_SCRIPT=flow/psr_top/lane_views.tcl \
  LANE_DATABASE=$(psr_top_lane_database) VIEWS_DIR=$(LANE_VIEWS) \
  VIEW_CORNER=$(1) RUN_LOG_NAME_STEM=lane_views_$(1)

$(psr_top_lane_views) &: $(psr_top_lane_database) flow/psr_top/lane_views.tcl constraints/psr_lane.func.sdc
	$(call lane_views,slow)
	$(call lane_views,typical)
	$(call lane_views,fast)

# A lane placed but not routed has no clock tree, so its insertion delay is
# taken from the lane's first routed hand-off views (SS and FF means).
export LANE_INSERTION_PS := slow 204.3 fast 124.8
export LANE_GDS := $(BUILD)/psr_lane/results/asap7/psr_lane/$(LANE_VARIANT)/6_final.gds
endif

.PHONY: psr_top-lane-views
psr_top-lane-views: $(psr_top_lane_views)

# Stages
psr_top_synth_inputs = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv constraints/psr_top.*)) \
  $(psr_top_lane_views)
psr_top_floorplan_inputs = flow/psr_top/floorplan.mk $(sort $(wildcard flow/psr_top/floorplan_*.tcl))
psr_top_place_inputs = flow/psr_top/place.mk $(sort $(wildcard flow/psr_top/place_*.tcl))
$(eval $(call level,psr_top))
$(psr_top_stamps)/synth: $(psr_top_lane_views)

# Stages after placement
psr_top_cts_inputs = flow/psr_top/cts.mk $(sort $(wildcard flow/psr_top/cts_*.tcl)) $(LANE_LATENCY_FILE)
psr_top_route_inputs = flow/psr_top/route.mk $(sort $(wildcard flow/psr_top/route_*.tcl))
psr_top_final_inputs = flow/psr_top/final.mk $(sort $(wildcard flow/psr_top/final_*.tcl)) $(LANE_GDS)
psr_top_eco_edits = flow/psr_top/eco_lane_hold.tcl
psr_top_eco_second_edits = flow/psr_top/eco_lane_hold.tcl
# The rounds read the top's constraints again on the routed database, as
# sign-off does, rather than the SDC written at the start of the flow: the
# port budgets count from the register whose clock arrival lies nearest the
# mean (at_mean_arrival), and on the routed tree that is another register.
# With the written SDC's reference, 48 lookup paths into the lanes lay below
# the repair's margin, unseen, where sign-off's reference puts them
# (runs/translate_force.rst).
psr_top_eco_settings = ECO_SDC=constraints/psr_top.func.sdc
$(eval $(call backend,psr_top))
$(psr_top_stamps)/cts: $(LANE_LATENCY_FILE)
$(psr_top_stamps)/final: $(LANE_GDS)

# Bump feed points for sign-off, written from the floorplan and committed
flow/psr_top/power_sources.toml: $(psr_top_results)/2_floorplan.odb flow/psr_top/bump_sources.tcl
	$(call orfs,psr_top,run RUN_SCRIPT=flow/psr_top/bump_sources.tcl \
	  RUN_LOG_NAME_STEM=2_bump_sources SOURCES_FILE=$@)

.PHONY: psr_top-bumps
psr_top-bumps: flow/psr_top/power_sources.toml

# Navarrete-PSR implementation flow

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
BUILD := build

# Cells the flow must not pick
# The platform sets this list itself and overwrites any value from a design
# configuration, so we pass the whole list on the ORFS command line. DFFHQx4
# is added because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

all: psr_lane-place

help:
	@echo "make all                  every level through placement"
	@echo "make psr_lane-synth       synthesis of the lane (1_synth.odb)"
	@echo "make psr_lane-floorplan   outline, macros, pins, scan flops, taps and grid (2_floorplan.odb)"
	@echo "make psr_lane-place       placement, scan chains and the placed timing report (3_place.odb)"
	@echo "make psr_lane-image       picture of the placed lane"
	@echo "make psr_lane-cts         clock tree and timing repair on it (4_cts.odb)"
	@echo "make psr_lane-route       global route, detailed route and filler cells (5_route.odb)"
	@echo "make psr_top-eco          ECO round on the routed top: its edits, placed and routed (6_1_fill.odb)"
	@echo "make psr_top-eco-null     the ECO round with no edits, which must leave every wire as it was"
	@echo "make psr_lane-final       final database and GDS (6_final.odb, 6_final.gds)"
	@echo "make psr_lane-views       LEF, Liberty a corner, netlist, SPEF and SDC for the top"
	@echo "make psr_lane-signoff     sign-off of the lane, into build/signoff/psr_lane"
	@echo "make psr_lane-routed-image picture of the routed lane"
	@echo "make psr_lane-revb        revision B of the lane, by ECO on its routed revision A database"
	@echo "make psr_top-revb         revision B of the top, on the lane's revision B views"
	@echo "make handoff              GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision"
	@echo "make signoff              both revisions of both levels built, signed off and checked"
	@echo "make ci                   the lane through placement, with every flow check"
	@echo "make clean-psr_lane       remove the lane's build folder"
	@echo "FLOW_VARIANT=NAME keeps a trial apart; any VAR=VALUE on the command line reaches ORFS and its stamps."

# orfs LEVEL, TARGETS: ORFS on one level, from the checkout's root
# ORFS always runs with one job slot. Under a parallel make (make -j2 ci) it
# would run its rule for 1_2_yosys.v and 1_2_yosys.sdc, which are two targets
# of one recipe, twice side by side: both Yosys runs wrote mem.json, and one
# read it empty and stopped the landing checks. Each ORFS stage threads by
# NUM_CORES.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(2)

# A stage runs again when the content of its inputs or of the command-line
# settings changes. The thread counts and the sign-off run's settings build
# nothing, so they stay out. Each stamp holds a hash and is rewritten only
# then, so make's date comparison follows content. A stamp also hashes the
# stamp of the stage before it.
stamp_settings = $(filter-out NUM_CORES=% SIGNOFF_CORES=% SIGNOFF_OPTIONS=% CHECK_JOBS=%,$(MAKEOVERRIDES))
stamp = scripts/stamp.sh $(1) "$(stamp_settings) $(DONT_USE_CELLS)" $(2)

# check_constraints LEVEL, STAGE: the SDC of every mode against a stage's database
modes = func shift
check_constraints = $(foreach mode,$(modes),$(call orfs,$(1),run RUN_SCRIPT=flow/lib/check_constraints.tcl \
  RUN_LOG_NAME_STEM=$(2)_constraints_$(mode) CHECK_DATABASE=$(2).odb CHECK_MODE=$(mode)) &&) true

# level LEVEL: synthesis, floorplan and placement of one level
# The level's Makefile fragment may set LEVEL_synth_inputs,
# LEVEL_floorplan_inputs and LEVEL_place_inputs before calling it.
define level
$(1)_results := $(BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
$(1)_reports := $(BUILD)/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)
$(1)_stamps := $(BUILD)/$(1)/stamps/$(FLOW_VARIANT)
$(1)_lib := $(filter-out flow/lib/check_% flow/lib/report_% flow/lib/save_% $(backend_lib),$(wildcard flow/lib/*.tcl))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-image clean-$(1)
$(1)-synth: $$($(1)_results)/1_synth.odb
$(1)-floorplan: $$($(1)_results)/2_floorplan.odb
$(1)-place: $$($(1)_results)/3_place.odb $$($(1)_reports)/3_placed.rpt

$$($(1)_stamps)/synth: FORCE
	@$$(call stamp,$$@,flow/$(1)/config.mk $$($(1)_synth_inputs))

$$($(1)_stamps)/floorplan: $$($(1)_stamps)/synth FORCE
	@$$(call stamp,$$@,$$< $$($(1)_lib) $$($(1)_floorplan_inputs))

$$($(1)_stamps)/place: $$($(1)_stamps)/floorplan FORCE
	@$$(call stamp,$$@,$$< $$($(1)_lib) $$($(1)_place_inputs))

$$($(1)_results)/1_synth.odb: $$($(1)_stamps)/synth
	$$(call orfs,$(1),clean_synth synth)
	$$(call check_constraints,$(1),1_synth)

$$($(1)_results)/2_floorplan.odb: $$($(1)_stamps)/floorplan $$($(1)_results)/1_synth.odb
	$$(call orfs,$(1),do-floorplan)

$$($(1)_results)/3_place.odb: $$($(1)_stamps)/place $$($(1)_results)/2_floorplan.odb
	$$(call orfs,$(1),do-place)
	$$(call check_constraints,$(1),3_place)

$$($(1)_reports)/3_placed.rpt: $$($(1)_results)/3_place.odb flow/lib/report_placed.tcl
	$$(call orfs,$(1),run RUN_SCRIPT=flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_report)

$(1)-image: $$($(1)_results)/3_place.odb
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1),run RUN_SCRIPT=flow/lib/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_placed_image IMAGE_FILE=runs/$(1)_placed.png)
	magick runs/$(1)_placed.png -colors 8 runs/$(1)_placed.png

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# Library scripts of the stages after placement, kept out of the earlier stamps
backend_lib = flow/lib/clock_% flow/lib/write_%

# eco_round LEVEL, VARIANT, EDITS, SETTINGS: an ECO round on the variant's
# 5_route.odb, which writes 6_1_fill.odb and its SDC unless SETTINGS name
# another ECO_OUTPUT
eco_scripts = flow/eco/eco_round.tcl flow/eco/eco_procs.tcl flow/eco/eco_check.tcl flow/eco/eco_retry.tcl \
  flow/eco/eco_vt_swaps.tcl
eco_round = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(2) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" run RUN_SCRIPT=flow/eco/eco_round.tcl \
  RUN_LOG_NAME_STEM=6_0_eco ECO_DATABASE=5_route.odb ECO_DATABASE_SDC=5_route.sdc \
  ECO_EDITS="$(3)" $(4)

# eco_second RESULTS, ROUND: a second round on the first round's routed
# result, for a level whose fragment sets LEVEL_eco_second_edits. The first
# round's repairs time their new buffers' nets from estimates, and routing
# gives those nets other wires; the second round's repairs read every net,
# the first round's buffers' too, from the routed extraction. The first
# round's result is kept as 6_1_first.odb and its SDC.
eco_second = mv $(1)/6_1_fill.odb $(1)/6_1_first.odb && mv $(1)/6_1_fill.sdc $(1)/6_1_first.sdc && $(2)
eco_second_settings = ECO_DATABASE=6_1_first.odb ECO_DATABASE_SDC=6_1_first.sdc RUN_LOG_NAME_STEM=6_0_eco_second

# backend LEVEL: clock tree, routing, final database, GDS and views of a level
# whose placement the level macro builds. The level's fragment may set
# LEVEL_cts_inputs, LEVEL_route_inputs and LEVEL_final_inputs, and
# LEVEL_eco_edits, the edit scripts of an ECO round on the routed database
# (flow/eco/eco_round.tcl), and LEVEL_eco_second_edits, those of a second
# round on the first one's result (eco_second), and LEVEL_eco_settings, ORFS
# settings of both rounds, which enter the round's stamp. With edits, the rounds write
# 6_1_fill.odb and the final stage starts from it; without, the final stage
# reads 5_route.odb.
define backend
$(1)_views := $(BUILD)/$(1)/views/$(FLOW_VARIANT)
$(1)_view_files := $$(addprefix $$($(1)_views)/$(1),.lef .v .sdc \
  $$(foreach corner,slow typical fast,_$$(corner).lib _$$(corner).spef))
$(1)_late_lib := $(sort $(wildcard flow/lib/clock_*.tcl))

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-eco-null $(1)-final $(1)-views $(1)-signoff $(1)-routed-image
$(1)-cts: $$($(1)_results)/4_cts.odb
$(1)-route: $$($(1)_results)/5_route.odb
$(1)-final: $$($(1)_results)/6_final.odb $$($(1)_results)/6_final.gds
$(1)-views: $$($(1)_view_files)

$$($(1)_stamps)/cts: $$($(1)_stamps)/place FORCE
	@$$(call stamp,$$@,$$< $$($(1)_late_lib) $$($(1)_cts_inputs))

$$($(1)_stamps)/route: $$($(1)_stamps)/cts FORCE
	@$$(call stamp,$$@,$$< $$($(1)_route_inputs))

$(1)_final_after := $$(if $$($(1)_eco_edits),eco,route)

$$($(1)_stamps)/eco: $$($(1)_stamps)/route FORCE
	@scripts/stamp.sh $$@ "$$(stamp_settings) $$(DONT_USE_CELLS)$$(if $$($(1)_eco_settings), $$($(1)_eco_settings))" \
	  $$< $$(eco_scripts) $$($(1)_eco_edits) $$($(1)_eco_second_edits)

$$($(1)_stamps)/final: $$($(1)_stamps)/$$($(1)_final_after) FORCE
	@$$(call stamp,$$@,$$< $$($(1)_final_inputs))

$$($(1)_stamps)/views: $$($(1)_stamps)/final FORCE
	@$$(call stamp,$$@,$$< flow/lib/write_views.tcl)

$$($(1)_results)/4_cts.odb: $$($(1)_stamps)/cts $$($(1)_results)/3_place.odb
	$$(call orfs,$(1),clean_cts do-cts)
	$$(call orfs,$(1),run RUN_SCRIPT=flow/lib/report_stage.tcl RUN_LOG_NAME_STEM=4_cts_report \
	  STAGE_DATABASE=4_cts.odb STAGE_PARASITICS=placement)

$$($(1)_results)/5_route.odb: $$($(1)_stamps)/route $$($(1)_results)/4_cts.odb
	$$(call orfs,$(1),clean_route do-route)
	$$(call orfs,$(1),run RUN_SCRIPT=flow/lib/report_stage.tcl RUN_LOG_NAME_STEM=5_route_report \
	  STAGE_DATABASE=5_route.odb STAGE_PARASITICS=extracted)

ifeq ($$($(1)_final_after),route)
$(1)-eco:
	@echo "$(1) has no ECO edits in variant $(FLOW_VARIANT)"

$$($(1)_results)/6_final.odb $$($(1)_results)/6_final.gds &: $$($(1)_stamps)/final $$($(1)_results)/5_route.odb
	rm -f $$($(1)_results)/6_*
	$$(call orfs,$(1),do-finish do-gds)
else
$(1)-eco: $$($(1)_results)/6_1_fill.odb

$$($(1)_results)/6_1_fill.odb: $$($(1)_stamps)/eco $$($(1)_results)/5_route.odb
	rm -f $$($(1)_results)/6_*
	$$(call eco_round,$(1),$(FLOW_VARIANT),$$($(1)_eco_edits),$$($(1)_eco_settings))
	$$(if $$($(1)_eco_second_edits),$$(call eco_second,$$($(1)_results),$$(call eco_round,$(1),$(FLOW_VARIANT),$$($(1)_eco_second_edits),$$($(1)_eco_settings) $$(eco_second_settings))))

$$($(1)_results)/6_final.odb $$($(1)_results)/6_final.gds &: $$($(1)_stamps)/final $$($(1)_results)/6_1_fill.odb
	rm -f $$($(1)_results)/6_final.* $$($(1)_results)/6_1_merged.gds
	cp $$($(1)_results)/6_1_fill.sdc $$($(1)_results)/6_final.sdc
	$$(call orfs,$(1),do-6_report do-gds)
endif

# The round with no edits, which must leave every wire as it was
$(1)-eco-null: $$($(1)_results)/5_route.odb
	$$(call eco_round,$(1),$(FLOW_VARIANT),,ECO_OUTPUT=6_0_null RUN_LOG_NAME_STEM=6_0_null)

# One session a corner: with several corners loaded, the fast view would get
# the slow corner's clock-to-output. The three sessions run side by side (each
# mostly one thread), and the recipe fails if any of them does.
$$($(1)_view_files) &: $$($(1)_stamps)/views $$($(1)_results)/6_final.odb
	$$(foreach corner,slow typical fast,$$(call orfs,$(1),run RUN_SCRIPT=flow/lib/write_views.tcl \
	  RUN_LOG_NAME_STEM=6_views_$$(corner) VIEW_CORNER=$$(corner) VIEWS_DIR=$$($(1)_views)) & \
	  view_$$(corner)=$$$$!;) failed=0; \
	  for pid in $$$$view_slow $$$$view_typical $$$$view_fast; do wait $$$$pid || failed=1; done; \
	  exit $$$$failed

$(1)-signoff: $$($(1)_results)/6_final.odb $$($(1)_results)/6_final.gds
	signoff run signoff/$(1).toml -j $(NUM_CORES)

$(1)-routed-image: $$($(1)_results)/6_final.odb
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1),run RUN_SCRIPT=flow/lib/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_routed_image IMAGE_DATABASE=6_final.odb IMAGE_FILE=runs/$(1)_routed.png)
	magick runs/$(1)_routed.png -colors 8 runs/$(1)_routed.png
endef

# Lane
psr_lane_synth_inputs = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv constraints/psr_lane.*))
psr_lane_floorplan_inputs = flow/psr_lane/floorplan.mk $(sort $(wildcard flow/psr_lane/floorplan_*.tcl))
psr_lane_place_inputs = flow/psr_lane/place.mk $(sort $(wildcard flow/psr_lane/place_*.tcl))
psr_lane_cts_inputs = flow/psr_lane/cts.mk $(sort $(wildcard flow/psr_lane/cts_*.tcl))
psr_lane_route_inputs = flow/psr_lane/route.mk $(sort $(wildcard flow/psr_lane/route_*.tcl))
psr_lane_eco_edits = flow/psr_lane/eco_hold.tcl flow/psr_lane/eco_setup.tcl
$(eval $(call level,psr_lane))
$(eval $(call backend,psr_lane))

# CI runs the lane through placement

# Top
include flow/psr_top/rules.mk

# Revision B
include flow/revb.mk

# Hand-off views
include flow/handoff.mk

# Landing checks (flow/ci.mk) and own checks (flow/checks.mk), after the levels
include flow/ci.mk
include flow/checks.mk

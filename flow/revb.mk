# Revision B: an ECO on each level's routed revision A database
#
# Each level's revision A 6_final.odb starts the revb variant as its
# 5_route.odb. The ECO round reads the revision's own SDC, runs the level's
# revision B edits and writes 6_1_fill.odb, from which the final stage, the
# GDS and the views follow as for revision A. The lane goes first, since the
# top reads its revision B views.

revb_levels := psr_lane psr_top
revb_edits_psr_lane := flow/psr_lane/eco_revb.tcl
revb_edits_psr_top := flow/psr_top/eco_revb.tcl flow/psr_top/eco_lane_hold.tcl
# A second round on the first one's result for the top, whose hold repair
# then reads the first round's buffers from the routed extraction
# (eco_second in the root Makefile)
revb_second_edits_psr_lane :=
revb_second_edits_psr_top := flow/psr_top/eco_lane_hold.tcl
revb_lane_views := $(BUILD)/psr_lane/views/revb
revb_lane_gds := $(BUILD)/psr_lane/results/asap7/psr_lane/revb/6_final.gds

# The top reads the lane's revision B views and GDS
revb_settings_psr_lane :=
revb_settings_psr_top := LANE_VIEWS=$(revb_lane_views) LANE_GDS=$(revb_lane_gds)

# revb_orfs LEVEL, TARGETS: ORFS on the level's revb variant
revb_orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=revb \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(revb_settings_$(1)) $(2)

define revision_b
$(1)_revb_results := $(BUILD)/$(1)/results/asap7/$(1)/revb
$(1)_revb_stamps := $(BUILD)/$(1)/stamps/revb
$(1)_revb_views := $(BUILD)/$(1)/views/revb
$(1)_revb_view_files := $$(addprefix $$($(1)_revb_views)/$(1),.lef .v .sdc \
  $$(foreach corner,slow typical fast,_$$(corner).lib _$$(corner).spef))

.PHONY: $(1)-revb $(1)-revb-views $(1)-revb-image
$(1)-revb: $$($(1)_revb_results)/6_final.odb $$($(1)_revb_results)/6_final.gds
$(1)-revb-views: $$($(1)_revb_view_files)

$(1)-revb-image: $$($(1)_revb_results)/6_final.odb
	QT_QPA_PLATFORM=offscreen $$(call revb_orfs,$(1),run RUN_SCRIPT=flow/lib/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_routed_image IMAGE_DATABASE=6_final.odb IMAGE_FILE=runs/$(1)_revb_routed.png)
	magick runs/$(1)_revb_routed.png -colors 8 runs/$(1)_revb_routed.png

$$($(1)_revb_stamps)/eco: $$($(1)_stamps)/final FORCE
	@$$(call stamp,$$@,$$< $$(eco_scripts) $$(revb_edits_$(1)) $$(revb_second_edits_$(1)) $$(wildcard constraints/$(1)_revb.*.sdc))

$$($(1)_revb_stamps)/views: $$($(1)_revb_stamps)/eco FORCE
	@$$(call stamp,$$@,$$< flow/lib/write_views.tcl flow/eco/write_views_revision.tcl)

$$($(1)_revb_results)/6_1_fill.odb: $$($(1)_revb_stamps)/eco $$($(1)_results)/6_final.odb
	rm -rf $$($(1)_revb_results)
	mkdir -p $$($(1)_revb_results)
	cp $$($(1)_results)/6_final.odb $$($(1)_revb_results)/5_route.odb
	cp $$($(1)_results)/6_final.sdc $$($(1)_revb_results)/5_route.sdc
	$$(call eco_round,$(1),revb,$$(revb_edits_$(1)),ECO_SDC=constraints/$(1)_revb.func.sdc $$(revb_settings_$(1)))
	$$(if $$(revb_second_edits_$(1)),$$(call eco_second,$$($(1)_revb_results),$$(call eco_round,$(1),revb,$$(revb_second_edits_$(1)),ECO_SDC=constraints/$(1)_revb.func.sdc $$(revb_settings_$(1)) $$(eco_second_settings))))

$$($(1)_revb_results)/6_final.odb $$($(1)_revb_results)/6_final.gds &: $$($(1)_revb_results)/6_1_fill.odb
	rm -f $$($(1)_revb_results)/6_final.* $$($(1)_revb_results)/6_1_merged.gds
	cp $$($(1)_revb_results)/6_1_fill.sdc $$($(1)_revb_results)/6_final.sdc
	$$(call revb_orfs,$(1),do-6_report do-gds)

$$($(1)_revb_view_files) &: $$($(1)_revb_stamps)/views $$($(1)_revb_results)/6_final.odb
	$$(foreach corner,slow typical fast,$$(call revb_orfs,$(1),run \
	  RUN_SCRIPT=flow/eco/write_views_revision.tcl RUN_LOG_NAME_STEM=6_views_$$(corner) \
	  VIEW_CORNER=$$(corner) VIEWS_DIR=$$($(1)_revb_views) VIEW_SDC=constraints/$(1)_revb.func.sdc) & \
	  view_$$(corner)=$$$$!;) failed=0; \
	  for pid in $$$$view_slow $$$$view_typical $$$$view_fast; do wait $$$$pid || failed=1; done; \
	  exit $$$$failed
endef

$(foreach level,$(revb_levels),$(eval $(call revision_b,$(level))))

# The top's round reads the lane's revision B views and GDS
$(psr_top_revb_results)/6_1_fill.odb: $(psr_lane_revb_view_files) $(revb_lane_gds)
$(psr_top_revb_stamps)/eco: $(psr_lane_revb_stamps)/views

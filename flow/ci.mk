# Landing checks: function and lock at both levels, the lane through
# placement with the flow's own checks, early sign-off of both levels, and
# the floorplan and scan targets of the placed lane

SIGNOFF_CORES ?= 4
ci_out := $(BUILD)/ci

.PHONY: ci ci-function ci-early ci-floorplan
ci: ci-function ci-early ci-floorplan

ci-function:
	signoff run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(ci_out)/psr_top.function
	signoff run signoff/psr_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(ci_out)/psr_lane.function

ci-early: psr_lane-place psr_top-synth
	signoff run signoff/psr_lane.toml --early $(psr_lane_results)/3_place.odb -j $(SIGNOFF_CORES) --out $(ci_out)/psr_lane.early
	signoff run signoff/psr_top.toml --early $(psr_top_results)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(ci_out)/psr_top.early

ci-floorplan: psr_lane-place
	LEVEL=psr_lane DATABASE=$(psr_lane_results)/3_place.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Own checks: what the sign-off command does not measure

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 6_final
check_lane_database = $(psr_lane_results)/$(CHECK_STAGE).odb
check_top_database = $(psr_top_results)/$(CHECK_STAGE).odb
signoff_out := $(BUILD)/signoff

# The databases are prerequisites, so run these with LANE_SOURCE=routed in
# the environment once the top is built on the routed lane, or make rebuilds
# the top on the placed lane's views first.
.PHONY: checks check-scan-psr_lane check-scan-psr_top check-four-state check-vt-share check-flat-timing \
  check-ir-sum check-floorplan-psr_lane check-floorplan-psr_top check-faults
checks: check-scan-psr_lane check-scan-psr_top check-four-state check-vt-share check-flat-timing \
  check-ir-sum check-floorplan-psr_lane check-floorplan-psr_top

check-scan-psr_lane: $(check_lane_database)
	scripts/scan_shift/run.sh psr_lane $< $(CHECKS)/scan_shift/psr_lane

check-scan-psr_top: $(check_top_database) $(check_lane_database)
	scripts/scan_shift/run.sh psr_top $< $(CHECKS)/scan_shift/psr_top $(word 2,$^)

check-four-state:
	scripts/check_four_state.sh $(CHECKS)/four_state

check-vt-share: $(check_lane_database) $(check_top_database)
	LANE_DATABASE=$(word 1,$^) TOP_DATABASE=$(word 2,$^) openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl

# Reads the folders that the levels' sign-off runs write
check-flat-timing:
	scripts/check_flat_timing.sh $(signoff_out)/psr_top $(signoff_out)/psr_lane $(CHECKS)/flat_timing

check-ir-sum:
	tclsh scripts/check_ir_sum.tcl $(signoff_out)/psr_lane/report.json $(signoff_out)/psr_top/report.json

check-floorplan-psr_lane: $(check_lane_database)
	LEVEL=psr_lane DATABASE=$< openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan-psr_top: $(check_top_database)
	LEVEL=psr_top DATABASE=$< openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Each own check, seen to fail on a bad input
# The IR sum test plants its drops in a copy of the lane's sign-off report.
check-faults: $(check_lane_database) $(check_top_database)
	tests/floorplan_faults.sh psr_lane $(word 1,$^)
	tests/scan_shift_fault.sh psr_lane $(word 1,$^) $(CHECKS)/scan_shift_fault
	tests/four_state_fault.sh $(CHECKS)/four_state_fault
	tests/vt_share_fault.sh $(word 1,$^) $(word 2,$^)
	tests/vt_share_unreadable.sh $(word 1,$^) $(CHECKS)/vt_share_unreadable
	tests/flat_timing_missing.sh $(CHECKS)/flat_timing_missing
	tests/ir_sum_faults.sh $(signoff_out)/psr_lane/report.json $(CHECKS)/ir_sum_faults

# Whole sign-off
# Every level is built to GDS and views from the committed files, the top on
# the lane's routed views. LANE_SOURCE goes into the sub-makes' environment,
# because on their command line it would enter every stamp. The lane's
# sign-off runs while the top is built. Then the top's sign-off and our own
# checks, with -k so that every failure shows. A run that ends SIGNOFF OPEN
# exits 0, so we require SIGNOFF PASS on the last line of each.
.PHONY: signoff signoff-psr_lane-verdict signoff-psr_top-verdict
signoff:
	$(MAKE) --no-print-directory psr_lane-views
	$(MAKE) --no-print-directory signoff-psr_lane-verdict >$(BUILD)/signoff_psr_lane.make.log 2>&1 & lane=$$!; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory psr_top-final psr_top-views; top=$$?; \
	  wait $$lane; lane=$$?; cat $(BUILD)/signoff_psr_lane.make.log; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory -k signoff-psr_top-verdict checks; checks=$$?; \
	  echo "make signoff: lane sign-off $$lane, top build $$top, top sign-off and checks $$checks (0 is a pass)"; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ] && [ $$checks -eq 0 ]

# signoff_run LEVEL: a whole run of the level's configuration, logged
# SIGNOFF_OPTIONS is for a trial, such as --out to keep the level's folder.
SIGNOFF_OPTIONS ?=
signoff_run = mkdir -p $(CHECKS) && \
  signoff run signoff/$(1).toml -j $(NUM_CORES) $(SIGNOFF_OPTIONS) | tee $(CHECKS)/signoff_$(1).log; \
  verdict=$$(tail -n 1 $(CHECKS)/signoff_$(1).log); \
  case "$$verdict" in "SIGNOFF PASS $(1):"*) ;; *) echo "$(1) is not signed off: $$verdict"; exit 1 ;; esac

signoff-psr_lane-verdict:
	$(call signoff_run,psr_lane)

signoff-psr_top-verdict:
	$(call signoff_run,psr_top)

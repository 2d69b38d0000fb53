# Own checks: what the sign-off command does not measure

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 6_final
check_lane_database = $(psr_lane_results)/$(CHECK_STAGE).odb
check_top_database = $(psr_top_results)/$(CHECK_STAGE).odb

.PHONY: checks check-scan-psr_lane check-scan-psr_top check-four-state check-vt-share check-flat-timing check-faults
checks: check-scan-psr_lane check-scan-psr_top check-four-state check-vt-share check-flat-timing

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
	scripts/check_flat_timing.sh $(BUILD)/signoff/psr_top $(BUILD)/signoff/psr_lane $(CHECKS)/flat_timing

check-floorplan-psr_lane: $(check_lane_database)
	LEVEL=psr_lane DATABASE=$< openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan-psr_top: $(check_top_database)
	LEVEL=psr_top DATABASE=$< openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Each own check, seen to fail on a planted fault
check-faults: $(check_lane_database) $(check_top_database)
	tests/floorplan_faults.sh psr_lane $(word 1,$^)
	tests/scan_shift_fault.sh psr_lane $(word 1,$^) $(CHECKS)/scan_shift_fault
	tests/four_state_fault.sh $(CHECKS)/four_state_fault
	tests/vt_share_fault.sh $(word 1,$^) $(word 2,$^)
	tests/flat_timing_missing.sh $(CHECKS)/flat_timing_missing

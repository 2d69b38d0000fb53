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
  check-ir-sum check-floorplan-psr_lane check-floorplan-psr_top check-proofs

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

# Formal proofs, each task of which must end in PASS
# A proof still open after 30 minutes is a failure.
proof_run = mkdir -p $(CHECKS)/proofs && \
  timeout 1800 sby -f --sequential -j 2 --prefix $(CHECKS)/proofs/$(1) tests/$(1).sby | tee $(CHECKS)/proofs/$(1).log; \
  status=$$?; tasks=$$(grep -c "DONE (" $(CHECKS)/proofs/$(1).log); passed=$$(grep -c "DONE (PASS" $(CHECKS)/proofs/$(1).log); \
  if [ $$status -ne 0 ] || [ $$tasks -eq 0 ] || [ $$passed -ne $$tasks ]; then \
    echo "$(1) is not proved: sby exit $$status, $$passed of $$tasks tasks passed"; exit 1; fi

.PHONY: check-proofs
check-proofs:
	$(call proof_run,one_command)
	$(call proof_run,entry_live)
	$(call proof_run,range_readback)

# Each own check, seen to fail on a bad input
# The IR sum test plants its drops in a copy of the lane's sign-off report.
check-faults: $(check_lane_database) $(check_top_database)
	tests/floorplan_faults.sh psr_lane $(word 1,$^)
	tests/floorplan_faults.sh psr_top $(word 2,$^)
	tests/scan_shift_fault.sh psr_lane $(word 1,$^) $(CHECKS)/scan_shift_fault
	tests/four_state_fault.sh $(CHECKS)/four_state_fault
	tests/vt_share_fault.sh $(word 1,$^) $(word 2,$^)
	tests/vt_share_unreadable.sh $(word 1,$^) $(CHECKS)/vt_share_unreadable
	tests/flat_timing_missing.sh $(CHECKS)/flat_timing_missing
	tests/ir_sum_faults.sh $(signoff_out)/psr_lane/report.json $(CHECKS)/ir_sum_faults
	tests/top_lane_abstract_missing.sh $(LANE_VIEWS) $(CHECKS)/top_lane_abstract_missing
	tests/top_lane_count_fault.sh $(psr_top_results) $(LANE_VIEWS) $(CHECKS)/top_lane_count_fault
	tests/top_scan_clock_fault.sh $(psr_top_results) $(CHECKS)/top_scan_clock_fault
	tests/one_command_fault.sh $(CHECKS)/one_command_fault
	tests/entry_live_fault.sh $(CHECKS)/entry_live_fault
	tests/range_readback_fault.sh $(CHECKS)/range_readback_fault
	tests/lane_scan_ends_fault.sh $(psr_lane_results)/4_cts.odb $(CHECKS)/lane_scan_ends_fault

# Revision B
# The ECO writes each level's revision B database beside its revision A
# start, and the levels' sign-off runs are psr_lane_revb and psr_top_revb.
revb_lane_start = $(BUILD)/psr_lane/results/asap7/psr_lane/base/6_final.odb
revb_top_start = $(BUILD)/psr_top/results/asap7/psr_top/base/6_final.odb
revb_lane_database = $(BUILD)/psr_lane/results/asap7/psr_lane/revb/6_final.odb
revb_top_database = $(BUILD)/psr_top/results/asap7/psr_top/revb/6_final.odb

.PHONY: checks-revb check-scan-psr_lane_revb check-scan-psr_top_revb check-vt-share-revb check-flat-timing-revb \
  check-ir-sum-revb check-floorplan-psr_lane_revb check-floorplan-psr_top_revb check-eco-limits-psr_lane \
  check-eco-limits-psr_top check-revb-unchanged-psr_lane check-faults-revb
checks-revb: check-scan-psr_lane_revb check-scan-psr_top_revb check-vt-share-revb check-flat-timing-revb \
  check-ir-sum-revb check-floorplan-psr_lane_revb check-floorplan-psr_top_revb check-eco-limits-psr_lane \
  check-eco-limits-psr_top

check-scan-psr_lane_revb: $(revb_lane_database)
	scripts/scan_shift/run.sh psr_lane $< $(CHECKS)/scan_shift/psr_lane_revb

check-scan-psr_top_revb: $(revb_top_database) $(revb_lane_database)
	scripts/scan_shift/run.sh psr_top $< $(CHECKS)/scan_shift/psr_top_revb $(word 2,$^)

check-vt-share-revb: $(revb_lane_database) $(revb_top_database)
	REVISION=B LANE_DATABASE=$(word 1,$^) TOP_DATABASE=$(word 2,$^) \
	  openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl

check-flat-timing-revb:
	REVISION=B scripts/check_flat_timing.sh $(signoff_out)/psr_top_revb $(signoff_out)/psr_lane_revb \
	  $(CHECKS)/flat_timing_revb

check-ir-sum-revb:
	REVISION=B tclsh scripts/check_ir_sum.tcl $(signoff_out)/psr_lane_revb/report.json \
	  $(signoff_out)/psr_top_revb/report.json

check-floorplan-psr_lane_revb: $(revb_lane_database) $(revb_lane_start)
	REVISION=B LEVEL=psr_lane DATABASE=$< START=$(word 2,$^) \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan-psr_top_revb: $(revb_top_database) $(revb_top_start)
	REVISION=B LEVEL=psr_top DATABASE=$< START=$(word 2,$^) \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-eco-limits-psr_lane: $(revb_lane_start) $(revb_lane_database)
	START=$< FINAL=$(word 2,$^) openroad -exit -no_init -threads 1 scripts/check_eco_limits.tcl

check-eco-limits-psr_top: $(revb_top_start) $(revb_top_database)
	START=$< FINAL=$(word 2,$^) openroad -exit -no_init -threads 1 scripts/check_eco_limits.tcl

# Where the lane's revision B round leaves its database byte for byte equal to
# revision A's, the sign-off's frozen check cannot judge it ("frozen.start is
# the final layout itself"), and this comparison stood in for it with two tool
# rows in tb/pending (release 1.1). Release 1.2's round writes the same DEF
# and netlist but a database that differs in its bytes, so frozen judges the
# lane itself and passes; the comparison is no longer among checks-revb, since
# it fails by design where the files differ. Kept as a target for a round
# that writes an equal database again.
check-revb-unchanged-psr_lane: $(revb_lane_start) $(revb_lane_database)
	scripts/check_revb_unchanged.sh $< $(word 2,$^)

# The revision B checks, each seen to fail on a bad input
# Both plant their faults in scratch copies of the revision A databases.
check-faults-revb: $(revb_lane_start) $(revb_top_start)
	tests/eco_limits_fault.sh $(word 1,$^) $(CHECKS)/eco_limits_fault
	tests/floorplan_revb_faults.sh $(word 2,$^) $(CHECKS)/floorplan_revb_faults
	tests/revb_unchanged_fault.sh $(word 1,$^) $(CHECKS)/revb_unchanged_fault

# Whole sign-off
# Every level of both revisions is built to GDS and views from the committed
# files, the top on the lane's routed views, revision B by its ECO on
# revision A's routed databases. LANE_SOURCE goes into the sub-makes'
# environment, because on their command line it would enter every stamp.
# The lane's two sign-off runs go while the top is built. The top's revision
# A run starts as soon as the top's revision A and the lane's runs are done
# (its levels check reads the lane's), beside the top's revision B round, and
# the top's revision B run as soon as that round's views are written. Our own
# checks of revision A run beside the top's revision B run, and those of
# revision B last, CHECK_JOBS at a time (most take one thread), with -k so
# that every failure shows. Each sign-off run has SIGNOFF_CORES threads. A
# run that ends SIGNOFF OPEN exits 0, so we require SIGNOFF PASS on the last
# line of each.
SIGNOFF_CORES ?= $(NUM_CORES)
CHECK_JOBS ?= 4
.PHONY: signoff signoff-psr_lane-verdict signoff-psr_top-verdict signoff-psr_lane_revb-verdict \
  signoff-psr_top_revb-verdict
signoff:
	$(MAKE) --no-print-directory psr_lane-views psr_lane-revb-views
	$(MAKE) --no-print-directory signoff-psr_lane-verdict signoff-psr_lane_revb-verdict \
	  >$(BUILD)/signoff_psr_lane.make.log 2>&1 & lane=$$!; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory psr_top-final psr_top-views; top=$$?; \
	  wait $$lane; lane=$$?; cat $(BUILD)/signoff_psr_lane.make.log; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory signoff-psr_top-verdict \
	    >$(BUILD)/signoff_psr_top.make.log 2>&1 & top_a=$$!; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory psr_top-revb psr_top-revb-views; top_b=$$?; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory signoff-psr_top_revb-verdict \
	    >$(BUILD)/signoff_psr_top_revb.make.log 2>&1 & top_revb=$$!; \
	  wait $$top_a; top_a=$$?; cat $(BUILD)/signoff_psr_top.make.log; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) checks; checks=$$?; \
	  wait $$top_revb; top_revb=$$?; cat $(BUILD)/signoff_psr_top_revb.make.log; \
	  LANE_SOURCE=routed $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) checks-revb; checks_revb=$$?; \
	  echo "make signoff: lane sign-off $$lane, top build $$top and $$top_b, top sign-off $$top_a and $$top_revb, checks $$checks and $$checks_revb (0 is a pass)"; \
	  [ $$lane -eq 0 ] && [ $$top -eq 0 ] && [ $$top_b -eq 0 ] && [ $$top_a -eq 0 ] && [ $$top_revb -eq 0 ] \
	    && [ $$checks -eq 0 ] && [ $$checks_revb -eq 0 ]

# signoff_run LEVEL: a whole run of the level's configuration, logged
# SIGNOFF_OPTIONS is for a trial, such as --out to keep the level's folder.
SIGNOFF_OPTIONS ?=
signoff_run = mkdir -p $(CHECKS) && \
  signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) | tee $(CHECKS)/signoff_$(1).log; \
  verdict=$$(tail -n 1 $(CHECKS)/signoff_$(1).log); \
  case "$$verdict" in "SIGNOFF PASS $(1):"*) ;; *) echo "$(1) is not signed off: $$verdict"; exit 1 ;; esac

signoff-psr_lane-verdict:
	$(call signoff_run,psr_lane)

signoff-psr_top-verdict:
	$(call signoff_run,psr_top)

signoff-psr_lane_revb-verdict:
	$(call signoff_run,psr_lane_revb)

signoff-psr_top_revb-verdict:
	$(call signoff_run,psr_top_revb)

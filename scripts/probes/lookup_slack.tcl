# Worst setup slack at SS from the lane's lookup pins, on a final database
# with its SPEF, under the SDC that the build wrote for it (revision A's
# 450 ps or revision B's 545 ps lookup budget).
# Run through ORFS on a lane variant's build folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/psr_lane/config.mk WORK_HOME=build/psr_lane \
#     FLOW_VARIANT=revb ... run RUN_SCRIPT=scripts/probes/lookup_slack.tcl RUN_LOG_NAME_STEM=probe_lookup
# A probe for records under runs/, not a check: it judges nothing, and it
# stops if no path starts at a lookup pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set paths [find_timing_paths -path_delay max -scenes slow -from [get_ports lookup_*] -sort_by_slack -group_path_count 1]
if { ![llength $paths] } {
  error "lookup_slack: no path from the lookup pins"
}
set path [lindex $paths 0]
puts [format "LOOKUP %s slack %.1f ps: %s -> %s" $::env(FLOW_VARIANT) [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -scenes slow -from [get_ports lookup_*] -format full_clock_expanded

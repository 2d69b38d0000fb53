# Hold endpoints of a routed top below each repair margin, at every corner,
# with the lane-pin hold uncertainty of flow/psr_top/eco_lane_hold.tcl
# Run through ORFS: run RUN_SCRIPT=scripts/probes/hold_margin_count.tcl with
# PROBE_DATABASE (in RESULTS_DIR), PROBE_SDC and PROBE_SPEF. Margins are in the
# SDC's unit, ps.
# A probe for records under runs/, not a check: it judges nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 28 [get_pins u_lane*/core_clk]
foreach corner [sta::scenes] {
  set counts {}
  set lane_counts {}
  foreach margin {0 1 2 3} {
    set paths [find_timing_paths -path_delay min -scene $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set lane 0
    foreach path $paths {
      if { [string match u_lane* [get_full_name [get_property $path endpoint]]] } { incr lane }
    }
    lappend counts "$margin ps: [llength $paths]"
    lappend lane_counts "$margin ps: $lane"
  }
  puts "probe: $corner hold endpoints below [join $counts {, }]"
  puts "probe: $corner of them at lane pins [join $lane_counts {, }]"
}

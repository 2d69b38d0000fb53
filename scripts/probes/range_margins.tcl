# Range table margins at SS on a placed or globally routed lane: the worst
# slack of the read-back (its registered select to the response register) and
# of the range compare (into the hit and overflow registers), with the lane's
# cells and cell area.
# Run through ORFS on a level's build folder:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/psr_lane/config.mk WORK_HOME=build/psr_lane ... \
#     run RUN_SCRIPT=scripts/probes/range_margins.tcl RUN_LOG_NAME_STEM=probe_margins_place PROBE_STAGE=3_place
# PROBE_STAGE 3_place reads placement parasitics; 5_1_grt routes the stage's
# database globally again with the lane's layer settings and reads global
# route parasitics. Slacks are in the SDC's unit, ps. A probe for records under runs/, not a check: it judges
# nothing, and it stops if a path group it reports is empty.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PROBE_STAGE)
load_design $stage.odb $stage.sdc
if { $stage eq "5_1_grt" } {
  source flow/psr_lane/route_layers.tcl
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif { $stage eq "3_place" } {
  estimate_parasitics -placement
} else {
  error "range_margins: PROBE_STAGE $stage is neither 3_place nor 5_1_grt"
}

# cells NAME PATTERN: the cells that match, with the range table's hierarchy
# written either flat (u_range_table.NAME) or kept (u_range_table/NAME)
proc table_cells { pattern } {
  set cells [get_cells -quiet u_range_table.$pattern]
  if { ![llength $cells] } {
    set cells [get_cells -quiet u_range_table/$pattern]
  }
  if { ![llength $cells] } {
    error "range_margins: no cells match u_range_table.$pattern"
  }
  return $cells
}

proc worst { label args } {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if { ![llength $paths] } {
    error "range_margins: no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "MARGIN %s %s slack %.1f ps: %s -> %s" $::stage $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set select_pins [get_pins -of_objects [table_cells read_select*] -filter "direction == output"]
worst readback -scenes slow -through $select_pins -to [get_cells u_config.cfg_rsp_data*]
worst compare -scenes slow -to [concat [table_cells hit*] [table_cells overflow*]]
worst lane -scenes slow
report_design_area
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    incr count
  }
}
puts "MARGIN $stage core cells $count"

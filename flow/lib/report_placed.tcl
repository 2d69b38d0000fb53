# Placed report of one level: size, Vt mix and setup timing at the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/$::env(DESIGN_NAME).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed.rpt
set out [open $report w]

# Size
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match TAPCELL* [$master getName]] } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
}
puts $out [format "core_um2 %.0f (%.3f x %.3f)" $core_area \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $out [format "placed_cells %d (taps and end caps apart: %d)" $cells $taps]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "macro_area_um2 %.0f" $macro_area]
puts $out [format "utilization_pct %.1f (cells, taps and macros over the core)" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
puts $out [format "slvt_pct %.1f of placed cells" [expr { 100.0 * $slvt / max(1, $cells) }]]

# Setup at the slow corner
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
puts [exec cat $report]

# Late clock arrival at SS over a level's core_clk flops (the SRAMs left out, as the
# flat timing check does): the earliest, the latest and their spread, on a final
# database with its SPEF. Run through ORFS on a level's build folder, as
# scripts/probes/range_margins.tcl. A probe for records under runs/, not a check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef }
set_propagated_clock [all_clocks]
sta::find_timing
set lo 1e9; set hi -1e9
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } continue
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set a [sta::time_sta_ui [$path arrival]]
  if {$a < $lo} { set lo $a; set lop [get_full_name $pin] }
  if {$a > $hi} { set hi $a; set hip [get_full_name $pin] }
}
puts [format "SPREAD flops min %.1f (%s) max %.1f (%s) spread %.1f" $lo $lop $hi $hip [expr {$hi-$lo}]]

# Late arrival of the rising clock edge at each lane's core_clk pin in the top, on
# the top's final database with its SPEF, the worst over the loaded scenes. Run
# through ORFS on the top's build folder with LANE_SOURCE=routed. A probe for
# records under runs/, not a check: its figures compare one top with another.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef }
set_propagated_clock [all_clocks]
sta::find_timing
foreach k {0 1 2 3} {
  set pin [get_pins u_lane$k/core_clk]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  puts [format "LANECLK u_lane%d/core_clk late arrival %.1f" $k [sta::time_sta_ui [$path arrival]]]
}

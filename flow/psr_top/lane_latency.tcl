# Clock insertion delay inside the lane, from its hand-off netlist and parasitics
source /opt/signoff/sdc.tcl

set views $::env(LANE_VIEWS)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/psr_lane.v
link_design psr_lane
foreach corner {slow fast} {
  read_spef -corner $corner $views/psr_lane_$corner.spef
}

# The top drives each lane's clock pin from a BUFx12 beside it. We give the
# pin that buffer's slew rather than a driving cell, whose own delay the timer
# would add to every register's latency.
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_transition 20 [get_ports core_clk]

# Mean register latency at each corner, SRAMs apart
set pins [dict get [::clock_arrival::latencies {fakeram_256x64}] core_clk]
set out [open $::env(LATENCY_FILE) w]
puts $out "# Written by flow/psr_top/lane_latency.tcl from $views; do not edit."
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "set ::lane_insertion_ps(%s) %.1f" $corner $mean]
  puts [format "lane_latency: %s %d registers, min %.1f mean %.1f max %.1f ps" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $out

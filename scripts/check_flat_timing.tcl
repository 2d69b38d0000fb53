# Flat timing of psr_top with the four lanes' netlists and parasitics, one
# mode and one corner a session
#
# sta -no_init -no_splash -threads 1 -exit scripts/check_flat_timing.tcl, with
#   TOP_NETLIST, TOP_SPEF, LANE_NETLIST, LANE_SPEF  the levels' final views
#   LIBERTY   the corner's Liberty files, separated by spaces
#   MODE      func or shift
#   CORNER    SS, TT or FF
#   SDC       the top's constraints of the mode

set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Design
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design psr_top

# Parasitics
# Each SPEF is read with its own divider. Where a flat layout's names hold a
# slash, the extraction declares another divider so that the slash stays
# part of the name.
proc spef_divider { file } {
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      close $handle
      return $divider
    }
  }
  close $handle
  error "$file has no *DIVIDER line"
}

sta::set_path_divider [spef_divider $::env(TOP_SPEF)]
read_spef $::env(TOP_SPEF)
sta::set_path_divider [spef_divider $::env(LANE_SPEF)]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(LANE_SPEF)
}
sta::set_path_divider /

# Constraints
# The tree is built, so the SDC measures its port budgets from the mean
# arrival at the registers of both levels.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The lane's SRAM views are typical-only as well, so their delays carry 10%
# each way here, as the lane's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Annotation
# The dummy loads of the lane's clock tree have their outputs on no net, so
# OpenSTA lists them as unannotated drivers. We leave out every listed driver
# that is on no net, since it has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set floating 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> listed] } {
    set section full
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
    set section partial
  } elseif { $section eq "full" && [string trim $line] ne "" } {
    set pin [get_pins -quiet [string trim $line]]
    if { [llength $pin] == 1 && [$pin net] eq "NULL" } {
      incr floating
    } else {
      lappend unannotated [string trim $line]
    }
  }
}
if { ![info exists listed] || ![info exists partial] || $listed != [llength $unannotated] + $floating } {
  error "report_parasitic_annotation could not be read: [string range $annotation 0 400]"
}
result [expr { [llength $unannotated] == 0 && $partial == 0 }] \
  [format "parasitics %s %s: %d drivers unannotated%s, %d partially, %d on no net left out" $mode $corner \
    [llength $unannotated] [expr { [llength $unannotated] ? " ([join [lrange $unannotated 0 4] {, }])" : "" }] \
    $partial $floating]

# Slack
# Setup and hold are signed off at SS and FF. At TT we judge the clock tree
# alone, as the clock targets hold at every corner.
if { $corner ne "TT" } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "FIGURE flat_setup_slack_ps_%s_%s %.2f" $mode $corner $setup]
  puts [format "FIGURE flat_hold_slack_ps_%s_%s %.2f" $mode $corner $hold]
  result [expr { $setup >= 0 }] [format "setup %s %s: worst slack %.2f ps" $mode $corner $setup]
  result [expr { $hold >= 0 }] [format "hold %s %s: worst slack %.2f ps" $mode $corner $hold]
}

# Clock insertion and skew
# The late arrival of the rising edge at the clock pin of every core_clk
# flop, in the top and in the lanes. The SRAMs are clocked early by design
# and stay out. At TT no slack query has found the arrivals yet, so we ask
# for them first.
sta::find_timing
set arrivals {}
set lane_flops 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [sta::time_sta_ui [$path arrival]]
  if { [string match u_lane* [get_full_name $pin]] } {
    incr lane_flops
  }
}
if { $lane_flops == 0 || $lane_flops == [llength $arrivals] } {
  error "core_clk reaches [llength $arrivals] flops, $lane_flops of them in the lanes"
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr { $insertion - [tcl::mathfunc::min {*}$arrivals] }]
puts [format "FIGURE flat_clock_insertion_ps_%s_%s %.1f" $mode $corner $insertion]
puts [format "FIGURE flat_clock_skew_ps_%s_%s %.1f" $mode $corner $skew]
result [expr { $insertion <= 595 }] \
  [format "insertion %s %s: %.1f ps at most, over %d core_clk flops (%d in the lanes), limit 595" \
    $mode $corner $insertion [llength $arrivals] $lane_flops]
result [expr { $skew <= 100 }] [format "skew %s %s: %.1f ps, limit 100" $mode $corner $skew]

# Worst paths
if { $corner ne "TT" } {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 2
}

puts [expr { $failures ? "FLAT TIMING FAIL $mode $corner" : "FLAT TIMING PASS $mode $corner" }]
exit [expr { $failures ? 1 : 0 }]

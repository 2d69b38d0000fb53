# Clock tree Vt trial on a final database with its SPEF: the late clock arrival
# at SS over the level's core_clk flops (as scripts/probes/clock_spread.tcl),
# and at each lane's clock pin in a top, with the clock tree's buffers and
# clock gates as built, then with them swapped to the Vt flavour CLOCK_VT
# (SL or R) in memory; and the level's power by report_power before and after.
# Nothing is written. A probe for records under runs/, not a check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene [sta::scenes] { read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef }
set_propagated_clock [all_clocks]
source flow/lib/clock_tree.tcl

# Clock network instances: tree buffers and clock gates below core_clk
proc clock_cells { } {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [$block findNet core_clk]]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate [string match ICG* $master]
        if { !$gate && ![is_tree_buffer $inst] } continue
        if { $gate && [[$iterm getMTerm] getName] ne "CLK" } continue
        lappend cells $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc measure { label } {
  sta::find_timing
  set lo 1e9; set hi -1e9
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if { ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set a [sta::time_sta_ui [$path arrival]]
    if {$a < $lo} { set lo $a; set lop [get_full_name $pin] }
    if {$a > $hi} { set hi $a; set hip [get_full_name $pin] }
  }
  puts [format "CLOCKVT %s flops min %.1f (%s) max %.1f (%s) spread %.1f" $label $lo $lop $hi $hip [expr {$hi-$lo}]]
  foreach pin [get_pins -quiet u_lane*/core_clk] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    puts [format "CLOCKVT %s %s late arrival %.1f" $label [get_full_name $pin] [sta::time_sta_ui [$path arrival]]]
  }
  foreach scene [sta::scenes] {
    puts "CLOCKVT $label power $scene"
    report_power -corner $scene
  }
}

set cells [clock_cells]
set masters {}
foreach inst $cells { dict incr masters [[$inst getMaster] getName] }
puts "CLOCKVT clock cells [llength $cells]: $masters"
measure built
set vt $::env(CLOCK_VT)
set swapped 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_[LRS]L?$} $master "_ASAP7_75t_$vt" new] } continue
  if { $new eq $master } continue
  replace_cell [$inst getName] $new
  incr swapped
}
puts "CLOCKVT swapped $swapped cells to $vt"
measure swapped

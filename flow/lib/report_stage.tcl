# Stage report of one level after the clock tree: size, slack and clock arrivals at each corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Extraction has one rule set on this platform, so every corner reads the same SPEF.
if { $::env(STAGE_PARASITICS) eq "extracted" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DATABASE)].spef
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
} else {
  if { [env_var_exists_and_non_empty CLOCK_WIRE_LAYER] } {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

set report $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DATABASE)]_stage.rpt
set out [open $report w]

# Size
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cells 0
set cell_area 0.0
set kept_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] || [string match TAPCELL* $name] } {
    set kept_area [expr { $kept_area + $area }]
  } elseif { ![string match FILLER* $name] && ![string match DECAP* $name] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^(BUF|HB)} $name] } {
      incr buffers
    }
  }
}
puts $out [format "placed_cells %d (buffers %d)" $cells $buffers]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "utilization_pct %.1f (cells, taps and macros over the core)" \
  [expr { 100.0 * ($cell_area + $kept_area) / $core_area }]]

# Slack
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    puts $out [format "%s_%s_wns_ps %.1f" $corner $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $out [format "%s_%s_tns_ps %.1f" $corner $name \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# Registers that a port reaches through logic alone, scan ports and clocks aside
proc port_registers { } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match scan_* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "core_clk" } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while { [llength $queue] } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if { $input == [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] || [$master isBlock] } {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] == $input && [$other getNet] != "NULL"
            && [[$other getNet] getSigType] eq "SIGNAL"
            && ![dict exists $seen [[$other getNet] getName]] } {
            dict set seen [[$other getNet] getName] 1
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set port_registers [port_registers]
puts $out "port_registers [dict size $port_registers]"

# Clock arrivals, midway between early and late, at registers and at macros
set macros [::clock_arrival::macros]
set arrivals [dict get [::clock_arrival::latencies] core_clk]
foreach corner [sta::scenes] {
  set registers {}
  set macro_times {}
  dict for {pin corners} $arrivals {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    if { [[[$pin instance] cell] name] in $macros } {
      lappend macro_times $time
    } else {
      lappend registers $time
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
  puts $out [format "%s_clock_registers %d min %.1f mean %.1f max %.1f skew %.1f" $corner \
    [llength $registers] [tcl::mathfunc::min {*}$registers] $mean \
    [tcl::mathfunc::max {*}$registers] \
    [expr { [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers] }]]
  if { [llength $macro_times] } {
    puts $out [format "%s_clock_macros %d min %.1f max %.1f" $corner [llength $macro_times] \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }

  # Registers on port paths, against the mean
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $arrivals {
    if { ![dict exists $port_registers [get_full_name [$pin instance]]] } {
      continue
    }
    set off [expr { [sta::time_sta_ui [dict get $corners $corner]] - $mean }]
    if { abs($off) > abs($worst) } {
      set worst $off
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%s_port_register_offset_ps %.1f at %s" $corner $worst $worst_pin]
}
close $out

foreach corner [sta::scenes] {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
puts [exec head -30 $report]

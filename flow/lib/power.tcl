# Supply checks

# check_supplies NETS ?STAGE?: every supply pin of every instance is on a
# supply net of its kind, and each named net reaches every pin on it from its
# block pins. At the floorplan stage only fixed instances have a place, so the
# grid is checked as far as them.
proc check_supplies { nets { stage placed } } {
  set options {}
  if { $stage eq "floorplan" } {
    set options -floorplanning
  }
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif { [$net getSigType] ne $type } {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which is not $type"
      }
    }
  }

  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      lappend failures "no supply net $name"
      continue
    }
    if { [catch { check_power_grid -net $name {*}$options } message] } {
      lappend failures "$name: $message"
    }
  }

  if { [llength $failures] } {
    foreach failure [lrange $failures 0 49] {
      puts "FAIL supply: $failure"
    }
    error "check_supplies: [llength $failures] problems"
  }
  puts "check_supplies: every supply pin is connected and $nets reach them"
}

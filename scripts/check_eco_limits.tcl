# ECO limits of a revision B database against its revision A start
#
# openroad -exit -no_init -threads 1 scripts/check_eco_limits.tcl, with
#   START  the routed revision A database of the level
#   FINAL  the revision B database of the same level
# Prints one line per check and ends with ECO LIMITS PASS or ECO LIMITS FAIL.

set failures 0

proc result { name ok detail } {
  global failures
  if { $ok } {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc stop { text } {
  puts "ECO LIMITS FAIL: $text"
  exit 1
}

proc load { variable } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    stop "$variable names no readable database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    stop "$::env($variable) holds no design"
  }
  return [$chip getBlock]
}

set start [load START]
set final [load FINAL]
if { [$start getName] ne [$final getName] } {
  stop "START is [$start getName] and FINAL is [$final getName]"
}
puts "level [$start getName]: $::env(START) against $::env(FINAL)"

proc box { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc um { value } {
  return [format %.3f [expr { $value / 1000.0 }]]
}

# Outline
set same_die [expr { [box [$start getDieArea]] eq [box [$final getDieArea]] }]
set same_core [expr { [box [$start getCoreArea]] eq [box [$final getCoreArea]] }]
result outline [expr { $same_die && $same_core }] \
  "die [expr { $same_die ? {unchanged} : {changed} }] ([lmap value [box [$final getDieArea]] { um $value }] um), core [expr { $same_core ? {unchanged} : {changed} }]"

# Place of an instance: master, origin and orientation
proc place { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Macros: SRAMs and, at the top, the lanes
set problems {}
set kinds [dict create]
foreach inst [$start getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  dict incr kinds [[$inst getMaster] getName]
  set other [$final findInst [$inst getName]]
  if { $other == "NULL" } {
    lappend problems "[$inst getName] is gone"
  } elseif { [place $inst] ne [place $other] } {
    lappend problems "[$inst getName] was [place $inst], is [place $other]"
  }
}
foreach inst [$final getInsts] {
  if { [[$inst getMaster] isBlock] && [$start findInst [$inst getName]] == "NULL" } {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) is new"
  }
}
set counts [join [lmap {master count} $kinds { list $count $master }] ", "]
result macros [expr { [dict size $kinds] && ![llength $problems] }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] {; }] : "$counts in their revision A places and orientations" }]

# Clock tree
# Traced from the clock ports through buffers, inverters and the clock pins of
# clock gates. A cell whose input is on a clock net and that passes the clock
# on is a clock cell, dummy loads included. Every other pin is a sink.
proc clock_tree { block } {
  set cells [dict create]
  set nets [dict create]
  set frontier {}
  foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      lappend frontier [$bterm getNet]
    }
  }
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      if { [dict exists $nets [$net getName]] } {
        continue
      }
      dict set nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK") } {
          dict set cells [$inst getName] [place $inst]
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list $cells $nets]
}

lassign [clock_tree $start] start_clock_cells start_clock_nets
lassign [clock_tree $final] final_clock_cells final_clock_nets
set problems {}
dict for {name was} $start_clock_cells {
  if { ![dict exists $final_clock_cells $name] } {
    set inst [$final findInst $name]
    lappend problems [expr { $inst == "NULL" ? "$name is gone" : "$name is no longer on a clock net" }]
  } elseif { [dict get $final_clock_cells $name] ne $was } {
    lappend problems "$name was $was, is [dict get $final_clock_cells $name]"
  }
}
dict for {name is} $final_clock_cells {
  if { ![dict exists $start_clock_cells $name] } {
    lappend problems "$name ($is) is new on a clock net"
  }
}
set masters [dict create]
dict for {name was} $start_clock_cells {
  dict incr masters [regsub {_ASAP7_75t_.*} [lindex $was 0] {}]
}
puts "FIGURE eco_clock_cells [dict size $start_clock_cells]"
result clock_tree [expr { [dict size $start_clock_cells] && ![llength $problems] }] \
  [expr { [llength $problems] ? "[llength $problems] changes: [join [lrange $problems 0 4] {; }]" : \
    "[dict size $start_clock_cells] clock cells on [dict size $start_clock_nets] clock nets ([join [lmap {master count} $masters { list $count $master }] {, }]), none added, moved or resized" }]

# Instances added and moved
# Filler, decap and tap cells are counted apart. The ECO takes the fill out
# and puts it back around each change, so it would swamp the figure, and
# neither kind has a function.
proc physical { inst } {
  return [expr { [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} }]
}

set counted 0
set moved 0
set resized 0
set removed 0
set fill_start 0
set fill_changed 0
set fill_removed 0
foreach inst [$start getInsts] {
  set other [$final findInst [$inst getName]]
  if { [physical $inst] } {
    incr fill_start
    if { $other == "NULL" } {
      incr fill_removed
    } elseif { [place $inst] ne [place $other] } {
      incr fill_changed
    }
    continue
  }
  incr counted
  if { $other == "NULL" } {
    incr removed
    continue
  }
  if { [lrange [place $inst] 1 end] ne [lrange [place $other] 1 end] } {
    incr moved
  }
  if { [[$inst getMaster] getName] ne [[$other getMaster] getName] } {
    incr resized
  }
}
set added 0
set fill_final 0
set fill_added 0
set new_flops {}
foreach inst [$final getInsts] {
  set known [expr { [$start findInst [$inst getName]] != "NULL" }]
  if { [physical $inst] } {
    incr fill_final
    if { !$known } {
      incr fill_added
    }
    continue
  }
  if { !$known } {
    incr added
    if { [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] } {
      lappend new_flops $inst
    }
  }
}
set allowed [expr { int(floor(0.02 * $counted)) }]
set share [expr { $counted ? 100.0 * ($added + $moved) / $counted : 100.0 }]
puts "FIGURE eco_start_instances $counted"
puts "FIGURE eco_added $added"
puts "FIGURE eco_moved $moved"
puts "FIGURE eco_removed $removed"
puts "FIGURE eco_resized $resized"
puts [format "FIGURE eco_changed_pct %.3f" $share]
puts "fill and taps: $fill_start in revision A, $fill_final in revision B;\
  $fill_removed removed, $fill_added added, $fill_changed moved or swapped (not counted)"
result changes [expr { $counted && $added + $moved <= $allowed }] \
  [format "%d added + %d moved = %d of %d instances (%.2f%%, at most 2%%, %d); %d removed, %d resized in place or moved" \
    $added $moved [expr { $added + $moved }] $counted $share $allowed $removed $resized]

# Added flops: on a revision A clock net, and on a scan chain
proc pass_through { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# What drives a scan input, through buffers and inverters
proc chain_source { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr { [string match scan_in* [$bterm getName]] ? "port" : "" }]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      return flop
    }
    if { [[$inst getMaster] isBlock] } {
      return [expr { [string match scan_out* $pin] ? "block" : "" }]
    }
    if { ![pass_through $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# Whether a flop's output reaches the next scan input, through buffers and
# inverters
proc chain_continues { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 32 && [llength $frontier] } { incr depth } {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" && [string match SDF* [[$inst getMaster] getName]] } {
          return 1
        }
        if { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
          return 1
        }
        if { [pass_through $inst] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set problems {}
foreach inst $new_flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    lappend problems "$name is a $master, not a scan flop"
    continue
  }
  set clock [$inst findITerm CLK]
  set clock_net [expr { $clock == "NULL" ? "NULL" : [$clock getNet] }]
  if { $clock_net == "NULL" } {
    lappend problems "$name has no clock"
  } elseif { ![dict exists $start_clock_nets [$clock_net getName]] || ![dict exists $final_clock_nets [$clock_net getName]] } {
    lappend problems "$name is clocked by [$clock_net getName], which is not a revision A clock net"
  }
  set scan_in [[$inst findITerm SI] getNet]
  if { $scan_in == "NULL" || [chain_source $scan_in] eq "" } {
    lappend problems "$name has an SI that no scan flop or scan port drives"
  }
  set output [[$inst findITerm QN] getNet]
  if { $output == "NULL" || ![chain_continues $output] } {
    lappend problems "$name passes its chain to no scan input or scan port"
  }
}
result added_flops [expr { ![llength $problems] }] \
  [expr { [llength $problems] ? [join [lrange $problems 0 4] {; }] : \
    "[llength $new_flops] added, each on a revision A clock net and a scan chain" }]

if { $failures } {
  puts "ECO LIMITS FAIL ($failures checks failed)"
  exit 1
}
puts "ECO LIMITS PASS"

# Floorplan and scan targets of a placed level
#
# openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl, with
#   LEVEL     psr_lane or psr_top
#   DATABASE  the placed database
#   FAULT     optional: a deliberate fault planted in memory before the checks,
#             so that each check can be seen to fail (see tests/floorplan_faults.sh
#             and tests/floorplan_revb_faults.sh)
#   REVISION  optional: A (default) or B, whose result2_* and result3_* pins
#             are on the east edge
#   START     for revision B: the routed revision A database, whose pins the
#             others must keep
# Prints one line per check and ends with FLOORPLAN PASS or FLOORPLAN FAIL.

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

set revision [expr { [info exists ::env(REVISION)] ? $::env(REVISION) : "A" }]
if { $revision ni {A B} } {
  error "check_floorplan: no revision $revision"
}
if { $revision eq "B" } {
  if { ![info exists ::env(START)] || ![file readable $::env(START)] } {
    error "check_floorplan: revision B needs START, the revision A database"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START)
  set start_block [[$start_db getChip] getBlock]
  if { [$start_block getName] ne [$block getName] } {
    error "check_floorplan: START is [$start_block getName], not [$block getName]"
  }
}

proc result { name ok detail } {
  global failures
  if { $ok } {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# A setting of the level's flow configuration (config.mk and its fragments)
proc config_value { level name } {
  set text ""
  foreach file [lsort [glob flow/$level/*.mk]] {
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
  }
  if { ![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value] } {
    error "config_value: $name not set in flow/$level"
  }
  return $value
}

proc limits_value { file key } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { ![regexp -line "^$key\\s*=\\s*\"(\\S+)\"" $text -> value] } {
    error "limits_value: $key not set in $file"
  }
  return $value
}

# Targets of each level
#   utilization and aspect ratio of the core, routing layer, pin edges by
#   port pattern, macro masters and counts, scan chains and their clocks
set targets(psr_lane) {
  utilization {45 60}
  aspect {2.0 2.4}
  halo 1.0
  macros {fakeram_256x64 12}
  pins {
    lookup_* north
    member_* south
    cfg_req_* south
    cfg_rsp_* south
    core_clk south
    core_rst_n south
    scan_* south
  }
  chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
}
set targets(psr_top) {
  utilization {20 80}
  aspect {5.5 6.5}
  halo 1.0
  macros {psr_lane 4 fakeram7_256x32 4}
  pins {
    lookup0_* north
    lookup1_* north
    lookup2_* north
    lookup3_* north
    result0_* south
    result1_* south
    result2_* south
    result3_* south
    cfg_* west
    core_clk south
    core_rst_n south
    scan_* south
  }
  chains {16 core_clk 17 core_clk 18 cfg_clk}
}
array set target $targets($level)

# Revision B moves the result ports of pipes 2 and 3 to the east edge
set moved_ports [expr { $revision eq "B" && $level eq "psr_top" ? {result2_* result3_*} : {} }]
set pins {}
foreach {pattern edge} $target(pins) {
  lappend pins $pattern [expr { $pattern in $moved_ports ? "east" : $edge }]
}
set target(pins) $pins

proc moved_port { name } {
  foreach pattern $::moved_ports {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Scan chain walk
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The clock port that a clock pin's net comes from, through buffers,
# inverters and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      return "[$inst getName]"
    }
    set net [$input getNet]
  }
  return "too deep"
}

proc is_pass_through { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Follow a chain from a net: through buffers and inverters to the next SI pin,
# or to an output port or a block's scan input
proc chain_next { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 32 && [llength $frontier] } { incr depth } {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" } {
          return [list flop $inst]
        }
        if { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
          return [list block $iterm]
        }
      }
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isOutputSignal] && [is_pass_through $inst] } {
          set output [driver_out $inst]
          if { $output ne "" } {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

proc driver_out { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# The flops of a chain from its scan input, in order
proc chain_flops { chain } {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    return {}
  }
  set net [$bterm getNet]
  set flops {}
  while { [llength $flops] < 100000 } {
    lassign [chain_next $net] kind inst
    if { $kind ne "flop" } {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Exchange the nets on two pins
proc swap_nets { first second } {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# Deliberate faults, planted in memory only
set fault [expr { [info exists ::env(FAULT)] ? $::env(FAULT) : "" }]
proc first_macro { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      return $inst
    }
  }
}
switch $fault {
  "" { }
  pin_edge {
    # Move the first lookup pin to the south edge
    foreach bterm [$block getBTerms] {
      if { [string match lookup* [$bterm getName]] } {
        break
      }
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [expr { [$box yMax] - [$box yMin] }]
    set die [$block getDieArea]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 [$die yMin] $x1 [expr { [$die yMin] + $height }]
  }
  orientation {
    # A fixed instance can't be turned, so free it and fix it again
    set inst [first_macro]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr { [$inst getOrient] eq "R0" ? "MY" : "R0" }]
    $inst setPlacementStatus $status
  }
  halo {
    set inst [first_macro]
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if { ![[$other getMaster] isBlock] && ![string match TAPCELL* [[$other getMaster] getName]] } {
        $other setPlacementStatus PLACED
        $other setLocation [$box xMax] [$box yMin]
        break
      }
    }
  }
  chain {
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  layer {
    set ::env(FLOW_CONFIG_OVERRIDE) M9
  }
  east_order {
    # Swap the first two label bits of pipe 2 on the east edge
    set first_pin [lindex [[$block findBTerm {result2_label[0]}] getBPins] 0]
    set second_pin [lindex [[$block findBTerm {result2_label[1]}] getBPins] 0]
    set first [lindex [$first_pin getBoxes] 0]
    set second [lindex [$second_pin getBoxes] 0]
    set first_box [list [$first getTechLayer] [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
    set second_box [list [$second getTechLayer] [$second xMin] [$second yMin] [$second xMax] [$second yMax]]
    odb::dbBox_destroy $first
    odb::dbBox_destroy $second
    odb::dbBox_create $first_pin {*}$second_box
    odb::dbBox_create $second_pin {*}$first_box
  }
  pin_moved {
    # Shift the first lookup pin by one track along the north edge
    foreach bterm [$block getBTerms] {
      if { [string match lookup* [$bterm getName]] } {
        break
      }
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set shape [list [$box getTechLayer] [expr { [$box xMin] + 48 }] [$box yMin] [expr { [$box xMax] + 48 }] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin {*}$shape
  }
  chain_domain {
    # Exchange the first flop of chain 16 (core_clk) with that of chain 18
    # (cfg_clk), with every flop still on a chain and each chain at its length
    set core [chain_flops 16]
    set config [chain_flops 18]
    if { [llength $core] < 2 || [llength $config] < 2 } {
      error "check_floorplan: chain_domain needs the top's chains 16 and 18"
    }
    swap_nets [[lindex $core 0] findITerm SI] [[lindex $config 0] findITerm SI]
    swap_nets [[lindex $core 1] findITerm SI] [[lindex $config 1] findITerm SI]
  }
  chain_length {
    # Move the first flop of the shortest core_clk chain to the head of the
    # longest, so that their lengths differ by two or more
    set order {}
    foreach {chain clock} $target(chains) {
      if { $clock eq "core_clk" } {
        lappend order [list $chain [llength [chain_flops $chain]]]
      }
    }
    set order [lsort -integer -index 1 $order]
    set from [chain_flops [lindex $order 0 0]]
    set to [chain_flops [lindex $order end 0]]
    set moved [[lindex $from 0] findITerm SI]
    set next [[lindex $from 1] findITerm SI]
    set head [[lindex $to 0] findITerm SI]
    set into [$moved getNet]
    set out [$next getNet]
    set entry [$head getNet]
    foreach iterm [list $moved $next $head] {
      $iterm disconnect
    }
    $next connect $into
    $moved connect $entry
    $head connect $out
  }
  default { error "check_floorplan: no fault $fault" }
}
if { $fault ne "" } {
  puts "planted fault: $fault"
}

# Utilization and aspect ratio
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr { $core_width * $core_height }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $used / $core_area }]
lassign $target(utilization) low high
result utilization [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% of %.0f um2 (target %s to %s%%)" $utilization $core_area $low $high]

set aspect [expr { $core_width / $core_height }]
lassign $target(aspect) low high
result aspect_ratio [expr { $aspect >= $low && $aspect <= $high }] \
  [format "core %.2f x %.2f um, %.2f:1 (target %s to %s)" $core_width $core_height $aspect $low $high]

# Routing layers of the flow against the specification's
set max_layer [config_value $level MAX_ROUTING_LAYER]
if { [info exists ::env(FLOW_CONFIG_OVERRIDE)] } {
  set max_layer $::env(FLOW_CONFIG_OVERRIDE)
}
set limit_layer [limits_value signoff/$level.limits.toml top_layer]
result routing_layer [expr { $max_layer eq $limit_layer }] \
  "flow routes signals up to $max_layer, the specification allows $limit_layer"

# Pin edges
set die [$block getDieArea]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $target(pins) {
    if { [string match $pattern $name] } {
      set expected $edge
      break
    }
  }
  if { $expected eq "" } {
    lappend wrong "$name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    lappend wrong "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edges {}
  if { [$box yMax] >= [$die yMax] } { lappend edges north }
  if { [$box yMin] <= [$die yMin] } { lappend edges south }
  if { [$box xMin] <= [$die xMin] } { lappend edges west }
  if { [$box xMax] >= [$die xMax] } { lappend edges east }
  if { $expected ni $edges } {
    lappend wrong "$name on [expr { [llength $edges] ? $edges : {no edge} }], planned $expected"
  }
  incr counted
}
result pin_edges [expr { ![llength $wrong] }] \
  [expr { [llength $wrong] ? [join [lrange $wrong 0 9] {; }] : "$counted signal pins on their planned edges" }]

# Revision B pins
# The moved ports keep each bus in bit order along the east edge, on the west
# edge's layers and pin size, and no closer together than the pins of any
# other edge. Every other pin keeps its revision A shape.
proc pin_shape { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of { shape die } {
  lassign $shape layer x0 y0 x1 y1
  if { $y1 >= [$die yMax] } { return north }
  if { $y0 <= [$die yMin] } { return south }
  if { $x0 <= [$die xMin] } { return west }
  if { $x1 >= [$die xMax] } { return east }
  return none
}

# Least distance between neighboring pin centers along one edge
proc least_pitch { centers } {
  set centers [lsort -integer $centers]
  set least ""
  for { set index 1 } { $index < [llength $centers] } { incr index } {
    set step [expr { [lindex $centers $index] - [lindex $centers [expr { $index - 1 }]] }]
    if { $least eq "" || $step < $least } {
      set least $step
    }
  }
  return $least
}

if { [llength $moved_ports] } {
  set east {}
  set buses [dict create]
  set other_centers [dict create]
  set west_layers {}
  set other_sizes {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]] } {
      continue
    }
    set shape [pin_shape $bterm]
    lassign $shape layer x0 y0 x1 y1
    set edge [edge_of $shape $die]
    if { [moved_port [$bterm getName]] } {
      if { $edge eq "east" } {
        lappend east [list [$bterm getName] $layer [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] [expr { ($y0 + $y1) / 2 }]]
        if { [regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
          dict lappend buses $bus [list $bit [expr { ($y0 + $y1) / 2 }]]
        }
      }
      continue
    }
    if { $edge in {north south} } {
      dict lappend other_centers $edge [expr { ($x0 + $x1) / 2 }]
      lappend other_sizes [list [expr { $y1 - $y0 }] [expr { $x1 - $x0 }]]
    } elseif { $edge in {east west} } {
      dict lappend other_centers $edge [expr { ($y0 + $y1) / 2 }]
      lappend other_sizes [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
      if { $edge eq "west" } {
        lappend west_layers $layer
      }
    }
  }
  set west_layers [lsort -unique $west_layers]
  set other_sizes [lsort -unique $other_sizes]
  set pitch ""
  dict for {edge centers} $other_centers {
    set least [least_pitch $centers]
    if { $least ne "" && ($pitch eq "" || $least < $pitch) } {
      set pitch $least
    }
  }

  set problems {}
  if { ![llength $east] } {
    lappend problems "no moved port is on the east edge"
  }
  foreach entry $east {
    lassign $entry name layer depth width center
    if { $layer ni $west_layers } {
      lappend problems "$name on $layer, the west edge uses $west_layers"
    }
    if { [list $depth $width] ni $other_sizes } {
      lappend problems "$name is [um $depth] x [um $width] um, unlike the other pins"
    }
  }
  dict for {bus bits} $buses {
    set centers [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    set rising [expr { [lsort -integer $centers] eq $centers }]
    set falling [expr { [lsort -integer -decreasing $centers] eq $centers }]
    if { !$rising && !$falling || [llength [lsort -unique $centers]] != [llength $centers] } {
      lappend problems "$bus is not in bit order along the east edge"
    }
  }
  set east_pitch [least_pitch [lmap entry $east { lindex $entry 4 }]]
  if { $pitch eq "" } {
    lappend problems "no other edge has two pins to take a pitch from"
  } elseif { $east_pitch ne "" && $east_pitch < $pitch } {
    lappend problems "east pins [um $east_pitch] um apart, the other edges at least [um $pitch] um"
  }
  result east_pins [expr { ![llength $problems] }] \
    [expr { [llength $problems] ? [join [lrange $problems 0 4] {; }] : \
      "[llength $east] pins of [dict size $buses] buses in bit order on $west_layers, at least [um $east_pitch] um apart (other edges [um $pitch] um)" }]
}

if { $revision eq "B" } {
  set moved {}
  set kept 0
  foreach bterm [$start_block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || [moved_port [$bterm getName]] } {
      continue
    }
    set other [$block findBTerm [$bterm getName]]
    if { $other == "NULL" || ![llength [$other getBPins]] } {
      lappend moved "[$bterm getName] is gone"
    } elseif { [pin_shape $bterm] ne [pin_shape $other] } {
      lappend moved "[$bterm getName] was [pin_shape $bterm], is [pin_shape $other]"
    } else {
      incr kept
    }
  }
  result pins_kept [expr { ![llength $moved] && $kept }] \
    [expr { [llength $moved] ? "[llength $moved] pins moved: [join [lrange $moved 0 4] {; }]" : \
      "$kept pins in their revision A places" }]
}

# Macros: count, orientation facing the logic, flush with a core edge
set center [expr { ([$core xMin] + [$core xMax]) / 2 }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set problems {}
foreach {master count} $target(macros) {
  set found [llength [lsearch -all [lmap inst $macros { [$inst getMaster] getName }] $master]]
  if { $found != $count } {
    lappend problems "$found $master, planned $count"
  }
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { [string match fakeram* $master] } {
    # Pins are on the west edge of the view: west-side macros are mirrored
    if { $level eq "psr_lane" } {
      set west [expr { ([$box xMin] + [$box xMax]) / 2 < $center }]
      set planned [expr { $west ? "MY" : "R0" }]
      if { $orient ne $planned } {
        lappend problems "[$inst getName] is $orient, planned $planned"
      }
      if { [$box yMin] != [$core yMin] && [$box yMax] != [$core yMax] } {
        lappend problems "[$inst getName] is not flush with the north or south core edge"
      }
    } elseif { [$box yMin] != [$core yMin] } {
      lappend problems "[$inst getName] is not flush with the south core edge"
    }
  } elseif { $orient ne "R0" } {
    lappend problems "[$inst getName] is $orient, planned R0 (unmirrored)"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
result macros [expr { ![llength $problems] }] \
  [expr { [llength $problems] ? [join $problems {; }] : "[llength $macros] macros placed as planned" }]

# Keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $target(halo)]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set other [$cell getBBox]
    if { [$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0 } {
      lappend intruders "[$cell getName] within $target(halo) um of [$inst getName]"
    }
  }
}
result keep_outs [expr { ![llength $intruders] }] \
  [expr { [llength $intruders] ? "[llength $intruders] cells, e.g. [lindex $intruders 0]" : "no cell within $target(halo) um of a macro" }]

# Lane channels: lanes in a row with plain channels of at most 12 um
if { $level eq "psr_top" } {
  set lanes {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "psr_lane" } {
      lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set channels {}
  set row_ok 1
  for { set index 1 } { $index < [llength $lanes] } { incr index } {
    set west [[lindex $lanes [expr { $index - 1 }] 1] getBBox]
    set east [[lindex $lanes $index 1] getBBox]
    lappend channels [format %.2f [um [expr { [$east xMin] - [$west xMax] }]]]
    if { [$east yMin] != [$west yMin] } {
      set row_ok 0
    }
  }
  set widest [tcl::mathfunc::max {*}$channels]
  result lane_channels [expr { $row_ok && $widest <= 12.0 }] \
    "channels $channels um (at most 12), lanes [expr { $row_ok ? {in one row} : {not in one row} }]"
}

# Scan: every flop is a scan flop, on exactly one chain, in one clock domain
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $name] } {
    lappend plain [$inst getName]
  } elseif { [string match SDF* $name] } {
    lappend scan_flops $inst
  }
}
result scan_flops [expr { ![llength $plain] && [llength $scan_flops] }] \
  [expr { [llength $plain] ? "[llength $plain] flops are not scan flops, e.g. [lindex $plain 0]" : "[llength $scan_flops] scan flops, no plain flop" }]

set on_chain [dict create]
set chain_problems {}
set lengths {}
set domain_lengths [dict create]
foreach {chain clock} $target(chains) {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend chain_problems "chain $chain has no scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while 1 {
    set step [chain_next $net]
    if { ![llength $step] } {
      set end "a net that reaches no scan flop or port"
      break
    }
    lassign $step kind what
    if { $kind eq "port" } {
      set end $what
      break
    }
    if { $kind eq "block" } {
      set end "[[$what getInst] getName]/[[$what getMTerm] getName]"
      break
    }
    if { [dict exists $on_chain [$what getName]] } {
      set end "a loop at [$what getName]"
      break
    }
    dict set on_chain [$what getName] $chain
    incr length
    dict set clocks [clock_root [[$what findITerm CLK] getNet]] 1
    set net [[$what findITerm QN] getNet]
  }
  if { $end ne "scan_out\[$chain\]" } {
    lappend chain_problems "chain $chain ends at $end after $length flops"
  }
  if { [dict keys $clocks] ne [list $clock] } {
    lappend chain_problems "chain $chain clocks [dict keys $clocks], planned $clock"
  }
  lappend lengths $length
  dict lappend domain_lengths $clock $chain $length
}
# At the top, chains 0 to 15 run through the lanes: scan_in[4k+i] reaches
# lane k's scan_in[i], and its scan_out[i] reaches scan_out[4k+i]
if { $level eq "psr_top" } {
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set lane u_lane[expr { $chain / 4 }]
    set bit [expr { $chain % 4 }]
    set step [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    lassign $step kind what
    if { $kind ne "block" || [[$what getInst] getName] ne $lane || [[$what getMTerm] getName] ne "scan_in\[$bit\]" } {
      lappend chain_problems "scan_in\[$chain\] does not reach $lane/scan_in\[$bit\]"
      continue
    }
    set out [[[$block findInst $lane] findITerm "scan_out\[$bit\]"] getNet]
    set step [expr { $out == "NULL" ? {} : [chain_next $out] }]
    if { $step ne [list port "scan_out\[$chain\]"] } {
      lappend chain_problems "$lane/scan_out\[$bit\] does not reach scan_out\[$chain\]"
    }
  }
}

set missing [expr { [llength $scan_flops] - [dict size $on_chain] }]
if { $missing } {
  lappend chain_problems "$missing scan flops on no chain"
}
result scan_chains [expr { ![llength $chain_problems] }] \
  [expr { [llength $chain_problems] ? [join $chain_problems {; }] : "chains of $lengths flops, each in its clock domain[expr { $level eq {psr_top} ? {, and 16 lane chains joined to their ports} : {} }]" }]

# Chain lengths: the chains of one clock within one flop of each other
set balanced 1
set spreads {}
dict for {clock entries} $domain_lengths {
  set counts [dict values $entries]
  set spread [expr { [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] }]
  if { $spread > 1 } {
    set balanced 0
  }
  if { [llength $counts] == 1 } {
    lappend spreads "$clock chain [dict keys $entries] of $counts flops"
  } else {
    lappend spreads "$clock chains [join [dict keys $entries] {, }] of [join $counts {, }] flops (spread $spread)"
  }
}
result chain_lengths [expr { $balanced && [dict size $domain_lengths] }] \
  "[join $spreads {; }], at most 1 flop apart within a clock"

if { $failures } {
  puts "FLOORPLAN FAIL ($failures checks failed)"
  exit 1
}
puts "FLOORPLAN PASS"

# Procedures of the ECO round

# Extracted parasitics of a database on disk
# The extraction runs in a session of its own (flow/eco/eco_extract.tcl).
# The platform has one extraction rule set, read for each corner, since one
# read_spef for both corners left fast-corner hold 6 ps off sign-off's.
proc eco_read_parasitics { database name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  set ::env(ECO_EXTRACT_DATABASE) $database
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    flow/eco/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc eco_report { title } {
  puts "eco: timing at the $title"
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Placement estimates for some nets, extracted wires for the rest
# An edit that moves a net's pins leaves that net's extracted parasitics
# stale. The repairs would then time it by its old route, so it gets a
# placement estimate, and every other net reads the start's SPEF again
# without it. New nets have no SPEF entry to drop.
proc eco_estimate_nets { nets name } {
  set names {}
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set source [open $::env(RESULTS_DIR)/${name}_start.spef]
  set spef $::env(RESULTS_DIR)/${name}_kept.spef
  set copy [open $spef w]
  set ids {}
  set keep 1
  while { [gets $source line] >= 0 } {
    if { [regexp {^(\*\d+) (\S+)$} $line -> id net] } {
      if { [dict exists $names [string map {\\ {}} $net]] || [dict exists $names $net] } {
        dict set ids $id 1
      }
    } elseif { [regexp {^\*D_NET (\S+)} $line -> id] } {
      set keep [expr { ![dict exists $ids $id] }]
    }
    if { $keep } {
      puts $copy $line
    }
    if { [string match "\*END*" $line] } {
      set keep 1
    }
  }
  close $source
  close $copy
  puts "eco: [llength $nets] nets estimated from placement, [dict size $ids] of them dropped from the SPEF"
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Cells, pins and nets of the database
proc eco_snapshot { } {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set pins [$bterm getName] $shapes
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set nets [$net getName] [list [eco_net_terms $net] [eco_wire_signature $net]]
  }
  return [dict create cells $cells pins $pins nets $nets]
}

proc eco_net_terms { net } {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# Every segment and via of a net's wire
proc eco_wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return none
  }
  set shapes {}
  foreach shape [eco_wire_shapes $wire] {
    lappend shapes [list [lindex $shape 0] [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
  }
  return [list [$wire length] $shapes]
}

# Cells added, removed, resized and moved since the snapshot
proc eco_changes { start } {
  set now [dict get [eco_snapshot] cells]
  set before [dict get $start cells]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $now {
    if { ![dict exists $before $name] } {
      dict lappend changes added $name
    } else {
      set old [dict get $before $name]
      if { [lindex $old 0] ne [lindex $state 0] } {
        dict lappend changes resized $name
      }
      if { [lrange $old 1 end] ne [lrange $state 1 end] } {
        dict lappend changes moved $name
      }
    }
  }
  dict for {name state} $before {
    if { ![dict exists $now $name] } {
      dict lappend changes removed $name
    }
  }
  dict set changes placed [lsort -unique [concat [dict get $changes added] \
    [dict get $changes resized] [dict get $changes moved]]]
  return $changes
}

# Legal places for the changed cells
# Every other standard cell is locked, so that only the changed ones move.
proc eco_place_changed { names } {
  if { [llength $names] == 0 } {
    return
  }
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Masters that differ only below the metal, such as a Vt swap
# A cell swapped for such a master keeps its wires: its outline, pins and
# obstructions on the metal and cut layers are the same shapes.
proc eco_master_shapes { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] ni {ROUTING CUT} } {
      continue
    }
    lappend shapes obstruction [expr { $layer == "NULL" ? "via" : [$layer getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

proc eco_same_footprint { old new } {
  set db [ord::get_db]
  return [expr { [eco_master_shapes [$db findMaster $old]] eq [eco_master_shapes [$db findMaster $new]] }]
}

# Nets whose terminals, wires, cells or pins changed
# A repair that tries a buffer and takes it back leaves the net without its
# wire, so such a net is routed again too.
proc eco_touched_nets { start changes } {
  set block [ord::get_db_block]
  set before [dict get $start nets]
  set touched {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [eco_net_terms $net]
      || [lindex [dict get $before $name] 1] ne [eco_wire_signature $net] } {
      dict set touched $name $net
    }
  }
  set cells_before [dict get $start cells]
  foreach name [dict get $changes placed] {
    set inst [$block findInst $name]
    if { $name ni [dict get $changes added] && $name ni [dict get $changes moved]
      && [eco_same_footprint [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  set pins_before [dict get $start pins]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if { $shapes ne [dict get $pins_before [$bterm getName]] && [$bterm getNet] != "NULL" } {
      dict set touched [[$bterm getNet] getName] [$bterm getNet]
    }
  }
  return [dict values $touched]
}

# Shapes of a net's wire: segments and vias, then the patches
# The path iterator leaves out the router's patches (RECT in the DEF), which
# eco_patches reads from the DEF once for every net.
proc eco_wire_shapes { wire } {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  set shapes {}
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

proc eco_patches { } {
  set def $::env(RESULTS_DIR)/6_0_eco_patches.def
  write_def $def
  set tech [ord::get_db_tech]
  set patches {}
  set handle [open $def]
  set in_nets 0
  while { [gets $handle line] >= 0 } {
    if { [regexp {^NETS } $line] } {
      set in_nets 1
    } elseif { [regexp {^END NETS} $line] } {
      break
    } elseif { $in_nets } {
      if { [regexp {^\s*- (\S+)} $line -> name] } {
        set net $name
      } elseif { [regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)\S* \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y x1 y1 x2 y2] } {
        if { [$tech findLayer $layer] == "NULL" } {
          error "eco: no layer $layer in the patch of $net: $line"
        }
        dict lappend patches $net [list rect [$tech findLayer $layer] \
          [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
    }
  }
  close $handle
  file delete $def
  return $patches
}

# Nets held while the touched ones are routed
# The router rips up and routes again every net that has a guide, and an
# unguided net with wires breaks its first pass. Every other net is
# therefore held as a special net whose wire is detached and copied into
# special wiring, which both routers read as fixed shapes. The global router
# then routes only the touched nets too.
proc eco_hold { touched } {
  set block [ord::get_db_block]
  set patches [eco_patches]
  set held {}
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || $net in $touched || [$net getWire] == "NULL" } {
      continue
    }
    set wire [$net getWire]
    set shapes [eco_wire_shapes $wire]
    set name [$net getName]
    if { [dict exists $patches $name] } {
      lappend shapes {*}[dict get $patches $name]
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
      incr count
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "eco: [llength $touched] nets to route, [llength $held] held with $count shapes"

  # Pin access of the earlier route
  # The router writes its access points back into the database at the end,
  # and crashes there (dbITerm::setAccessPoint) on a database that holds
  # those of an earlier run, so they are cleared first.
  set indexes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set index [$inst getPinAccessIdx]
    if { ![dict exists $indexes [$master getName]] || [lindex [dict get $indexes [$master getName]] 1] < $index } {
      dict set indexes [$master getName] [list $master $index]
    }
  }
  dict for {name pair} $indexes {
    lassign $pair master last
    for {set index 0} {$index <= $last} {incr index} {
      $master clearPinAccess $index
    }
  }
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }
  return $held
}

proc eco_release { held } {
  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# Spacing between routed and held nets
# The router reads held nets as fixed special wiring and passes over some
# rules against it (corner spacing on M3 in a revision B round). Once they
# are normal wires again, the router's checker runs over the touched nets'
# area, in a session of its own (flow/eco/eco_check.tcl): in the round's
# session it reuses the router's view of the held nets and found none of
# the markers that a fresh session finds. Markers between a touched net and
# another signal net are counted. Markers on one net alone are left to the
# router's own report, since the checker also puts false ones where its
# tile edges part a via from its wire.
proc eco_check_touched { touched report } {
  set block [ord::get_db_block]
  set database $::env(RESULTS_DIR)/eco_check.odb
  write_db $database
  set names {}
  foreach net $touched {
    dict set names [$net getName] 1
  }
  set handle [open $report.nets w]
  puts $handle [join [dict keys $names] "\n"]
  close $handle
  file delete {*}[glob -nocomplain $report.*.rpt] $report.done
  set ::env(ECO_CHECK_DATABASE) $database
  set ::env(ECO_CHECK_REPORT) $report
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    flow/eco/eco_check.tcl >@ stdout 2>@ stderr
  file delete $database
  if { ![file exists $report.done] } {
    error "eco: the router's checker did not finish ($report.done)"
  }
  set handle [open $report.done]
  set areas [string trim [read $handle]]
  close $handle

  set nets {}
  set violations 0
  for {set index 1} {$index <= $areas} {incr index} {
    set handle [open $report.$index.rpt]
    while { [gets $handle line] >= 0 } {
      if { ![string match "srcs:*" [string trim $line]] } {
        continue
      }
      set sources {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if { $net == "NULL" } {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if { $net == "NULL" } {
          error "eco: no net $name from the checker's line: $line"
        }
        if { [$net getSigType] ni {POWER GROUND} } {
          dict set sources [$net getName] $net
        }
      }
      set inside 0
      foreach name [dict keys $sources] {
        if { [dict exists $names $name] } {
          incr inside
        }
      }
      if { [dict size $sources] > 1 && $inside > 0 } {
        incr violations
        set nets [dict merge $nets $sources]
      }
    }
    close $handle
  }
  puts "eco: checker over $areas pieces, $violations markers between touched and other nets, on [dict size $nets] nets"
  return [list $violations [dict values $nets]]
}

# Areas of some nets' wires, 2 um around, merged where they overlap
proc eco_wire_areas { nets } {
  set block [ord::get_db_block]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set boxes {}
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach shape [eco_wire_shapes $wire] {
      if { [lindex $shape 0] eq "via" } {
        lappend xs [lindex $shape 2]
        lappend ys [lindex $shape 3]
      } else {
        lappend xs [lindex $shape 2] [lindex $shape 4]
        lappend ys [lindex $shape 3] [lindex $shape 5]
      }
    }
    lappend boxes [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
      [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
  }
  set merged 1
  while { $merged } {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] a1 b1 a2 b2
        if { $x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2 } {
          lset result $index [list [expr { min($x1, $a1) }] [expr { min($y1, $b1) }] \
            [expr { max($x2, $a2) }] [expr { max($y2, $b2) }]]
          set joined 1
          set merged 1
          break
        }
      }
      if { !$joined } {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# One routing attempt: hold, global and detailed route, release, check
# The most critical nets get their layers by wire resistance as well, which
# takes long ones to the upper layers; a first revision B try without that
# ran 100 um legs on M2. A later attempt routes only the few nets of the
# violations, and gives every one of them that treatment.
proc eco_attempt { touched attempt output } {
  set held [eco_hold $touched]
  foreach net $touched {
    $net clearGuides
  }
  set critical [expr { $attempt == 1 ? 30 : 100 }]
  global_route -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt \
    -critical_nets_percentage $critical -resistance_aware {*}$::env(GLOBAL_ROUTE_ARGS)
  lassign [eco_route $touched $::env(REPORTS_DIR)/${output}_route_drc_$attempt.rpt] violations nets
  eco_release $held
  if { $violations == 0 } {
    lassign [eco_check_touched $touched $::env(REPORTS_DIR)/${output}_check_$attempt] violations nets
  }
  return [list $violations $nets]
}

# Next attempt, in a session of its own
# The detailed router keeps its view of the design from one run to the
# next in a session. A net that it saw held as special wiring is then
# unknown to it as a net to route, and the second run stops with DRT-0218.
# So the database and the round's state go to a new session, which routes
# the nets of the violations again, held ones too, since a held net can't
# give way. Every other net keeps its wire, those of earlier attempts too.
# A corner-spacing marker against a held net can pass to that net's own
# neighbour once the held net is routed again: on the release 1.1 top's
# revision B round the marker moved from one net pair to the next twice, and
# the fifth attempt was clean. The round stops after five attempts.
proc eco_retry { start changes routed nets attempt output } {
  if { $attempt > 5 } {
    error "eco: routing violations after [expr { $attempt - 1 }] attempts"
  }
  foreach net $nets {
    if { $net ni $routed } {
      lappend routed $net
    }
  }
  set name $::env(RESULTS_DIR)/${output}_attempt_$attempt
  write_db $name.odb
  set handle [open $name.tcl w]
  puts $handle [list set start $start]
  puts $handle [list set changes $changes]
  puts $handle [list set routed_names [lmap net $routed { $net getName }]]
  puts $handle [list set retry_names [lmap net $nets { $net getName }]]
  close $handle
  puts "eco: attempt $attempt on [llength $nets] nets, in a new session"
  set ::env(ECO_OUTPUT) $output
  set ::env(ECO_ATTEMPT) $attempt
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    flow/eco/eco_retry.tcl >@ stdout 2>@ stderr
}

# Fill, supplies, the comparison with the start, and the result
proc eco_finish { start changes touched output } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set altered [eco_summary $start $changes $touched $::env(REPORTS_DIR)/$output.rpt]
  if { $altered } {
    orfs_write_db $::env(RESULTS_DIR)/${output}_failed.odb
    error "eco: $altered untouched nets have other wires than before ($::env(REPORTS_DIR)/$output.rpt)"
  }
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
  eco_read_parasitics $::env(RESULTS_DIR)/$output.odb ${output}_end
  eco_report end
}

# Detailed route of the touched nets, with the route stage's settings
proc eco_route { touched report } {
  set block [ord::get_db_block]
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  file delete $report
  detailed_route -output_drc $report -verbose 1 {*}$arguments

  foreach net $touched {
    if { [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      error "eco: [$net getName] has no wire after detailed routing"
    }
  }

  # Nets in the violations that the router left, held ones too
  set nets {}
  set violations 0
  if { [file exists $report] } {
    set handle [open $report]
    while { [gets $handle line] >= 0 } {
      if { [string match "violation type:*" [string trim $line]] } {
        incr violations
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set nets $name $net
        }
      }
    }
    close $handle
  }
  puts "eco: $violations routing violations, on [dict size $nets] signal nets"
  return [list $violations [dict values $nets]]
}

proc eco_summary { start changes touched report } {
  set block [ord::get_db_block]
  set before [dict get $start nets]
  set rerouted 0
  set altered {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { $net in $touched } {
      incr rerouted
    } elseif { [dict exists $before $name]
      && [lindex [dict get $before $name] 1] ne [eco_wire_signature $net] } {
      lappend altered $name
    }
  }
  set cells [dict size [dict get $start cells]]
  set handle [open $report w]
  foreach key {added removed resized moved} {
    puts $handle [format "cells_%s %d" $key [llength [dict get $changes $key]]]
  }
  set share [expr { 100.0 * ([llength [dict get $changes added]] + [llength [dict get $changes moved]]) / $cells }]
  puts $handle [format "cells_start %d" $cells]
  puts $handle [format "added_or_moved_pct %.2f" $share]
  puts $handle "nets_rerouted $rerouted"
  puts $handle "nets_altered_untouched [llength $altered]"
  foreach key {added removed resized moved} {
    foreach name [dict get $changes $key] {
      puts $handle "$key $name"
    }
  }
  foreach name $altered {
    puts $handle "altered $name"
    puts $handle "  before [lindex [dict get $before $name] 1]"
    puts $handle "  after  [eco_wire_signature [$block findNet $name]]"
  }
  close $handle
  puts [exec head -9 $report]
  return [llength $altered]
}

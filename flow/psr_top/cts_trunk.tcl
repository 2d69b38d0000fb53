# Balanced trunk of the top's core_clk tree, built before the tree builder

# Sink pins of a net: every input pin on it
proc net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A clock buffer at X Y (dbu) from INPUT_NET; returns its output net
proc add_clock_buffer { name x y input_net { master_name "" } } {
  set block [ord::get_db_block]
  if { $master_name eq "" } {
    set master_name $::env(CTS_BUF_LIST)
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "add_clock_buffer: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $net
}

# A row of buffers from X0 to X1 at Y, at most HOP apart, the last at X1;
# returns the last output net
proc add_clock_run { name x0 x1 y hop input_net { master_name "" } } {
  set steps [expr { max(1, int(ceil(abs($x1 - $x0) / double($hop)))) }]
  set net $input_net
  for { set i 1 } { $i <= $steps } { incr i } {
    set x [expr { $x0 + ($x1 - $x0) * $i / double($steps) }]
    set net [add_clock_buffer ${name}_$i $x $y $net $master_name]
  }
  return $net
}

# Trunk node over the core's x range LEFT to RIGHT at LEVEL: split in two
# until the leaf level, where a tap buffer at the sinks' centroid drives them.
# Every path from the root has the same length of wire and the same number of
# buffers. Clock gates join one stage early, at the tap buffer's input, since
# the gate and its own tree come to about one stage more than a tap's tree.
proc add_trunk_node { name left right level input_net sinks } {
  set mid [expr { ($left + $right) / 2.0 }]
  if { $level == $::trunk_levels } {
    set flops {}
    set gates {}
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend gates $iterm
      } else {
        lappend flops $iterm
        set x_sum [expr { $x_sum + $x }]
        set y_sum [expr { $y_sum + $y }]
      }
    }
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $input_net
    }
    lappend ::trunk_leaves $input_net
    if { [llength $flops] } {
      set count [llength $flops]
      set net [add_clock_buffer ${name}_tap [expr { $x_sum / $count }] [expr { $y_sum / $count }] $input_net]
      foreach iterm $flops {
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::trunk_taps $net
    }
    return
  }

  if { $level == $::trunk_lane_level } {
    lappend ::trunk_lane_nodes [list $mid $input_net]
  }
  foreach side {0 1} {
    set low [expr { $side ? $mid : $left }]
    set high [expr { $side ? $right : $mid }]
    set center [expr { ($low + $high) / 2.0 }]
    set part {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if { $x >= $low && $x < $high } {
        lappend part $iterm
      }
    }
    if { ![llength $part] } {
      continue
    }
    # Runs above the lane nodes are shared by both levels' registers
    set master [expr { $level < $::trunk_lane_level ? $::env(TRUNK_SHARED_BUF) : $::env(CTS_BUF_LIST) }]
    set net [add_clock_run ${name}_$side $mid $center $::trunk_y $::trunk_hop $input_net $master]
    add_trunk_node ${name}_$side $low $high [expr { $level + 1 }] $net $part
  }
}

# build_trunk LEVELS LANE_LEVEL HOP: the trunk of core_clk with 2^LEVELS
# taps along the band, the lane branches' nodes at LANE_LEVEL
proc build_trunk { levels lane_level hop } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::trunk_levels $levels
  set ::trunk_lane_level $lane_level
  set ::trunk_hop [ord::microns_to_dbu $hop]
  set ::trunk_y [expr { [$core yMin] + [ord::microns_to_dbu $::env(BAND_HEIGHT)] / 2 }]
  set ::trunk_taps {}
  set ::trunk_leaves {}
  set ::trunk_lane_nodes {}

  set port_net [[$block findBTerm core_clk] getNet]
  set sinks [net_sinks $port_net]
  set left [expr { double([$core xMin]) }]
  set right [expr { double([$core xMax]) }]
  set root [add_clock_buffer trunk_root [expr { ($left + $right) / 2.0 }] $::trunk_y $port_net \
    $::env(TRUNK_SHARED_BUF)]
  add_trunk_node trunk $left $right 0 $root $sinks
  puts "build_trunk: [llength $sinks] sinks on [llength $::trunk_taps] taps, [llength $::trunk_lane_nodes] lane nodes"
}

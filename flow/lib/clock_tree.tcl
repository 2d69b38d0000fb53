# Macro clock pins around the tree builder

# detach_macro_clocks MASTER PIN: take the clock pin of every instance of
# MASTER off its net, so that the tree builder balances the registers alone
proc detach_macro_clocks { master pin } {
  set ::detached_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "detach_macro_clocks: [$inst getName]/$pin is on no net"
    }
    lappend ::detached_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
  if { ![llength $::detached_macro_clocks] } {
    error "detach_macro_clocks: no instance of $master"
  }
  puts "detach_macro_clocks: [llength $::detached_macro_clocks] clock pins of $master taken off the tree"
}

proc is_tree_buffer { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    return 0
  }
  return [regexp {^(BUF|CLKBUF|INV|HB)} [$master getName]]
}

# Output nets of the tree buffers that a net drives
proc tree_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend children [$output getNet]
        }
      }
    }
  }
  return $children
}

# Nets of the ungated tree from ROOT at DEPTH buffer stages below it
proc tree_nets_at_depth { root depth } {
  set level [list $root]
  for { set i 0 } { $i < $depth } { incr i } {
    set next {}
    foreach net $level {
      lappend next {*}[tree_children $net]
    }
    set level $next
  }
  return $level
}

proc driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        return [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  error "driver_location: [$net getName] has no placed driver"
}

# attach_macro_clocks DEPTH BUFFER: give each detached clock pin a buffer of
# its own beside it, fed from the nearest net DEPTH stages below the root of
# its ungated tree
proc attach_macro_clocks { depth buffer_master } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if { $master == "NULL" } {
    error "attach_macro_clocks: no cell $buffer_master"
  }
  set index 0
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin root_name
    if { ![info exists candidates($root_name)] } {
      set candidates($root_name) [tree_nets_at_depth [$block findNet $root_name] $depth]
      if { ![llength $candidates($root_name)] } {
        error "attach_macro_clocks: the tree of $root_name has no net $depth stages down"
      }
    }

    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "attach_macro_clocks: $inst_name/$pin has no shape"
    }
    set best ""
    foreach net $candidates($root_name) {
      lassign [driver_location $net] nx ny
      set distance [expr { abs($nx - $x) + abs($ny - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }

    set buffer [odb::dbInst_create $block $master clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "attach_macro_clocks: %s/%s by %s from %s, %.1f um from its driver" \
      $inst_name $pin [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
}

# feed_gate_nearer_root INST DEPTH: move the clock pin of clock gate INST from
# its leaf of the ungated tree to the nearest net DEPTH stages below the
# tree's root (the net of the core_clk port), so that the registers behind
# the gate are clocked about one stage earlier
proc feed_gate_nearer_root { inst_name depth } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "feed_gate_nearer_root: no $inst_name"
  }
  set clk [$inst findITerm CLK]
  set leaf [$clk getNet]
  if { $leaf == "NULL" } {
    error "feed_gate_nearer_root: $inst_name/CLK is on no net"
  }
  lassign [$clk getAvgXY] found x y
  if { !$found } {
    error "feed_gate_nearer_root: $inst_name/CLK has no shape"
  }
  set best ""
  foreach net [tree_nets_at_depth [[$block findBTerm core_clk] getNet] $depth] {
    lassign [driver_location $net] nx ny
    set distance [expr { abs($nx - $x) + abs($ny - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "feed_gate_nearer_root: the core_clk tree has no net $depth stages down"
  }
  $clk disconnect
  $clk connect $best
  puts [format "feed_gate_nearer_root: %s from %s to %s, %.1f um from its driver" \
    $inst_name [$leaf getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

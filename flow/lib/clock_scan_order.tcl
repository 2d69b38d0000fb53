# Scan chains ordered along the built clock tree
#
# Placement stitches the chains by location before the clock tree exists, so
# most neighbors sit on different leaves, and their skew at the fast corner
# costs a hold buffer on most scan inputs. This step runs after the tree is
# built and before the repair: it walks each clock's tree from its port, depth
# first, through buffers and clock gates, takes each net's own flops nearest
# first and then each branch whole, cuts the walk into the clock's chains of
# equal count and stitches them again on the same scan ports.
source flow/lib/scan.tcl

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc inst_xy { inst } {
  return [box_center [$inst getBBox]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Scan flops clocked straight from a net, and the nets one clock cell below it
proc clock_net_loads { net } {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] } {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend flops $inst
      }
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend children [$output getNet]
      }
    }
  }
  return [list $flops $children]
}

# Every scan flop below a net, with the loads of each net kept in ::tree_loads
proc tree_flops { net } {
  set name [$net getName]
  if { [info exists ::tree_flops($name)] } {
    return $::tree_flops($name)
  }
  set ::tree_flops($name) {}
  lassign [clock_net_loads $net] flops children
  set ::tree_loads($name) [list $flops $children]
  set below $flops
  foreach child $children {
    lappend below {*}[tree_flops $child]
  }
  set ::tree_flops($name) $below
  return $below
}

# Depth-first walk from a net: its own flops nearest first, then each branch
# whole, the branch with the nearest flop first
proc tree_walk { net } {
  lassign $::tree_loads([$net getName]) flops children
  while { [llength $flops] } {
    set best 0
    set best_distance ""
    for { set i 0 } { $i < [llength $flops] } { incr i } {
      set d [distance $::walk_position [inst_xy [lindex $flops $i]]]
      if { $best_distance eq "" || $d < $best_distance } {
        set best $i
        set best_distance $d
      }
    }
    set inst [lindex $flops $best]
    lappend ::walk_order $inst
    set ::walk_position [inst_xy $inst]
    set flops [lreplace $flops $best $best]
  }

  set branches {}
  foreach child $children {
    if { [llength [tree_flops $child]] } {
      lappend branches $child
    }
  }
  while { [llength $branches] } {
    set best 0
    set best_distance ""
    for { set i 0 } { $i < [llength $branches] } { incr i } {
      foreach inst [tree_flops [lindex $branches $i]] {
        set d [distance $::walk_position [inst_xy $inst]]
        if { $best_distance eq "" || $d < $best_distance } {
          set best $i
          set best_distance $d
        }
      }
    }
    tree_walk [lindex $branches $best]
    set branches [lreplace $branches $best $best]
  }
}

proc bterm_xy { name } {
  return [box_center [[[ord::get_db_block] findBTerm $name] getBBox]]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [expr { [[$inst getMaster] getName] in $::buffer_names }]
}

# The scan flop whose QN reaches a net through buffers, or "" for a port
proc chain_source { net } {
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver eq "" } {
      if { [llength [$net getBTerms]] } {
        return ""
      }
      error "scan_order: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return $inst
    }
    if { ![is_buffer $inst] } {
      error "scan_order: [$net getName] is driven through [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The net that feeds the first scan input behind a scan_in port
proc chain_head { port } {
  set net [port_net $port]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
        return $net
      }
      if { ![$iterm isOutputSignal] && [is_buffer $inst] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if { $next eq "" } {
      error "scan_order: no scan input behind $port"
    }
    set net $next
  }
}

# The buffer input that takes a chain's last QN towards a scan_out port
proc chain_tail { port } {
  set net [port_net $port]
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver eq "" || ![is_buffer [$driver getInst]] } {
      error "scan_order: $port is not driven through a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set source [driver_iterm $net]
    if { $source ne "" && [is_scan_flop [$source getInst]] } {
      return $input
    }
  }
}

# Remove a net that lost its last load, and the buffers that fed only it
proc prune_net { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] } {
    return
  }
  set driver [driver_iterm $net]
  if { $driver ne "" && [is_buffer [$driver getInst]] } {
    set upstream [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    if { $upstream != "NULL" } {
      prune_net $upstream
    }
    return
  }
  if { $driver ne "" && ![is_scan_flop [$driver getInst]] } {
    error "scan_order: [$net getName] fed only scan inputs but is driven by [[$driver getInst] getName]"
  }
  odb::dbNet_destroy $net
}

proc leaf_parent { leaf } {
  if { [info exists ::leaf_parent([$leaf getName])] } {
    return [$::leaf_parent([$leaf getName]) getName]
  }
  return ""
}

# Count neighbors on one leaf, on sibling leaves and further apart
proc hop_counts { pairs } {
  set same 0
  set sibling 0
  set other 0
  foreach pair $pairs {
    lassign $pair from to
    set from_leaf [[$from findITerm CLK] getNet]
    set to_leaf [[$to findITerm CLK] getNet]
    set from_parent [leaf_parent $from_leaf]
    if { [$from_leaf getName] eq [$to_leaf getName] } {
      incr same
    } elseif { $from_parent ne "" && $from_parent eq [leaf_parent $to_leaf] } {
      incr sibling
    } else {
      incr other
    }
  }
  return "$same on one leaf, $sibling on sibling leaves, $other further apart"
}

# A chain that ended on a synchronizer's first stage would give that stage a
# second load, so such a flop moves from the end of its chain to the start.
proc chain_end_allowed { inst } {
  return [expr { ![string match *.stage1* [string map {\\ {}} [$inst getName]]] }]
}

# scan_order_along_tree DOMAINS: DOMAINS lists clock ports and their chains,
# such as {core_clk {0 1 2 3}}. Every scan flop must lie under exactly one of
# the clocks. Each clock's flops are ordered by a walk of its tree and cut into
# its chains, scan_in[k] to scan_out[k], so no chain crosses domains.
proc scan_order_along_tree { domains } {
  set block [ord::get_db_block]
  set ::buffer_names [buffer_masters]
  array unset ::tree_flops
  array unset ::tree_loads
  array unset ::leaf_parent

  # Trees and their flops
  set flops [scan_flops]
  set under 0
  foreach { root chains } $domains {
    set below [tree_flops [port_net $root]]
    puts "scan_order: [llength $below] scan flops under $root for chains [join $chains {, }]"
    incr under [llength $below]
  }
  if { $under != [llength $flops] } {
    error "scan_order: [llength $flops] scan flops, $under of them under the clocks [dict keys $domains]"
  }
  foreach name [array names ::tree_loads] {
    foreach child [lindex $::tree_loads($name) 1] {
      set ::leaf_parent([$child getName]) [$block findNet $name]
    }
  }

  # Chain ends and neighbors as stitched
  set all_chains {}
  foreach { root chains } $domains {
    lappend all_chains {*}$chains
  }
  foreach chain $all_chains {
    set head($chain) [chain_head scan_in\[$chain\]]
    set tail($chain) [chain_tail scan_out\[$chain\]]
  }
  set pairs {}
  foreach inst $flops {
    set source [chain_source [[$inst findITerm SI] getNet]]
    if { $source ne "" } {
      lappend pairs [list $source $inst]
    }
  }
  puts "scan_order: neighbors before, [hop_counts $pairs]"

  foreach { root chains } $domains {
    # Tree order, cut into chains of equal count
    set ::walk_order {}
    set ::walk_position [bterm_xy scan_in\[[lindex $chains 0]\]]
    tree_walk [port_net $root]
    set count [llength $::walk_order]
    set number [llength $chains]
    set pieces {}
    for { set piece 0 } { $piece < $number } { incr piece } {
      set members [lrange $::walk_order [expr { $piece * $count / $number }] \
        [expr { ($piece + 1) * $count / $number - 1 }]]
      set turns 0
      while { ![chain_end_allowed [lindex $members end]] } {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        if { [incr turns] > [llength $members] } {
          error "scan_order: every flop of a $root chain is a synchronizer's first stage"
        }
      }
      lappend pieces $members
    }

    # Each piece goes to the free chain whose scan_in port lies nearest its
    # first flop.
    set free $chains
    foreach members $pieces {
      set first [inst_xy [lindex $members 0]]
      set best ""
      foreach chain $free {
        set d [distance $first [bterm_xy scan_in\[$chain\]]]
        if { $best eq "" || $d < $best_distance } {
          set best $chain
          set best_distance $d
        }
      }
      set free [lsearch -all -inline -not -exact $free $best]
      set members_of($best) $members
    }
  }

  # Old stitch off
  set loose {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend loose [[$si getNet] getName]
    $si disconnect
  }
  set head_names {}
  foreach chain $all_chains {
    lappend loose [[$tail($chain) getNet] getName]
    $tail($chain) disconnect
    lappend head_names [$head($chain) getName]
  }
  set seen {}
  foreach name $loose {
    if { $name in $head_names || [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    if { $net != "NULL" } {
      prune_net $net
    }
  }

  # New stitch
  set pairs {}
  foreach chain $all_chains {
    set previous $head($chain)
    set previous_inst ""
    foreach inst $members_of($chain) {
      [$inst findITerm SI] connect $previous
      if { $previous_inst ne "" } {
        lappend pairs [list $previous_inst $inst]
      }
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
        if { $previous == "NULL" } {
          error "scan_order: net scan_chain_${chain}_[$inst getId] exists already"
        }
        $qn connect $previous
      }
      set previous_inst $inst
    }
    $tail($chain) connect $previous
    puts "scan_order: chain $chain has [llength $members_of($chain)] flops"
  }
  puts "scan_order: neighbors after, [hop_counts $pairs]"
}

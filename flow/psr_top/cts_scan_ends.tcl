# Scan chain ends beside the scan ports

# The flops of one chain in order, from scan_in[CHAIN]
proc chain_members { chain } {
  set members {}
  set net [chain_head scan_in\[$chain\]]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI" } {
        set next $inst
      }
    }
    if { $next eq "" } {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

# rotate_chain_ends CHAINS BUFFER: turn each chain so that it ends on the
# flop nearest its scan_out port, and starts on the flop after it in tree
# order, and give that flop a buffer of its own towards the port
proc rotate_chain_ends { chains buffer_master } {
  foreach chain $chains {
    set members [chain_members $chain]
    set tail [chain_tail scan_out\[$chain\]]
    set count [llength $members]
    set old_end_net [[[lindex $members end] findITerm QN] getNet]
    if { $tail eq "" || [$tail getNet] ne $old_end_net } {
      error "scan_ends: chain $chain does not end on its last flop"
    }

    set port [bterm_xy scan_out\[$chain\]]
    set last ""
    for { set k 0 } { $k < $count } { incr k } {
      set inst [lindex $members $k]
      if { ![chain_end_allowed $inst] } {
        continue
      }
      set d [distance $port [inst_xy $inst]]
      if { $last eq "" || $d < $best } {
        set last $k
        set best $d
      }
    }
    set before [distance $port [inst_xy [lindex $members end]]]

    # Old ends joined, new ends cut
    # The old end's output keeps its functional loads; only the port's branch
    # leaves it, below.
    if { $last != $count - 1 } {
      set head_net [[[lindex $members 0] findITerm SI] getNet]
      set first [lindex $members [expr { $last + 1 }]]
      [[lindex $members 0] findITerm SI] disconnect
      [$first findITerm SI] disconnect
      [$first findITerm SI] connect $head_net
      [[lindex $members 0] findITerm SI] connect $old_end_net
    }

    # Own buffer beside the last flop
    # Its output net carries only the way to scan_out, which the repair then
    # buffers apart from the flop's functional loads.
    set end [lindex $members $last]
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_tail_buffer_$chain]
    set net [odb::dbNet_create $block scan_tail_$chain]
    [$buffer findITerm A] connect [[$end findITerm QN] getNet]
    [$buffer findITerm Y] connect $net
    lassign [$end getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Straight to the port's own buffer
    # The repeaters that placement put between the old end and the port go.
    set port_input [[[driver_iterm [port_net scan_out\[$chain\]]] getInst] findITerm A]
    set old_net [$port_input getNet]
    $port_input disconnect
    if { $old_net != "NULL" } {
      prune_net $old_net
    }
    $port_input connect $net
    puts "scan_ends: chain $chain ends on [$end getName], [format %.1f [ord::dbu_to_microns $best]] um from its port,\
      [format %.1f [ord::dbu_to_microns $before]] um in tree order"
  }
}

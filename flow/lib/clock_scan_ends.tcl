# Scan chain ends on a built clock tree, for both levels
# The scan order along the tree (clock_scan_order.tcl) moves a chain's end to
# another flop. These steps keep that move from taking functional loads with
# it and stop the stage if any input is left without a driver.

# separate_scan_outs CHAINS BUFFER: give each chain's scan_out branch a
# buffer of its own at the chain's end flop
# Placement's repair may have hung functional loads on the repeaters between
# a chain's end flop and its scan_out port. The scan order along the tree moves
# that branch, from the first repeater on, to the new end flop, and its
# functional loads would move with it. Once the port's buffer is fed by its
# own net, the repeaters stay with the flop's functional loads, and the chain
# end moves alone. The buffer and its net take different names, since an
# instance and a net of one name cannot both stand in the final netlist.
proc separate_scan_outs { chains buffer_master } {
  set block [ord::get_db_block]
  set ::buffer_names [buffer_masters]
  foreach chain $chains {
    if { [$block findInst scan_out_branch_buffer_$chain] != "NULL" } {
      puts "scan_ends: chain $chain's scan_out branch is already on its own buffer"
      continue
    }
    set tail [chain_tail scan_out\[$chain\]]
    set end_net [$tail getNet]
    set end [[driver_iterm $end_net] getInst]
    set port_input [[[driver_iterm [port_net scan_out\[$chain\]]] getInst] findITerm A]
    if { $tail eq $port_input } {
      puts "scan_ends: chain $chain's end flop [$end getName] feeds its port's buffer directly"
      continue
    }
    set old_net [$port_input getNet]
    set shared 0
    foreach iterm [$old_net getITerms] {
      if { [$iterm isInputSignal] && $iterm ne $port_input } {
        incr shared
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_branch_buffer_$chain]
    set branch [odb::dbNet_create $block scan_out_branch_$chain]
    [$buffer findITerm A] connect $end_net
    [$buffer findITerm Y] connect $branch
    lassign [$end getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $port_input disconnect
    $port_input connect $branch
    prune_net $old_net
    puts "scan_ends: chain $chain's scan_out branch leaves [$end getName] on a buffer of its own;\
      the port's old net had $shared other loads"
  }
}

# check_driven_inputs: every signal input of every cell and lane is on a net
# that a cell output or a port drives
proc check_driven_inputs { } {
  set block [ord::get_db_block]
  set undriven {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      set driven 0
      if { $net != "NULL" } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driven 1
          }
        }
        foreach bterm [$net getBTerms] {
          if { [$bterm getIoType] eq "INPUT" } {
            set driven 1
          }
        }
      }
      if { !$driven } {
        lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $undriven] } {
    error "scan_ends: [llength $undriven] inputs without a driver: [lrange $undriven 0 9]"
  }
  puts "scan_ends: every signal input has a driver"
}

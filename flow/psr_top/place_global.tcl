# psr_top after global placement: east reserve fence and scan chains

# East reserve fence
# Global placement has put pipe 3's result registers into the reserve. The
# detailed placer keeps every cell outside a fence's group out of it, pipe 3's
# port buffers too, so the fence goes before legalization.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[$region getName] eq "east_reserve"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Scan chains
# Chains never mix clock domains. Chains 16 and 17 take the west and east
# halves of the top's core_clk flops, and chain 18 the cfg_clk flops. Each is
# a snake in 5 um bands, like the lane's.
source flow/lib/scan.tcl

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net eq "NULL" || ![llength [$net getBTerms]]} {
    if {$net eq "NULL"} {
      error "scan: the clock of [$inst getName] is unconnected"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: nothing drives the clock of [$inst getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: [$inst getName] is clocked through $master"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A chain that ends on a synchronizer's first stage would give that stage a
# second load, so such a flop is moved from the end of the chain.
proc first_stage {inst} {
  return [string match *.stage1* [string map {\\ {}} [$inst getName]]]
}

proc stitch_chain {bit flops} {
  set members [snake_order $flops [ord::microns_to_dbu 5.0]]
  while {[first_stage [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  set previous [port_net scan_in\[$bit\]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] scan_chain_${bit}_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
  }
  [scan_out_load scan_out\[$bit\] BUFx2_ASAP7_75t_L] connect $previous
  puts "scan chain $bit: [llength $members] flops"
}

set core_flops {}
set cfg_flops {}
foreach inst [scan_flops] {
  switch [clock_port $inst] {
    core_clk { lappend core_flops [list [lindex [$inst getLocation] 0] [$inst getName] $inst] }
    cfg_clk { lappend cfg_flops $inst }
    default { error "scan: [$inst getName] is on no known clock" }
  }
}
set by_x {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $core_flops]] {
  lappend by_x [lindex $entry 2]
}
set half [expr {[llength $by_x] / 2}]
stitch_chain 16 [lrange $by_x 0 [expr {$half - 1}]]
stitch_chain 17 [lrange $by_x $half end]
stitch_chain 18 $cfg_flops

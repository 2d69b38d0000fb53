# psr_top after global placement: east reserve fence, reset copies and scan chains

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

# Core logic reset copies
# Each lane and each translate stage has its own copy of the core logic reset
# register. The placer leaves a copy on the line from logic_delay[6] to its
# load, so we move it, and the inverters and buffers behind it, to the middle
# of its load before legalization: the lane's reset pin, or the translate
# stage's gates. The long wire is then on the copy's input, a path without
# logic.
proc pass_through {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

proc place_beside_loads {flop} {
  set movers [list $flop]
  set xs {}
  set ys {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pass_through $inst]} {
        lappend movers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "reset copy: [$flop getName] has no load"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach inst $movers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "reset copy [$flop getName]: [llength $xs] loads, placed at\
    ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]]) um with [expr {[llength $movers] - 1}] buffers"
}

set copies 0
foreach inst [$block getInsts] {
  if {[regexp {^u_reset_control\.(lane|translate)_reset_n\[[0-3]\]} [string map {\\ {}} [$inst getName]]]} {
    place_beside_loads $inst
    incr copies
  }
}
if {$copies != 8} {
  error "reset copy: $copies copies of the core logic reset register, 8 expected"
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

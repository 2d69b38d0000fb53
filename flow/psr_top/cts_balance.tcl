# SRAM and lane clocks on the top's trunk, and the padding that balances both levels

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival_at { pin_name corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# Mean, least and greatest core_clk arrival at the top's registers, in ps
proc register_arrivals { corner } {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# attach_sram_clocks LEAD REACH: give each detached SRAM clock pin a buffer
# beside it, fed from the register tree net within REACH um whose driver
# is clocked nearest to LEAD ps before the registers' mean at SS
proc attach_sram_clocks { lead reach } {
  set block [ord::get_db_block]
  set nets {}
  set level [list [$block findNet core_clk]]
  while { [llength $level] } {
    set level [concat {*}[lmap net $level { tree_children $net }]]
    lappend nets {*}$level
  }
  estimate_parasitics -placement
  set goal [expr { [lindex [register_arrivals slow] 0] - $lead }]
  set index 0
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net $nets {
      lassign [driver_location $net] nx ny
      set distance [ord::dbu_to_microns [expr { abs($nx - $x) + abs($ny - $y) }]]
      if { $distance > $reach } {
        continue
      }
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] } {
          set arrival [clock_arrival_at "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
        }
      }
      set miss [expr { abs($arrival - $goal) }]
      if { $best eq "" || $miss < $best_miss } {
        set best $net
        set best_miss $miss
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "attach_sram_clocks: no register tree net within $reach um of $inst_name"
    }
    set net [add_clock_buffer clock_macro_buffer_$index $x $y $best]
    $iterm connect $net
    puts [format "attach_sram_clocks: %s/%s by clock_macro_buffer_%d from %s, %.1f um away, %.1f ps off the goal" \
      $inst_name $pin $index [$best getName] $best_distance $best_miss]
    incr index
  }
}

# attach_lanes: a buffer under each detached lane clock pin, fed from the
# trunk's lane node nearest to it
proc attach_lanes { } {
  set block [ord::get_db_block]
  foreach entry $::detached_lane_clocks {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach node $::trunk_lane_nodes {
      lassign $node node_x node_net
      set distance [expr { abs($node_x - $x) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $node_net
        set best_distance $distance
      }
    }
    set lane [string map {u_lane {}} $inst_name]
    set net [add_clock_buffer lane_clock_$lane $x [expr { $y - [ord::microns_to_dbu 3.0] }] $best]
    $iterm connect $net
    puts [format "attach_lanes: %s/%s from %s, %.1f um along the band" $inst_name $pin \
      [$best getName] [ord::dbu_to_microns [expr { int($best_distance) }]]]
  }
}

# One more buffer between each trunk leaf and its loads
proc pad_leaves { count } {
  set index 0
  foreach net $::trunk_leaves {
    set loads {}
    foreach iterm [net_sinks $net] {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [driver_location $net] x y
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name trunk_pad_${count}_$index -net_name trunk_pad_${count}_${index}_net
    incr index
  }
}

# Median core_clk arrival at the top's registers, in ps
proc register_median { corner } {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [lindex [lsort -real $times] [expr { [llength $times] / 2 }]]
}

# Registers by the tap net or clock gate that they hang from, with their
# mean arrival at CORNER: {key {kind object mean}}
proc register_groups { corner } {
  set taps {}
  foreach net $::trunk_taps {
    dict set taps [$net getName] 1
  }
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    while { 1 } {
      set net [$iterm getNet]
      if { [dict exists $taps [$net getName]] } {
        set key [list tap $net]
        break
      }
      set driver [lindex [lmap other [$net getITerms] { expr { [$other isOutputSignal] ? $other : [continue] } }] 0]
      set inst [$driver getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set key [list gate $inst]
        break
      }
      set iterm [$inst findITerm A]
    }
    dict lappend groups $key [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [dict map {key times} $groups { expr { [tcl::mathop::+ {*}$times] / [llength $times] } }]
}

# equalize_groups GOAL CORNER: a tap whose registers come early gets a
# buffer before its loads, and a clock gate whose registers come late moves
# one stage up the trunk (early: a buffer before its clock pin). The
# parasitics are estimated again after every edit, since the estimator
# stopped on EST-0104 when several edits came between two estimates.
proc equalize_groups { goal corner } {
  set step 15.0
  set moved 0
  set index 0
  dict for {key mean} [register_groups $corner] {
    lassign $key kind object
    set off [expr { $mean - $goal }]
    if { abs($off) < $step / 2 } {
      continue
    }
    if { $kind eq "tap" && $off < 0 } {
      set loads [lmap iterm [net_sinks $object] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
      lassign [driver_location $object] x y
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name tap_pad_$::pad_index -net_name tap_pad_${::pad_index}_net
      incr ::pad_index
      incr moved
      estimate_parasitics -placement
    } elseif { $kind eq "gate" && $off < 0 } {
      lassign [[$object findITerm CLK] getAvgXY] found x y
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [list "[$object getName]/CLK"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name tap_pad_$::pad_index -net_name tap_pad_${::pad_index}_net
      incr ::pad_index
      incr moved
      estimate_parasitics -placement
    } elseif { $kind eq "gate" } {
      set clock [$object findITerm CLK]
      set driver [lindex [lmap other [[$clock getNet] getITerms] { expr { [$other isOutputSignal] ? $other : [continue] } }] 0]
      set upstream [[[$driver getInst] findITerm A] getNet]
      if { $upstream != "NULL" && [$upstream getSigType] eq "CLOCK" } {
        set pin [get_pins "[$object getName]/CLK"]
        disconnect_pin [get_nets [[$clock getNet] getName]] $pin
        connect_pin [get_nets [$upstream getName]] $pin
        incr moved
        estimate_parasitics -placement
      }
    }
  }
  estimate_parasitics -placement
  return $moved
}

# balance_clocks CORNER: bring the top's registers, group by group, and each
# lane's registers (pin arrival plus the lane's own mean insertion) to one
# mean arrival at CORNER, the latest lane's, by padding and by moving clock
# gates up the trunk
proc balance_clocks { corner } {
  set block [ord::get_db_block]
  set ::pad_index 0
  set lanes {}
  foreach entry $::detached_lane_clocks {
    lappend lanes "[lindex $entry 0]/[lindex $entry 1]"
  }
  set inside $::lane_insertion_ps($corner)

  estimate_parasitics -placement
  set goal 0.0
  foreach lane $lanes {
    set goal [expr { max($goal, [clock_arrival_at $lane $corner] + $inside) }]
  }
  puts [format "clock balance: goal %.1f ps at %s, lanes %.1f ps inside" $goal $corner $inside]

  # Bulk of the registers
  set step 15.0
  set count 0
  while { $count < 20 } {
    set now [register_median $corner]
    if { $goal - $now < $step / 2 } {
      break
    }
    pad_leaves $count
    estimate_parasitics -placement
    set step [expr { max(2.0, [register_median $corner] - $now) }]
    incr count
  }
  puts [format "clock balance: %d buffers of padding at each trunk leaf, median register at %.1f ps" \
    $count [register_median $corner]]

  # Taps and clock gates off the goal
  for { set round 0 } { $round < 6 } { incr round } {
    set moved [equalize_groups $goal $corner]
    puts "clock balance: round $round, $moved taps and gates moved"
    if { !$moved } {
      break
    }
  }

  # Lanes
  foreach lane $lanes {
    set pin [$block findITerm $lane]
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [ord::dbu_to_microns $pin_x]
    set y [expr { [ord::dbu_to_microns $pin_y] - 3.0 }]
    set name [string map {u_lane {} /core_clk {}} $lane]
    set step 15.0
    set count 0
    while { $count < 20 } {
      set now [expr { [clock_arrival_at $lane $corner] + $inside }]
      if { $goal - $now < $step / 2 } {
        break
      }
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [list $lane] \
        -location [list $x $y] -buffer_name lane_clock_${name}_pad_$count \
        -net_name lane_clock_${name}_pad_${count}_net
      estimate_parasitics -placement
      set step [expr { max(2.0, [clock_arrival_at $lane $corner] + $inside - $now) }]
      incr count
    }
    puts [format "clock balance: %s %d buffers of padding, registers at %.1f ps" $lane $count \
      [expr { [clock_arrival_at $lane $corner] + $inside }]]
  }
}

# Flat estimate of the core_clk arrivals at every corner: the top's registers
# and each lane's registers, taken as its pin arrival plus its mean insertion
proc report_clock_balance { } {
  foreach corner [sta::scenes] {
    lassign [register_arrivals $corner] mean least most count
    puts [format "clock balance %s: %d top registers min %.1f mean %.1f max %.1f ps" \
      $corner $count $least $mean $most]
    foreach entry $::detached_lane_clocks {
      set lane "[lindex $entry 0]/[lindex $entry 1]"
      set arrival [clock_arrival_at $lane $corner]
      puts [format "clock balance %s: %s pin %.1f, registers %.1f ps (mean)" $corner $lane \
        $arrival [expr { $arrival + $::lane_insertion_ps($corner) }]]
    }
  }
}

# relocate_clock_leaves LIMIT: a tree buffer that drives only registers'
# clock pins moves to its registers' centroid when it stands more than LIMIT
# um from it. The first routed top had two leaf buffers of one gated tree
# 55 and 61 um west of their ten registers, whose clock pins then read up to
# 65 ps of slew at TT, against a 60 ps limit. Detailed placement legalizes
# the moved buffers after the timing repair.
proc relocate_clock_leaves { limit } {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [[[$iterm getInst] getMaster] isSequential] } {
        lappend sinks $iterm
      } else {
        set sinks {}
        break
      }
    }
    if { $driver eq "" || [llength $sinks] < 2 || ![is_tree_buffer $driver] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $sinks] }]
    set y [expr { $sum_y / [llength $sinks] }]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set off [ord::dbu_to_microns [expr { abs($driver_x - $x) + abs($driver_y - $y) }]]
    if { $off <= $limit } {
      continue
    }
    set master [$driver getMaster]
    $driver setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $driver setPlacementStatus PLACED
    puts [format "relocate_clock_leaves: %s moved %.1f um, to its %d registers' centroid" \
      [$driver getName] $off [llength $sinks]]
    incr moved
  }
  puts "relocate_clock_leaves: $moved buffers moved"
}

# remove_unloaded_clock_buffers: padding can leave a buffer whose loads have
# all moved up the tree (a clock gate padded in one round and moved up in the
# next). The first routed top kept five such buffers, whose output nets had
# no wire and so no parasitics. We remove them, and their nets, until none is
# left.
proc remove_unloaded_clock_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  while { 1 } {
    set found {}
    foreach inst [$block getInsts] {
      if { ![is_tree_buffer $inst] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if { $input == "NULL" || [$input getSigType] ne "CLOCK" } {
        continue
      }
      # A buffer with no output net is one of the tree builder's dummy
      # loads, which it places to balance a branch: we keep those.
      if { $output != "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]] } {
        lappend found $inst
      }
    }
    if { ![llength $found] } {
      break
    }
    foreach inst $found {
      set output [[$inst findITerm Y] getNet]
      puts "remove_unloaded_clock_buffers: [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "remove_unloaded_clock_buffers: $removed removed"
}

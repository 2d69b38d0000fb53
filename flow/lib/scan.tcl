# Scan flop swap and chain stitching on the database
#
# ASAP7's scan flops (SDFH) have only QN, like the DFFHQN flops that
# synthesis maps to, so a swap keeps every functional net as it is. The
# chains go from QN to SI and therefore invert from flop to flop.

# Flop master to its scan twin, for every Vt
proc scan_twin { master } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# scan_swap ENABLE: every plain flop becomes its scan twin, with SE on the
# scan enable port's net and SI left open for the stitch
proc scan_swap { enable } {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match DFF* $master] } {
      continue
    }
    set twin [scan_twin $master]
    if { $twin eq "" } {
      lappend kept "[$inst getName] ($master)"
      continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }

  if { [llength $kept] } {
    error "scan_swap: no scan twin for [join $kept {, }]"
  }
  puts "scan_swap: $swapped flops now scan flops"
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# Snake order: bands of the given height from south to north, west to east
# in even bands and back in odd ones
proc snake_order { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# The input pin that should carry a chain's end to an output port: the
# buffer that drives the port, with the tie cells and buffers behind it
# removed. A port driven straight by a tie cell gets a new buffer.
proc scan_out_load { port buffer_master } {
  set block [ord::get_db_block]
  set net [port_net $port]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "scan: nothing drives $port"
  }

  set inst [$driver getInst]
  if { [string match TIE* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    # The port's bus bit goes into the name without brackets, which SPEF
    # readers would take for a bus of a lower level.
    set name scan_out_buffer_[string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    [$buffer findITerm Y] connect $net
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
  }

  set input [$inst findITerm A]
  if { $input == "NULL" || [[$inst getMaster] getName] ni [buffer_masters] } {
    error "scan: $port is driven by [$inst getName], which is neither a tie nor a buffer"
  }
  set behind [$input getNet]
  $input disconnect
  remove_constant_tree $behind
  return $input
}

proc buffer_masters { } {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(BUF|HB)} [$master getName]] } {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Remove a net that no longer has loads, and the tie cells and buffers that
# fed it and now feed nothing else
proc remove_constant_tree { net } {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || [llength [$net getBTerms]] } {
    return
  }
  if { $driver ne "" } {
    set master [[$driver getMaster] getName]
    if { [string match TIE* $master] } {
      odb::dbInst_destroy $driver
    } elseif { $master in [buffer_masters] } {
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_constant_tree $upstream
    } else {
      error "scan: [$driver getName] drives a scan output through logic"
    }
  }
  odb::dbNet_destroy $net
}

# scan_stitch CHAINS BAND BUFFER: split the scan flops into CHAINS strips of
# equal count from west to east, order each strip as a snake, and join them
# from scan_in[k] to scan_out[k]
proc scan_stitch { chains band buffer_master } {
  set flops [scan_flops]
  if { ![llength $flops] } {
    error "scan_stitch: no scan flops"
  }
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend by_x [lindex $entry 2]
  }

  set band_dbu [ord::microns_to_dbu $band]
  set count [llength $by_x]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set members [snake_order [lrange $by_x $first $last] $band_dbu]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $members {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        error "scan_stitch: [$inst getName] is already on a chain"
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create [ord::get_db_block] scan_chain_${chain}_[$inst getId]]
        [$inst findITerm QN] connect $previous
      }
    }
    [scan_out_load scan_out\[$chain\] $buffer_master] connect $previous
    puts "scan_stitch: chain $chain has [llength $members] flops"
  }
}

# Scan chains of a database, traced port to port, and its netlist
#
# openroad -exit -no_init -threads 1 scripts/scan_shift/netlist.tcl, with
#   DATABASE      placed or routed database
#   NETLIST       Verilog netlist to write
#   CHAINS_FILE   chain table to write: chain, flops, 1 where scan_out is inverted
#   BLOCK_CHAINS  optional: the chain table of the hardened block inside
#   FAULT         optional: "si" leaves one SI pin open in the netlist

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Block chains
set block_length {}
set block_invert {}
if { [info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne "" } {
  set handle [open $::env(BLOCK_CHAINS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line chain length invert
    dict set block_length $chain $length
    dict set block_invert $chain $invert
  }
  close $handle
}

# Chain loads of a net
# We follow buffers and inverters, which may also feed functional loads, and
# stop at an SI pin, a block's scan input or a scan output port. Each load
# comes with 1 where the path to it inverts.
proc chain_loads { net } {
  set loads {}
  set frontier [list [list $net 0]]
  while { [llength $frontier] } {
    set next {}
    foreach entry $frontier {
      lassign $entry current invert
      foreach bterm [$current getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend loads [list port [$bterm getName] $invert]
        }
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDF* $master] && $pin eq "SI" } {
          lappend loads [list flop $inst $invert]
        } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
          lappend loads [list block $iterm $invert]
        } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A" } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend next [list $output [expr { $invert ^ [regexp {^(INV|CKINV)} $master] }]]
          }
        }
      }
    }
    set frontier $next
  }
  return $loads
}

# Trace from scan_in[chain]
proc trace { chain } {
  global block block_length block_invert
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set invert 0
  set flops {}
  set seen {}
  while { 1 } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } {
      error "chain $chain: [llength $loads] chain loads after $length flops"
    }
    lassign [lindex $loads 0] kind object through
    set invert [expr { $invert ^ $through }]
    switch $kind {
      port {
        if { $object ne "scan_out\[$chain\]" } {
          error "chain $chain: ends at $object"
        }
        return [list $length $invert $flops]
      }
      flop {
        if { [dict exists $seen [$object getName]] } {
          error "chain $chain: loops at [$object getName]"
        }
        dict set seen [$object getName] 1
        lappend flops $object
        incr length
        set invert [expr { $invert ^ 1 }]
        set net [[$object findITerm QN] getNet]
      }
      block {
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> inner
        if { ![dict exists $block_length $inner] } {
          error "chain $chain: enters [[$object getInst] getName]/$pin, which has no block chain table"
        }
        incr length [dict get $block_length $inner]
        set invert [expr { $invert ^ [dict get $block_invert $inner] }]
        set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
      }
    }
    if { $net == "NULL" } {
      error "chain $chain: open after $length flops"
    }
  }
}

# Every chain
set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
if { ![llength $chains] } {
  error "no scan_in port"
}

set table [open $::env(CHAINS_FILE) w]
foreach chain $chains {
  lassign [trace $chain] length invert flops($chain)
  puts $table "$chain $length $invert"
  puts "chain $chain: $length flops, [expr { $invert ? {inverted} : {not inverted} }] at scan_out"
}
close $table

# Planted fault
# The middle flop of the first chain that has flops of this level's own
if { [info exists ::env(FAULT)] && $::env(FAULT) eq "si" } {
  foreach chain $chains {
    if { [llength $flops($chain)] } {
      set victim [lindex $flops($chain) [expr { [llength $flops($chain)] / 2 }]]
      [$victim findITerm SI] disconnect
      puts "fault: SI of [$victim getName] on chain $chain left open"
      break
    }
  }
}

# Netlist, without taps, fillers and decaps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

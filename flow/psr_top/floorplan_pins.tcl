# Ports by edge, each beside the logic it feeds

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]

proc place_port {name layer x y} {
  if {$layer eq "M5"} {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    set size {0.024 0.192}
  } else {
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    set size {0.192 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc neighbor_sram {k} {
  set reached [get_fanout -from [get_pins u_lane$k/member_neighbor*] -endpoints_only -flat]
  set sram [get_cells -of_objects $reached -filter "ref_name == fakeram7_256x32"]
  return [sta::sta_to_db_inst $sram]
}

# Lookup ports above their lanes
# Each port stands straight above the lane pin that it feeds, so the nets
# cross the strip without a jog.
for {set k 0} {$k < 4} {incr k} {
  set lane [$block findInst u_lane$k]
  foreach iterm [$lane getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regsub {^lookup_} $name "lookup${k}_" port]} {
      set box [$iterm getBBox]
      place_port $port M5 [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $die_y1
    }
  }
}

# Result ports below their lanes
# A lane's results leave just east of its neighbor SRAM. Pipe 3's leave from
# the east reserve, where its result registers stand.
for {set k 0} {$k < 4} {incr k} {
  set ports {}
  foreach field {valid label port neighbor action flags tag} {
    lappend ports {*}[port_names result${k}_$field*]
  }
  if {$k < 3} {
    set x [expr {[ord::dbu_to_microns [[[neighbor_sram $k] getBBox] xMax]] + 3}]
    set pitch 0.864
  } else {
    set x [expr {[ord::dbu_to_microns [$core xMax]] - $::env(EAST_RESERVE_WIDTH) + 2}]
    set pitch [expr {floor(($::env(EAST_RESERVE_WIDTH) - 4.0) / [llength $ports] / 0.048) * 0.048}]
  }
  foreach port $ports {
    place_port $port M5 $x $die_y0
    set x [expr {$x + $pitch}]
  }
}

# Scan chain ends of each lane, west of its neighbor SRAM
for {set k 0} {$k < 4} {incr k} {
  set x [expr {[ord::dbu_to_microns [[[neighbor_sram $k] getBBox] xMin]] - 3}]
  for {set j 3} {$j >= 0} {incr j -1} {
    set bit [expr {4 * $k + $j}]
    place_port "scan_out\[$bit\]" M5 $x $die_y0
    place_port "scan_in\[$bit\]" M5 [expr {$x - 0.864}] $die_y0
    set x [expr {$x - 1.728}]
  }
}

# Core clock, core reset and the top's own scan ports at the middle
set x [expr {($die_x0 + $die_x1) / 2}]
foreach port {core_clk core_rst_n scan_en scan_in[16] scan_out[16] scan_in[17] scan_out[17]} {
  place_port $port M5 $x $die_y0
  set x [expr {$x + 1.728}]
}

# The configuration clock's chain ends at the west end of the south edge
place_port {scan_in[18]} M5 [expr {$die_x0 + 4}] $die_y0
place_port {scan_out[18]} M5 [expr {$die_x0 + 4.864}] $die_y0

# Configuration ports on the west edge, within the band
# South to north: read-back channel, clock and reset, request channel.
set ports [concat [port_names cfg_out_data*] cfg_out_valid cfg_out_ready cfg_out_last \
  cfg_clk cfg_rst_n cfg_in_valid cfg_in_ready cfg_in_last [port_names cfg_in_data*]]
set y [expr {[ord::dbu_to_microns [$core yMin]] + 1}]
set pitch [expr {floor(($::env(BAND_HEIGHT) - 4.0) / [llength $ports] / 0.048) * 0.048}]
foreach port $ports {
  place_port $port M4 $die_x0 $y
  set y [expr {$y + $pitch}]
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}

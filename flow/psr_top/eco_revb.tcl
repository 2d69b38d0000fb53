# Revision B at the top: pipes 2 and 3 leave on the east edge

# Result pins on the east edge
# Pipe 2's bits, then pipe 3's, stand south to north within the band, in the
# order that they had along the south edge. They take M4 at the west edge's
# spacing rule: the band's height shared out on the 48 nm grid.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ports {}
foreach pipe {2 3} {
  foreach field {valid label port neighbor action flags tag} {
    set names {}
    foreach bterm [$block getBTerms] {
      if { [string match result${pipe}_$field* [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
}
set x [ord::dbu_to_microns [$die xMax]]
set y [expr { [ord::dbu_to_microns [$core yMin]] + 1 }]
set pitch [expr { floor(($::env(BAND_HEIGHT) - 4.0) / [llength $ports] / 0.048) * 0.048 }]
foreach port $ports {
  set y_pin [expr { 0.012 + round(($y - 0.012) / 0.048) * 0.048 }]
  place_pin -pin_name $port -layer M4 -location [list $x $y_pin] -pin_size {0.192 0.024} \
    -force_to_die_boundary
  set y [expr { $y + $pitch }]
}
puts "eco_revb: [llength $ports] result pins on the east edge, pitch $pitch um"

# Drivers and repeaters
# Pipe 3's port buffers stand in the east reserve already. Pipe 2's stand
# under lane 2, 300 um and more from the east edge. A first try with one
# repeater half way and one beside the pin met setup on placement estimates
# and missed by 112 ps once routed, each 170 um leg taking about 200 ps
# (runs/psr_top_revb.rst). Each of pipe 2's nets now gets a repeater in the
# reserve beside its pin and two on the way, at a third and two thirds. The
# round's global route weighs wire resistance on critical nets, which takes
# such long nets to the upper layers. The moved nets are timed by their
# placement until they are routed. The repairs then size and buffer what
# still misses. The repair of setup inserts no buffer, since its buffering
# builds on global routes that the moved pins have left stale (RSZ-0074),
# and it sizes to 40 ps of margin, since the try above read 36.8 ps less
# slack routed than placed, on port buffers left at BUFx2.
set reserve_x [expr { [ord::dbu_to_microns [$core xMax]] - 8.0 }]

# M2 kept for pin access along pipe 2's way
# The resistance-aware global route still ran 14 mm of these nets on M2
# (runs/psr_top_revb.rst), so M2 in the band east of lane 2's port buffers
# keeps a tenth of its capacity for the round, and the long runs take M4
# and M6.
set way_x0 [expr { [ord::dbu_to_microns [[[$block findInst u_lane2] getBBox] xMin]] }]
set band_y1 [expr { [ord::dbu_to_microns [$core yMin]] + $::env(BAND_HEIGHT) }]
set_global_routing_region_adjustment [list $way_x0 [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] $band_y1] -layer M2 -adjustment 0.9
proc driver_net { iterm } {
  get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
foreach port $ports {
  if { ![string match result2_* $port] } {
    continue
  }
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set driver [[$bterm getNet] getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [ord::dbu_to_microns $driver_x]
  set driver_y [ord::dbu_to_microns $driver_y]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -net [driver_net $driver] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list $reserve_x $y] -buffer_name east_$name
  foreach step {2 1} {
    set x [expr { $driver_x + ($reserve_x - $driver_x) * $step / 3.0 }]
    set y_step [expr { $driver_y + ($y - $driver_y) * $step / 3.0 }]
    insert_buffer -net [driver_net $driver] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $x $y_step] -buffer_name way${step}_$name
  }
}
# Cells on the moved paths
# From each moved pin back to its result register: the repeaters, the port
# buffer and the inverter before it. Only these may be resized. A resize
# elsewhere changes a cell's pins under wires that the round holds, and one
# such pin shorted on M2 with a held net that the router could not move.
set moved {}
set path_cells {}
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 5 && $net != "NULL"} {incr depth} {
    lappend moved $net
    set inst [[$net getFirstOutput] getInst]
    if { [[$inst getMaster] isSequential] } {
      break
    }
    lappend path_cells [$inst getName]
    set input [$inst findITerm A]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
}
eco_estimate_nets [lsort -unique $moved] $output
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lsort -unique $path_cells]]
repair_design -verbose
repair_timing -setup -setup_margin 40 -sequence "sizeup,vt_swap,swap" -verbose
unset_dont_touch [get_cells *]

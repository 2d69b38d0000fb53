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
# The port buffers of pipe 2 stand under lane 2, 300 um and more from the
# east edge. The repairs size them and buffer the long nets against the
# 472 ps output budget. The clock nets are left alone by both.
repair_design -verbose
repair_timing -setup -verbose

# psr_lane SRAM placement
source flow/lib/macros.tcl

set sram fakeram_256x64
set master [[ord::get_db] findMaster $sram]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Each channel between columns faces one pin edge and keeps rows for the
# hold buffers of those pins.
set channel 7.56

set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

# Columns, from the core edge inwards
set x(west,outer) $left
set x(west,middle) [expr { $left + $width + $channel }]
set x(west,inner) [expr { $left + 2 * ($width + $channel) }]
set x(east,outer) [expr { $right - $width }]
set x(east,middle) [expr { $right - 2 * $width - $channel }]
set x(east,inner) [expr { $right - 3 * $width - 2 * $channel }]

# Rows, flush with the core edges
set y(north) [expr { $top - $height }]
set y(south) $bottom

# Pins face the spine, so the west side is mirrored
set orientation(west) MY
set orientation(east) R0

# Banks
#   instance                    side  column  row
set plan {
  u_member_table.g_bank[0].     west  outer   north
  u_sid_table.g_bank[1].        west  middle  north
  u_sid_table.g_bank[0].        west  inner   north
  u_sid_table.g_bank[2].        east  inner   north
  u_sid_table.g_bank[3].        east  middle  north
  u_member_table.g_bank[1].     east  outer   north
  u_member_table.g_bank[2].     west  outer   south
  u_sid_table.g_bank[5].        west  middle  south
  u_sid_table.g_bank[4].        west  inner   south
  u_sid_table.g_bank[6].        east  inner   south
  u_sid_table.g_bank[7].        east  middle  south
  u_member_table.g_bank[3].     east  outer   south
}

foreach {prefix side column row} $plan {
  set inst [find_macro $sram $prefix]
  place_macro -macro_name [$inst getName] -location [list $x($side,$column) $y($row)] \
    -orientation $orientation($side)
  $inst setPlacementStatus FIRM
}

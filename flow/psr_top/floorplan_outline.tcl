# Core and die from the lane's abstract

set lane [[ord::get_db] findMaster psr_lane]
if {$lane eq "NULL"} {
  error "psr_lane has no abstract loaded"
}
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# Lane places sit on a 0.432 um grid, common to the sites and the M5 tracks,
# so the lanes' pins stay on the top's tracks.
set grid 0.432
set end_width [expr {ceil($::env(END_WIDTH) / $grid) * $grid}]
set lane_pitch [expr {ceil(($lane_width + $::env(CHANNEL_WIDTH)) / $grid) * $grid}]
set core_width [expr {2 * $end_width + 3 * $lane_pitch + $lane_width}]
set core_width [expr {ceil($core_width / 0.054 - 0.001) * 0.054}]

set row 0.27
set band [expr {ceil($::env(BAND_HEIGHT) / $row) * $row}]
set core_height [expr {ceil(($band + $lane_height + $::env(STRIP_HEIGHT)) / $row - 0.001) * $row}]

set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts "psr_top core $::env(CORE_AREA), die $::env(DIE_AREA)"

# Lanes, neighbor SRAMs and the east reserve

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Lanes west to east, unmirrored
# Same grid and rounding as the outline, so the four lanes end where the core
# leaves room for them.
set lane_master [[ord::get_db] findMaster psr_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set grid 0.432
set lane_pitch [expr {ceil(($lane_width + $::env(CHANNEL_WIDTH)) / $grid) * $grid}]
set lane_x0 [expr {$core_x0 + ceil($::env(END_WIDTH) / $grid) * $grid}]
set lane_y [expr {$core_y0 + ceil($::env(BAND_HEIGHT) / 0.27) * 0.27}]

set lanes [get_cells -hierarchical -filter "ref_name == psr_lane"]
if {[llength $lanes] != 4} {
  error "expected 4 psr_lane instances, found [llength $lanes]"
}
for {set k 0} {$k < 4} {incr k} {
  set lane [$block findInst u_lane$k]
  if {$lane eq "NULL" || [[$lane getMaster] getName] ne "psr_lane"} {
    error "u_lane$k is not a psr_lane instance"
  }
  place_macro -macro_name u_lane$k -orientation R0 \
    -location [list [expr {$lane_x0 + $k * $lane_pitch}] $lane_y]
}

# Neighbor SRAMs
# Each lane's table is the SRAM that its member_neighbor pins address. It
# stands flush with the south core edge, pins facing east, 12 um west of the
# middle of the lane's member pins, so the translate logic sits between its
# pins and the result pins right below the lane.
set member_x 0
set member_count 0
foreach mterm [$lane_master getMTerms] {
  if {[string match member_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set member_x [expr {$member_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr member_count
  }
}
set member_x [ord::dbu_to_microns [expr {round($member_x / $member_count)}]]

set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
for {set k 0} {$k < 4} {incr k} {
  set reached [get_fanout -from [get_pins u_lane$k/member_neighbor*] -endpoints_only -flat]
  set srams [get_cells -of_objects $reached -filter "ref_name == fakeram7_256x32"]
  if {[llength $srams] != 1} {
    error "u_lane$k addresses [llength $srams] neighbor SRAMs, expected 1"
  }
  set pin_edge [expr {$lane_x0 + $k * $lane_pitch + $member_x - 12}]
  set sram_x [expr {round(($pin_edge - $sram_width) / $grid) * $grid}]
  place_macro -macro_name [get_full_name $srams] -orientation MY \
    -location [list $sram_x $core_y0]
}

# East reserve
# The east end of the band is left to pipe 3's result registers, which are
# fenced into it, so that revision B finds a clock leaf and free rows there
# for its result repeaters.
set region [odb::dbRegion_create $block east_reserve]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr {$core_x1 - $::env(EAST_RESERVE_WIDTH)}]] [$core yMin] \
  [$core xMax] [ord::microns_to_dbu $lane_y]
set group [odb::dbGroup_create $region pipe3_results]
set registers [get_cells -of_objects [get_fanin -to [get_ports result3_*] -startpoints_only -flat]]
foreach register $registers {
  $group addInst [sta::sta_to_db_inst $register]
}
puts "east reserve holds [llength $registers] result registers of pipe 3"

# Every macro fixed, inside the core and apart
source flow/lib/macros.tcl
check_macros 2.16

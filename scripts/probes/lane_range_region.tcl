# A trial hook, not part of the flow: a placement region for the range table
# (runs/psr_lane_variants.rst, the Region variant). A lane build ran it as
# PRE_GLOBAL_PLACE_TCL with the range table kept as a level of its own
# (keep_hierarchy on psr_range_table in the trial's RTL copy).
# Every cell of the range table (kept as a level of its own in synthesis) goes
# into one group whose region sits under the lookup pins, behind the request
# flops. The region's area is the table's cell area at the lane's
# utilization, and its width is the span of the lookup pins, widened if the
# height would not fit under the pins.
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]

proc area_um2 { inst } {
  set m [$inst getMaster]
  set u [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$m getWidth]) * [$m getHeight] / $u / $u }]
}

set table_area 0.0
set cell_area 0.0
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set a [area_um2 $inst]
  set cell_area [expr { $cell_area + $a }]
  if { [string match u_range_table/* [$inst getName]] || [string match u_range_table.* [$inst getName]] } {
    lappend members $inst
    set table_area [expr { $table_area + $a }]
  }
}
if { ![llength $members] } {
  error "range_region: no range table cells"
}

# Free core area: the core less the macros and their halos
set core [$block getCoreArea]
set free [expr { double([$core dx]) * [$core dy] / $u / $u }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set free [expr { $free - (double([$box getDX]) + 2 * 1.08 * $u) * ([$box getDY] + 2 * 1.08 * $u) / $u / $u }]
  }
}
set utilization [expr { $cell_area / $free }]
set region_area [expr { $table_area / $utilization }]

# The lookup pins' span on the north edge
set xs {}
set pin_y 0
foreach bterm [$block getBTerms] {
  if { [string match lookup_label* [$bterm getName]] } {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    set pin_y [$box yMin]
  }
}
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set width [expr { double($x1 - $x0) / $u }]
set height [expr { $region_area / $width }]
set top [expr { [$core yMax] / double($u) - 6.0 }]
set max_height [expr { $top - [$core yMin] / double($u) }]
if { $height > $max_height } {
  set height $max_height
  set width [expr { $region_area / $height }]
  set xc [expr { ($x0 + $x1) / 2.0 / $u }]
  set x0 [expr { ($xc - $width / 2) * $u }]
  set x1 [expr { ($xc + $width / 2) * $u }]
}
set y0 [expr { $top - $height }]

set region [odb::dbRegion_create $block range_table]
odb::dbBox_create $region [expr { int($x0) }] [expr { int($y0 * $u) }] [expr { int($x1) }] [expr { int($top * $u) }]
set group [odb::dbGroup_create $region range_table]
foreach inst $members {
  $group addInst $inst
}
puts [format "range_region: %d cells, %.0f um2 of %.0f um2 placed cells, utilization %.3f, region %.1f x %.1f um at (%.1f %.1f)" \
  [llength $members] $table_area $cell_area $utilization [expr { ($x1 - $x0) / $u }] $height [expr { $x0 / $u }] $y0]

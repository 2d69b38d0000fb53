# Bumps
# VDD and VSS bumps alternate on a 17.5 um lattice, so each rail's bumps stand
# 35 um apart along x and y. The lane row draws about 3.1 W/mm2 and sets that
# pitch, and we keep it over the band too, for one regular bump map. A bump is
# a 16 um pad on the M9 straps, and each strap piece under a pad is a pin of
# its net, so the grid is fed across the whole pad.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pad 16.0
set lattice 17.5
set m9 [[ord::get_db_tech] findLayer M9]
set half [ord::microns_to_dbu [expr {$pad / 2}]]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bump_pins($name) $bterm
}

set columns [expr {int(([ord::dbu_to_microns [$core dx]] - $pad) / $lattice) + 1}]
set rows [expr {int(([ord::dbu_to_microns [$core dy]] - $pad) / $lattice) + 1}]
set x0 [expr {[$core xCenter] - [ord::microns_to_dbu [expr {($columns - 1) * $lattice / 2}]]}]
set y0 [expr {[$core yCenter] - [ord::microns_to_dbu [expr {($rows - 1) * $lattice / 2}]]}]
set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + [ord::microns_to_dbu [expr {$column * $lattice}]]}]
    set y [expr {$y0 + [ord::microns_to_dbu [expr {$row * $lattice}]]}]
    set pieces 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box isVia]} {
          continue
        }
        if {[$box xMax] <= $x - $half || [$box xMin] >= $x + $half} {
          continue
        }
        set pin [odb::dbBPin_create $bump_pins($name)]
        odb::dbBox_create $pin $m9 [expr {max([$box xMin], $x - $half)}] [expr {$y - $half}] \
          [expr {min([$box xMax], $x + $half)}] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
        incr pieces
      }
    }
    if {$pieces < 2} {
      error "bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] lands on $pieces $name straps"
    }
    incr bumps
  }
}
puts "bumps: $bumps on a $columns x $rows lattice of $lattice um"

# Supplies of the floorplan
source flow/lib/power.tcl
check_supplies {VDD VSS} floorplan

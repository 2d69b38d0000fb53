# Macro lookup and placement checks

# find_macro MASTER PREFIX: the one instance of MASTER whose name starts with PREFIX
proc find_macro { master prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] getName] eq $master && [string first $prefix $name] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "find_macro: [llength $found] instances of $master under $prefix"
  }
  return [lindex $found 0]
}

# check_macros: every block instance placed and fixed, on the manufacturing
# grid, inside the core and clear of every other block and its halo
proc check_macros { {halo 0} } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set spacing [ord::microns_to_dbu $halo]
  set macros {}
  set failures {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  if { ![llength $macros] } {
    error "check_macros: the design has no macro"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend failures "$name is off the manufacturing grid"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend failures "$name reaches outside the core"
    }
    if { [[$inst getMaster] getSymmetryY] == 0 && [$inst getOrient] in {MY R180} } {
      lappend failures "$name is mirrored about Y, which its LEF doesn't allow"
    }
    if { [[$inst getMaster] getSymmetryX] == 0 && [$inst getOrient] in {MX R180} } {
      lappend failures "$name is mirrored about X, which its LEF doesn't allow"
    }
  }

  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr { [lsearch $macros $first] + 1 }] end] {
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] + $spacing && [$b xMin] < [$a xMax] + $spacing
        && [$a yMin] < [$b yMax] + $spacing && [$b yMin] < [$a yMax] + $spacing } {
        lappend failures "[$first getName] and [$second getName] overlap or stand closer than $halo um"
      }
    }
  }

  if { [llength $failures] } {
    foreach failure $failures {
      puts "FAIL macro: $failure"
    }
    error "check_macros: [llength $failures] problems"
  }
  puts "check_macros: [llength $macros] macros placed, fixed, inside the core and apart"
}

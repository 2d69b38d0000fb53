# Pin placement by edge and order

# ports PATTERN...: the block's ports that match, bus bits in index order
proc ports { args } {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    if { ![llength $found] } {
      error "ports: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# snap_to_track LAYER POSITION: the nearest track of a routing layer, in um
proc snap_to_track { layer position } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $position]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# place_pin_row EDGE LAYER FROM TO NAMES: pins spread evenly and in order
# along one die edge, between FROM and TO (um, along the edge)
proc place_pin_row { edge layer from to names } {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 0.2
  set step [expr { ($to - $from) / double([llength $names]) }]
  set index 0
  foreach name $names {
    set position [snap_to_track $layer [expr { $from + ($index + 0.5) * $step }]]
    switch $edge {
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      default { error "place_pin_row: no edge $edge" }
    }
    if { $edge in {north south} } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

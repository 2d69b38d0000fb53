# Router's checker over the touched nets' area, in a session of its own
source flow/eco/eco_procs.tcl
read_db $::env(ECO_CHECK_DATABASE)
set block [ord::get_db_block]
set report $::env(ECO_CHECK_REPORT)

set nets {}
set handle [open $report.nets]
while { [gets $handle name] >= 0 } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco check: no net $name in $::env(ECO_CHECK_DATABASE)"
  }
  lappend nets $net
}
close $handle

# Pieces of at most 50 um a side
# The checker's memory grows with its box, about 1.5 MB an um2 at the top:
# one 350 x 47 um box took 25 GB. Its own tiles set where it looks, so the
# pieces add no edges of their own.
set side [expr { 50 * [$block getDbUnitsPerMicron] }]
set index 0
foreach area [eco_wire_areas $nets] {
  lassign $area x1 y1 x2 y2
  for {set x $x1} {$x < $x2} {incr x $side} {
    for {set y $y1} {$y < $y2} {incr y $side} {
      incr index
      set box [list $x $y [expr { min($x + $side, $x2) }] [expr { min($y + $side, $y2) }]]
      drt::check_drc -box $box -output_file $report.$index.rpt -marker_name eco_check_$index
      if { ![file exists $report.$index.rpt] } {
        error "eco check: no report $report.$index.rpt"
      }
    }
  }
}

set handle [open $report.done w]
puts $handle $index
close $handle

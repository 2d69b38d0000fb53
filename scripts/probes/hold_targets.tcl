# Hold buffers of a database by the pins that they finally feed: scan inputs (SI),
# data inputs (D), lane pins, other cells, ports. A buffer named hold* counts.
# Run: STAGE_ODB=path.odb openroad -exit -no_init -threads 1 scripts/probes/hold_targets.tcl
# A probe for records under runs/, not a check: it judges nothing.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
proc reach { net } {
  set kinds {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [string match hold* [$inst getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } { lappend kinds {*}[reach [$output getNet]] }
      }
    } elseif { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend kinds $pin
    } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
      lappend kinds lane_scan_in
    } elseif { [[$inst getMaster] isBlock] } {
      lappend kinds lane_other
    } else {
      lappend kinds other
    }
  }
  if { [llength [$net getBTerms]] } { lappend kinds port }
  return [lsort -unique $kinds]
}
array set count {}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } { continue }
  set kinds [join [reach [[$inst findITerm Y] getNet]] +]
  incr count($kinds)
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { ![info exists area_of($kinds)] } { set area_of($kinds) 0.0 }
  set area_of($kinds) [expr { $area_of($kinds) + $area }]
}
set total 0
foreach kinds [lsort [array names count]] {
  puts [format "reach %s %d area %.1f" $kinds $count($kinds) $area_of($kinds)]
  incr total $count($kinds)
}
puts "reach total $total"

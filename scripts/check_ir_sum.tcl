# Static IR drop of the lane and the top added, against 3% on each rail
#
# tclsh scripts/check_ir_sum.tcl LANE_REPORT TOP_REPORT, the report.json of
# each level's whole sign-off run; REVISION=B reads the revision B runs

package require json

set limit 3.0
set failures 0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "pass $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc stop { text } {
  puts "IR SUM FAIL: $text"
  exit 1
}

# Drops of one level
# The ir check names an item drop/NET for each rail, whose text starts with
# the drop in percent, and gives the worst rail as the figure ir_drop_pct.
proc drops { level file } {
  if { ![file readable $file] } {
    stop "$level: no report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { [catch { json::json2dict $text } report] } {
    stop "$level: $file is not JSON ($report)"
  }
  if { ![dict exists $report name] || [dict get $report name] ne $level } {
    stop "$level: $file is not a report of $level"
  }
  if { ![dict exists $report checks ir] } {
    stop "$level: $file has no ir check"
  }
  set ir [dict get $report checks ir]
  if { ![dict exists $ir figures ir_drop_pct value] } {
    set reason [dict get $ir status]
    foreach item [dict get $ir items] {
      if { [dict get $item status] ne "pass" } {
        set reason "[dict get $item name]: [dict get $item text]"
        break
      }
    }
    stop "$level: the ir check gave no figure ($reason)"
  }
  set worst [dict get $ir figures ir_drop_pct value]

  set rails [dict create]
  foreach item [dict get $ir items] {
    if { ![regexp {^drop/(.+)$} [dict get $item name] -> net] } {
      continue
    }
    if { ![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value] || ![string is double -strict $value] } {
      stop "$level: cannot read the drop of $net from '[dict get $item text]'"
    }
    dict set rails $net $value
  }
  puts [format "%s: worst %.3g%%, %s (ir check %s)" $level $worst \
    [join [lmap net [lsort [dict keys $rails]] { format "%s %.3g%%" $net [dict get $rails $net] }] ", "] \
    [dict get $ir status]]
  return [list $worst $rails]
}

if { $argc != 2 } {
  stop "usage: tclsh scripts/check_ir_sum.tcl LANE_REPORT TOP_REPORT"
}
set suffix [expr { [info exists ::env(REVISION)] && $::env(REVISION) eq "B" ? "_revb" : "" }]
lassign [drops psr_lane$suffix [lindex $argv 0]] lane_worst lane_rails
lassign [drops psr_top$suffix [lindex $argv 1]] top_worst top_rails

# Sum on each rail
# A rail's drops add where both levels name it. Otherwise we add the worst
# rails of the two levels, which can only overstate the sum.
set nets [lsort [dict keys $lane_rails]]
if { [llength $nets] && $nets eq [lsort [dict keys $top_rails]] } {
  foreach net $nets {
    set lane_drop [dict get $lane_rails $net]
    set top_drop [dict get $top_rails $net]
    set sum [expr { $lane_drop + $top_drop }]
    puts [format "FIGURE ir_drop_sum_pct_%s %.3f" $net $sum]
    result [expr { $sum <= $limit }] [format "%s: lane %.3g%% + top %.3g%% = %.3g%% (at most %.3g%%)" \
      $net $lane_drop $top_drop $sum $limit]
  }
} else {
  set sum [expr { $lane_worst + $top_worst }]
  puts [format "FIGURE ir_drop_sum_pct %.3f" $sum]
  result [expr { $sum <= $limit }] [format "worst rails: lane %.3g%% + top %.3g%% = %.3g%% (at most %.3g%%)" \
    $lane_worst $top_worst $sum $limit]
}

puts [expr { $failures ? "IR SUM FAIL" : "IR SUM PASS" }]
exit [expr { $failures ? 1 : 0 }]

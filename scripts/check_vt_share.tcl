# SLVT share and placed cells of the lane, the top and the whole resolver
#
# openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl, with
#   LANE_DATABASE, TOP_DATABASE  placed or routed databases
#   FAULT                        optional: "slvt" turns the lane's LVT logic
#                                cells into SLVT in memory before counting
#   REVISION                     optional: A (default) or B, which only names
#                                the lines psr_lane_revb, psr_top_revb and
#                                resolver_revb

set slvt_limit 32.0
set estimate 110000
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

# Counts of one database
# Taps, fillers and decaps carry no logic and stay out of the Vt share.
proc count { file fault } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $file } message] } {
    error "cannot read $file: $message"
  }
  set block [[$db getChip] getBlock]
  set counts [dict create logic 0 L 0 SL 0 R 0 macros 0 physical 0 unplaced 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] } {
      if { [$master getName] ne "psr_lane" } {
        dict incr counts macros
      }
      continue
    }
    if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] } {
      dict incr counts physical
      continue
    }
    if { $type ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
      error "[$inst getName] has a master of type $type"
    }
    if { ![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor] } {
      error "[$inst getName] has a master of no known Vt, [$master getName]"
    }
    if { $fault && $flavor eq "L" } {
      set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
      if { $twin != "NULL" } {
        $inst swapMaster $twin
        set flavor SL
      }
    }
    dict incr counts logic
    dict incr counts $flavor
    if { ![$inst isPlaced] } {
      dict incr counts unplaced
    }
  }
  return $counts
}

proc share { slvt cells } {
  return [expr { $cells ? 100.0 * $slvt / $cells : 0.0 }]
}

proc deviation { cells estimate } {
  return [expr { 100.0 * ($cells - $estimate) / $estimate }]
}

set fault [expr { [info exists ::env(FAULT)] && $::env(FAULT) eq "slvt" }]
set revision [expr { [info exists ::env(REVISION)] ? $::env(REVISION) : "A" }]
if { $revision ni {A B} } {
  puts "VT SHARE FAIL: no revision $revision"
  exit 1
}
set suffix [expr { $revision eq "B" ? "_revb" : "" }]
if { [catch {
  set lane [count $::env(LANE_DATABASE) $fault]
  set top [count $::env(TOP_DATABASE) 0]
} message] } {
  puts "VT SHARE FAIL: $message"
  exit 1
}

# Each level
foreach level [list psr_lane$suffix psr_top$suffix] counts [list $lane $top] estimate_cells {24000 14000} {
  set cells [dict get $counts logic]
  set slvt [dict get $counts SL]
  puts [format "%s: %d cells, %+.1f%% against the estimate of %d, LVT %d, SLVT %d, RVT %d, %d SRAM macros, %d taps and fillers" \
    $level $cells [deviation $cells $estimate_cells] $estimate_cells [dict get $counts L] $slvt [dict get $counts R] \
    [dict get $counts macros] [dict get $counts physical]]
  result [expr { $cells > 0 && [dict get $counts unplaced] == 0 }] \
    "$level placed: [dict get $counts unplaced] of $cells cells not placed"
  result [expr { [share $slvt $cells] <= $slvt_limit }] \
    [format "%s SLVT: %.1f%% of cells (at most %.0f%%)" $level [share $slvt $cells] $slvt_limit]
}

# Whole resolver: four lanes and the top
# The cell count is an estimate to report against, not a limit, so it
# fails nothing.
set cells [expr { 4 * [dict get $lane logic] + [dict get $top logic] }]
set slvt [expr { 4 * [dict get $lane SL] + [dict get $top SL] }]
set macros [expr { 4 * [dict get $lane macros] + [dict get $top macros] }]
puts [format "resolver%s: %d cells (top %d + 4 x lane %d), %+.1f%% against the estimate of %d, %d SRAM macros" \
  $suffix $cells [dict get $top logic] [dict get $lane logic] [deviation $cells $estimate] $estimate $macros]
result [expr { [share $slvt $cells] <= $slvt_limit }] \
  [format "resolver%s SLVT: %.1f%% of cells (at most %.0f%%)" $suffix [share $slvt $cells] $slvt_limit]

puts "FIGURE lane${suffix}_cells [dict get $lane logic]"
puts "FIGURE top${suffix}_cells [dict get $top logic]"
puts "FIGURE resolver${suffix}_cells $cells"
puts [format "FIGURE resolver%s_cells_deviation_pct %.1f" $suffix [deviation $cells $estimate]]
puts [format "FIGURE resolver%s_slvt_pct %.1f" $suffix [share $slvt $cells]]
set verdict [expr { $failures ? "VT SHARE FAIL" : "VT SHARE PASS" }]
puts [expr { $revision eq "B" ? "$verdict revision B" : $verdict }]
exit [expr { $failures ? 1 : 0 }]

#!/bin/sh
# Plants each breach of the ECO limits in a scratch copy of a routed database
# and expects scripts/check_eco_limits.tcl to fail on that check, after it has
# passed the untouched copy with no change.
# Usage: tests/eco_limits_fault.sh DATABASE WORK_DIR
set -u
database=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
[ -f "$database" ] || { echo "MISSED: no database $database"; exit 1; }

cat >"$work/plant.tcl" <<'TCL'
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DATABASE)
set block [[$db getChip] getBlock]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc on_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc shift { inst distance } {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $distance }] $y
  $inst setPlacementStatus $status
  puts "planted: [$inst getName] moved by $distance"
}

switch $::env(FAULT) {
  none { }
  sram {
    foreach inst [$block getInsts] {
      if { [string match fakeram* [[$inst getMaster] getName]] } {
        shift $inst $site
        break
      }
    }
  }
  clock_buffer {
    foreach inst [$block getInsts] {
      if { [string match BUF* [[$inst getMaster] getName]] && [on_clock $inst] } {
        shift $inst $site
        break
      }
    }
  }
  outline {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + $site }] [$die yMax]]
    puts "planted: die widened by one site"
  }
  many_moves {
    # As many as 2.5% of the instances other than fill and taps, none of
    # them a macro or on a clock net
    set counted 0
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
        continue
      }
      incr counted
      if { ![$master isBlock] && ![on_clock $inst] } {
        lappend cells $inst
      }
    }
    set count [expr { int(ceil(0.025 * $counted)) }]
    foreach inst [lrange $cells 0 [expr { $count - 1 }]] {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + $site }] $y
    }
    puts "planted: $count cells moved by one site"
  }
  open_flop {
    # A new scan flop on an existing clock leaf with its scan input left open
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        break
      }
    }
    set flop [odb::dbInst_create $block [$inst getMaster] planted_flop]
    [$flop findITerm CLK] connect [[$inst findITerm CLK] getNet]
    $flop setLocation {*}[$inst getLocation]
    $flop setPlacementStatus PLACED
    puts "planted: planted_flop on [[[$inst findITerm CLK] getNet] getName], SI open"
  }
  default { error "eco_limits_fault: no fault $::env(FAULT)" }
}
odb::write_db $db $::env(COPY)
TCL

status=0
for pair in none:none sram:macros clock_buffer:clock_tree outline:outline many_moves:changes open_flop:added_flops; do
  fault=${pair%%:*}
  check=${pair#*:}
  copy=$work/$fault.odb
  if ! FAULT=$fault DATABASE=$database COPY=$copy \
      openroad -exit -no_init -threads 1 -no_splash "$work/plant.tcl" >"$work/$fault.plant.log" 2>&1; then
    echo "MISSED $fault: the copy could not be made ($work/$fault.plant.log)"
    status=1
    continue
  fi
  output=$(START=$database FINAL=$copy openroad -exit -no_init -threads 1 -no_splash scripts/check_eco_limits.tcl 2>&1)
  result=$?
  printf '%s\n' "$output" >"$work/$fault.check.log"
  rm -f "$copy"
  if [ "$fault" = none ]; then
    if [ $result -eq 0 ] && printf '%s\n' "$output" | grep -q "^pass changes: 0 added + 0 moved " &&
       printf '%s\n' "$output" | grep -q "^ECO LIMITS PASS$"; then
      echo "clean copy passes with no change"
    else
      echo "MISSED none: the untouched copy did not pass"
      printf '%s\n' "$output" | tail -8
      status=1
    fi
    continue
  fi
  if [ $result -ne 0 ] && printf '%s\n' "$output" | grep -q "^FAIL $check:" &&
     printf '%s\n' "$output" | grep -q "^ECO LIMITS FAIL"; then
    echo "caught $fault: $(printf '%s\n' "$output" | grep "^FAIL $check:" | cut -c1-160)"
  else
    echo "MISSED $fault: check $check did not fail"
    printf '%s\n' "$output" | tail -8
    status=1
  fi
done

# A database that is not there
output=$(START=$database FINAL=$work/absent.odb openroad -exit -no_init -threads 1 -no_splash scripts/check_eco_limits.tcl 2>&1)
result=$?
if [ $result -ne 0 ] && printf '%s\n' "$output" | grep -q "^ECO LIMITS FAIL: FINAL names no readable database"; then
  echo "caught absent: $(printf '%s\n' "$output" | tail -1)"
else
  echo "MISSED absent: the check did not stop on a missing database"
  status=1
fi
exit $status

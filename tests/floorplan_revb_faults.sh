#!/bin/sh
# Revision B pin rules of scripts/check_floorplan.tcl. A scratch copy of the
# routed revision A top stands in for revision B, with result2_* and result3_*
# moved to the east edge in bit order on M4. The check must pass it as
# revision B, and fail the revision A database, the stand-in as revision A and
# each pin fault planted in the stand-in.
# Usage: tests/floorplan_revb_faults.sh TOP_DATABASE WORK_DIR
set -u
database=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
[ -f "$database" ] || { echo "MISSED: no database $database"; exit 1; }
standin=$work/revb_pins.odb

# Stand-in: pipe 2 then pipe 3 from the south end of the east edge, at the
# result pins' 0.864 um pitch, each bus in bit order
cat >"$work/standin.tcl" <<'TCL'
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DATABASE)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set layer [[$db getTech] findLayer M4]
set y [expr { [[$block getCoreArea] yMin] + 1000 }]
foreach pipe {2 3} {
  foreach field {valid label port neighbor action flags tag} {
    set names {}
    foreach bterm [$block getBTerms] {
      if { [string match result${pipe}_$field* [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $names] {
      set pin [lindex [[$block findBTerm $name] getBPins] 0]
      odb::dbBox_destroy [lindex [$pin getBoxes] 0]
      set center [expr { 12 + round(($y - 12) / 48.0) * 48 }]
      odb::dbBox_create $pin $layer [expr { [$die xMax] - 192 }] [expr { $center - 12 }] [$die xMax] [expr { $center + 12 }]
      incr y 864
    }
  }
}
odb::write_db $db $::env(COPY)
TCL
DATABASE=$database COPY=$standin openroad -exit -no_init -threads 1 -no_splash "$work/standin.tcl" \
  >"$work/standin.log" 2>&1 || { echo "MISSED: the stand-in could not be made ($work/standin.log)"; exit 1; }

status=0

# check NAME REVISION DATABASE FAULT EXPECTED: EXPECTED is PASS, or the check
# that must fail
check() {
  output=$(REVISION=$2 START=$database LEVEL=psr_top DATABASE=$3 FAULT=$4 \
    openroad -exit -no_init -threads 1 -no_splash scripts/check_floorplan.tcl 2>&1)
  printf '%s\n' "$output" >"$work/$1.log"
  if [ "$5" = PASS ]; then
    if printf '%s\n' "$output" | grep -q "^FLOORPLAN PASS$" &&
       printf '%s\n' "$output" | grep -q "^pass east_pins:" &&
       printf '%s\n' "$output" | grep -q "^pass pins_kept:"; then
      echo "passed $1: $(printf '%s\n' "$output" | grep "^pass east_pins:" | cut -c1-140)"
    else
      echo "MISSED $1: the stand-in did not pass as revision B"
      printf '%s\n' "$output" | grep -E "^(FAIL|Error)" | head -5
      status=1
    fi
  elif printf '%s\n' "$output" | grep -q "^FAIL $5:" &&
       printf '%s\n' "$output" | grep -q "^FLOORPLAN FAIL"; then
    echo "caught $1: $(printf '%s\n' "$output" | grep "^FAIL $5:" | cut -c1-140)"
  else
    echo "MISSED $1: check $5 did not fail"
    printf '%s\n' "$output" | tail -5
    status=1
  fi
}

check standin B "$standin" "" PASS
check revision_a_as_b B "$database" "" pin_edges
check standin_as_a A "$standin" "" pin_edges
check east_order B "$standin" east_order east_pins
check pin_moved B "$standin" pin_moved pins_kept
rm -f "$standin"
exit $status

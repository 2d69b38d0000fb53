#!/bin/sh
# Plants each fault of scripts/check_floorplan.tcl in a placed database and
# expects that check, and only a failing verdict, to show it.
# Usage: tests/floorplan_faults.sh LEVEL DATABASE
set -u
level=$1
database=$2
status=0

for pair in pin_edge:pin_edges orientation:macros halo:keep_outs chain:scan_chains layer:routing_layer; do
  fault=${pair%%:*}
  check=${pair#*:}
  output=$(FAULT=$fault LEVEL=$level DATABASE=$database \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1)
  if printf '%s\n' "$output" | grep -q "^FAIL $check:" &&
     printf '%s\n' "$output" | grep -q "^FLOORPLAN FAIL"; then
    echo "caught $fault: $(printf '%s\n' "$output" | grep "^FAIL $check:" | cut -c1-120)"
  else
    echo "MISSED $fault: check $check did not fail"
    printf '%s\n' "$output" | tail -5
    status=1
  fi
done
exit $status

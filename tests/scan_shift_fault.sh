#!/bin/sh
# Leaves one SI pin open in a level's netlist and expects the scan shift
# simulation to fail on that chain alone.
# Usage: tests/scan_shift_fault.sh LEVEL DATABASE WORK_DIR [LANE_DATABASE]
set -u
output=$(FAULT=si scripts/scan_shift/run.sh "$@")
status=$?
printf '%s\n' "$output"
chain=$(printf '%s\n' "$output" | sed -n 's/^fault: SI of .* on chain \([0-9]*\) left open$/\1/p')
if [ $status -ne 0 ] && [ -n "$chain" ] &&
   printf '%s\n' "$output" | grep -q "^SCAN SHIFT FAIL:" &&
   printf '%s\n' "$output" | grep -Eq "^chain $chain: .*, [1-9][0-9]* wrong$" &&
   [ "$(printf '%s\n' "$output" | grep -Ec '^chain [0-9]+: .*, [1-9][0-9]* wrong$')" -eq 1 ]; then
  echo "caught: chain $chain fails with an open SI pin"
  exit 0
fi
echo "MISSED: the scan shift simulation did not fail on the open SI pin alone"
exit 1

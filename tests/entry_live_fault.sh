#!/bin/sh
# Lets the lane reset last a single clock edge, in a copy of the check, and
# expects the entry_live proof to fail.
# Usage: tests/entry_live_fault.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work/tests"
cp -r rtl "$work/rtl"
cp -r tests/cases "$work/tests/cases"
cp tests/entry_live.sby "$work/tests/"

sed -i "s/parameter int RESET_EDGES = 2/parameter int RESET_EDGES = 1/" "$work/tests/cases/entry_live_check.sv"
if cmp -s tests/cases/entry_live_check.sv "$work/tests/cases/entry_live_check.sv"; then
  echo "MISSED: the reset length was not found in entry_live_check.sv"
  exit 1
fi

output=$(cd "$work" && timeout 900 sby -f --prefix "$work/proof" tests/entry_live.sby 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "summary: +(failed assertion|engine_0)|DONE"
if [ $status -ne 0 ] &&
   printf '%s\n' "$output" | grep -q "summary: *failed assertion entry_live_check\." &&
   printf '%s\n' "$output" | grep -q "DONE (FAIL"; then
  echo "caught: the copies part after a lane reset of one edge"
  exit 0
fi
echo "MISSED: the entry_live proof did not fail on a lane reset of one edge"
exit 1

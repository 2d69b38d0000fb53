#!/bin/sh
# Leaves the reset of the range entries' valid bits out of a copy of the RTL
# and expects the four-state check to fail on the result flags.
# Usage: tests/four_state_fault.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

sed -i "/ valid <= 1'b0;/d" "$work/rtl/lane/psr_range_table.sv"
if cmp -s rtl/lane/psr_range_table.sv "$work/rtl/lane/psr_range_table.sv"; then
  echo "MISSED: the reset of the range valid bits was not found in psr_range_table.sv"
  exit 1
fi

output=$(scripts/check_four_state.sh "$work/check" "$work/rtl")
status=$?
printf '%s\n' "$output"
if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "^UNKNOWN result0_flags "; then
  echo "caught: the result flags are unknown without the range valid reset"
  exit 0
fi
echo "MISSED: the four-state check did not fail on the result flags"
exit 1

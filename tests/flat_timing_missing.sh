#!/bin/sh
# Gives the flat timing check a lane folder without its TT parasitics and
# expects it to fail on the missing file before any timing is read.
# Usage: tests/flat_timing_missing.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work/top/layout" "$work/top/parasitics" "$work/lane/layout" "$work/lane/parasitics"
for file in top/layout/final.v lane/layout/final.v \
    top/parasitics/SS.spef top/parasitics/TT.spef top/parasitics/FF.spef \
    lane/parasitics/SS.spef lane/parasitics/FF.spef; do
  echo "// placeholder" >"$work/$file"
done

output=$(scripts/check_flat_timing.sh "$work/top" "$work/lane" "$work/check")
status=$?
printf '%s\n' "$output"
if [ $status -ne 0 ] && [ "$output" = "FLAT TIMING FAIL: missing $work/lane/parasitics/TT.spef" ]; then
  echo "caught: the lane's TT parasitics are missing"
  exit 0
fi
echo "MISSED: the flat timing check did not fail on the missing TT parasitics"
exit 1

#!/bin/sh
# Gives the Vt share check a top database that is a text file and expects it
# to fail on reading it, before anything is counted.
# Usage: tests/vt_share_unreadable.sh LANE_DATABASE WORK_DIR
set -u
work=$2
rm -rf "$work"
mkdir -p "$work"
echo "not a database" >"$work/psr_top.odb"

output=$(LANE_DATABASE=$1 TOP_DATABASE=$work/psr_top.odb \
  timeout 600 openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "^(pass|FAIL|VT SHARE|resolver|psr_)"
if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "^VT SHARE FAIL: cannot read $work/psr_top.odb" &&
   ! printf '%s\n' "$output" | grep -q "^resolver:"; then
  echo "caught: an unreadable top database"
  exit 0
fi
echo "MISSED: the Vt share check did not fail on an unreadable top database"
exit 1

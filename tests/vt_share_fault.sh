#!/bin/sh
# Turns the lane's LVT logic cells into SLVT in memory and expects the Vt
# share check to fail on the lane and on the whole resolver.
# Usage: tests/vt_share_fault.sh LANE_DATABASE TOP_DATABASE
set -u
output=$(FAULT=slvt LANE_DATABASE=$1 TOP_DATABASE=$2 \
  openroad -exit -no_init -threads 1 scripts/check_vt_share.tcl 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "^(pass|FAIL|VT SHARE)"
if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "^FAIL psr_lane SLVT:" &&
   printf '%s\n' "$output" | grep -q "^FAIL resolver SLVT:"; then
  echo "caught: an SLVT lane fails the lane and the resolver"
  exit 0
fi
echo "MISSED: the Vt share check did not fail on an SLVT lane"
exit 1

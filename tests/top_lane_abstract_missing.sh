#!/bin/sh
# Reads a lane abstract that has lost its macro and expects the top's outline
# script to stop before it sizes anything.
# Usage: tests/top_lane_abstract_missing.sh LANE_VIEWS WORK_DIR
set -u
views=$1
work=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$work"
mkdir -p "$work"

sed '/^MACRO psr_lane/,$d' "$views/psr_lane.lef" >"$work/psr_lane.lef"
echo "END LIBRARY" >>"$work/psr_lane.lef"
if ! grep -q "^MACRO psr_lane" "$views/psr_lane.lef" || grep -q "^MACRO" "$work/psr_lane.lef"; then
  echo "MISSED: no psr_lane macro to take out of $views/psr_lane.lef"
  exit 1
fi

cat >"$work/outline.tcl" <<SCRIPT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $work/psr_lane.lef
source flow/psr_top/floorplan_outline.tcl
SCRIPT

output=$(timeout 300 openroad -exit -no_init -threads 1 "$work/outline.tcl" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "^(Error|\[ERROR|psr_top core)"
if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q "^Error: .*psr_lane has no abstract loaded$" &&
   ! printf '%s\n' "$output" | grep -q "^psr_top core"; then
  echo "caught: the outline stops without the lane's abstract"
  exit 0
fi
echo "MISSED: the outline script did not stop on the missing lane abstract"
exit 1

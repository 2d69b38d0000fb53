#!/bin/sh
# Lets the configuration engine send the next word of a write before the last
# one is done, in a copy of the RTL, and expects the one-command proof of lane
# 0 to fail.
# Usage: tests/one_command_fault.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work/tests"
cp -r rtl "$work/rtl"
cp -r tests/cases "$work/tests/cases"
cp tests/one_command.sby "$work/tests/"

sed -i "s/command_valid = !in_empty \&\& !outstanding;/command_valid = !in_empty;/" "$work/rtl/top/psr_cfg_engine.sv"
if cmp -s rtl/top/psr_cfg_engine.sv "$work/rtl/top/psr_cfg_engine.sv"; then
  echo "MISSED: the engine's wait for the done was not found in psr_cfg_engine.sv"
  exit 1
fi

output=$(cd "$work" && timeout 900 sby -f --prefix "$work/proof" tests/one_command.sby lane0 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "summary: +(failed assertion|engine_0)|DONE"
if [ $status -ne 0 ] &&
   printf '%s\n' "$output" | grep -q "summary: *failed assertion psr_top.\\\\u_lane0.u_config.u_one_command.one_command " &&
   printf '%s\n' "$output" | grep -q "DONE (FAIL"; then
  echo "caught: lane 0 gets a second command while it holds one"
  exit 0
fi
echo "MISSED: the one-command proof did not fail on the engine that does not wait"
exit 1

#!/bin/sh
# Four-state simulation of psr_top: no control output unknown after reset
# Usage: scripts/check_four_state.sh WORK_DIR [RTL_DIR]
set -u
work=$1
rtl=${2:-rtl}
mkdir -p "$work"

# Build
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    tests/cases/four_state_tb.sv tests/cases/fakeram_256x64.sv \
    tests/cases/fakeram7_256x32.sv tests/cases/ICGx1_ASAP7_75t_L.sv \
    "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv >"$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -20
  echo "FOUR-STATE FAIL: iverilog could not build the RTL ($work/compile.log)"
  exit 1
fi

# Run
timeout 300 vvp -n "$work/four_state.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "^(UNKNOWN|FIGURE|FAIL)" "$work/run.log"
if [ $status -ne 0 ]; then
  echo "FOUR-STATE FAIL: vvp ended with status $status ($work/run.log)"
  exit 1
fi
if grep -q "^FOUR-STATE PASS$" "$work/run.log" && ! grep -qE "^(UNKNOWN|FAIL)" "$work/run.log"; then
  echo "FOUR-STATE PASS"
  exit 0
fi
echo "FOUR-STATE FAIL ($work/run.log)"
exit 1

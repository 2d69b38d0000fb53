#!/bin/sh
# Plants each fault of scripts/check_floorplan.tcl in a placed database and
# expects that check, and only a failing verdict, to show it. A third field
# is a pattern that the failing line must hold, and a fourth a check that
# must still pass, which shows that the fault stayed within its own rule.
# chain_domain needs two clock domains, so it is planted at the top alone.
# Usage: tests/floorplan_faults.sh LEVEL DATABASE
set -u
level=$1
database=$2
status=0

faults="pin_edge pin_edges
orientation macros
halo keep_outs
chain scan_chains
layer routing_layer
chain_length chain_lengths spread.[2-9] scan_chains"
if [ "$level" = psr_top ]; then
  faults="$faults
chain_domain scan_chains clocks.*cfg_clk chain_lengths"
fi

while read -r fault check pattern kept; do
  output=$(FAULT=$fault LEVEL=$level DATABASE=$database \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 </dev/null)
  line=$(printf '%s\n' "$output" | grep "^FAIL $check:")
  if [ -n "$line" ] && printf '%s\n' "$line" | grep -q -e "${pattern:-.}" &&
     { [ -z "$kept" ] || printf '%s\n' "$output" | grep -q "^pass $kept:"; } &&
     printf '%s\n' "$output" | grep -q "^FLOORPLAN FAIL"; then
    echo "caught $fault: $(printf '%s\n' "$line" | cut -c1-160)"
  else
    echo "MISSED $fault: check $check did not fail${pattern:+ with $pattern}${kept:+, or $kept did not pass}"
    printf '%s\n' "$output" | tail -5
    status=1
  fi
done <<FAULTS
$faults
FAULTS
exit $status

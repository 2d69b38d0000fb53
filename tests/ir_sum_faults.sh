#!/bin/sh
# Copies a level's sign-off report and plants drops in its ir check: none at
# all, then a lane and a top whose VDD drops add to 3.42%. The IR sum check
# must fail on both and pass on a third pair that adds to 2.53%.
# Usage: tests/ir_sum_faults.sh REPORT WORK_DIR
set -u
report=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
[ -f "$report" ] || { echo "MISSED: no report $report"; exit 1; }

# plant SOURCE TARGET LEVEL VDD VSS, with empty drops for a run without a figure
plant() {
  python3 - "$@" <<'PYTHON'
import json, sys
source, target, level, vdd, vss = sys.argv[1:]
report = json.load(open(source))
report["name"] = level
if vdd:
    drops = {"VDD": float(vdd), "VSS": float(vss)}
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), planted"}
             for net, value in drops.items()]
    figures = {"ir_drop_pct": {"value": max(drops.values()), "recorded": False, "scale": None}}
    report["checks"]["ir"] = {"status": "pass", "items": items, "figures": figures, "notes": []}
else:
    report["checks"]["ir"] = {"status": "error", "figures": {}, "notes": [],
                              "items": [{"name": "run", "status": "error", "text": "planted: no power figure"}]}
json.dump(report, open(target, "w"), indent=1)
PYTHON
}

plant "$report" "$work/lane_none.json" psr_lane "" ""
plant "$report" "$work/lane_high.json" psr_lane 1.42 1.36
plant "$report" "$work/lane_good.json" psr_lane 0.53 0.50
plant "$report" "$work/top.json" psr_top 2.0 1.2

missed=0
none=$(tclsh scripts/check_ir_sum.tcl "$work/lane_none.json" "$work/top.json")
status=$?
printf '%s\n' "$none"
if [ $status -ne 0 ] && printf '%s\n' "$none" | grep -q "^IR SUM FAIL: psr_lane: the ir check gave no figure"; then
  echo "caught: a lane report without a drop figure"
else
  echo "MISSED: the IR sum check did not fail on a lane report without a figure"
  missed=1
fi

high=$(tclsh scripts/check_ir_sum.tcl "$work/lane_high.json" "$work/top.json")
status=$?
printf '%s\n' "$high"
if [ $status -ne 0 ] && printf '%s\n' "$high" | grep -q "^FAIL VDD: lane 1.42% + top 2% = 3.42%" &&
   printf '%s\n' "$high" | grep -q "^pass VSS:" && printf '%s\n' "$high" | grep -q "^IR SUM FAIL$"; then
  echo "caught: VDD drops that add to more than 3%"
else
  echo "MISSED: the IR sum check did not fail on VDD alone"
  missed=1
fi

good=$(tclsh scripts/check_ir_sum.tcl "$work/lane_good.json" "$work/top.json")
status=$?
printf '%s\n' "$good"
if [ $status -eq 0 ] && printf '%s\n' "$good" | grep -q "^IR SUM PASS$"; then
  echo "passed: drops that add to 2.53%"
else
  echo "MISSED: the IR sum check failed on drops within 3%"
  missed=1
fi
exit $missed

#!/bin/sh
# Scan shift simulation of a placed or routed level through every chain
# Usage: scripts/scan_shift/run.sh LEVEL DATABASE WORK_DIR [LANE_DATABASE]
# psr_top needs LANE_DATABASE and is simulated flat, with the lane's netlist
# linked in. FAULT=si leaves one SI pin open in the level's netlist.
set -u
level=$1
database=$2
work=$3
lane_database=${4:-}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Cell models
# The kit models the RVT cells (_R), and our netlists use LVT (_L) and SLVT
# (_SL), so we rename run-time copies. The flops' output gets 50 ps, or in a
# zero-delay clock tree a flop can take its neighbor's new value. The UDPs
# are repeated in several files and kept once.
cells=$work/cells.v
ls "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v >/dev/null || fail "no cell models in $stdcell"
: >"$cells"
for vt in L SL; do
  for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e "s/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/" "$file" |
      awk '/^primitive /{skip = 1} !skip {print} /^endprimitive/{skip = 0}' >>"$cells"
  done
done
awk '/^primitive /,/^endprimitive/' "$stdcell"/asap7sc7p5t_OA_RVT_TT_*.v >>"$cells"
grep -q "buf #0.05 (QN" "$cells" || fail "the flop models have changed; no output delay was set"

# Netlists and chain tables
netlist() {
  DATABASE=$1 NETLIST=$2 CHAINS_FILE=$3 BLOCK_CHAINS=$4 FAULT=$5 \
    timeout 600 openroad -exit -no_init -threads 1 scripts/scan_shift/netlist.tcl >"$2.log" 2>&1 ||
    { tail -5 "$2.log"; fail "netlist.tcl stopped on $1 ($2.log)"; }
  grep -E "^(chain|fault)" "$2.log"
}

[ -f "$database" ] || fail "no database $database"
netlists=$work/$level.v
defines="-DDUT=$level"
case $level in
  psr_lane)
    netlist "$database" "$work/psr_lane.v" "$work/psr_lane.chains" "" "${FAULT:-}"
    ;;
  psr_top)
    [ -f "$lane_database" ] || fail "psr_top needs the lane's database, and '$lane_database' is none"
    netlist "$lane_database" "$work/psr_lane.v" "$work/psr_lane.chains" "" ""
    netlist "$database" "$work/psr_top.v" "$work/psr_top.chains" "$work/psr_lane.chains" "${FAULT:-}"
    netlists="$work/psr_top.v $work/psr_lane.v"
    defines="$defines -DCFG_CLOCK"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
chains=$(wc -l <"$work/$level.chains")
[ "$chains" -gt 0 ] || fail "no chain traced"

# Build and run
iverilog -g2012 -o "$work/shift.vvp" -s shift_tb $defines -DCHAINS="$chains" \
  scripts/scan_shift/shift_tb.sv scripts/scan_shift/macro_stubs.v "$cells" $netlists \
  >"$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | head -10; fail "iverilog stopped ($work/compile.log)"; }
timeout 3600 vvp -n "$work/shift.vvp" +chains="$work/$level.chains" >"$work/shift.log" 2>&1
status=$?
grep -E "^(chain|SCAN SHIFT)" "$work/shift.log"
[ $status -eq 0 ] || fail "vvp ended with status $status ($work/shift.log)"
grep -q "^SCAN SHIFT FAIL" "$work/shift.log" && exit 1
grep -q "^SCAN SHIFT PASS:" "$work/shift.log" || fail "no verdict in $work/shift.log"

#!/bin/sh
# Flat timing of psr_top and its four lanes, both modes at SS, TT and FF
# Usage: scripts/check_flat_timing.sh TOP_DIR LANE_DIR WORK_DIR
# TOP_DIR and LANE_DIR are the levels' sign-off folders. REVISION=B times
# them with revision B's constraints.
set -u
top=$1
lane=$2
work=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"

case ${REVISION:-A} in
  A) constraints=constraints/psr_top ;;
  B) constraints=constraints/psr_top_revb ;;
  *) echo "FLAT TIMING FAIL: no revision $REVISION"; exit 1 ;;
esac

corners="SS TT FF"
missing=""
for level in "$top" "$lane"; do
  [ -s "$level/layout/final.v" ] || missing="$missing $level/layout/final.v"
  for corner in $corners; do
    [ -s "$level/parasitics/$corner.spef" ] || missing="$missing $level/parasitics/$corner.spef"
  done
done
for mode in func shift; do
  [ -s "$constraints.$mode.sdc" ] || missing="$missing $constraints.$mode.sdc"
done
if [ -n "$missing" ]; then
  echo "FLAT TIMING FAIL: missing$missing"
  exit 1
fi

# Names with a slash
# The lane keeps the range table's read-back groups as modules through
# synthesis, and the flat layout names their cells and nets with a slash
# (u_range_table.g_read_group[0].u_group/_264_). read_spef -path splits such
# a name at the slash, and 5,624 of the lane's drivers went unannotated. In
# run-time copies of both netlists and each SPEF's name map, a slash inside a
# name becomes a double underscore, the same in both, and nothing else
# changes.
for level in top lane; do
  eval dir=\$$level
  sed -E ':a; s#(\\[^ /]*)/#\1__#; ta' "$dir/layout/final.v" >"$work/${level}_final.v" || exit 1
done
renamed=$(grep -cE '\\[^ /]*/' "$lane/layout/final.v")
echo "names with a slash: $renamed lines of the lane's netlist, renamed in run-time copies in $work"

failed=0
for corner in $corners; do
  for level in top lane; do
    eval dir=\$$level
    sed -E '/^\*NAME_MAP/,/^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ s#([^\\])/#\1__#g' \
      "$dir/parasitics/$corner.spef" >"$work/${level}_$corner.spef" || exit 1
  done
  # Liberty of the corner
  # OpenSTA passes no rising edge through an ICG whose enable is held high,
  # as scan_en is in shift, while its clock arc has a when condition. We drop
  # that condition in run-time copies of the sequential views.
  liberty=""
  for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      liberty="$liberty $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*)"
    done
    sequential=$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib)
    awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ {previous = $0; next}
         {print; previous = $0}' "$sequential" >"$work/$(basename "$sequential")"
    liberty="$liberty $work/$(basename "$sequential")"
  done
  liberty="$liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib"

  for mode in func shift; do
    log=$work/${mode}_$corner.log
    TOP_NETLIST=$work/top_final.v TOP_SPEF=$work/top_$corner.spef \
    LANE_NETLIST=$work/lane_final.v LANE_SPEF=$work/lane_$corner.spef \
    LIBERTY=$liberty MODE=$mode CORNER=$corner SDC=$constraints.$mode.sdc \
      timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/check_flat_timing.tcl >"$log" 2>&1
    status=$?
    grep -E "^(pass|FAIL|FIGURE|Error)" "$log"
    if [ $status -ne 0 ] || ! grep -q "^FLAT TIMING PASS $mode $corner$" "$log"; then
      echo "failed: $mode $corner, status $status ($log)"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL: $failed of 6 sessions"
  exit 1
fi
echo "FLAT TIMING PASS"

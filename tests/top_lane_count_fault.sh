#!/bin/sh
# Takes u_lane3 out of a copy of the top's floorplan database and expects the
# macro placement step to stop on the lane count.
# Usage: tests/top_lane_count_fault.sh TOP_RESULTS LANE_VIEWS WORK_DIR
set -u
results=$1
views=$2
work=$3
flow=${FLOW_HOME:-/opt/orfs/flow}
fault_results=$work/results/asap7/psr_top/fault
rm -rf "$work"
mkdir -p "$fault_results"

cp "$results/2_1_floorplan.sdc" "$fault_results/"
cat >"$work/plant.tcl" <<SCRIPT
read_db $results/2_1_floorplan.odb
set lane [[ord::get_db_block] findInst u_lane3]
if {\$lane eq "NULL"} {
  error "no u_lane3 in $results/2_1_floorplan.odb"
}
odb::dbInst_destroy \$lane
write_db $fault_results/2_1_floorplan.odb
SCRIPT
if ! timeout 300 openroad -exit -no_init -threads 1 "$work/plant.tcl" >"$work/plant.log" 2>&1; then
  tail -3 "$work/plant.log"
  echo "MISSED: u_lane3 could not be taken out of the floorplan database"
  exit 1
fi

# The stage as the flow runs it, on the planted copy
output=$(timeout 600 make --no-print-directory -f "$flow/Makefile" \
  DESIGN_CONFIG=flow/psr_top/config.mk WORK_HOME="$work" FLOW_HOME="$flow" \
  NUM_CORES=1 FLOW_VARIANT=fault LANE_VIEWS="$views" do-2_2_floorplan_macro 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "^(Error|\[ERROR|make: \*\*\*)"
if [ $status -ne 0 ] &&
   printf '%s\n' "$output" | grep -q "^Error: macro_place.tcl, [0-9]* expected 4 psr_lane instances, found 3$"; then
  echo "caught: macro placement stops on three lanes"
  exit 0
fi
echo "MISSED: macro placement did not stop on three lanes"
exit 1

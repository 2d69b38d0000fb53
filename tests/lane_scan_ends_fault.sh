#!/bin/sh
# Leaves one functional input without a driver in a copy of the lane's clock
# tree database, runs the scan-end steps of the lane's clock tree hook
# (flow/psr_lane/cts_repair.tcl) on it in the hook's order, and expects the
# driven-inputs assertion to stop them on that input. The same steps on the
# database as it is must finish.
# Usage: tests/lane_scan_ends_fault.sh LANE_CTS_ODB WORK_DIR
set -u
database=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

cat >"$work/plant.tcl" <<SCRIPT
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match INVx1_* [[\$inst getMaster] getName]] && [string match _* [\$inst getName]]} {
    set load \$inst
    break
  }
}
set input [\$load findITerm A]
\$input disconnect
\$input connect [odb::dbNet_create \$block planted_cut]
puts "planted: [\$load getName]/A"
write_db $work/planted.odb
SCRIPT
pin=$(timeout 300 openroad -exit -no_init -threads 1 "$work/plant.tcl" 2>&1 | sed -n 's/^planted: //p')
if [ -z "$pin" ] || [ ! -s "$work/planted.odb" ]; then
  echo "MISSED: no inverter input could be planted in $database"
  exit 1
fi

steps() {
cat >"$work/steps.tcl" <<SCRIPT
read_db $1
source flow/lib/clock_tree.tcl
source flow/lib/clock_scan_order.tcl
source flow/lib/clock_scan_ends.tcl
separate_scan_outs {0 1 2 3} BUFx2_ASAP7_75t_L
scan_order_along_tree {core_clk {0 1 2 3}}
check_driven_inputs
puts "steps finished"
SCRIPT
timeout 600 openroad -exit -no_init -threads 1 "$work/steps.tcl" 2>&1
}

if ! steps "$database" | grep -q "^steps finished"; then
  echo "MISSED: the lane's scan-end steps do not finish on $database as it is"
  exit 1
fi
output=$(steps "$work/planted.odb")
status=$?
printf '%s\n' "$output" | grep -E "^(Error|\[ERROR|scan_ends|steps finished)" | cut -c1-300
if [ $status -ne 0 ] &&
   printf '%s\n' "$output" | grep -F "scan_ends: 1 inputs without a driver:" | grep -qF "$pin" &&
   ! printf '%s\n' "$output" | grep -q "^steps finished"; then
  echo "caught: the lane's scan-end steps stop on the undriven input $pin"
  exit 0
fi
echo "MISSED: the lane's scan-end steps did not stop on the undriven input $pin"
exit 1

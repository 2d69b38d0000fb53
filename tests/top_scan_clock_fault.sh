#!/bin/sh
# Puts an inverter in the clock of one scan flop in a copy of the top's
# database before global placement, and expects the chain stitch to stop on
# that flop.
# Usage: tests/top_scan_clock_fault.sh TOP_RESULTS WORK_DIR
set -u
results=$1
work=$2
rm -rf "$work"
mkdir -p "$work"

cat >"$work/plant.tcl" <<SCRIPT
read_db $results/3_2_place_iop.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    set flop \$inst
    break
  }
}
set clock [\$flop findITerm CLK]
set source [\$clock getNet]
set inverter [odb::dbInst_create \$block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] planted_clock_inverter]
set inverted [odb::dbNet_create \$block planted_clock_inverted]
[\$inverter findITerm A] connect \$source
[\$inverter findITerm Y] connect \$inverted
\$clock disconnect
\$clock connect \$inverted
puts "planted: [\$flop getName]"
write_db $work/planted.odb
SCRIPT
flop=$(timeout 300 openroad -exit -no_init -threads 1 "$work/plant.tcl" 2>&1 | sed -n 's/^planted: //p')
if [ -z "$flop" ] || [ ! -s "$work/planted.odb" ]; then
  echo "MISSED: no scan flop's clock could be planted in $results/3_2_place_iop.odb"
  exit 1
fi

cat >"$work/stitch.tcl" <<SCRIPT
read_db $work/planted.odb
source flow/psr_top/place_global.tcl
SCRIPT
output=$(timeout 300 openroad -exit -no_init -threads 1 "$work/stitch.tcl" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E "^(Error|\[ERROR|scan chain)"
if [ $status -ne 0 ] &&
   printf '%s\n' "$output" | grep -qF "scan: $flop is clocked through INVx2_ASAP7_75t_L" &&
   ! printf '%s\n' "$output" | grep -q "^scan chain"; then
  echo "caught: the stitch stops on a flop clocked through an inverter"
  exit 0
fi
echo "MISSED: the stitch did not stop on the inverted clock of $flop"
exit 1

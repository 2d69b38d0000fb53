#!/bin/sh
# Plants each mutant that survives the bench in the range read-back's AND-OR,
# in a copy of the range table, and expects the read-back proof to fail.
# Usage: tests/range_readback_fault.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
missed=0

plant() {
  name=$1
  edit=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/tests"
  cp -r rtl "$work/$name/rtl"
  cp -r tests/cases "$work/$name/tests/cases"
  cp tests/range_readback.sby "$work/$name/tests/"
  sed -i "$edit" "$work/$name/rtl/lane/psr_range_table.sv"
  if cmp -s rtl/lane/psr_range_table.sv "$work/$name/rtl/lane/psr_range_table.sv"; then
    echo "MISSED: $name was not planted in psr_range_table.sv"
    missed=1
    return
  fi
  output=$(cd "$work/$name" && timeout 900 sby -f --prefix "$work/$name/proof" tests/range_readback.sby 2>&1)
  status=$?
  printf '%s\n' "$output" | grep -E "summary: +failed assertion|DONE"
  if [ $status -ne 0 ] &&
     printf '%s\n' "$output" | grep -q "summary: *failed assertion range_readback_check\.read_back" &&
     printf '%s\n' "$output" | grep -q "DONE (FAIL"; then
    echo "caught: $name"
  else
    echo "MISSED: the read-back proof did not fail on $name"
    missed=1
  fi
}

# Bit 18 of an entry's base term stuck at 0
plant base_bit18 's/({20{read_select\[i\]}} & entry_base\[i\])/({20{read_select[i]}} \& entry_base[i] \& ~20'"'"'h40000)/'

# An entry's valid term stuck at 0
plant valid_term 's/read_valid | (read_select\[i\] & entry_valid\[i\])/read_valid | 1'"'"'b0/'

# Entry 17's select inverted in bit 6 of the offset term
plant offset_select17 's/({10{read_select\[i\]}} & entry_offset\[i\])/(({10{read_select[i]}} \& entry_offset[i]) ^ (i == 17 ? 10'"'"'h040 \& entry_offset[i] : 10'"'"'h000))/'

exit $missed

#!/bin/sh
# Plants faults in the range read-back's one-hot mux, in a copy of the range
# table or of its group module, and expects the read-back proof to fail on
# each. The first three are faults of the kinds that survived the bench in
# release 1.1's flat read-back, written for the grouped read-back.
# Usage: tests/range_readback_fault.sh WORK_DIR
set -u
work=$1
rm -rf "$work"
mkdir -p "$work"
missed=0

plant() {
  name=$1
  edit=$2
  file=${3:-rtl/lane/psr_range_table.sv}
  rm -rf "$work/$name"
  mkdir -p "$work/$name/tests"
  cp -r rtl "$work/$name/rtl"
  cp -r tests/cases "$work/$name/tests/cases"
  cp tests/range_readback.sby "$work/$name/tests/"
  sed -i "$edit" "$work/$name/$file"
  if cmp -s "$file" "$work/$name/$file"; then
    echo "MISSED: $name was not planted in $file"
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

# Bit 18 of every entry's base stuck at 0 in the read-back's words
plant base_bit18 's/                             entry_base\[g \* READ_GROUP + k\]};/                             entry_base[g * READ_GROUP + k] \& ~20'"'"'h40000};/'

# Every entry's valid bit stuck at 0 in the read-back's words
plant valid_term 's/assign word_n\[k\] = ~{entry_valid\[g \* READ_GROUP + k\],/assign word_n[k] = ~{1'"'"'b0,/'

# Bit 6 of entry 17's offset inverted in the read-back's words
plant offset_bit6_entry17 's/entry_offset\[g \* READ_GROUP + k\], entry_limit/entry_offset[g * READ_GROUP + k] ^ (g * READ_GROUP + k == 17 ? 10'"'"'h040 : 10'"'"'h000), entry_limit/'

# The fourth entry of every group left out of its group's OR
plant group_member3 's/      none_n = none_n \& ({WIDTH{select_n\[i\]}} | word_n\[i\]);/      none_n = i == 3 ? none_n : none_n \& ({WIDTH{select_n[i]}} | word_n[i]);/' rtl/lane/psr_range_readback_group.sv

exit $missed

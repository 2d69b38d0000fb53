#!/bin/sh
# scripts/check_revb_unchanged.sh on bad inputs: a copy with one byte changed
# and a missing file must fail, after the untouched copy has passed.
# Usage: tests/revb_unchanged_fault.sh DATABASE WORK_DIR
set -u
database=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
[ -r "$database" ] || { echo "MISSED: no database $database"; exit 1; }
cp "$database" "$work/same.odb"
cp "$database" "$work/changed.odb"
size=$(wc -c <"$database")
offset=$((size / 2))
byte=$(dd if="$database" bs=1 skip=$offset count=1 2>/dev/null | od -An -tu1 | tr -d ' ')
printf "$(printf '\\%03o' $(( (byte + 1) % 256 )))" | dd of="$work/changed.odb" bs=1 seek=$offset conv=notrunc 2>/dev/null
status=0
scripts/check_revb_unchanged.sh "$database" "$work/same.odb" >"$work/same.log" 2>&1 || {
  echo "MISSED: the untouched copy failed"; cat "$work/same.log"; status=1; }
if scripts/check_revb_unchanged.sh "$database" "$work/changed.odb" >"$work/changed.log" 2>&1; then
  echo "MISSED: a copy with byte $offset changed passed"; status=1
else
  echo "caught: byte $offset changed ($(tail -n 1 "$work/changed.log"))"
fi
if scripts/check_revb_unchanged.sh "$database" "$work/missing.odb" >"$work/missing.log" 2>&1; then
  echo "MISSED: a missing database passed"; status=1
else
  echo "caught: missing database ($(head -n 1 "$work/missing.log"))"
fi
rm -f "$work/same.odb" "$work/changed.odb"
exit $status

#!/bin/sh
# A level's revision B database against its revision A start, byte for byte
#
# Stands in for the sign-off's frozen check where revision B's round changed
# nothing in a level: signoff then stops with "frozen.start is the final
# layout itself", and the pending list carries that as a tool row. Equal
# files hold every item that [frozen] names (ports, logic, clock tree, pins,
# pin order, outline). Where they differ, signoff's frozen judges the level
# itself, and the tool rows must leave the pending list, so this fails.
# Usage: scripts/check_revb_unchanged.sh START FINAL
set -u
start=$1
final=$2
for file in "$start" "$final"; do
  if [ ! -r "$file" ]; then
    echo "REVB UNCHANGED FAIL: $file is not readable"
    exit 1
  fi
done
if cmp -s "$start" "$final"; then
  echo "pass: $final equals $start byte for byte ($(wc -c <"$final") bytes, sha1 $(sha1sum "$final" | cut -c1-12))"
  echo "REVB UNCHANGED PASS"
  exit 0
fi
echo "FAIL: $final differs from $start; signoff's frozen judges it, and its tool rows must leave the pending list"
echo "REVB UNCHANGED FAIL"
exit 1

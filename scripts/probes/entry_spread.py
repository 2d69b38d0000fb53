# Spread of each range entry's registers in a placed or routed lane: the
# half-perimeter of the box around the flops of u_range_table.g_entry[i].
# Run: DB=path/6_final.odb openroad -exit -no_init -threads 1 -python scripts/probes/entry_spread.py
# A probe for records under runs/, not a check: it judges nothing.
import os
import re
import statistics
import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["DB"]) is None:
    sys.exit("cannot read " + os.environ["DB"])
block = db.getChip().getBlock()
boxes = {}
for inst in block.getInsts():
    match = re.match(r"u_range_table[./]g_entry\\\[(\d+)\\\]\.", inst.getName())
    if not match or not inst.getMaster().isSequential():
        continue
    x, y = inst.getLocation()
    box = boxes.setdefault(int(match.group(1)), [x, y, x, y, 0])
    box[0], box[1] = min(box[0], x), min(box[1], y)
    box[2], box[3] = max(box[2], x), max(box[3], y)
    box[4] += 1
if not boxes:
    sys.exit("no range entry registers found")
unit = block.getDbUnitsPerMicron()
spans = [((b[2] - b[0]) + (b[3] - b[1])) / unit for b in boxes.values()]
print("entries %d, flops an entry %s, half-perimeter mean %.1f um, min %.1f, max %.1f"
      % (len(boxes), sorted({b[4] for b in boxes.values()}), statistics.mean(spans), min(spans), max(spans)))

# Routed signal wire of a database by net group, for comparing two builds.
# Run: DB=path/6_final.odb openroad -exit -no_init -threads 1 -python scripts/probes/wire_by_group.py
# A net that drives a scan input (SI) counts as SCAN_SI, a clock net as
# CLOCK; any other is grouped by its first two name levels, digits folded.
# A probe for records under runs/, not a check: it judges nothing.
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["DB"]) is None:
    sys.exit("cannot read " + os.environ["DB"])
block = db.getChip().getBlock()
length, count, total = {}, {}, 0.0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    microns = wire.getLength() / block.getDbUnitsPerMicron()
    group = "/".join(re.split(r"[/.]", net.getName())[:2])
    group = re.sub(r"\d+", "N", re.sub(r"\[\d+\]", "[]", group))
    if any(it.getMTerm().getName() == "SI" for it in net.getITerms()):
        group = "SCAN_SI"
    if net.getSigType() == "CLOCK":
        group = "CLOCK"
    length[group] = length.get(group, 0.0) + microns
    count[group] = count.get(group, 0) + 1
    total += microns
print("total %.0f" % total)
for group in sorted(length):
    print("%s %d %.0f" % (group, count[group], length[group]))

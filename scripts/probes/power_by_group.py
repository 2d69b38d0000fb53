# Power at the workload by instance group, from the sign-off run's power
# folders (power/instances.tsv), for comparing two or more builds.
# Run: python3 scripts/probes/power_by_group.py <signoff folder> [<signoff folder> ...]
# Groups: the SRAMs, clock tree cells (clkbuf*, clkload*), clock gates, hold
# buffers (hold*), placement and repair buffers (place*), flops by their
# register name with indices folded, and any other cell as logic. Each
# folder's report.json figures are printed beside it for reference.
# A probe for records under runs/, not a check: it judges nothing.
import collections
import csv
import json
import os
import re
import sys

FLOP = ("DFF", "SDF", "ASYNC", "DHL", "DLL")


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(FLOP):
        name = re.sub(r"\[\d+\]", "[]", instance.split("$")[0])
        return "flop " + re.sub(r"\.entry_q\[\]|\.g_entry\[\]\..*", ".g_entry[]", name)
    for prefix in ("clkbuf_leaf", "clkbuf", "clkload", "hold", "place"):
        if instance.startswith(prefix):
            return prefix
    return "logic"


if len(sys.argv) < 2:
    sys.exit(__doc__ if __doc__ else "usage: power_by_group.py <signoff folder> ...")
tables = []
for folder in sys.argv[1:]:
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        sys.exit("no " + path)
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            entry = sums[group(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += float(row["total_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
    figures = json.load(open(os.path.join(folder, "report.json"))).get("figures", {})
    print(folder)
    print("  report.json: " + ", ".join("%s %.3f mW" % (k[:-3], v) for k, v in figures.items() if k.endswith("power_mw")))
    tables.append(sums)
keys = sorted(set().union(*tables), key=lambda k: -max(t[k][1] if k in t else 0 for t in tables))
print("%-44s" % "group" + "".join("%26s" % ("build %d: n, mW, switching" % (i + 1)) for i in range(len(tables))))
for key in keys:
    if max(t[key][1] if key in t else 0 for t in tables) < 0.005:
        continue
    print("%-44s" % key[:44] + "".join("%8d %8.3f %8.4f " % tuple(t[key]) if key in t else "%26s" % "-" for t in tables))
print("%-44s" % "all instances" + "".join("%8d %8.3f %8.4f " % (sum(v[0] for v in t.values()), sum(v[1] for v in t.values()), sum(v[2] for v in t.values())) for t in tables))

# One row of the lane variants' table from a lane build folder's logs: the
# global route's wire and overflow (the last congestion report of the stage's
# log) and the clock tree stage's average sink wire over the range entries'
# gated trees (CTS-0101 under each entry_clk net).
# Run: python3 scripts/probes/lane_variant_table.py LOGS_DIR
# A probe for records under runs/, not a check: it judges nothing, and it
# stops if a figure is missing from a log.
import re
import statistics
import sys

logs = sys.argv[1]
grt = open(logs + "/5_1_grt.log").read()
wires = re.findall(r"GRT-0018\] Total wirelength: (\d+) um", grt)
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", grt, re.M)
if not wires or not totals:
    sys.exit("no global route wire or congestion report in " + logs)
cts = open(logs + "/4_1_cts.log").read()
sinks = [float(w) for w in re.findall(
    r'CTS-0098\] Clock net "u_range_table[./]g_entry\\\[\d+\\\]\.entry_clk"\n(?:.*\n){2}.*CTS-0101\]\s+Average sink wire length ([\d.]+) um', cts)]
if not sinks:
    sys.exit("no entry clock trees in " + logs + "/4_1_cts.log")
print("global route wire %s um, overflow H/V/total %s; entry trees %d, sink wire mean %.1f um (%.1f to %.1f)"
      % (wires[-1], "/".join(totals[-1]), len(sinks), statistics.mean(sinks), min(sinks), max(sinks)))

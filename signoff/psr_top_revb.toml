# Resolver top, revision B
include = ["signoff/psr_top.limits.toml", "flow/psr_top/power_sources.toml"]
design = "design.json"

# The top's GDS holds the four lanes flat in its decks, which take several
# times a lane's run
patience = 3

# SRAM macros of the kit, by name; the lanes' banks are simulated as the top's RTL
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The ECO starts from the routed revision A database and keeps its synthesis
[files]
synth = "build/psr_top/results/asap7/psr_top/base/1_2_yosys.v"
odb = "build/psr_top/results/asap7/psr_top/revb/6_final.odb"
gds = "build/psr_top/results/asap7/psr_top/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psr_top_revb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top_revb.shift.sdc"]

# The revision B lane, placed four times, by the views of its ECO run
# Its sign-off run is psr_lane_revb, which the levels and decks checks read.
[[macro]]
name = "psr_lane"
lef = "build/psr_lane/views/revb/psr_lane.lef"
gds = "build/psr_lane/results/asap7/psr_lane/revb/6_final.gds"
lib = { slow = "build/psr_lane/views/revb/psr_lane_slow.lib", typical = "build/psr_lane/views/revb/psr_lane_typical.lib", fast = "build/psr_lane/views/revb/psr_lane_fast.lib" }
report = "build/signoff/psr_lane_revb/report.json"

# What the late change freezes
# Placement is left out, because the ECO may move up to 2% of the cells;
# scripts/check_eco_limits.tcl counts them and holds the SRAM and lane places.
[frozen]
start = "build/psr_top/results/asap7/psr_top/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["result2_*", "result3_*", "scan_in[12]"]
reason = "revision B moves the result pins of pipes 2 and 3 from the south edge to the east edge; scan_in[12] keeps its place, and only its neighbor along the south edge changes, since result2_tag[7] beside it moved east"

# At most 2% of the instances added or moved
# placed_cells counts revision B's cells without fill, taps and macros, and
# the frozen figures leave fill out, so revision A's count is placed_cells
# less the added cells plus the removed ones.
[[goal]]
figure = "eco_added_moved_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2

# Scan is stitched by the flow after global placement and ordered again along the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's three chains by placement, orders them along the built clock tree, and joins the lanes' chains to the ports; the RTL ties the top's own scan outputs low"

# Electrical environment of the ports that the specification leaves to us
[[timing.port]]
name = ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_in*", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
load_ff = 5

# Revision B port budgets
# In func the locked revision A entries come first and bind, so the sdc check
# holds these ports to at least 377 ps there, and the 472 ps stand in the
# revision B constraints alone.
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_ns = [0.0, 0.472]      # 50% of core_clk

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.472]     # 50% of core_clk

# Scan ports: the lanes' functional figure, and 2 ns of the shift cycle
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "lookup*"
modes = ["shift"]
input_ns = [0.0, 0.472]

[[timing.port]]
name = "result*"
modes = ["shift"]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Clock domain crossings
# Shift mode only shifts the chains and is not searched, so the test modes
# need no entry of their own here.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port enters core_clk and cfg_clk through a two-flop synchronizer of its own in u_reset_control"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.write_gray", "u_in_fifo.read_gray", "u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes at a step, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.side_delay[3]*", "u_reset_control.config_delay[7]*"]
reason = "each side's release from reset, a level held for many cycles, into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_word*.word*", "u_out_fifo.g_word*.word*"]
reason = "FIFO words, loaded on the same write edge as the Gray write pointer and read only once that pointer has passed the reading clock's two synchronizer flops; the constraints bound the word's path to 943 ps, less than either clock's period"

[[crossing]]
scheme = "static"
from = ["u_lane*.member_flags[5]", "u_lane*.member_flags[6]"]
reason = "the lane holds neighbor invalid and outside the block at 0, since the top decides them (interface specification, Lane ports), so its timing view gives these pins no clock"

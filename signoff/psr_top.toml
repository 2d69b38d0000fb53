# Resolver top, revision A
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

[files]
synth = "build/psr_top/results/asap7/psr_top/base/1_2_yosys.v"
odb = "build/psr_top/results/asap7/psr_top/base/6_final.odb"
gds = "build/psr_top/results/asap7/psr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_top.shift.sdc"]

# The hardened lane, placed four times, by the hand-off views of its routed
# database; the top is built on the same views with LANE_SOURCE=routed
[[macro]]
name = "psr_lane"
lef = "build/psr_lane/views/base/psr_lane.lef"
gds = "build/psr_lane/results/asap7/psr_lane/base/6_final.gds"
lib = { slow = "build/psr_lane/views/base/psr_lane_slow.lib", typical = "build/psr_lane/views/base/psr_lane_typical.lib", fast = "build/psr_lane/views/base/psr_lane_fast.lib" }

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
input_ns = [0.0, 0.377]

[[timing.port]]
name = "result*"
modes = ["shift"]
output_ns = [0.0, 0.377]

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

# Resolver top, revision A
include = "signoff/psr_top.limits.toml"
design = "design.json"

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

# The hardened lane, placed four times
[[macro]]
name = "psr_lane"
lef = "build/psr_top/lane_views/base/psr_lane.lef"
gds = "build/psr_lane/results/asap7/psr_lane/base/6_final.gds"
lib = { slow = "build/psr_top/lane_views/base/psr_lane_slow.lib", typical = "build/psr_top/lane_views/base/psr_lane_typical.lib", fast = "build/psr_top/lane_views/base/psr_lane_fast.lib" }

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's three chains by placement, and joins the lanes' chains to the ports; the RTL ties the top's own scan outputs low"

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

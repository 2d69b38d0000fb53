# Lane partition, revision A
include = "signoff/psr_lane.limits.toml"
design = "designs/psr_lane.json"

# The lane's SID and member banks
[[macro]]
name = "fakeram_256x64"

# The neighbor tables of the top, which the bench simulates around the lane
[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/psr_lane/results/asap7/psr_lane/base/1_2_yosys.v"
odb = "build/psr_lane/results/asap7/psr_lane/base/6_final.odb"
gds = "build/psr_lane/results/asap7/psr_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psr_lane.shift.sdc"]

# Scan is stitched by the flow after global placement and ordered again along the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains by placement, then orders them along the built clock tree; the RTL ties scan_out low"

# Flags that only the top sets
[[allow]]
what = "constant_output"
names = ["member_flags[5]", "member_flags[6]"]
reason = "neighbor invalid and outside the block are decided at the top, so the lane holds these two bits at 0 (interface specification, Lane ports)"

# Electrical environment: the top's drivers and loads
[[timing.port]]
name = ["core_clk", "lookup*", "cfg_req_*", "core_rst_n", "scan_in*", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["member_*", "cfg_rsp_*", "scan_out*"]
load_ff = 5

# Budgets derived from the top's (doc/plan.rst, Budgets)
[[timing.port]]
name = "lookup*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "member_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_req_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_rsp_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.5]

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

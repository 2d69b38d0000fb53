# Resolver top (psr_top): four psr_lane copies, the neighbor tables, the
# translate stage and the configuration unit. Figures are the statement of
# work's, revision A; the planned size is a ceiling of twice the 14,000-cell
# estimate.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.2            # the top's share of the 3% static drop; psr_lane holds 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943            # 1.06 GHz, signed off at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0              # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0             # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Electrical environment of the signal ports, in every mode
[[timing.port]]
name = ["lookup*", "cfg_in_*", "cfg_out_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "result*"
load_ff = 5

# Revision A port budgets, counted from the mean clock arrival at the registers
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_ns = [0.0, 0.377]      # 40% of core_clk

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.377]     # 40% of core_clk

[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 0.9]        # 45% of cfg_clk
output_ns = [0.0, 0.9]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 1.5

# Throughput: one resolution per lane per cycle, 4.24 G per second
[[goal]]
figure = "bench_resolutions_per_cycle"
min = 4.0

[[goal]]
figure = "resolutions_per_ns"
value = "bench_resolutions_per_cycle / period_ns"
min = 4.24

# Outline at RTL freeze: the 6:1 strip of four lanes in a row with 10 um
# channels over the band (943.8 x 155.0 um core), with its ring; revision B
# keeps it
[[goal]]
figure = "die_area_um2"
max = 151100

# Lane partition (psr_lane), hardened once and placed four times in psr_top.
# Figures are the statement of work's; the planned size is a ceiling of twice
# the 24,000-cell estimate.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8            # the lane's share of the 3% static drop; psr_top holds 2.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943            # 1.06 GHz, signed off at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0             # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0

# Outline at RTL freeze: the 2.2:1 lane core that 52% starting utilization
# gives (221.1 x 99.4 um), with its ring; revision B keeps it
[[goal]]
figure = "die_area_um2"
max = 23400

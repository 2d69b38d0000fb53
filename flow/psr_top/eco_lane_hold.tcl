# Hold at the lane pins
# A lane's timing view carries the lane's own clock path in each pin's hold
# check, without on-chip variation. Across both levels, flat timing read up
# to 14.2 ps less hold slack at the lane pins than the top alone at FF, and
# up to 26.4 ps at SS, where the slack is larger (runs/psr_top_eco.rst). We
# repair every path into a lane with 20 ps more hold uncertainty at the
# lanes' clock pins.
set_clock_uncertainty -hold 28 [get_pins u_lane*/core_clk]
repair_timing -hold -hold_margin 0 -verbose
unset_clock_uncertainty -hold [get_pins u_lane*/core_clk]

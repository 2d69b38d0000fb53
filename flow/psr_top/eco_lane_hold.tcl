# Hold at the lane pins
# A lane's timing view carries the lane's own clock path in each pin's hold
# check, without on-chip variation. Across both levels, flat timing read up
# to 14.2 ps less hold slack at the lane pins than the top alone at FF, and
# up to 26.4 ps at SS, where the slack is larger (runs/psr_top_eco.rst). We
# repair every path into a lane with 20 ps more hold uncertainty at the
# lanes' clock pins.
#
# The repair times its new buffers' nets from their placement, and the
# round's detailed route then gives them other wires. On release 1.2's
# release run a repair to +0.05 ps (scan_in[17] into
# u_reset_control.lane_reset_n[2], at FF) read -1.45 ps once routed
# (runs/psr_top_12.rst). Every path is therefore repaired to 3 ps, twice
# that shift. A rebuild with that margin still read +0.23 ps at FF after
# routing, so the top runs this script in a second round on the first
# round's routed result (eco_second in the root Makefile), where every net,
# the first round's buffers' too, is timed from the routed extraction.
set_clock_uncertainty -hold 28 [get_pins u_lane*/core_clk]
repair_timing -hold -hold_margin 3 -verbose
unset_clock_uncertainty -hold [get_pins u_lane*/core_clk]

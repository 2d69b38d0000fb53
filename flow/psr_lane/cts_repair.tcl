# psr_lane scan order and timing repair on the built tree
source flow/lib/clock_tree.tcl

# Scan order along the tree
# The lane has one clock, so one walk of the core_clk tree orders all four
# chains. Placement stitched them by location, and the repair below would
# otherwise buffer most scan inputs against the skew between leaves
# (runs/psr_lane_restitch.rst).
# Each chain's scan_out branch first gets a buffer of its own at the chain's
# end flop (separate_scan_outs), as at the top, so that the walk moves the
# chain's end without any functional load that placement's repair hung on the
# port's repeaters. The step stops if any signal input is left without a
# driver once the SRAM clocks are attached again (check_driven_inputs).
source flow/lib/clock_scan_order.tcl
source flow/lib/clock_scan_ends.tcl
separate_scan_outs {0 1 2 3} BUFx2_ASAP7_75t_L
scan_order_along_tree {core_clk {0 1 2 3}}

# SRAM clocks
# Each SRAM gets a buffer beside its clock pin, fed from the tree three stages
# below the root, which clocks it about 35 ps ahead of the registers at SS.
# That covers its 50 ps input hold without hold buffers and gives the read
# paths the time. Hanging the SRAMs straight on the leaf nets instead put
# 110 fF on some of them and their registers 150 ps late.
attach_macro_clocks 3 BUFx12_ASAP7_75t_L

# Command register's clock
# The configuration inputs' hold is timed against the register nearest the
# mean clock arrival, a range entry's, and the command register that captures
# them sits behind its gate at the end of a leaf. With the range entries'
# gated trees shorter in release 1.2, that register ended 25.8 ps after the
# reference at FF, and the repair put about four buffers on each of the 64
# data inputs. The gate is fed one stage nearer the root instead: 529 hold
# buffers in all against 681 in a trial on the same placement, with the same
# setup slack after repair (runs/psr_lane_12.rst).
feed_gate_nearer_root u_config.u_command_gate.u_icg 2

# Every signal input driven, once the SRAM clock pins are on the tree again
check_driven_inputs

# Port budgets against the built tree
# The port delays read so far count from an ideal clock. We drop them and read
# the SDC again, which now refers them to the register nearest the mean arrival.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

puts "Tree before repair"
report_clock_latency -clocks core_clk
report_worst_slack -max
report_worst_slack -min

# Scan enable tree
# scan_en reaches every scan flop from its port. Port buffering and
# repair_design both pass over a net that case analysis holds, and the
# functional SDC holds scan_en at 0, so we lift it for one repair.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Tree after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

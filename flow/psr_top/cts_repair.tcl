# psr_top lane and SRAM clocks on the built tree, then timing repair
source flow/lib/clock_tree.tcl
source flow/psr_top/cts_trunk.tcl
source flow/psr_top/cts_balance.tcl
source /opt/signoff/sdc.tcl

# Lane insertion delay at each corner
if { [env_var_exists_and_non_empty LANE_LATENCY_FILE] } {
  source $::env(LANE_LATENCY_FILE)
} else {
  array set ::lane_insertion_ps $::env(LANE_INSERTION_PS)
}

# Lane clocks
# Leaf buffers far from their registers first move to them (see
# relocate_clock_leaves). A lane's registers are about 200 ps behind its
# clock pin at SS. Each lane pin gets a buffer from the trunk node above it.
# The trunk's leaves, its taps and clock gates, and the lane branches are
# then padded until both levels' registers share one mean arrival at SS, and
# padding left without loads is removed.
set_propagated_clock [all_clocks]
relocate_clock_leaves 20
attach_lanes
balance_clocks slow
remove_unloaded_clock_buffers

# SRAM clocks
# As in the lane, each neighbor SRAM gets a buffer beside its clock pin, which
# clocks it a little ahead of the translate registers. The feed is chosen by
# its arrival, among the tree's nets near the SRAM.
attach_sram_clocks 50 80
report_clock_balance

# Scan order along the tree
# Placement stitched chains 16 to 18 by location, and the repair below would
# buffer most of their scan inputs against the skew between leaves, so they
# are ordered by a walk of the finished tree, each chain in its own clock.
# Each chain's scan_out branch first gets a buffer of its own at the chain's
# end flop (separate_scan_outs), so that the walk moves the chain's end
# without the functional loads that placement's repair hung on the port's
# repeaters.
source flow/lib/clock_scan_order.tcl
source flow/lib/clock_scan_ends.tcl
source flow/psr_top/cts_scan_ends.tcl
separate_scan_outs {16 17 18} BUFx2_ASAP7_75t_L
scan_order_along_tree {core_clk {16 17} cfg_clk {18}}

# The walk leaves a chain's end wherever the tree takes it, up to 460 um from
# the scan ports, and scan_out keeps its 400 ps budget in functional mode. Each
# chain is therefore turned to end on the flop nearest its scan_out, which
# costs one long hop inside the chain, timed at 10 ns in shift mode. The end
# flop's output also runs to its functional loads, and the repair hung the
# port's branch from their far end, so the port gets a buffer of its own at
# the flop.
rotate_chain_ends {16 17 18} BUFx2_ASAP7_75t_L
check_driven_inputs

# Port budgets against the built tree
# The port delays read so far count from an ideal clock. We drop them and read
# the SDC again, which now refers them to the register nearest the mean arrival.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

puts "Tree before repair"
report_clock_latency -clocks core_clk
report_worst_slack -max
report_worst_slack -min

# Scan enable tree
# scan_en reaches the top's scan flops and the four lanes. Port buffering and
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
report_clock_balance
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold

# psr_top functional mode, revision B (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan off
# scan_en is held low in functional mode, so neither the scan inputs of the
# flops nor the test enables of the clock gates carry a path.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The neighbor SRAM views are typical-only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at our registers
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Lookup and result ports
# Lookups go straight to the lanes' request registers, and results leave from
# the translate stages' result registers.
set_input_delay {*}$core_outside -max 472 [get_ports lookup*]
set_input_delay {*}$core_outside -min 0 [get_ports lookup*]
set_output_delay {*}$core_outside -max 472 [get_ports result*]
set_output_delay {*}$core_outside -min 0 [get_ports result*]

# Configuration ports
set_input_delay {*}$cfg_outside -max 900 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_output_delay {*}$cfg_outside -max 900 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]

# Scan chain ends
# Chains 0 to 17 shift on core_clk and chain 18 on cfg_clk. Functional mode
# keeps a bound on their ends, at the lanes' own figure for these ports.
set core_chains {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_chains -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chains -filter "direction == input"]
set_output_delay {*}$core_outside -max 400 [get_ports $core_chains -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 400 [get_ports {scan_in[18]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$cfg_outside -max 400 [get_ports {scan_out[18]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[18]}]

# Resets
# core_rst_n and cfg_rst_n are asynchronous and reach only the first stages
# of two-flop synchronizers, in both domains. We bound them by one core_clk
# period, so a reset edge just after a clock edge is sampled at the next one,
# as the interface counts the cycles of a reset. The zero input delays only
# let the timer reach these paths, and the bound replaces their setup check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n cfg_rst_n}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Crossings between cfg_clk and core_clk
# The clocks are asynchronous. Each crossing is a Gray pointer or a reset
# state into a two-flop synchronizer, or a FIFO word that a synchronized
# pointer qualifies. A pointer can step every core_clk cycle, so any two of
# its bits must land within one core_clk period, and we bound every crossing
# by that period.
set_max_delay -ignore_clock_latency 943 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same bound from core_clk to cfg_clk, for the read-back FIFO's write
# pointer and data and the request FIFO's read pointer.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

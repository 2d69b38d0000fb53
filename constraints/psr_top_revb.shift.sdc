# psr_top scan shift mode, revision B (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk at the shift rate
# The tester drives both clock ports from its own sources, so the two clocks
# stay asynchronous in shift mode too.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan on
# scan_en is held high for the whole shift, which selects the scan input of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# The tester's scan ports are timed at 2 ns of the 10 ns shift cycle. Chains
# 0 to 17 shift on core_clk and chain 18 on cfg_clk.
set core_chains {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_chains -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chains -filter "direction == input"]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_chains -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[18]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[18]}]

# Functional ports
# They keep their functional budgets, which are far inside the shift cycle.
set_input_delay {*}$core_outside -max 472 [get_ports lookup*]
set_input_delay {*}$core_outside -min 0 [get_ports lookup*]
set_output_delay {*}$core_outside -max 472 [get_ports result*]
set_output_delay {*}$core_outside -min 0 [get_ports result*]
set_input_delay {*}$cfg_outside -max 900 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set_output_delay {*}$cfg_outside -max 900 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]

# Resets
# core_rst_n and cfg_rst_n are asynchronous and reach only the first stages
# of two-flop synchronizers, in both domains. They keep the functional bound
# of one core_clk period, which is far inside the shift cycle. The zero input
# delays only let the timer reach these paths.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n cfg_rst_n}]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Crossings between cfg_clk and core_clk
# The clocks are asynchronous and no chain crosses between them. The
# functional crossings keep their bound of one core_clk period.
set_max_delay -ignore_clock_latency 943 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same bound from core_clk to cfg_clk.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

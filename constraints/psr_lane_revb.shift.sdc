# psr_lane scan shift mode, revision B (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan on
# scan_en is held high for the whole shift, which selects the scan input of
# every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical-only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at our registers
set outside [at_mean_arrival core_clk]

# Scan chains
# The tester's scan ports are timed in the top at 2 ns of the 10 ns shift
# cycle, and we give the lane's chain ends the same.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# They keep their functional budgets, which are far inside the shift cycle.
set_input_delay {*}$outside -max 545 [get_ports lookup_*]
set_input_delay {*}$outside -min 0 [get_ports lookup_*]
set_output_delay {*}$outside -max 500 [get_ports member_*]
set_output_delay {*}$outside -min 0 [get_ports member_*]
set_input_delay {*}$outside -max 400 [get_ports cfg_req_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_req_*]
set_output_delay {*}$outside -max 400 [get_ports cfg_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rsp_*]
set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# psr_lane functional mode, revision B (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan off
# scan_en is held low in functional mode, so neither the scan inputs of the
# flops nor the test enables of the clock gates carry a path.
set_case_analysis 0 [get_ports scan_en]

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

# Lookup from the top
# The top allows its own lookup ports 472 ps. Its port buffer and the wire
# down the strip to our north edge take about 73 ps more, so 545 ps of the
# cycle is spent before our pins.
set_input_delay {*}$outside -max 545 [get_ports lookup_*]
set_input_delay {*}$outside -min 0 [get_ports lookup_*]

# Member result to the top
# Our output register drives the top's neighbor SRAM address through one
# arbitration mux. The top's wire, the mux and the SRAM's address setup come
# to about 500 ps.
set_output_delay {*}$outside -max 500 [get_ports member_*]
set_output_delay {*}$outside -min 0 [get_ports member_*]

# Configuration
# Commands come from, and answers go to, the top's broadcast stage registers
# in the band under us. Their clock-to-output, the wire and its buffers take
# about 400 ps each way.
set_input_delay {*}$outside -max 400 [get_ports cfg_req_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_req_*]
set_output_delay {*}$outside -max 400 [get_ports cfg_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rsp_*]

# Reset
# core_rst_n arrives from the top's reset delay flop and its fanout tree.
set_input_delay {*}$outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan chain ends
# The chain ends meet the top's scan wiring, which we time like the
# configuration ports, so functional mode keeps a bound on them too.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

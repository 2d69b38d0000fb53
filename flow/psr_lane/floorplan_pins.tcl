# psr_lane pins
source flow/lib/pins.tcl

# Lookup on the north edge, over the range logic at the head of the spine
place_pin_row north M5 72 153 [ports lookup_valid lookup_label* lookup_hash* lookup_tag*]

# South edge, facing the top's band
# core_clk takes the middle of the edge, where the top's trunk reaches us.
set middle [expr { [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xCenter]] }]
place_pin_row south M5 $middle $middle [ports core_clk]

# Configuration commands, reset and scan inputs west of the clock
place_pin_row south M5 62 [expr { $middle - 2 }] \
  [ports cfg_req_valid cfg_req_command* cfg_req_address* cfg_req_data* scan_en scan_in* core_rst_n]

# Scan outputs, member results and configuration answers east of it
place_pin_row south M5 [expr { $middle + 2 }] 163 \
  [ports scan_out* member_valid member_neighbor* member_algorithm* member_index* \
    member_port* member_action* member_flags* member_tag* cfg_rsp_done cfg_rsp_data*]

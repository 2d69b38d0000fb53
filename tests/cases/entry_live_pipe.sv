// A lane and its translate stage, with their registers and macro pins brought out
module entry_live_pipe #(
  parameter int STATE_BITS = 719
) (
  input  logic        clk,
  input  logic        lane_reset_n,
  input  logic        translate_reset_n,

  input  logic        lookup_valid,
  input  logic [19:0] lookup_label,
  input  logic [15:0] lookup_hash,
  input  logic [7:0]  lookup_tag,

  input  logic        cfg_req_valid,
  input  logic [3:0]  cfg_req_command,
  input  logic [10:0] cfg_req_address,
  input  logic [63:0] cfg_req_data,
  output logic        cfg_rsp_done,
  output logic [63:0] cfg_rsp_data,

  input  logic        neighbor_valid,
  input  logic        neighbor_write,
  input  logic [7:0]  neighbor_address,
  input  logic [31:0] neighbor_data,
  output logic        neighbor_done,
  output logic [31:0] neighbor_read_data,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  output logic        member_valid,
  output logic [5:0]  member_neighbor,
  output logic [1:0]  member_algorithm,
  output logic [9:0]  member_index,
  output logic [7:0]  member_port,
  output logic [1:0]  member_action,
  output logic [7:0]  member_flags,
  output logic [7:0]  member_tag,

  output logic        result_valid,
  output logic [19:0] result_label,
  output logic [7:0]  result_port,
  output logic [5:0]  result_neighbor,
  output logic [1:0]  result_action,
  output logic [7:0]  result_flags,
  output logic [7:0]  result_tag,

  output logic [7:0]       sid_enable,
  output logic [7:0]       sid_write,
  output logic [7:0][7:0]  sid_address,
  output logic [7:0][63:0] sid_write_data,
  output logic [3:0]       member_enable,
  output logic [3:0]       member_write,
  output logic [3:0][7:0]  member_address,
  output logic [3:0][63:0] member_write_data,
  output logic [19:0]      range_label,
  output logic             range_write,
  output logic [10:0]      range_address,
  output logic [63:0]      range_write_data,
  output logic             table_enable,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [31:0]      table_write_data,

  output logic [STATE_BITS-1:0] state,
  output logic                  index_live,
  output logic                  entry_live,
  output logic [4:0]            stage_valid,
  output logic [4:0][2:0]       stage_flags
);

  psr_lane u_lane (
    .core_clk         (clk),
    .core_rst_n       (lane_reset_n),
    .lookup_valid     (lookup_valid),
    .lookup_label     (lookup_label),
    .lookup_hash      (lookup_hash),
    .lookup_tag       (lookup_tag),
    .member_valid     (member_valid),
    .member_neighbor  (member_neighbor),
    .member_algorithm (member_algorithm),
    .member_index     (member_index),
    .member_port      (member_port),
    .member_action    (member_action),
    .member_flags     (member_flags),
    .member_tag       (member_tag),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_command  (cfg_req_command),
    .cfg_req_address  (cfg_req_address),
    .cfg_req_data     (cfg_req_data),
    .cfg_rsp_done     (cfg_rsp_done),
    .cfg_rsp_data     (cfg_rsp_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  psr_translate u_translate (
    .clk              (clk),
    .reset_n          (translate_reset_n),
    .member_valid     (member_valid),
    .member_neighbor  (member_neighbor),
    .member_algorithm (member_algorithm),
    .member_index     (member_index),
    .member_port      (member_port),
    .member_action    (member_action),
    .member_flags     (member_flags),
    .member_tag       (member_tag),
    .cfg_valid        (neighbor_valid),
    .cfg_write        (neighbor_write),
    .cfg_address      (neighbor_address),
    .cfg_data         (neighbor_data),
    .cfg_done         (neighbor_done),
    .cfg_read_data    (neighbor_read_data),
    .result_valid     (result_valid),
    .result_label     (result_label),
    .result_port      (result_port),
    .result_neighbor  (result_neighbor),
    .result_action    (result_action),
    .result_flags     (result_flags),
    .result_tag       (result_tag)
  );

  // Range table pins
  assign range_label = u_lane.request_label;
  assign range_write = u_lane.range_write;
  assign range_address = u_lane.config_address;
  assign range_write_data = u_lane.config_data;

  // SRAM pins
  for (genvar b = 0; b < 8; b++) begin : g_sid
    assign sid_enable[b] = u_lane.u_sid_table.g_bank[b].u_sram.enable;
    assign sid_write[b] = u_lane.u_sid_table.g_bank[b].u_sram.write;
    assign sid_address[b] = u_lane.u_sid_table.g_bank[b].u_sram.address;
    assign sid_write_data[b] = u_lane.u_sid_table.g_bank[b].u_sram.write_data;
  end

  for (genvar b = 0; b < 4; b++) begin : g_member
    assign member_enable[b] = u_lane.u_member_table.g_bank[b].u_sram.enable;
    assign member_write[b] = u_lane.u_member_table.g_bank[b].u_sram.write;
    assign member_address[b] = u_lane.u_member_table.g_bank[b].u_sram.address;
    assign member_write_data[b] = u_lane.u_member_table.g_bank[b].u_sram.write_data;
  end

  assign table_enable = u_translate.u_sram.enable;
  assign table_write = u_translate.u_sram.write;
  assign table_address = u_translate.u_sram.address;
  assign table_write_data = u_translate.u_sram.write_data;

  // Registers
  // Bits 1 to 3 of the flags travel beside the valid bits, so they stand
  // apart from the rest of the state.
  assign state = {
    u_lane.request_valid, u_lane.request_label, u_lane.request_hash, u_lane.request_tag,
    u_lane.compare_valid, u_lane.compare_label, u_lane.compare_hash, u_lane.compare_tag,
    u_lane.select_valid, u_lane.select_label, u_lane.select_hash, u_lane.select_tag,
    u_lane.index_valid, u_lane.index_live, u_lane.index_flags, u_lane.index_algorithm, u_lane.index_value,
    u_lane.index_hash, u_lane.index_tag,
    u_lane.entry_valid, u_lane.entry_flags, u_lane.entry_algorithm, u_lane.entry_index, u_lane.entry_hash,
    u_lane.entry_tag,
    u_lane.decoded_valid, u_lane.decoded_live, u_lane.decoded_flags[7:4], u_lane.decoded_flags[0],
    u_lane.decoded_action, u_lane.decoded_member_base, u_lane.decoded_count_minus_one,
    u_lane.decoded_algorithm, u_lane.decoded_index, u_lane.decoded_hash, u_lane.decoded_tag,
    u_lane.slot_valid, u_lane.slot_live, u_lane.slot_flags[7:4], u_lane.slot_flags[0], u_lane.slot_number,
    u_lane.slot_action, u_lane.slot_algorithm, u_lane.slot_index, u_lane.slot_tag,
    u_lane.read_valid, u_lane.read_live, u_lane.read_flags[7:4], u_lane.read_flags[0], u_lane.read_action,
    u_lane.read_algorithm, u_lane.read_index, u_lane.read_tag,
    u_lane.u_config.write, u_lane.u_config.raw, u_lane.u_config.target, u_lane.u_config.address,
    u_lane.u_config.data, u_lane.u_config.pending, u_lane.u_config.access_done, u_lane.u_config.wait_count,
    u_lane.u_config.cfg_rsp_done, u_lane.u_config.cfg_rsp_data, u_lane.u_config.corrected_count,
    u_lane.u_config.uncorrectable_count, u_lane.u_config.busy_count,
    u_lane.u_sid_table.read_bank, u_lane.u_sid_table.read_half, u_lane.u_sid_table.lookup_entry,
    u_lane.u_member_table.read_bank, u_lane.u_member_table.read_slot,
    member_valid, member_neighbor, member_algorithm, member_index, member_port, member_action,
    member_flags[7:4], member_flags[0], member_tag,
    u_translate.pending, u_translate.cfg_done, u_translate.wait_count, u_translate.lookup_valid,
    u_translate.lookup_clean, u_translate.lookup_busy, u_translate.lookup_swap, u_translate.lookup_index,
    u_translate.lookup_port, u_translate.lookup_action, u_translate.lookup_lane_busy,
    u_translate.lookup_flags[4], u_translate.lookup_flags[0], u_translate.lookup_tag,
    u_translate.lookup_neighbor,
    result_valid, result_label, result_port, result_neighbor, result_action, result_flags, result_tag
  };

  assign index_live = u_lane.index_live;
  assign entry_live = u_lane.entry_live;
  assign stage_valid = {u_lane.decoded_valid, u_lane.slot_valid, u_lane.read_valid, member_valid,
                        u_translate.lookup_valid};
  assign stage_flags = {u_lane.decoded_flags[3:1], u_lane.slot_flags[3:1], u_lane.read_flags[3:1],
                        member_flags[3:1], u_translate.lookup_flags[3:1]};

endmodule

// Resolver top: four lanes, their translate stages, and the configuration unit
module psr_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        lookup0_valid,
  input  logic [19:0] lookup0_label,
  input  logic [15:0] lookup0_hash,
  input  logic [7:0]  lookup0_tag,
  input  logic        lookup1_valid,
  input  logic [19:0] lookup1_label,
  input  logic [15:0] lookup1_hash,
  input  logic [7:0]  lookup1_tag,
  input  logic        lookup2_valid,
  input  logic [19:0] lookup2_label,
  input  logic [15:0] lookup2_hash,
  input  logic [7:0]  lookup2_tag,
  input  logic        lookup3_valid,
  input  logic [19:0] lookup3_label,
  input  logic [15:0] lookup3_hash,
  input  logic [7:0]  lookup3_tag,

  output logic        result0_valid,
  output logic [19:0] result0_label,
  output logic [7:0]  result0_port,
  output logic [5:0]  result0_neighbor,
  output logic [1:0]  result0_action,
  output logic [7:0]  result0_flags,
  output logic [7:0]  result0_tag,
  output logic        result1_valid,
  output logic [19:0] result1_label,
  output logic [7:0]  result1_port,
  output logic [5:0]  result1_neighbor,
  output logic [1:0]  result1_action,
  output logic [7:0]  result1_flags,
  output logic [7:0]  result1_tag,
  output logic        result2_valid,
  output logic [19:0] result2_label,
  output logic [7:0]  result2_port,
  output logic [5:0]  result2_neighbor,
  output logic [1:0]  result2_action,
  output logic [7:0]  result2_flags,
  output logic [7:0]  result2_tag,
  output logic        result3_valid,
  output logic [19:0] result3_label,
  output logic [7:0]  result3_port,
  output logic [5:0]  result3_neighbor,
  output logic [1:0]  result3_action,
  output logic [7:0]  result3_flags,
  output logic [7:0]  result3_tag,

  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last,

  input  logic        scan_en,
  // Bits 18:16 feed the top's own chains, which the flow stitches after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0] scan_out
);

  logic        core_stop;
  logic        core_config_reset_n;
  logic        core_logic_reset_n;
  logic [3:0]  lane_reset_n;
  logic [3:0]  translate_reset_n;
  logic        cfg_stop;
  logic        cfg_side_reset_n;
  logic        cfg_packet_reset_n;

  logic        in_push;
  logic [64:0] in_push_beat;
  logic [2:0]  in_level;
  logic        in_pop;
  logic [64:0] in_pop_beat;
  logic        in_empty;
  logic        out_push;
  logic [64:0] out_push_beat;
  logic [2:0]  out_level;
  logic        out_pop;
  logic [64:0] out_pop_beat;
  logic        out_empty;

  logic        command_valid;
  logic        command_neighbor;
  logic [3:0]  command_code;
  logic [1:0]  command_lane;
  logic [10:0] command_address;
  logic [63:0] command_data;

  logic        stage_valid [4];
  logic        stage_neighbor [4];
  logic [3:0]  stage_code [4];
  logic [1:0]  stage_lane [4];
  logic [10:0] stage_address [4];
  logic [63:0] stage_data [4];
  logic        stage_done [4];
  logic [63:0] stage_done_data [4];
  logic        lane_valid [4];
  logic        lane_done [4];
  logic [63:0] lane_done_data [4];
  logic        neighbor_valid [4];
  logic        neighbor_done [4];
  logic [31:0] neighbor_done_data [4];

  logic        member_valid [4];
  logic [5:0]  member_neighbor [4];
  logic [1:0]  member_algorithm [4];
  logic [9:0]  member_index [4];
  logic [7:0]  member_port [4];
  logic [1:0]  member_action [4];
  logic [7:0]  member_flags [4];
  logic [7:0]  member_tag [4];

  // Resets
  psr_reset_control u_reset_control (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .core_stop           (core_stop),
    .core_config_reset_n (core_config_reset_n),
    .core_logic_reset_n  (core_logic_reset_n),
    .lane_reset_n        (lane_reset_n),
    .translate_reset_n   (translate_reset_n),
    .cfg_stop            (cfg_stop),
    .cfg_side_reset_n    (cfg_side_reset_n),
    .cfg_packet_reset_n  (cfg_packet_reset_n)
  );

  // Configuration port and FIFOs
  psr_cfg_port u_cfg_port (
    .clk            (cfg_clk),
    .reset_n        (cfg_side_reset_n),
    .packet_reset_n (cfg_packet_reset_n),
    .stop           (cfg_stop),
    .scan_en        (scan_en),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_last    (cfg_in_last),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .in_push        (in_push),
    .in_beat        (in_push_beat),
    .in_level       (in_level),
    .out_pop        (out_pop),
    .out_beat       (out_pop_beat),
    .out_empty      (out_empty)
  );

  psr_async_fifo u_in_fifo (
    .scan_en       (scan_en),
    .write_clk     (cfg_clk),
    .write_reset_n (cfg_side_reset_n),
    .write_push    (in_push),
    .write_data    (in_push_beat),
    .write_level   (in_level),
    .read_clk      (core_clk),
    .read_reset_n  (core_config_reset_n),
    .read_pop      (in_pop),
    .read_data     (in_pop_beat),
    .read_empty    (in_empty)
  );

  psr_async_fifo u_out_fifo (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_reset_n (core_config_reset_n),
    .write_push    (out_push),
    .write_data    (out_push_beat),
    .write_level   (out_level),
    .read_clk      (cfg_clk),
    .read_reset_n  (cfg_side_reset_n),
    .read_pop      (out_pop),
    .read_data     (out_pop_beat),
    .read_empty    (out_empty)
  );

  // Configuration engine
  psr_cfg_engine u_cfg_engine (
    .clk              (core_clk),
    .packet_reset_n   (core_config_reset_n),
    .logic_reset_n    (core_logic_reset_n),
    .stop             (core_stop),
    .in_empty         (in_empty),
    .in_beat          (in_pop_beat),
    .in_pop           (in_pop),
    .out_level        (out_level),
    .out_push         (out_push),
    .out_beat         (out_push_beat),
    .command_valid    (command_valid),
    .command_neighbor (command_neighbor),
    .command_code     (command_code),
    .command_lane     (command_lane),
    .command_address  (command_address),
    .command_data     (command_data),
    .reply_done       (stage_done[0]),
    .reply_data       (stage_done_data[0])
  );

  // Broadcast stages, west to east
  psr_cfg_stage #(
    .LANE (2'd0)
  ) u_cfg_stage0 (
    .clk                (core_clk),
    .reset_n            (core_logic_reset_n),
    .scan_en            (scan_en),
    .west_valid         (command_valid),
    .west_neighbor      (command_neighbor),
    .west_code          (command_code),
    .west_lane          (command_lane),
    .west_address       (command_address),
    .west_data          (command_data),
    .west_done          (stage_done[0]),
    .west_done_data     (stage_done_data[0]),
    .command_valid      (stage_valid[0]),
    .command_neighbor   (stage_neighbor[0]),
    .command_code       (stage_code[0]),
    .command_lane       (stage_lane[0]),
    .command_address    (stage_address[0]),
    .command_data       (stage_data[0]),
    .east_done          (stage_done[1]),
    .east_done_data     (stage_done_data[1]),
    .lane_valid         (lane_valid[0]),
    .lane_done          (lane_done[0]),
    .lane_done_data     (lane_done_data[0]),
    .neighbor_valid     (neighbor_valid[0]),
    .neighbor_done      (neighbor_done[0]),
    .neighbor_done_data (neighbor_done_data[0])
  );

  psr_cfg_stage #(
    .LANE (2'd1)
  ) u_cfg_stage1 (
    .clk                (core_clk),
    .reset_n            (core_logic_reset_n),
    .scan_en            (scan_en),
    .west_valid         (stage_valid[0]),
    .west_neighbor      (stage_neighbor[0]),
    .west_code          (stage_code[0]),
    .west_lane          (stage_lane[0]),
    .west_address       (stage_address[0]),
    .west_data          (stage_data[0]),
    .west_done          (stage_done[1]),
    .west_done_data     (stage_done_data[1]),
    .command_valid      (stage_valid[1]),
    .command_neighbor   (stage_neighbor[1]),
    .command_code       (stage_code[1]),
    .command_lane       (stage_lane[1]),
    .command_address    (stage_address[1]),
    .command_data       (stage_data[1]),
    .east_done          (stage_done[2]),
    .east_done_data     (stage_done_data[2]),
    .lane_valid         (lane_valid[1]),
    .lane_done          (lane_done[1]),
    .lane_done_data     (lane_done_data[1]),
    .neighbor_valid     (neighbor_valid[1]),
    .neighbor_done      (neighbor_done[1]),
    .neighbor_done_data (neighbor_done_data[1])
  );

  psr_cfg_stage #(
    .LANE (2'd2)
  ) u_cfg_stage2 (
    .clk                (core_clk),
    .reset_n            (core_logic_reset_n),
    .scan_en            (scan_en),
    .west_valid         (stage_valid[1]),
    .west_neighbor      (stage_neighbor[1]),
    .west_code          (stage_code[1]),
    .west_lane          (stage_lane[1]),
    .west_address       (stage_address[1]),
    .west_data          (stage_data[1]),
    .west_done          (stage_done[2]),
    .west_done_data     (stage_done_data[2]),
    .command_valid      (stage_valid[2]),
    .command_neighbor   (stage_neighbor[2]),
    .command_code       (stage_code[2]),
    .command_lane       (stage_lane[2]),
    .command_address    (stage_address[2]),
    .command_data       (stage_data[2]),
    .east_done          (stage_done[3]),
    .east_done_data     (stage_done_data[3]),
    .lane_valid         (lane_valid[2]),
    .lane_done          (lane_done[2]),
    .lane_done_data     (lane_done_data[2]),
    .neighbor_valid     (neighbor_valid[2]),
    .neighbor_done      (neighbor_done[2]),
    .neighbor_done_data (neighbor_done_data[2])
  );

  // The east end has no further copies, so its own forwarded command stands in for their done.
  psr_cfg_stage #(
    .LANE (2'd3)
  ) u_cfg_stage3 (
    .clk                (core_clk),
    .reset_n            (core_logic_reset_n),
    .scan_en            (scan_en),
    .west_valid         (stage_valid[2]),
    .west_neighbor      (stage_neighbor[2]),
    .west_code          (stage_code[2]),
    .west_lane          (stage_lane[2]),
    .west_address       (stage_address[2]),
    .west_data          (stage_data[2]),
    .west_done          (stage_done[3]),
    .west_done_data     (stage_done_data[3]),
    .command_valid      (stage_valid[3]),
    .command_neighbor   (stage_neighbor[3]),
    .command_code       (stage_code[3]),
    .command_lane       (stage_lane[3]),
    .command_address    (stage_address[3]),
    .command_data       (stage_data[3]),
    .east_done          (stage_valid[3]),
    .east_done_data     (64'h0000_0000_0000_0000),
    .lane_valid         (lane_valid[3]),
    .lane_done          (lane_done[3]),
    .lane_done_data     (lane_done_data[3]),
    .neighbor_valid     (neighbor_valid[3]),
    .neighbor_done      (neighbor_done[3]),
    .neighbor_done_data (neighbor_done_data[3])
  );

  // Lanes
  psr_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[0]),
    .lookup_valid     (lookup0_valid),
    .lookup_label     (lookup0_label),
    .lookup_hash      (lookup0_hash),
    .lookup_tag       (lookup0_tag),
    .member_valid     (member_valid[0]),
    .member_neighbor  (member_neighbor[0]),
    .member_algorithm (member_algorithm[0]),
    .member_index     (member_index[0]),
    .member_port      (member_port[0]),
    .member_action    (member_action[0]),
    .member_flags     (member_flags[0]),
    .member_tag       (member_tag[0]),
    .cfg_req_valid    (lane_valid[0]),
    .cfg_req_command  (stage_code[0]),
    .cfg_req_address  (stage_address[0]),
    .cfg_req_data     (stage_data[0]),
    .cfg_rsp_done     (lane_done[0]),
    .cfg_rsp_data     (lane_done_data[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  psr_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[1]),
    .lookup_valid     (lookup1_valid),
    .lookup_label     (lookup1_label),
    .lookup_hash      (lookup1_hash),
    .lookup_tag       (lookup1_tag),
    .member_valid     (member_valid[1]),
    .member_neighbor  (member_neighbor[1]),
    .member_algorithm (member_algorithm[1]),
    .member_index     (member_index[1]),
    .member_port      (member_port[1]),
    .member_action    (member_action[1]),
    .member_flags     (member_flags[1]),
    .member_tag       (member_tag[1]),
    .cfg_req_valid    (lane_valid[1]),
    .cfg_req_command  (stage_code[1]),
    .cfg_req_address  (stage_address[1]),
    .cfg_req_data     (stage_data[1]),
    .cfg_rsp_done     (lane_done[1]),
    .cfg_rsp_data     (lane_done_data[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  psr_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[2]),
    .lookup_valid     (lookup2_valid),
    .lookup_label     (lookup2_label),
    .lookup_hash      (lookup2_hash),
    .lookup_tag       (lookup2_tag),
    .member_valid     (member_valid[2]),
    .member_neighbor  (member_neighbor[2]),
    .member_algorithm (member_algorithm[2]),
    .member_index     (member_index[2]),
    .member_port      (member_port[2]),
    .member_action    (member_action[2]),
    .member_flags     (member_flags[2]),
    .member_tag       (member_tag[2]),
    .cfg_req_valid    (lane_valid[2]),
    .cfg_req_command  (stage_code[2]),
    .cfg_req_address  (stage_address[2]),
    .cfg_req_data     (stage_data[2]),
    .cfg_rsp_done     (lane_done[2]),
    .cfg_rsp_data     (lane_done_data[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  psr_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n[3]),
    .lookup_valid     (lookup3_valid),
    .lookup_label     (lookup3_label),
    .lookup_hash      (lookup3_hash),
    .lookup_tag       (lookup3_tag),
    .member_valid     (member_valid[3]),
    .member_neighbor  (member_neighbor[3]),
    .member_algorithm (member_algorithm[3]),
    .member_index     (member_index[3]),
    .member_port      (member_port[3]),
    .member_action    (member_action[3]),
    .member_flags     (member_flags[3]),
    .member_tag       (member_tag[3]),
    .cfg_req_valid    (lane_valid[3]),
    .cfg_req_command  (stage_code[3]),
    .cfg_req_address  (stage_address[3]),
    .cfg_req_data     (stage_data[3]),
    .cfg_rsp_done     (lane_done[3]),
    .cfg_rsp_data     (lane_done_data[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  assign scan_out[18:16] = 3'b000;

  // Translate stages
  psr_translate u_translate0 (
    .clk              (core_clk),
    .reset_n          (translate_reset_n[0]),
    .member_valid     (member_valid[0]),
    .member_neighbor  (member_neighbor[0]),
    .member_algorithm (member_algorithm[0]),
    .member_index     (member_index[0]),
    .member_port      (member_port[0]),
    .member_action    (member_action[0]),
    .member_flags     (member_flags[0]),
    .member_tag       (member_tag[0]),
    .cfg_valid        (neighbor_valid[0]),
    .cfg_write        (stage_code[0][3]),
    .cfg_address      (stage_address[0][7:0]),
    .cfg_data         (stage_data[0][31:0]),
    .cfg_done         (neighbor_done[0]),
    .cfg_read_data    (neighbor_done_data[0]),
    .result_valid     (result0_valid),
    .result_label     (result0_label),
    .result_port      (result0_port),
    .result_neighbor  (result0_neighbor),
    .result_action    (result0_action),
    .result_flags     (result0_flags),
    .result_tag       (result0_tag)
  );

  psr_translate u_translate1 (
    .clk              (core_clk),
    .reset_n          (translate_reset_n[1]),
    .member_valid     (member_valid[1]),
    .member_neighbor  (member_neighbor[1]),
    .member_algorithm (member_algorithm[1]),
    .member_index     (member_index[1]),
    .member_port      (member_port[1]),
    .member_action    (member_action[1]),
    .member_flags     (member_flags[1]),
    .member_tag       (member_tag[1]),
    .cfg_valid        (neighbor_valid[1]),
    .cfg_write        (stage_code[1][3]),
    .cfg_address      (stage_address[1][7:0]),
    .cfg_data         (stage_data[1][31:0]),
    .cfg_done         (neighbor_done[1]),
    .cfg_read_data    (neighbor_done_data[1]),
    .result_valid     (result1_valid),
    .result_label     (result1_label),
    .result_port      (result1_port),
    .result_neighbor  (result1_neighbor),
    .result_action    (result1_action),
    .result_flags     (result1_flags),
    .result_tag       (result1_tag)
  );

  psr_translate u_translate2 (
    .clk              (core_clk),
    .reset_n          (translate_reset_n[2]),
    .member_valid     (member_valid[2]),
    .member_neighbor  (member_neighbor[2]),
    .member_algorithm (member_algorithm[2]),
    .member_index     (member_index[2]),
    .member_port      (member_port[2]),
    .member_action    (member_action[2]),
    .member_flags     (member_flags[2]),
    .member_tag       (member_tag[2]),
    .cfg_valid        (neighbor_valid[2]),
    .cfg_write        (stage_code[2][3]),
    .cfg_address      (stage_address[2][7:0]),
    .cfg_data         (stage_data[2][31:0]),
    .cfg_done         (neighbor_done[2]),
    .cfg_read_data    (neighbor_done_data[2]),
    .result_valid     (result2_valid),
    .result_label     (result2_label),
    .result_port      (result2_port),
    .result_neighbor  (result2_neighbor),
    .result_action    (result2_action),
    .result_flags     (result2_flags),
    .result_tag       (result2_tag)
  );

  psr_translate u_translate3 (
    .clk              (core_clk),
    .reset_n          (translate_reset_n[3]),
    .member_valid     (member_valid[3]),
    .member_neighbor  (member_neighbor[3]),
    .member_algorithm (member_algorithm[3]),
    .member_index     (member_index[3]),
    .member_port      (member_port[3]),
    .member_action    (member_action[3]),
    .member_flags     (member_flags[3]),
    .member_tag       (member_tag[3]),
    .cfg_valid        (neighbor_valid[3]),
    .cfg_write        (stage_code[3][3]),
    .cfg_address      (stage_address[3][7:0]),
    .cfg_data         (stage_data[3][31:0]),
    .cfg_done         (neighbor_done[3]),
    .cfg_read_data    (neighbor_done_data[3]),
    .result_valid     (result3_valid),
    .result_label     (result3_label),
    .result_port      (result3_port),
    .result_neighbor  (result3_neighbor),
    .result_action    (result3_action),
    .result_flags     (result3_flags),
    .result_tag       (result3_tag)
  );

endmodule

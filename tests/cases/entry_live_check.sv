// The entry_live mutant and the design, side by side on the same inputs
module entry_live_check #(
  parameter int RESET_EDGES = 2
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

  input  logic        neighbor_valid,
  input  logic        neighbor_write,
  input  logic [7:0]  neighbor_address,
  input  logic [31:0] neighbor_data,

  input  logic        scan_en,
  input  logic [3:0]  scan_in
);

  // Lane reset
  // The count starts at zero, so a reset that is low at the first edge must
  // stay low at the next one as well.
  logic [5:0] low_edges = 6'd0;

  always_ff @(posedge clk) begin
    if (lane_reset_n) begin
      low_edges <= 6'd0;
    end else if (low_edges < 6'(RESET_EDGES)) begin
      low_edges <= low_edges + 6'd1;
    end
  end

  always_comb begin
    if (low_edges != 6'd0 && low_edges < 6'(RESET_EDGES)) begin
      reset_held: assume (!lane_reset_n);
    end
  end

  // Two copies
  localparam int STATE_BITS = 719;

  logic        design_cfg_rsp_done,         mutant_cfg_rsp_done;
  logic [63:0] design_cfg_rsp_data,         mutant_cfg_rsp_data;
  logic        design_neighbor_done,        mutant_neighbor_done;
  logic [31:0] design_neighbor_read_data,   mutant_neighbor_read_data;
  logic [3:0]  design_scan_out,             mutant_scan_out;
  logic        design_member_valid,         mutant_member_valid;
  logic [5:0]  design_member_neighbor,      mutant_member_neighbor;
  logic [1:0]  design_member_algorithm,     mutant_member_algorithm;
  logic [9:0]  design_member_index,         mutant_member_index;
  logic [7:0]  design_member_port,          mutant_member_port;
  logic [1:0]  design_member_action,        mutant_member_action;
  logic [7:0]  design_member_flags,         mutant_member_flags;
  logic [7:0]  design_member_tag,           mutant_member_tag;
  logic        design_result_valid,         mutant_result_valid;
  logic [19:0] design_result_label,         mutant_result_label;
  logic [7:0]  design_result_port,          mutant_result_port;
  logic [5:0]  design_result_neighbor,      mutant_result_neighbor;
  logic [1:0]  design_result_action,        mutant_result_action;
  logic [7:0]  design_result_flags,         mutant_result_flags;
  logic [7:0]  design_result_tag,           mutant_result_tag;
  logic [7:0]       design_sid_enable,         mutant_sid_enable;
  logic [7:0]       design_sid_write,          mutant_sid_write;
  logic [7:0][7:0]  design_sid_address,        mutant_sid_address;
  logic [7:0][63:0] design_sid_write_data,     mutant_sid_write_data;
  logic [3:0]       design_member_enable,      mutant_member_enable;
  logic [3:0]       design_member_write,       mutant_member_write;
  logic [3:0][7:0]  design_member_address,     mutant_member_address;
  logic [3:0][63:0] design_member_write_data,  mutant_member_write_data;
  logic [19:0]      design_range_label,        mutant_range_label;
  logic             design_range_write,        mutant_range_write;
  logic [10:0]      design_range_address,      mutant_range_address;
  logic [63:0]      design_range_write_data,   mutant_range_write_data;
  logic             design_table_enable,       mutant_table_enable;
  logic             design_table_write,        mutant_table_write;
  logic [7:0]       design_table_address,      mutant_table_address;
  logic [31:0]      design_table_write_data,   mutant_table_write_data;
  logic [STATE_BITS-1:0] design_state,         mutant_state;
  logic                  design_index_live,    mutant_index_live;
  logic                  design_entry_live,    mutant_entry_live;
  logic [4:0]            design_stage_valid,   mutant_stage_valid;
  logic [4:0][2:0]       design_stage_flags,   mutant_stage_flags;

  entry_live_pipe u_design (
    .clk                (clk),
    .mutant_on          (1'b0),
    .lane_reset_n       (lane_reset_n),
    .translate_reset_n  (translate_reset_n),
    .lookup_valid       (lookup_valid),
    .lookup_label       (lookup_label),
    .lookup_hash        (lookup_hash),
    .lookup_tag         (lookup_tag),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_command    (cfg_req_command),
    .cfg_req_address    (cfg_req_address),
    .cfg_req_data       (cfg_req_data),
    .cfg_rsp_done       (design_cfg_rsp_done),
    .cfg_rsp_data       (design_cfg_rsp_data),
    .neighbor_valid     (neighbor_valid),
    .neighbor_write     (neighbor_write),
    .neighbor_address   (neighbor_address),
    .neighbor_data      (neighbor_data),
    .neighbor_done      (design_neighbor_done),
    .neighbor_read_data (design_neighbor_read_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (design_scan_out),
    .member_valid       (design_member_valid),
    .member_neighbor    (design_member_neighbor),
    .member_algorithm   (design_member_algorithm),
    .member_index       (design_member_index),
    .member_port        (design_member_port),
    .member_action      (design_member_action),
    .member_flags       (design_member_flags),
    .member_tag         (design_member_tag),
    .result_valid       (design_result_valid),
    .result_label       (design_result_label),
    .result_port        (design_result_port),
    .result_neighbor    (design_result_neighbor),
    .result_action      (design_result_action),
    .result_flags       (design_result_flags),
    .result_tag         (design_result_tag),
    .sid_enable         (design_sid_enable),
    .sid_write          (design_sid_write),
    .sid_address        (design_sid_address),
    .sid_write_data     (design_sid_write_data),
    .member_enable      (design_member_enable),
    .member_write       (design_member_write),
    .member_address     (design_member_address),
    .member_write_data  (design_member_write_data),
    .range_label        (design_range_label),
    .range_write        (design_range_write),
    .range_address      (design_range_address),
    .range_write_data   (design_range_write_data),
    .table_enable       (design_table_enable),
    .table_write        (design_table_write),
    .table_address      (design_table_address),
    .table_write_data   (design_table_write_data),
    .state              (design_state),
    .index_live         (design_index_live),
    .entry_live         (design_entry_live),
    .stage_valid        (design_stage_valid),
    .stage_flags        (design_stage_flags)
  );

  entry_live_pipe u_mutant (
    .clk                (clk),
    .mutant_on          (1'b1),
    .lane_reset_n       (lane_reset_n),
    .translate_reset_n  (translate_reset_n),
    .lookup_valid       (lookup_valid),
    .lookup_label       (lookup_label),
    .lookup_hash        (lookup_hash),
    .lookup_tag         (lookup_tag),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_command    (cfg_req_command),
    .cfg_req_address    (cfg_req_address),
    .cfg_req_data       (cfg_req_data),
    .cfg_rsp_done       (mutant_cfg_rsp_done),
    .cfg_rsp_data       (mutant_cfg_rsp_data),
    .neighbor_valid     (neighbor_valid),
    .neighbor_write     (neighbor_write),
    .neighbor_address   (neighbor_address),
    .neighbor_data      (neighbor_data),
    .neighbor_done      (mutant_neighbor_done),
    .neighbor_read_data (mutant_neighbor_read_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (mutant_scan_out),
    .member_valid       (mutant_member_valid),
    .member_neighbor    (mutant_member_neighbor),
    .member_algorithm   (mutant_member_algorithm),
    .member_index       (mutant_member_index),
    .member_port        (mutant_member_port),
    .member_action      (mutant_member_action),
    .member_flags       (mutant_member_flags),
    .member_tag         (mutant_member_tag),
    .result_valid       (mutant_result_valid),
    .result_label       (mutant_result_label),
    .result_port        (mutant_result_port),
    .result_neighbor    (mutant_result_neighbor),
    .result_action      (mutant_result_action),
    .result_flags       (mutant_result_flags),
    .result_tag         (mutant_result_tag),
    .sid_enable         (mutant_sid_enable),
    .sid_write          (mutant_sid_write),
    .sid_address        (mutant_sid_address),
    .sid_write_data     (mutant_sid_write_data),
    .member_enable      (mutant_member_enable),
    .member_write       (mutant_member_write),
    .member_address     (mutant_member_address),
    .member_write_data  (mutant_member_write_data),
    .range_label        (mutant_range_label),
    .range_write        (mutant_range_write),
    .range_address      (mutant_range_address),
    .range_write_data   (mutant_range_write_data),
    .table_enable       (mutant_table_enable),
    .table_write        (mutant_table_write),
    .table_address      (mutant_table_address),
    .table_write_data   (mutant_table_write_data),
    .state              (mutant_state),
    .index_live         (mutant_index_live),
    .entry_live         (mutant_entry_live),
    .stage_valid        (mutant_stage_valid),
    .stage_flags        (mutant_stage_flags)
  );

  // Agreement
  logic response_agree;
  logic result_agree;
  logic member_agree;
  logic range_agree;
  logic sram_agree;

  assign response_agree = {design_cfg_rsp_done, design_cfg_rsp_data, design_scan_out,
                           design_neighbor_done, design_neighbor_read_data}
                          == {mutant_cfg_rsp_done, mutant_cfg_rsp_data, mutant_scan_out,
                              mutant_neighbor_done, mutant_neighbor_read_data};

  assign result_agree = {design_result_valid, design_result_label, design_result_port, design_result_neighbor,
                         design_result_action, design_result_flags, design_result_tag}
                        == {mutant_result_valid, mutant_result_label, mutant_result_port, mutant_result_neighbor,
                            mutant_result_action, mutant_result_flags, mutant_result_tag};

  // The member ports carry stale fields while member_valid is low
  assign member_agree = design_member_valid == mutant_member_valid
                        && (!design_member_valid
                            || {design_member_neighbor, design_member_algorithm, design_member_index,
                                design_member_port, design_member_action, design_member_flags, design_member_tag}
                               == {mutant_member_neighbor, mutant_member_algorithm, mutant_member_index,
                                   mutant_member_port, mutant_member_action, mutant_member_flags,
                                   mutant_member_tag});

  // Both copies see the design's range table outputs and SRAM words, which
  // is sound only while the two copies drive the same pins.
  assign range_agree = {design_range_label, design_range_write, design_range_address, design_range_write_data}
                       == {mutant_range_label, mutant_range_write, mutant_range_address, mutant_range_write_data};

  always_comb begin
    sram_agree = design_sid_enable == mutant_sid_enable && design_member_enable == mutant_member_enable
                 && design_table_enable == mutant_table_enable;

    for (int b = 0; b < 8; b++) begin
      if (design_sid_enable[b]) begin
        sram_agree &= {design_sid_write[b], design_sid_address[b]} == {mutant_sid_write[b], mutant_sid_address[b]};
      end
      if (design_sid_enable[b] && design_sid_write[b]) begin
        sram_agree &= design_sid_write_data[b] == mutant_sid_write_data[b];
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (design_member_enable[b]) begin
        sram_agree &= {design_member_write[b], design_member_address[b]}
                      == {mutant_member_write[b], mutant_member_address[b]};
      end
      if (design_member_enable[b] && design_member_write[b]) begin
        sram_agree &= design_member_write_data[b] == mutant_member_write_data[b];
      end
    end

    if (design_table_enable) begin
      sram_agree &= {design_table_write, design_table_address} == {mutant_table_write, mutant_table_address};
    end
    if (design_table_enable && design_table_write) begin
      sram_agree &= design_table_write_data == mutant_table_write_data;
    end
  end

  // Registers
  // entry_live differs only after the first edge of a reset, when
  // index_live is already low, and the flags that follow it only while their
  // valid bits are low. The whole state is asserted, so that the assertions
  // carry their own induction.
  logic state_agree;

  always_comb begin
    state_agree = design_state == mutant_state
                  && (design_entry_live == mutant_entry_live || low_edges == 6'd1)
                  && (!design_index_live || low_edges == 6'd0);

    for (int s = 0; s < 5; s++) begin
      if (design_stage_valid[s]) begin
        state_agree &= design_stage_flags[s] == mutant_stage_flags[s];
      end
    end
  end

  always_comb begin
    ports_agree: assert (response_agree && result_agree && member_agree);
    pins_agree: assert (range_agree && sram_agree);
    registers_agree: assert (state_agree);
  end

endmodule

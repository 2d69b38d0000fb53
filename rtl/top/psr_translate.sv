// Translate stage of one pipe: neighbor SRGB table, outgoing label and result register.
// The table samples {neighbor, algorithm} straight from the lane's member pins, and in the next
// cycle we add the block base to the index, check the block, apply the action and register the
// result on the result ports. A configuration access takes the table in a cycle after its receipt
// where no lookup needs it, or in its 17th cycle counted from the receipt (after 16 cycles of
// waiting), and then the lookup that needed the table in that cycle is flagged busy.
module psr_translate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        member_valid,
  input  logic [5:0]  member_neighbor,
  input  logic [1:0]  member_algorithm,
  input  logic [9:0]  member_index,
  input  logic [7:0]  member_port,
  input  logic [1:0]  member_action,
  input  logic [7:0]  member_flags,
  input  logic [7:0]  member_tag,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_data,
  output logic        cfg_done,
  output logic [31:0] cfg_read_data,
  output logic        result_valid,
  output logic [19:0] result_label,
  output logic [7:0]  result_port,
  output logic [5:0]  result_neighbor,
  output logic [1:0]  result_action,
  output logic [7:0]  result_flags,
  output logic [7:0]  result_tag
);

  // Bit 2 (ECC corrected) is the one lane flag that lets a lookup go on
  localparam logic [7:0] LANE_FAILURES = 8'hFB;

  localparam logic [1:0] ACTION_SWAP = 2'd0;
  localparam logic [1:0] ACTION_IPV6_NULL = 2'd3;

  logic        member_needs_table;
  logic        pending;
  logic [3:0]  wait_count;
  logic        forced;
  logic        granted;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] entry;
  logic        lookup_valid;
  logic        lookup_clean;
  logic        lookup_busy;
  logic        lookup_swap;
  logic [9:0]  lookup_index;
  logic [7:0]  lookup_port;
  logic [1:0]  lookup_action;
  logic        lookup_lane_busy;
  logic [4:0]  lookup_flags;
  logic [7:0]  lookup_tag;
  logic [5:0]  lookup_neighbor;
  logic        entry_valid;
  logic [10:0] block_size;
  logic [19:0] block_base;
  logic [10:0] low_sum;
  logic [9:0]  high_base_next;
  logic [19:0] label_sum;
  logic        sum_overflow;
  logic        index_outside;
  logic        outside_block;
  logic        forward;
  logic [7:0]  next_flags;
  logic [19:0] next_label;

  // Table arbitration
  assign member_needs_table = member_valid && (member_flags & LANE_FAILURES) == 8'h00;
  // wait_count is 0 in the cycle after the receipt and counts the cycles waited since, so it
  // is 15 in the 17th cycle counted from the receipt.
  assign forced = pending && wait_count == 4'd15;
  assign granted = pending && (!member_needs_table || forced);

  assign sram_enable = member_needs_table || granted;
  assign sram_write = granted && cfg_write;
  assign sram_address = granted ? cfg_address : {member_neighbor, member_algorithm};

  psr_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (cfg_data),
    .read_data  (entry)
  );

  assign cfg_read_data = entry;

  // Configuration wait
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= granted;

      if (cfg_valid) begin
        pending <= 1'b1;
      end else if (granted) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      wait_count <= 4'd0;
    end else if (pending && !granted) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // Lookup in the table read cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= member_valid;
    end
  end

  // The lane never sets bits 5 and 6, so we do not carry them
  always_ff @(posedge clk) begin
    lookup_clean <= member_needs_table && !forced;
    lookup_busy <= member_needs_table && forced;
    lookup_swap <= member_action == ACTION_SWAP;
    lookup_index <= member_index;
    lookup_port <= member_port;
    lookup_action <= member_action;
    lookup_lane_busy <= member_flags[7];
    lookup_flags <= member_flags[4:0];
    lookup_tag <= member_tag;
    lookup_neighbor <= member_neighbor;
  end

  // Label sum
  // The upper ten bits are selected by the carry out of the lower ten, which keeps the
  // SRAM read, the sum and the block check inside one cycle.
  assign entry_valid = entry[31];
  assign block_size = entry[30:20];
  assign block_base = entry[19:0];
  assign low_sum = {1'b0, block_base[9:0]} + {1'b0, lookup_index};
  assign high_base_next = block_base[19:10] + 10'd1;
  assign label_sum[9:0] = low_sum[9:0];
  assign label_sum[19:10] = low_sum[10] ? high_base_next : block_base[19:10];

  // Block check and flags
  assign sum_overflow = low_sum[10] && block_base[19:10] == 10'h3FF;
  assign index_outside = {1'b0, lookup_index} >= block_size;
  assign outside_block = lookup_swap && (index_outside || sum_overflow);
  assign forward = lookup_clean && entry_valid && !outside_block;

  assign next_flags[7] = lookup_lane_busy || lookup_busy;
  assign next_flags[6] = lookup_clean && entry_valid && outside_block;
  assign next_flags[5] = lookup_clean && !entry_valid;
  assign next_flags[4:0] = lookup_flags[4:0];

  always_comb begin
    case (lookup_action)
      ACTION_SWAP: next_label = label_sum;
      ACTION_IPV6_NULL: next_label = 20'd2;
      default: next_label = 20'd0;
    endcase
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!reset_n || !lookup_valid) begin
      result_valid <= 1'b0;
      result_label <= 20'd0;
      result_port <= 8'd0;
      result_neighbor <= 6'd0;
      result_action <= 2'd0;
      result_flags <= 8'd0;
      result_tag <= 8'd0;
    end else begin
      result_valid <= 1'b1;
      result_flags <= next_flags;
      result_tag <= lookup_tag;

      if (forward) begin
        result_label <= next_label;
        result_port <= lookup_port;
        result_neighbor <= lookup_neighbor;
        result_action <= lookup_action;
      end else begin
        result_label <= 20'd0;
        result_port <= 8'd0;
        result_neighbor <= 6'd0;
        result_action <= 2'd0;
      end
    end
  end

endmodule

// One resolver lane. A lookup passes the range compare and select, the index
// add that addresses its SID bank, the SEC-DED decode, the ECMP slot sum and
// the member bank, and leaves on the member ports nine cycles after it was
// taken, with no stall. A lookup that fails a check keeps its place in the
// pipeline and carries its flag to the end. Configuration commands share the
// SRAM banks with lookups through the agent.
module psr_lane #(
  parameter int RANGE_ENTRIES = 48
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lookup_valid,
  input  logic [19:0] lookup_label,
  input  logic [15:0] lookup_hash,
  input  logic [7:0]  lookup_tag,

  output logic        member_valid,
  output logic [5:0]  member_neighbor,
  output logic [1:0]  member_algorithm,
  output logic [9:0]  member_index,
  output logic [7:0]  member_port,
  output logic [1:0]  member_action,
  output logic [7:0]  member_flags,
  output logic [7:0]  member_tag,

  input  logic        cfg_req_valid,
  input  logic [3:0]  cfg_req_command,
  input  logic [10:0] cfg_req_address,
  input  logic [63:0] cfg_req_data,
  output logic        cfg_rsp_done,
  output logic [63:0] cfg_rsp_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int NO_MATCH = 0;
  localparam int SID_INVALID = 1;
  localparam int ECC_CORRECTED = 2;
  localparam int ECC_UNCORRECTABLE = 3;
  localparam int MEMBER_INVALID = 4;
  localparam int BUSY = 7;

  logic        clk;
  logic        reset_n;

  logic [10:0] config_address;
  logic [63:0] config_data;
  logic        config_write;
  logic        config_raw;
  logic        config_force;
  logic        range_write;
  logic [63:0] range_read_data;
  logic        sid_request;
  logic        sid_grant;
  logic [63:0] sid_read_data;
  logic        member_request;
  logic        member_grant;
  logic [63:0] member_read_data;

  logic        request_valid;
  logic [19:0] request_label;
  logic [15:0] request_hash;
  logic [7:0]  request_tag;

  logic        compare_valid;
  logic [9:0]  compare_label;
  logic [15:0] compare_hash;
  logic [7:0]  compare_tag;
  logic        racing;

  logic        select_valid;
  logic [9:0]  select_label;
  logic [15:0] select_hash;
  logic [7:0]  select_tag;
  logic        range_match;
  logic        range_race;
  logic        range_overflow;
  logic [1:0]  range_algorithm;
  logic [9:0]  range_offset;

  logic [9:0]  index_sum;
  logic        sid_need;
  logic        sid_taken;
  logic        index_valid;
  logic        index_live;
  logic [7:0]  index_flags;
  logic [1:0]  index_algorithm;
  logic [9:0]  index_value;
  logic [15:0] index_hash;
  logic [7:0]  index_tag;

  logic [31:0] sid_entry;
  logic        entry_valid;
  logic        entry_live;
  logic [7:0]  entry_flags;
  logic [1:0]  entry_algorithm;
  logic [9:0]  entry_index;
  logic [15:0] entry_hash;
  logic [7:0]  entry_tag;

  logic [20:0] entry_fields;
  logic        entry_corrected;
  logic        entry_uncorrectable;
  logic        decoded_valid;
  logic        decoded_live;
  logic [7:0]  decoded_flags;
  logic [1:0]  decoded_action;
  logic [11:0] decoded_member_base;
  logic [5:0]  decoded_count_minus_one;
  logic [1:0]  decoded_algorithm;
  logic [9:0]  decoded_index;
  logic [15:0] decoded_hash;
  logic [7:0]  decoded_tag;

  logic [11:0] ecmp_slot;
  logic        ecmp_overflow;
  logic        slot_valid;
  logic        slot_live;
  logic [7:0]  slot_flags;
  logic [11:0] slot_number;
  logic [1:0]  slot_action;
  logic [1:0]  slot_algorithm;
  logic [9:0]  slot_index;
  logic [7:0]  slot_tag;

  logic        member_taken;
  logic [5:0]  member_neighbor_read;
  logic [7:0]  member_port_read;
  logic        member_good;
  logic        read_valid;
  logic        read_live;
  logic [7:0]  read_flags;
  logic [1:0]  read_action;
  logic [1:0]  read_algorithm;
  logic [9:0]  read_index;
  logic [7:0]  read_tag;

  assign clk = core_clk;
  assign reset_n = core_rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Configuration agent
  psr_lane_config #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_config (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_command     (cfg_req_command),
    .cfg_req_address     (cfg_req_address),
    .cfg_req_data        (cfg_req_data),
    .cfg_rsp_done        (cfg_rsp_done),
    .cfg_rsp_data        (cfg_rsp_data),
    .address             (config_address),
    .data                (config_data),
    .write               (config_write),
    .raw                 (config_raw),
    .force_access        (config_force),
    .range_write         (range_write),
    .range_read_data     (range_read_data),
    .sid_request         (sid_request),
    .sid_grant           (sid_grant),
    .sid_read_data       (sid_read_data),
    .member_request      (member_request),
    .member_grant        (member_grant),
    .member_read_data    (member_read_data),
    .corrected_event     (entry_live && entry_corrected),
    .uncorrectable_event (entry_live && entry_uncorrectable),
    .busy_events         ({member_taken, sid_taken, compare_valid && racing})
  );

  // Request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_label <= lookup_label;
    request_hash  <= lookup_hash;
    request_tag   <= lookup_tag;
  end

  // Range compare and select
  psr_range_table #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_range_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lookup_label     (request_label),
    .write            (range_write),
    .address          (config_address),
    .write_data       (config_data),
    .read_data        (range_read_data),
    .select_match     (range_match),
    .select_race      (range_race),
    .select_overflow  (range_overflow),
    .select_algorithm (range_algorithm),
    .select_offset    (range_offset),
    .racing           (racing)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      select_valid  <= 1'b0;
    end else begin
      compare_valid <= request_valid;
      select_valid  <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_label <= request_label[9:0];
    compare_hash  <= request_hash;
    compare_tag   <= request_tag;
    select_label  <= compare_label;
    select_hash   <= compare_hash;
    select_tag    <= compare_tag;
  end

  // Index add and SID address
  assign index_sum = select_label + range_offset;
  assign sid_need = select_valid && range_match && !range_race && !range_overflow;

  psr_sid_table u_sid_table (
    .clk              (clk),
    .lookup_need      (sid_need),
    .lookup_algorithm (range_algorithm),
    .lookup_index     (index_sum),
    .lookup_taken     (sid_taken),
    .lookup_entry     (sid_entry),
    .config_request   (sid_request),
    .config_force     (config_force),
    .config_write     (config_write),
    .config_raw       (config_raw),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_grant     (sid_grant),
    .config_read_data (sid_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_valid <= 1'b0;
      index_live  <= 1'b0;
    end else begin
      index_valid <= select_valid;
      index_live  <= sid_need && !sid_taken;
    end
  end

  // A racing lookup is busy even when its entry also overflows the index,
  // because the select read an entry that the compare never saw.
  always_ff @(posedge clk) begin
    index_flags           <= '0;
    index_flags[NO_MATCH] <= !range_match || (!range_race && range_overflow);
    index_flags[BUSY]     <= range_match && (range_race || sid_taken);
    index_algorithm       <= range_algorithm;
    index_value           <= index_sum;
    index_hash            <= select_hash;
    index_tag             <= select_tag;
  end

  // Raw entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_live  <= 1'b0;
    end else begin
      entry_valid <= index_valid;
      entry_live  <= index_live;
    end
  end

  always_ff @(posedge clk) begin
    entry_flags     <= index_flags;
    entry_algorithm <= index_algorithm;
    entry_index     <= index_value;
    entry_hash      <= index_hash;
    entry_tag       <= index_tag;
  end

  // SEC-DED and field decode
  psr_secded_decode u_decode (
    .entry         (sid_entry),
    .fields        (entry_fields),
    .corrected     (entry_corrected),
    .uncorrectable (entry_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decoded_valid <= 1'b0;
      decoded_live  <= 1'b0;
    end else begin
      decoded_valid <= entry_valid;
      decoded_live  <= entry_live && !entry_uncorrectable && entry_fields[0];
    end
  end

  always_ff @(posedge clk) begin
    decoded_flags                    <= entry_flags;
    decoded_flags[ECC_CORRECTED]     <= entry_live && entry_corrected;
    decoded_flags[ECC_UNCORRECTABLE] <= entry_live && entry_uncorrectable;
    decoded_flags[SID_INVALID]       <= entry_live && !entry_uncorrectable && !entry_fields[0];
    decoded_action                   <= entry_fields[2:1];
    decoded_member_base              <= entry_fields[14:3];
    decoded_count_minus_one          <= entry_fields[20:15];
    decoded_algorithm                <= entry_algorithm;
    decoded_index                    <= entry_index;
    decoded_hash                     <= entry_hash;
    decoded_tag                      <= entry_tag;
  end

  // ECMP slot and member address
  psr_ecmp u_ecmp (
    .hash            (decoded_hash),
    .count_minus_one (decoded_count_minus_one),
    .member_base     (decoded_member_base),
    .slot            (ecmp_slot),
    .slot_overflow   (ecmp_overflow)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_live  <= 1'b0;
    end else begin
      slot_valid <= decoded_valid;
      slot_live  <= decoded_live && !ecmp_overflow;
    end
  end

  always_ff @(posedge clk) begin
    slot_flags                 <= decoded_flags;
    slot_flags[MEMBER_INVALID] <= decoded_live && ecmp_overflow;
    slot_number                <= ecmp_slot;
    slot_action                <= decoded_action;
    slot_algorithm             <= decoded_algorithm;
    slot_index                 <= decoded_index;
    slot_tag                   <= decoded_tag;
  end

  // Member bank
  psr_member_table u_member_table (
    .clk              (clk),
    .lookup_need      (slot_live),
    .lookup_slot      (slot_number),
    .lookup_taken     (member_taken),
    .lookup_neighbor  (member_neighbor_read),
    .lookup_port      (member_port_read),
    .lookup_good      (member_good),
    .config_request   (member_request),
    .config_force     (config_force),
    .config_write     (config_write),
    .config_raw       (config_raw),
    .config_address   (config_address[9:0]),
    .config_data      (config_data),
    .config_grant     (member_grant),
    .config_read_data (member_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_live  <= 1'b0;
    end else begin
      read_valid <= slot_valid;
      read_live  <= slot_live && !member_taken;
    end
  end

  always_ff @(posedge clk) begin
    read_flags       <= slot_flags;
    read_flags[BUSY] <= slot_flags[BUSY] || member_taken;
    read_action      <= slot_action;
    read_algorithm   <= slot_algorithm;
    read_index       <= slot_index;
    read_tag         <= slot_tag;
  end

  // Result
  psr_lane_output u_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .valid            (read_valid),
    .live             (read_live),
    .flags            (read_flags),
    .algorithm        (read_algorithm),
    .index            (read_index),
    .action           (read_action),
    .tag              (read_tag),
    .neighbor         (member_neighbor_read),
    .port             (member_port_read),
    .member_good      (member_good),
    .member_valid     (member_valid),
    .member_neighbor  (member_neighbor),
    .member_algorithm (member_algorithm),
    .member_index     (member_index),
    .member_port      (member_port),
    .member_action    (member_action),
    .member_flags     (member_flags),
    .member_tag       (member_tag)
  );

endmodule

// Every valid entry compares the request label with its base, its limit and
// its last label (the highest label whose index stays at or below 1023), and
// the hit and overflow vectors are registered. In the next cycle the lowest
// hit wins and a one-hot mux gives its algorithm, its overflow bit and the low
// ten bits of start minus base, so that the index is a 10-bit add. A write to
// an entry between a lookup's compare and its select marks that lookup racing.
// A read-back registers its one-hot entry select a cycle ahead of the data
// and ORs the selected entry's word in groups of neighbouring entries.
module psr_range_table #(
  parameter int RANGE_ENTRIES = 32,
  // Entries a read-back group ORs before the response
  parameter int READ_GROUP = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [19:0] lookup_label,

  input  logic        write,
  input  logic [10:0] address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] read_data,

  output logic        select_match,
  output logic        select_race,
  output logic        select_overflow,
  output logic [1:0]  select_algorithm,
  output logic [9:0]  select_offset,
  output logic        racing
);

  logic [RANGE_ENTRIES-1:0]       entry_valid;
  logic [RANGE_ENTRIES-1:0][19:0] entry_base;
  logic [RANGE_ENTRIES-1:0][19:0] entry_limit;
  logic [RANGE_ENTRIES-1:0][20:0] entry_last;
  logic [RANGE_ENTRIES-1:0][1:0]  entry_algorithm;
  logic [RANGE_ENTRIES-1:0][9:0]  entry_offset;

  logic [RANGE_ENTRIES-1:0]       write_select;
  logic [20:0]                    written_last;
  logic [20:0]                    write_last;
  logic [RANGE_ENTRIES-1:0]       written;
  logic [RANGE_ENTRIES-1:0]       compare_hit;
  logic [RANGE_ENTRIES-1:0]       compare_overflow;
  logic [RANGE_ENTRIES-1:0]       hit;
  logic [RANGE_ENTRIES-1:0]       overflow;
  logic [RANGE_ENTRIES-1:0]       hit_below;
  logic [RANGE_ENTRIES-1:0]       first_hit;
  logic [1:0]                     hit_algorithm;
  logic [9:0]                     hit_offset;
  logic [RANGE_ENTRIES-1:0]       read_select;

  // Entry storage
  always_comb begin
    write_select = '0;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      write_select[i] = write && (address == 11'(i));
    end
  end

  // Last label is base + 1023 - start, registered ahead of the entry write
  psr_prefix_adder #(
    .WIDTH (21)
  ) u_last_adder (
    .a        ({1'b0, write_data[19:0]}),
    .b        ({11'b0, ~write_data[49:40]}),
    .carry_in (1'b0),
    .sum      (written_last)
  );

  always_ff @(posedge clk) begin
    write_last <= written_last;
  end

  for (genvar i = 0; i < RANGE_ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        valid;
    logic [19:0] base;
    logic [19:0] limit;
    logic [20:0] last;
    logic [1:0]  algorithm;
    logic [9:0]  offset;

    psr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The valid bit clears on reset while the fields keep their contents,
    // so it stays on the free clock and the gate opens only for a write
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else if (write_select[i]) begin
        valid <= write_data[63];
      end
    end

    always_ff @(posedge entry_clk) begin
      base      <= write_data[19:0];
      limit     <= write_data[39:20];
      last      <= write_last;
      algorithm <= write_data[51:50];
      offset    <= write_data[49:40] - write_data[9:0];
    end

    assign entry_valid[i] = valid;
    assign entry_base[i] = base;
    assign entry_limit[i] = limit;
    assign entry_last[i] = last;
    assign entry_algorithm[i] = algorithm;
    assign entry_offset[i] = offset;
  end

  // Entries written at the last edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
    end else begin
      written <= write_select;
    end
  end

  // Compare
  always_comb begin
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      compare_hit[i] = entry_valid[i] && (lookup_label >= entry_base[i]) && (lookup_label <= entry_limit[i]);
      compare_overflow[i] = {1'b0, lookup_label} > entry_last[i];
    end
  end

  always_ff @(posedge clk) begin
    hit      <= compare_hit;
    overflow <= compare_overflow;
  end

  // Priority select
  always_comb begin
    hit_below = hit << 1;
    for (int span = 1; span < RANGE_ENTRIES; span *= 2) begin
      hit_below |= hit_below << span;
    end
    first_hit = hit & ~hit_below;
    racing = |(hit & written);
  end

  always_comb begin
    hit_algorithm = '0;
    hit_offset = '0;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      hit_algorithm |= {2{first_hit[i]}} & entry_algorithm[i];
      hit_offset |= {10{first_hit[i]}} & entry_offset[i];
    end
  end

  always_ff @(posedge clk) begin
    select_match     <= |hit;
    select_race      <= racing;
    select_overflow  <= |(first_hit & overflow);
    select_algorithm <= hit_algorithm;
    select_offset    <= hit_offset;
  end

  // Read back
  // A range read finishes in the second cycle after the command register
  // loads the address, which holds until then. The entry select is therefore
  // decoded and registered in the first cycle, and the one-hot AND-OR, the
  // start add and the response select take the second. Decoded in the same
  // cycle as the mux, the read was the lane's worst path, and its decode nets
  // could lose 35 ps to the router's choice of branch.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      read_select[i] <= address == 11'(i);
    end
  end

  // The read-back's AND-OR runs in groups of READ_GROUP neighbouring entries,
  // each group a module that synthesis keeps, and the group words are ORed at
  // the response. A flat AND-OR let synthesis pair each entry with different
  // entries in each bit's OR tree, and the placer spread each entry's
  // registers over those trees.
  localparam int READ_GROUPS = (RANGE_ENTRIES + READ_GROUP - 1) / READ_GROUP;
  localparam int READ_WIDTH = 53;

  logic [READ_GROUPS-1:0][READ_WIDTH-1:0] group_word;

  for (genvar g = 0; g < READ_GROUPS; g++) begin : g_read_group
    logic [READ_GROUP-1:0]                 select_n;
    logic [READ_GROUP-1:0][READ_WIDTH-1:0] word_n;

    for (genvar k = 0; k < READ_GROUP; k++) begin : g_member
      if (g * READ_GROUP + k < RANGE_ENTRIES) begin : g_used
        assign select_n[k] = ~read_select[g * READ_GROUP + k];
        assign word_n[k] = ~{entry_valid[g * READ_GROUP + k], entry_algorithm[g * READ_GROUP + k],
                             entry_offset[g * READ_GROUP + k], entry_limit[g * READ_GROUP + k],
                             entry_base[g * READ_GROUP + k]};
      end else begin : g_unused
        assign select_n[k] = 1'b1;
        assign word_n[k] = '1;
      end
    end

    psr_range_readback_group #(
      .ENTRIES (READ_GROUP),
      .WIDTH   (READ_WIDTH)
    ) u_group (
      .select_n   (select_n),
      .word_n     (word_n),
      .group_word (group_word[g])
    );
  end

  always_comb begin
    logic [READ_WIDTH-1:0] read_word;
    logic [9:0]            read_start;

    read_word = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      read_word = read_word | group_word[g];
    end
    // read_word: valid, algorithm, offset, limit, base
    read_start = read_word[49:40] + read_word[9:0];
    read_data = {read_word[52], 11'b0, read_word[51:50], read_start, read_word[39:20], read_word[19:0]};
  end

endmodule

// The range table's read-back against the words last written
module range_readback_check #(
  parameter int RANGE_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [19:0] lookup_label,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [63:0] write_data
);

  logic [63:0] read_data;

  // Lookup outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  psr_range_table #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .lookup_label     (lookup_label),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .read_data        (read_data),
    .select_match     (),
    .select_race      (),
    .select_overflow  (),
    .select_algorithm (),
    .select_offset    (),
    .racing           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reference
  // Fields keep their contents through a reset, and the valid bits clear.
  // A field is known once its entry has been written after power-up, and a
  // valid bit once the first reset has been seen.
  logic                           stepped = 1'b0;
  logic                           reset_seen = 1'b0;
  logic [10:0]                    previous_address;
  logic [RANGE_ENTRIES-1:0]       known = '0;
  logic [RANGE_ENTRIES-1:0]       valid;
  logic [RANGE_ENTRIES-1:0][63:0] word;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    previous_address <= address;
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      if (write && address == 11'(i)) begin
        known[i] <= 1'b1;
        word[i] <= write_data;
      end
      if (!reset_n) begin
        valid[i] <= 1'b0;
      end else if (write && address == 11'(i)) begin
        valid[i] <= write_data[63];
      end
    end
  end

  // Read word
  // The entry is selected by the address of the cycle before, and a read
  // above the table returns 0.
  logic [63:0] expected;
  logic [63:0] expected_mask;

  always_comb begin
    expected = '0;
    expected_mask = '1;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      if (previous_address == 11'(i)) begin
        expected = {valid[i], 11'b0, word[i][51:0]};
        expected_mask = {1'b1, 11'h7FF, {52{known[i]}}};
      end
    end
  end

  // Entry registers
  // These carry the induction, since a wrong field is seen only when it is read.
  logic [RANGE_ENTRIES-1:0] entries_agree;

  for (genvar i = 0; i < RANGE_ENTRIES; i++) begin : g_entry
    assign entries_agree[i] =
        (!reset_seen || u_table.g_entry[i].valid == valid[i])
        && (!known[i] || {u_table.g_entry[i].algorithm, u_table.g_entry[i].limit, u_table.g_entry[i].base}
                         == {word[i][51:50], word[i][39:0]})
        && (!known[i] || u_table.g_entry[i].offset == word[i][49:40] - word[i][9:0]);
  end

  logic select_agree;

  always_comb begin
    select_agree = 1'b1;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      select_agree &= u_table.read_select[i] == (previous_address == 11'(i));
    end
  end

  always_comb begin
    if (stepped && reset_seen) begin
      read_back: assert ((read_data & expected_mask) == (expected & expected_mask));
    end
    if (stepped) begin
      select_registered: assert (select_agree);
      entries_written: assert (&entries_agree);
    end
  end

endmodule

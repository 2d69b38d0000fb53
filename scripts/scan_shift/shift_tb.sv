// Scan shift through every chain of a level's netlist
`timescale 1ns / 10ps

module shift_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int EXTRA = 64;

  logic               clock = 1'b0;
  logic [`CHAINS-1:0] scan_in = '0;
  wire  [`CHAINS-1:0] scan_out;

  `DUT dut (
    .core_clk (clock),
`ifdef CFG_CLOCK
    .cfg_clk  (clock),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [`CHAINS];
  bit invert [`CHAINS];
  int first_known [`CHAINS];
  int compared [`CHAINS];
  int mismatches [`CHAINS];
  bit pattern [];
  int cycles;

  // Chain table
  initial begin
    int handle;
    int chain;
    int flops;
    int inverted;
    string file;

    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", file);
      $finish;
    end
    for (int line = 0; line < `CHAINS; line++) begin
      if ($fscanf(handle, "%d %d %d", chain, flops, inverted) != 3 || chain != line) begin
        $display("SCAN SHIFT FAIL: line %0d of %s is not chain %0d", line + 1, file, line);
        $finish;
      end
      length[line] = flops;
      invert[line] = inverted;
    end
    $fclose(handle);

    cycles = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      cycles = 2 * length[chain] + EXTRA > cycles ? 2 * length[chain] + EXTRA : cycles;
    end
    run();
  end

  // Pattern
  // One xorshift sequence per chain, so that no two chains carry the same bits.
  function automatic void fill_pattern();
    bit [31:0] state;
    pattern = new[`CHAINS * cycles];
    for (int chain = 0; chain < `CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain * cycles + t] = state[7];
      end
    end
  endfunction

  // Shift and compare
  // scan_in changes and scan_out is read at the falling edge, after the
  // rising edge of the shift has settled. Before a chain is full its output
  // must still be unknown, since no flop starts with a value.
  task automatic run();
    bit expected;
    int failed;

    fill_pattern();
    for (int chain = 0; chain < `CHAINS; chain++) begin
      first_known[chain] = -1;
      scan_in[chain] = pattern[chain * cycles];
    end

    for (int shift = 1; shift < cycles; shift++) begin
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      for (int chain = 0; chain < `CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= length[chain] && shift < 2 * length[chain] + EXTRA) begin
          expected = pattern[chain * cycles + shift - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain * cycles + shift];
      end
    end

    failed = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      $display("chain %0d: %0d flops (traced), first known output after %0d shifts, %0d bits compared, %0d wrong",
        chain, length[chain], first_known[chain], compared[chain], mismatches[chain]);
      if (first_known[chain] != length[chain] || mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    $display("%s: %0d of %0d chains shift %0d bits through, at a %0.1f ns period",
      failed ? "SCAN SHIFT FAIL" : "SCAN SHIFT PASS", `CHAINS - failed, `CHAINS, cycles - 1, 2 * HALF_PERIOD);
    $finish;
  endtask

endmodule

// Weighted ECMP slot. The slot is member base plus (hash x count) >> 16, with
// count = count_minus_one + 1. We fold the +1 in as one more hash row, so the
// six partial products, that row and the base (at bit 16) go through one
// carry-save tree and a single prefix adder.
module psr_ecmp (
  input  logic [15:0] hash,
  input  logic [5:0]  count_minus_one,
  input  logic [11:0] member_base,
  output logic [11:0] slot,
  output logic        slot_overflow
);

  localparam int WIDTH = 29;

  logic [WIDTH-1:0] rows [8];
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [WIDTH-1:0] carry_sum(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry_out(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial products
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rows[i] = count_minus_one[i] ? WIDTH'(hash) << i : '0;
    end
    rows[6] = WIDTH'(hash);
    rows[7] = WIDTH'(member_base) << 16;
  end

  // Carry-save tree
  always_comb begin
    level1[0] = carry_sum(rows[0], rows[1], rows[2]);
    level1[1] = carry_out(rows[0], rows[1], rows[2]);
    level1[2] = carry_sum(rows[3], rows[4], rows[5]);
    level1[3] = carry_out(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    level2[0] = carry_sum(level1[0], level1[1], level1[2]);
    level2[1] = carry_out(level1[0], level1[1], level1[2]);
    level2[2] = carry_sum(level1[3], level1[4], level1[5]);
    level2[3] = carry_out(level1[3], level1[4], level1[5]);
    level3[0] = carry_sum(level2[0], level2[1], level2[2]);
    level3[1] = carry_out(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4[0] = carry_sum(level3[0], level3[1], level3[2]);
    level4[1] = carry_out(level3[0], level3[1], level3[2]);
  end

  psr_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (level4[0]),
    .b        (level4[1]),
    .carry_in (1'b0),
    .sum      (sum)
  );

  assign slot = sum[27:16];
  assign slot_overflow = sum[28];

endmodule

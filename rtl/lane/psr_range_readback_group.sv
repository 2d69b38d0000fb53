// One group of neighbouring range entries in the read-back: the selected
// entry's word, out of ENTRIES words. The lane's synthesis keeps this module
// as a level of its own, so that the first levels of the read-back's OR trees
// combine the same neighbouring entries for every bit and the placer keeps
// those entries together.
// The words and selects come in inverted (word_n, select_n): the library's
// scan flops give only an inverted output, and a true input here would cost
// an inverter on every word bit at the module's edge, where synthesis cannot
// fold it into the gates inside.
(* keep_hierarchy *)
module psr_range_readback_group #(
  parameter int ENTRIES = 8,
  parameter int WIDTH = 53
) (
  input  logic [ENTRIES-1:0]            select_n,
  input  logic [ENTRIES-1:0][WIDTH-1:0] word_n,
  output logic [WIDTH-1:0]              group_word
);

  // group_word = OR over i of (select[i] & word[i]), written on the inverted
  // inputs: the AND over i of (select_n[i] | word_n[i]) is the inverse.
  always_comb begin
    logic [WIDTH-1:0] none_n;

    none_n = '1;
    for (int i = 0; i < ENTRIES; i++) begin
      none_n = none_n & ({WIDTH{select_n[i]}} | word_n[i]);
    end
    group_word = ~none_n;
  end

endmodule

// Kogge-Stone adder, used where a carry chain sits on a critical path
module psr_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carries;

  // Carry prefix
  always_comb begin
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < WIDTH; span *= 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    carries = {generate_bits[WIDTH-2:0] | (propagate_bits[WIDTH-2:0] & {(WIDTH-1){carry_in}}), carry_in};
  end

  assign sum = half_sum ^ carries;

endmodule

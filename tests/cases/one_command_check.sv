// A lane's configuration agent never gets a command while it holds one
module one_command_check (
  input logic clk,
  input logic reset_n,
  input logic cfg_req_valid,
  input logic pending
);

  // Registers start from any value, so the check starts at the first edge
  // that finds the lane in reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      one_command: assert (!(cfg_req_valid && pending));
    end
  end

endmodule

bind psr_lane_config one_command_check u_one_command (
  .clk           (clk),
  .reset_n       (reset_n),
  .cfg_req_valid (cfg_req_valid),
  .pending       (pending)
);

// Lane result register, driving the member ports straight from its flops
module psr_lane_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        valid,
  input  logic        live,
  input  logic [7:0]  flags,
  input  logic [1:0]  algorithm,
  input  logic [9:0]  index,
  input  logic [1:0]  action,
  input  logic [7:0]  tag,
  input  logic [5:0]  neighbor,
  input  logic [7:0]  port,
  input  logic        member_good,

  output logic        member_valid,
  output logic [5:0]  member_neighbor,
  output logic [1:0]  member_algorithm,
  output logic [9:0]  member_index,
  output logic [7:0]  member_port,
  output logic [1:0]  member_action,
  output logic [7:0]  member_flags,
  output logic [7:0]  member_tag
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      member_valid <= 1'b0;
    end else begin
      member_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    member_neighbor  <= neighbor;
    member_port      <= port;
    member_algorithm <= algorithm;
    member_index     <= index;
    member_action    <= action;
    member_flags     <= {flags[7:5], flags[4] || (live && !member_good), flags[3:0]};
    member_tag       <= tag;
  end

endmodule

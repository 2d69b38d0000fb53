// One broadcast stage of the configuration band, under lane LANE.
// A command from the west is held here for this lane and its neighbor table and passed east a
// cycle later. The stage sends one done west once its own copy and every copy to the east have
// answered, and carries the read word of the named copy with it. A read for another lane's copy
// is answered here at once, so it takes no slot in this lane.
module psr_cfg_stage #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        west_valid,
  input  logic        west_neighbor,
  input  logic [3:0]  west_code,
  input  logic [1:0]  west_lane,
  input  logic [10:0] west_address,
  input  logic [63:0] west_data,
  output logic        west_done,
  output logic [63:0] west_done_data,
  output logic        command_valid,
  output logic        command_neighbor,
  output logic [3:0]  command_code,
  output logic [1:0]  command_lane,
  output logic [10:0] command_address,
  output logic [63:0] command_data,
  input  logic        east_done,
  input  logic [63:0] east_done_data,
  output logic        lane_valid,
  input  logic        lane_done,
  input  logic [63:0] lane_done_data,
  output logic        neighbor_valid,
  input  logic        neighbor_done,
  input  logic [31:0] neighbor_done_data
);

  logic        addressed;
  logic        command_clk;
  logic        self_answer;
  logic        local_now;
  logic        local_seen;
  logic        east_now;
  logic        east_seen;
  logic        reader_here;
  logic        return_load;
  logic        return_clk;
  logic [63:0] local_data;

  // Command valid bits
  assign addressed = west_code[3] || west_lane == LANE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      lane_valid <= 1'b0;
      neighbor_valid <= 1'b0;
    end else begin
      command_valid <= west_valid;
      lane_valid <= west_valid && !west_neighbor && addressed;
      neighbor_valid <= west_valid && west_neighbor && addressed;
    end
  end

  // Command hold
  psr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_neighbor <= west_neighbor;
    command_code <= west_code;
    command_lane <= west_lane;
    command_address <= west_address;
    command_data <= west_data;
  end

  // Done collection
  assign self_answer = command_valid && !lane_valid && !neighbor_valid;
  assign local_now = local_seen || self_answer || lane_done || neighbor_done;
  assign east_now = east_seen || east_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_seen <= 1'b0;
      east_seen <= 1'b0;
      west_done <= 1'b0;
    end else begin
      local_seen <= local_now && !east_now;
      east_seen <= east_now && !local_now;
      west_done <= local_now && east_now;
    end
  end

  // Read word going west
  assign reader_here = !command_code[3] && command_lane == LANE;
  assign local_data = command_neighbor ? {32'h0000_0000, neighbor_done_data} : lane_done_data;
  assign return_load = !command_code[3] && (reader_here ? (lane_done || neighbor_done) : east_done);

  psr_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    west_done_data <= reader_here ? local_data : east_done_data;
  end

endmodule

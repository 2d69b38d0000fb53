// Reset synchronizers and the stop, reset and start order of both clock domains.
// Each reset port is synchronized into both clocks. A domain stops its FIFO ends as soon as
// either reset is seen, resets them 4 cfg_clk or 8 core_clk cycles later, and starts again only
// when it has left reset and sees through a synchronizer that the other domain has too.
// The core logic reset follows core_rst_n alone and leaves from the last flop of its delay line,
// which has a copy for each lane and each translate stage.
module psr_reset_control (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_stop,
  output logic core_config_reset_n,
  output logic core_logic_reset_n,
  output logic [3:0] lane_reset_n,
  output logic [3:0] translate_reset_n,
  output logic cfg_stop,
  output logic cfg_side_reset_n,
  output logic cfg_packet_reset_n
);

  logic       core_port_in_core_n;
  logic       cfg_port_in_core_n;
  logic       core_port_in_cfg_n;
  logic       cfg_port_in_cfg_n;
  logic       either_in_core_n;
  logic       either_in_cfg_n;
  logic [7:0] config_delay;
  logic [7:0] logic_delay;
  logic [3:0] side_delay;
  logic       cfg_side_released;
  logic       core_side_released;

  // Port synchronizers
  psr_sync u_core_port_core (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (core_rst_n),
    .sync_out (core_port_in_core_n)
  );

  psr_sync u_cfg_port_core (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (cfg_rst_n),
    .sync_out (cfg_port_in_core_n)
  );

  psr_sync u_core_port_cfg (
    .clk      (cfg_clk),
    .reset    (1'b0),
    .async_in (core_rst_n),
    .sync_out (core_port_in_cfg_n)
  );

  psr_sync u_cfg_port_cfg (
    .clk      (cfg_clk),
    .reset    (1'b0),
    .async_in (cfg_rst_n),
    .sync_out (cfg_port_in_cfg_n)
  );

  // Core side delay lines
  assign either_in_core_n = core_port_in_core_n & cfg_port_in_core_n;

  always_ff @(posedge core_clk) begin
    config_delay <= {config_delay[6:0], either_in_core_n};
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    logic_delay <= {logic_delay[6:0], core_port_in_core_n};
  end

  assign core_config_reset_n = config_delay[7];
  assign core_logic_reset_n = logic_delay[7];

  // Core logic reset copies
  // The lanes and translate stages span the whole band, so each takes its own
  // copy of the delay line's last stage, loaded from the stage before it like
  // logic_delay[7]. keep on each register stops synthesis from merging the
  // copies and logic_delay[7] back into one.
  for (genvar k = 0; k < 4; k++) begin : g_reset_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_reset_n[k] <= logic_delay[6];
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      translate_reset_n[k] <= logic_delay[6];
    end
  end

  // Configuration side delay line
  assign either_in_cfg_n = core_port_in_cfg_n & cfg_port_in_cfg_n;

  always_ff @(posedge cfg_clk) begin
    side_delay <= {side_delay[2:0], either_in_cfg_n};
  end

  assign cfg_side_reset_n = side_delay[3];
  assign cfg_packet_reset_n = cfg_port_in_cfg_n;

  // Release seen from the other side
  psr_sync u_cfg_side_core (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (cfg_side_reset_n),
    .sync_out (cfg_side_released)
  );

  psr_sync u_core_side_cfg (
    .clk      (cfg_clk),
    .reset    (1'b0),
    .async_in (core_config_reset_n),
    .sync_out (core_side_released)
  );

  // Stops
  assign core_stop = ~(either_in_core_n & core_config_reset_n & cfg_side_released);
  assign cfg_stop = ~(either_in_cfg_n & cfg_side_reset_n & core_side_released);

endmodule

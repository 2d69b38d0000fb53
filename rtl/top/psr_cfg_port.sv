// Configuration port registers on cfg_clk, in front of the two FIFO ends.
// Input beats are registered at the port and pushed one cycle later. The cfg_clk side keeps one
// in-packet bit for each direction, cleared only by cfg_rst_n, so that after a reset of the core
// alone we can drop the rest of a cut input packet and close a cut read-back packet with the error beat.
module psr_cfg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        packet_reset_n,
  input  logic        stop,
  input  logic        scan_en,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last,
  output logic        in_push,
  output logic [64:0] in_beat,
  input  logic [2:0]  in_level,
  output logic        out_pop,
  input  logic [64:0] out_beat,
  input  logic        out_empty
);

  localparam logic [63:0] ERROR_BEAT = 64'hF000_0000_0000_0000;

  logic       in_accept;
  logic       in_clk;
  logic       in_taken;
  logic       in_packet;
  logic       in_discard;
  logic [3:0] in_committed;
  logic       out_moved;
  logic       out_free;
  logic       out_packet;
  logic       out_cut;
  logic       out_error;
  logic       out_load;
  logic       out_clk;

  // Input beat register
  assign in_accept = cfg_in_valid && cfg_in_ready;

  psr_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat <= {cfg_in_last, cfg_in_data};
  end

  // Ready counts the beat in the port register and one more that may arrive while ready is
  // high, so that a beat taken at the port always finds room in the FIFO a cycle later.
  assign in_committed = {1'b0, in_level} + {3'b000, in_taken} + {3'b000, cfg_in_ready};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_taken <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      in_taken <= in_accept;
      cfg_in_ready <= !stop && in_committed <= 4'd3;
    end
  end

  assign in_push = in_taken && !stop && !in_discard;

  // Input packet tracking
  always_ff @(posedge clk) begin
    if (!packet_reset_n) begin
      in_packet <= 1'b0;
      in_discard <= 1'b0;
    end else begin
      if (in_accept) begin
        in_packet <= !cfg_in_last;
      end

      if (stop) begin
        in_discard <= in_packet;
      end else if (in_taken && in_beat[64]) begin
        in_discard <= 1'b0;
      end
    end
  end

  // Output beat register
  assign out_moved = cfg_out_valid && cfg_out_ready;
  assign out_free = !cfg_out_valid || cfg_out_ready;
  assign out_error = !stop && out_cut && out_free;
  assign out_pop = !stop && !out_cut && out_free && !out_empty;
  assign out_load = out_error || out_pop;

  psr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_error) begin
      cfg_out_data <= ERROR_BEAT;
    end else begin
      cfg_out_data <= out_beat[63:0];
    end
  end

  // The last flag is a control output, so it is reset and kept off the gate
  always_ff @(posedge clk) begin
    if (!reset_n || stop) begin
      cfg_out_last <= 1'b0;
    end else if (out_error) begin
      cfg_out_last <= 1'b1;
    end else if (out_pop) begin
      cfg_out_last <= out_beat[64];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || stop) begin
      cfg_out_valid <= 1'b0;
    end else if (out_load) begin
      cfg_out_valid <= 1'b1;
    end else if (out_moved) begin
      cfg_out_valid <= 1'b0;
    end
  end

  // Output packet tracking
  always_ff @(posedge clk) begin
    if (!packet_reset_n) begin
      out_packet <= 1'b0;
      out_cut <= 1'b0;
    end else begin
      if (out_moved) begin
        out_packet <= !cfg_out_last;
      end

      if (stop) begin
        out_cut <= out_packet;
      end else if (out_error) begin
        out_cut <= 1'b0;
      end
    end
  end

endmodule

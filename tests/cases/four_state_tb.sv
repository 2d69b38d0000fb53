// Four-state run of psr_top from power-up through both resets
`timescale 1ns / 100fs

module four_state_tb;

  localparam real CORE_HALF = 0.4715;
  localparam real CFG_HALF = 1.0;
  localparam int RESET_CYCLES = 34;
  localparam int ACTED_EDGE = 12;
  localparam int RUN_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic        lookup_valid [4];
  logic [19:0] lookup_label [4];
  logic [15:0] lookup_hash [4];
  logic [7:0]  lookup_tag [4];
  logic        result_valid [4];
  logic [19:0] result_label [4];
  logic [7:0]  result_port [4];
  logic [5:0]  result_neighbor [4];
  logic [1:0]  result_action [4];
  logic [7:0]  result_flags [4];
  logic [7:0]  result_tag [4];

  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic        cfg_in_last = 1'b0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b1;
  logic [63:0] cfg_out_data;
  logic        cfg_out_last;
  logic [18:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  psr_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .lookup0_valid    (lookup_valid[0]),
    .lookup0_label    (lookup_label[0]),
    .lookup0_hash     (lookup_hash[0]),
    .lookup0_tag      (lookup_tag[0]),
    .lookup1_valid    (lookup_valid[1]),
    .lookup1_label    (lookup_label[1]),
    .lookup1_hash     (lookup_hash[1]),
    .lookup1_tag      (lookup_tag[1]),
    .lookup2_valid    (lookup_valid[2]),
    .lookup2_label    (lookup_label[2]),
    .lookup2_hash     (lookup_hash[2]),
    .lookup2_tag      (lookup_tag[2]),
    .lookup3_valid    (lookup_valid[3]),
    .lookup3_label    (lookup_label[3]),
    .lookup3_hash     (lookup_hash[3]),
    .lookup3_tag      (lookup_tag[3]),
    .result0_valid    (result_valid[0]),
    .result0_label    (result_label[0]),
    .result0_port     (result_port[0]),
    .result0_neighbor (result_neighbor[0]),
    .result0_action   (result_action[0]),
    .result0_flags    (result_flags[0]),
    .result0_tag      (result_tag[0]),
    .result1_valid    (result_valid[1]),
    .result1_label    (result_label[1]),
    .result1_port     (result_port[1]),
    .result1_neighbor (result_neighbor[1]),
    .result1_action   (result_action[1]),
    .result1_flags    (result_flags[1]),
    .result1_tag      (result_tag[1]),
    .result2_valid    (result_valid[2]),
    .result2_label    (result_label[2]),
    .result2_port     (result_port[2]),
    .result2_neighbor (result_neighbor[2]),
    .result2_action   (result_action[2]),
    .result2_flags    (result_flags[2]),
    .result2_tag      (result_tag[2]),
    .result3_valid    (result_valid[3]),
    .result3_label    (result_label[3]),
    .result3_port     (result_port[3]),
    .result3_neighbor (result_neighbor[3]),
    .result3_action   (result_action[3]),
    .result3_flags    (result_flags[3]),
    .result3_tag      (result_tag[3]),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_last      (cfg_in_last),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_last     (cfg_out_last),
    .scan_en          (1'b0),
    .scan_in          (19'd0),
    .scan_out         (scan_out)
  );

  // Lookups on every pipe
  // Every range entry is invalid after reset, so each lookup returns no
  // range match and no SRAM is read for it.
  int unsigned seed = 1;

  always @(negedge core_clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      lookup_valid[pipe] = $urandom(seed) % 2;
      lookup_label[pipe] = $urandom(seed);
      lookup_hash[pipe] = $urandom(seed);
      lookup_tag[pipe] = $urandom(seed);
    end
  end

  // Unknown outputs
  int core_edges = 0;
  bit checking = 1'b0;
  int unknowns = 0;
  int results = 0;
  int readback_beats = 0;
  string reported [$];

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges == ACTED_EDGE) begin
      checking = 1'b1;
    end
  end

  task automatic expect_known(string name, logic [63:0] value);
    bit seen = 1'b0;
    if ($isunknown(value)) begin
      unknowns++;
      foreach (reported[i]) begin
        seen |= reported[i] == name;
      end
      if (!seen) begin
        reported.push_back(name);
        $display("UNKNOWN %s = %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic check_outputs();
    for (int pipe = 0; pipe < 4; pipe++) begin
      expect_known($sformatf("result%0d_valid", pipe), result_valid[pipe]);
      expect_known($sformatf("result%0d_flags", pipe), result_flags[pipe]);
      expect_known($sformatf("result%0d_label", pipe), result_label[pipe]);
      expect_known($sformatf("result%0d_port", pipe), result_port[pipe]);
      expect_known($sformatf("result%0d_neighbor", pipe), result_neighbor[pipe]);
      expect_known($sformatf("result%0d_action", pipe), result_action[pipe]);
      expect_known($sformatf("result%0d_tag", pipe), result_tag[pipe]);
    end
    expect_known("cfg_in_ready", cfg_in_ready);
    expect_known("cfg_out_valid", cfg_out_valid);
    expect_known("cfg_out_last", cfg_out_last);
    expect_known("scan_out", scan_out);
    // The interface gives cfg_out_data no value while cfg_out_valid is low
    if (cfg_out_valid === 1'b1) begin
      expect_known("cfg_out_data", cfg_out_data);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
      for (int pipe = 0; pipe < 4; pipe++) begin
        results += result_valid[pipe] === 1'b1;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      readback_beats++;
    end
  end

  // Resets, then one status read of lane 0
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    @(posedge cfg_clk);
    #0.1;
    cfg_in_valid = 1'b1;
    cfg_in_data = 64'h3400_0000_0000_0000;
    cfg_in_last = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (cfg_in_ready !== 1'b1);
    #0.1;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;

    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("FIGURE four_state_unknown_samples %0d", unknowns);
    $display("FIGURE four_state_results %0d", results);
    $display("FIGURE four_state_readback_beats %0d", readback_beats);
    if (readback_beats != 2) begin
      $display("FAIL the status read gave %0d read-back beats, not 2", readback_beats);
    end
    if (results == 0) begin
      $display("FAIL no result left the pipes");
    end
    if (unknowns == 0 && results > 0 && readback_beats == 2) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule

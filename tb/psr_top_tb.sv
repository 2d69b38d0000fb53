`timescale 1ns/1ps

// Self-checking testbench of psr_top against psr_model
module psr_top_tb;
  import psr_model_pkg::*;

  localparam real CFG_PERIOD = 2.0;
  localparam real CFG_PHASE = 0.613;
  localparam real AHEAD = 0.05;
  localparam real AFTER_EDGE = 0.02;
  localparam int LATENCY = 11;
  localparam int COMMIT_DELAY = 15;
  localparam int HISTORY = 64;
  localparam int MAX_PRINTED = 30;

  // The shortest reset holds 16 cfg_clk and 34 core_clk cycles; 34 of 0.943 ns are 32.06 ns
  localparam real RESET_MIN_NS = 32.1;

  typedef struct packed {
    logic        valid;
    logic [19:0] label;
    logic [15:0] hash;
    logic [7:0]  tag;
    longint      edge_number;
  } lookup_t;

  class cfg_packet;
    logic [63:0] beats[$];
    bit          lasts[$];
    int          operation = 0;
    int          table_code = 0;
    int          lane = 0;
    int          address = 0;
    int          count = 0;
    bit          is_read = 0;
    bit          is_write = 0;
    int          seq = -1;
    int          pause_at = -1;
    bit          resumed = 0;
    bit          header_accepted = 0;
    bit          cut = 0;
    bit          maybe_lost = 0;
    bit          answered = 0;
    bit          done = 0;
    bit          committed = 0;
    bit          tally = 0;
    int          mismatches = 0;
    int          accepted_beats = 0;
    int          clear_number = -1;
    longint      low_at_read[3] = '{default: 0};
    logic [63:0] read_words[$];
    longint      header_cfg_edge = 0;
    longint      last_core_edge = 0;
  endclass

  typedef struct {
    longint    due;
    cfg_packet packet;
  } commit_t;

  // Ports
  logic        core_clk = 0;
  logic        cfg_clk = 0;
  logic        core_rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        lookup_valid[4] = '{default: 0};
  logic [19:0] lookup_label[4] = '{default: 0};
  logic [15:0] lookup_hash[4] = '{default: 0};
  logic [7:0]  lookup_tag[4] = '{default: 0};
  logic        result_valid[4];
  logic [19:0] result_label[4];
  logic [7:0]  result_port[4];
  logic [5:0]  result_neighbor[4];
  logic [1:0]  result_action[4];
  logic [7:0]  result_flags[4];
  logic [7:0]  result_tag[4];
  logic        cfg_in_valid = 0;
  logic        cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic        cfg_in_last = 0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 0;
  logic [63:0] cfg_out_data;
  logic        cfg_out_last;
  logic        scan_en = 0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // The bench's class sets these and the module's own processes drive the
  // ports from them, because Verilator misses a port change made inside a class method.
  lookup_t     lookup_drive[4];
  logic        cfg_valid_drive = 0;
  logic [63:0] cfg_data_drive = '0;
  logic        cfg_last_drive = 0;
  logic        out_ready_drive = 0;
  logic        core_rst_drive = 0;
  logic        cfg_rst_drive = 0;
  event        inputs_changed;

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
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  psr_model model;
  string    test_name;
  int       errors = 0;
  int       range_entries = 0;

  // Random numbers of the bench's own, so that a run repeats on any simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  bit trace = $test$plusargs("trace");

  // Clocks with their drive and sample points
  real    core_period = 0.943;
  real    core_high;
  real    core_low;
  longint core_edge = 0;
  longint cfg_edge = 0;

  // Lookup traffic
  lookup_t     history[4][HISTORY];
  lookup_t     planned[4][$];
  int          lookup_percent[4] = '{default: 0};
  logic [19:0] label_pool[$];
  logic [19:0] pipe_pool[4][$];
  int          fixed_hash = -1;

  // Result checks
  longint   check_from = LATENCY + 1;
  longint   drop_from[$];
  longint   first_edges[$];
  int       tenth_dropped = 0;
  int       eleventh_resolved = 0;
  longint   drop_to[$];
  longint   core_clear_edge = -1;
  int       current_clear = -1;
  longint   results_checked = 0;
  longint   results_by_flag[9] = '{default: 0};
  longint   window_start = -1;
  longint   window_end = -1;
  longint   window_results = 0;
  longint   window_forwarded = 0;
  longint   busy_edges[4][$];
  result_t  last_result[4] = '{default: '0};
  commit_t  commit_queue[$];

  // Configuration host on cfg_in
  cfg_packet send_queue[$];
  cfg_packet current;
  int        beat_index = 0;
  bit        presenting = 0;
  int        next_seq = 1;
  cfg_packet outstanding[$];
  int        host_gap_percent = 0;
  longint    beats_accepted = 0;
  longint    beats_accepted_stopped = 0;
  longint    beats_accepted_early = 0;

  // Words of packets that a reset cut, to be written again
  int cut_words[$];

  // Read-backs on cfg_out
  cfg_packet expect_queue[$];
  cfg_packet receiving;
  int        received = 0;
  bit        error_beat_due = 0;
  int        error_beats_seen = 0;
  int        out_ready_percent = 100;
  int        out_ready_budget = -1;
  bit        last_out_valid = 0;
  bit        last_out_moved = 0;
  logic [63:0] last_out_data = '0;
  bit        last_out_last = 0;

  // Reset monitors
  int  edges_since_fall = 0;
  bit  receiver_reset_due = 0;
  bit  ports_defined = 0;
  bit  in_reset_window = 1;
  bit  episode_cfg = 1;

  // Base configuration: ranges, their alternates and the words they reach
  logic [63:0] range_plan[64] = '{default: '0};
  logic [63:0] range_alternate[64] = '{default: '0};
  bit          sid_loaded[2048] = '{default: 0};
  int          sid_loaded_list[$];

  int watchdog_us = 400;

  // Words that a packet not yet finished may write
  cfg_packet reservations[int];

  bit      race_tracing = 0;
  result_t race_trace[4][$];

  longint r7_from = -1;
  longint r7_to = -1;
  longint r7_results = 0;
  longint r7_matched = 0;

  // Steps of the bench; class methods are compiled once rather than at every call
  class bench;
`include "psr_tb_steps.svh"
`include "psr_top_tests.svh"
  endclass

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period))
      $display("no +period_ns given, using %0.3f ns", core_period);
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low - AHEAD);
      bench::core_sample(core_edge + 1);
      #(AHEAD);
      core_clk = 1;
      core_edge++;
      #(core_high);
      core_clk = 0;
      bench::core_drive(core_edge + 1);
      for (int pipe = 0; pipe < 4; pipe++) begin
        lookup_valid[pipe] = lookup_drive[pipe].valid;
        lookup_label[pipe] = lookup_drive[pipe].label;
        lookup_hash[pipe] = lookup_drive[pipe].hash;
        lookup_tag[pipe] = lookup_drive[pipe].tag;
      end
    end
  end

  initial begin : cfg_clock
    #(CFG_PHASE);
    forever begin
      #(CFG_PERIOD / 2 - AHEAD);
      bench::cfg_sample();
      #(AHEAD);
      cfg_clk = 1;
      cfg_edge++;
      edges_since_fall++;
      #(CFG_PERIOD / 2);
      cfg_clk = 0;
      bench::cfg_drive();
      cfg_in_valid = cfg_valid_drive;
      cfg_in_data = cfg_data_drive;
      cfg_in_last = cfg_last_drive;
      cfg_out_ready = out_ready_drive;
    end
  end

  always @(inputs_changed) begin
    core_rst_n = core_rst_drive;
    cfg_rst_n = cfg_rst_drive;
    cfg_in_valid = cfg_valid_drive;
    cfg_in_data = cfg_data_drive;
    cfg_in_last = cfg_last_drive;
  end

  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL watchdog: run %s did not finish in %0d us of simulated time", test_name, watchdog_us);
    $finish;
  end

  initial begin : run
    int seed;
    model = new(64);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    void'(bench::random_word());
    $display("run %s seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, core_period, CFG_PERIOD);
    drop_from.push_back(1);
    drop_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    case (test_name)
      "workload": bench::test_workload();
      "random": bench::test_random();
      "busy": bench::test_busy();
      "ecc": bench::test_ecc();
      "extremes": bench::test_extremes();
      "race": bench::test_race();
      "reset_traffic": bench::test_reset_traffic();
      "reset_fifo": bench::test_reset_fifo();
      "reset_cut": bench::test_reset_cut();
      default: bench::report($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

  always @(posedge core_clk)
    if (race_tracing)
      for (int pipe = 0; pipe < 4; pipe++)
        if (last_result[pipe].valid)
          race_trace[pipe].push_back(last_result[pipe]);

  always @(posedge core_clk)
    for (int pipe = 0; pipe < 4; pipe++)
      if (last_result[pipe].valid && core_edge >= r7_from && core_edge <= r7_to) begin
        r7_results++;
        if (last_result[pipe].flags == 8'h01)
          r7_matched++;
      end

endmodule

// The lane's configuration agent takes one command at a time from the top and
// answers each with one done pulse. Range and status commands need no slot and
// finish within two cycles of the command register. SID and member commands
// wait for a free slot of their bank and are forced in after 16 cycles, and a
// read answers one cycle after the bank access with the raw word.
module psr_lane_config #(
  parameter int RANGE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        cfg_req_valid,
  input  logic [3:0]  cfg_req_command,
  input  logic [10:0] cfg_req_address,
  input  logic [63:0] cfg_req_data,
  output logic        cfg_rsp_done,
  output logic [63:0] cfg_rsp_data,

  output logic [10:0] address,
  output logic [63:0] data,
  output logic        write,
  output logic        raw,
  output logic        force_access,

  output logic        range_write,
  input  logic [63:0] range_read_data,

  output logic        sid_request,
  input  logic        sid_grant,
  input  logic [63:0] sid_read_data,

  output logic        member_request,
  input  logic        member_grant,
  input  logic [63:0] member_read_data,

  input  logic        corrected_event,
  input  logic        uncorrectable_event,
  input  logic [2:0]  busy_events
);

  localparam logic [1:0] TARGET_RANGE = 2'd0;
  localparam logic [1:0] TARGET_SID = 2'd1;
  localparam logic [1:0] TARGET_MEMBER = 2'd2;
  localparam logic [1:0] TARGET_STATUS = 2'd3;

  logic        pending;
  logic        access_done;
  logic        accept;
  logic        command_clk;
  logic [1:0]  target;
  logic [3:0]  wait_count;
  logic        finish_now;
  logic        status_clear;
  logic        response_load;
  logic        response_clk;
  logic [63:0] response_data;
  logic        counter_update;
  logic        counter_clk;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] busy_count;
  logic [1:0]  busy_increment;
  logic [15:0] busy_next [4];
  logic [63:0] status_word;

  // Command register
  assign accept = cfg_req_valid && !pending && !access_done;

  psr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write   <= cfg_req_command[3];
    raw     <= cfg_req_command[2];
    target  <= cfg_req_command[1:0];
    address <= cfg_req_address;
    data    <= cfg_req_data;
  end

  // A range command finishes in its second cycle, because the range table
  // registers the last label that it derives from the data word.
  assign finish_now = pending && (target == TARGET_STATUS || (target == TARGET_RANGE && wait_count != 4'd0));
  assign sid_request = pending && target == TARGET_SID;
  assign member_request = pending && target == TARGET_MEMBER;
  assign range_write = finish_now && write && target == TARGET_RANGE;
  assign status_clear = finish_now && write && target == TARGET_STATUS;
  assign force_access = wait_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending     <= 1'b0;
      access_done <= 1'b0;
    end else begin
      pending     <= accept || (pending && !finish_now && !sid_grant && !member_grant);
      access_done <= sid_grant || member_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wait_count <= '0;
    end else if (pending) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_rsp_done <= 1'b0;
    end else begin
      cfg_rsp_done <= finish_now || access_done;
    end
  end

  assign response_load = !write && (finish_now || access_done);

  psr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_comb begin
    case (target)
      TARGET_RANGE:  response_data = range_read_data;
      TARGET_SID:    response_data = sid_read_data;
      TARGET_MEMBER: response_data = member_read_data;
      default:       response_data = status_word;
    endcase
  end

  always_ff @(posedge response_clk) begin
    cfg_rsp_data <= response_data;
  end

  // Status counters
  assign counter_update = corrected_event || uncorrectable_event || |busy_events || status_clear || !reset_n;
  assign busy_increment = 2'(busy_events[0]) + 2'(busy_events[1]) + 2'(busy_events[2]);

  // The SID take decision comes late in its cycle, so the three possible
  // busy sums are formed from the counter alone and the events only select.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [16:0] sum;
      sum = {1'b0, busy_count} + 17'(k);
      busy_next[k] = sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  psr_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_update),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!reset_n || status_clear) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      busy_count          <= '0;
    end else begin
      if (corrected_event && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 1'b1;
      end
      if (uncorrectable_event && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count <= uncorrectable_count + 1'b1;
      end
      busy_count <= busy_next[busy_increment];
    end
  end

  assign status_word = {16'(RANGE_ENTRIES), busy_count, uncorrectable_count, corrected_count};

endmodule

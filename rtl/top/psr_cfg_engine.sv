// Configuration engine on core_clk at the west end of the band.
// It takes one packet and one word at a time from the input FIFO, sends each word east as one
// command, and waits for the collected done before it takes another beat. A read pushes the
// header echo first and then one beat for each word that comes back.
module psr_cfg_engine (
  input  logic        clk,
  input  logic        packet_reset_n,
  input  logic        logic_reset_n,
  input  logic        stop,
  input  logic        in_empty,
  input  logic [64:0] in_beat,
  output logic        in_pop,
  input  logic [2:0]  out_level,
  output logic        out_push,
  output logic [64:0] out_beat,
  output logic        command_valid,
  output logic        command_neighbor,
  output logic [3:0]  command_code,
  output logic [1:0]  command_lane,
  output logic [10:0] command_address,
  output logic [63:0] command_data,
  input  logic        reply_done,
  input  logic [63:0] reply_data
);

  localparam logic [2:0] TABLE_RANGE = 3'd0;
  localparam logic [2:0] TABLE_SID = 3'd1;
  localparam logic [2:0] TABLE_MEMBER = 3'd2;
  localparam logic [2:0] TABLE_NEIGHBOR = 3'd3;
  localparam logic [2:0] TABLE_STATUS = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    WRITING,
    READING,
    DISCARDING
  } state_t;

  state_t      state;
  logic [3:0]  header_operation;
  logic [3:0]  header_table;
  logic        header_last;
  logic        header_known;
  logic        header_write;
  logic        header_read;
  logic [10:0] header_mask;
  logic        out_full;
  logic        take_header;
  logic [2:0]  table_select;
  logic [10:0] address;
  logic [7:0]  remaining;
  logic [1:0]  lane;
  logic        raw;
  logic        outstanding;

  // Table address spaces
  function automatic logic [10:0] table_mask(input logic [2:0] select);
    case (select)
      TABLE_RANGE: table_mask = 11'h03F;
      TABLE_SID: table_mask = 11'h7FF;
      TABLE_MEMBER: table_mask = 11'h3FF;
      TABLE_NEIGHBOR: table_mask = 11'h0FF;
      default: table_mask = 11'h000;
    endcase
  endfunction

  // Header decode
  assign header_operation = in_beat[63:60];
  assign header_table = in_beat[59:56];
  assign header_last = in_beat[64];
  assign header_known = header_table <= {1'b0, TABLE_STATUS};
  assign header_write = header_known && (header_operation == 4'd1 || header_operation == 4'd2);
  assign header_read = header_known && header_operation == 4'd3 && header_last;
  assign header_mask = table_mask(header_table[2:0]);

  assign out_full = out_level == 3'd4;
  assign take_header = !stop && state == IDLE && !in_empty && !outstanding && !(header_read && out_full);

  // Beat and command selection
  always_comb begin
    in_pop = 1'b0;
    out_push = 1'b0;
    command_valid = 1'b0;

    if (!stop) begin
      case (state)
        IDLE: begin
          in_pop = take_header;
          out_push = take_header && header_read;
        end
        WRITING: begin
          in_pop = !in_empty && !outstanding;
          command_valid = !in_empty && !outstanding;
        end
        READING: begin
          command_valid = !outstanding && !out_full;
          out_push = reply_done;
        end
        default: begin
          in_pop = !in_empty;
        end
      endcase
    end
  end

  always_comb begin
    if (state == READING) begin
      out_beat = {remaining == 8'd0, reply_data};
    end else begin
      out_beat = {1'b0, 4'h8, in_beat[59:0]};
    end
  end

  assign command_neighbor = table_select == TABLE_NEIGHBOR;
  assign command_code[3] = state == WRITING;
  assign command_code[2] = raw;
  assign command_code[1:0] = table_select == TABLE_STATUS ? 2'd3 : table_select[1:0];
  assign command_lane = lane;
  assign command_address = address;
  assign command_data = in_beat[63:0];

  // Packet state
  always_ff @(posedge clk) begin
    if (!packet_reset_n) begin
      state <= IDLE;
    end else if (!stop) begin
      case (state)
        IDLE: begin
          if (take_header && header_write && !header_last) begin
            state <= WRITING;
          end else if (take_header && header_read) begin
            state <= READING;
          end else if (take_header && !header_last) begin
            state <= DISCARDING;
          end
        end
        READING: begin
          if (reply_done && remaining == 8'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          if (in_pop && in_beat[64]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Packet fields
  always_ff @(posedge clk) begin
    if (take_header) begin
      table_select <= header_table[2:0];
      address <= in_beat[10:0] & header_mask;
      remaining <= in_beat[39:32];
      lane <= in_beat[53:52];
      raw <= header_operation == 4'd2 && (header_table[2:0] == TABLE_SID || header_table[2:0] == TABLE_MEMBER);
    end else if (state == WRITING && command_valid) begin
      address <= (address + 11'd1) & table_mask(table_select);
    end else if (state == READING && out_push) begin
      address <= (address + 11'd1) & table_mask(table_select);
      remaining <= remaining - 8'd1;
    end
  end

  // Done tracking
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      outstanding <= 1'b0;
    end else if (command_valid) begin
      outstanding <= 1'b1;
    end else if (reply_done) begin
      outstanding <= 1'b0;
    end
  end

endmodule

// Four-entry asynchronous FIFO with Gray-coded pointers and flop storage.
// Each side keeps a binary pointer for addressing and a registered Gray copy that the other
// side samples through a two-flop synchronizer. The writer sees the fill level against its
// synchronized view of the read pointer, and the reader reads its head word straight from storage.
module psr_async_fifo #(
  parameter int WIDTH = 65
) (
  input  logic             scan_en,
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_level,
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [2:0]       write_pointer;
  logic [2:0]       write_pointer_next;
  logic [2:0]       write_gray;
  logic [2:0]       write_gray_synced;
  logic [2:0]       read_pointer;
  logic [2:0]       read_pointer_next;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_synced;
  logic [2:0]       read_pointer_seen;

  // Write pointer
  assign write_pointer_next = write_pointer + {2'b00, write_push};

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage words
  for (genvar i = 0; i < 4; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    psr_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_push && write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end
  end

  // Fill level seen by the writer
  psr_sync #(
    .WIDTH (3)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .reset    (1'b0),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign read_pointer_seen[2] = read_gray_synced[2];
  assign read_pointer_seen[1] = read_gray_synced[2] ^ read_gray_synced[1];
  assign read_pointer_seen[0] = read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0];
  assign write_level = write_pointer - read_pointer_seen;

  // Read pointer
  assign read_pointer_next = read_pointer + {2'b00, read_pop};

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  psr_sync #(
    .WIDTH (3)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .reset    (1'b0),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  assign read_empty = read_gray == write_gray_synced;

  always_comb begin
    case (read_pointer[1:0])
      2'd0: read_data = g_word[0].word;
      2'd1: read_data = g_word[1].word;
      2'd2: read_data = g_word[2].word;
      default: read_data = g_word[3].word;
    endcase
  end

endmodule

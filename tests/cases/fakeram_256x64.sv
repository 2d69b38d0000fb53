// Four-state model of the 256 x 64 SRAM macro, for our own simulations
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // A write stores the word as given. An unknown enable, write or address
  // spoils the whole array, and a cycle without enable leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      if (ce_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule

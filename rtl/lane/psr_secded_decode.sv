// SEC-DED syndrome and single-error correction of one SID entry
module psr_secded_decode (
  input  logic [31:0] entry,
  output logic [20:0] fields,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic int data_position(int j);
    int count;
    data_position = 0;
    count = -1;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        count++;
      end
      if (count == j && data_position == 0) begin
        data_position = position;
      end
    end
  endfunction

  // The overall check bit is recomputed from all 32 bits instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] syndrome;
  logic       parity;

  psr_secded_encode u_encode (
    .data  (entry[25:0]),
    .check (expected)
  );

  assign syndrome = entry[30:26] ^ expected[4:0];
  assign parity = ^entry;

  // Correction of the used fields
  for (genvar j = 0; j < 21; j++) begin : g_correct
    assign fields[j] = entry[j] ^ (parity && syndrome == 5'(data_position(j)));
  end

  assign corrected = parity;
  assign uncorrectable = !parity && syndrome != 5'd0;

endmodule

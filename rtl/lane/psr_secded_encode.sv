// SEC-DED check bits of one SID entry
module psr_secded_encode (
  input  logic [25:0] data,
  output logic [5:0]  check
);

  // Data bit j sits at the j-th codeword position that is not a power of two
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

  function automatic logic [25:0] group_mask(int i);
    for (int j = 0; j < 26; j++) begin
      group_mask[j] = ((data_position(j) >> i) & 1) == 1;
    end
  endfunction

  logic [4:0] hamming;

  for (genvar i = 0; i < 5; i++) begin : g_hamming
    assign hamming[i] = ^(data & group_mask(i));
  end

  assign check = {^{data, hamming}, hamming};

endmodule

// Eight SID banks shared between lookups and configuration. A lookup
// addresses its bank straight from the index add, with no register of its
// own, and a configuration access takes a bank only when no lookup needs it or
// when it has waited long enough to force its way in. The read word is picked
// by bank and half in the next cycle and registered as the raw entry.
module psr_sid_table (
  input  logic        clk,

  input  logic        lookup_need,
  input  logic [1:0]  lookup_algorithm,
  input  logic [9:0]  lookup_index,
  output logic        lookup_taken,
  output logic [31:0] lookup_entry,

  input  logic        config_request,
  input  logic        config_force,
  input  logic        config_write,
  input  logic        config_raw,
  input  logic [10:0] config_address,
  input  logic [63:0] config_data,
  output logic        config_grant,
  output logic [63:0] config_read_data
);

  logic [2:0]       lookup_bank;
  logic [7:0]       lookup_row;
  logic [2:0]       config_bank;
  logic [7:0]       config_row;
  logic [7:0]       bank_need;
  logic [7:0]       bank_config;
  logic [7:0]       bank_take;
  logic [63:0]      write_word;
  logic [5:0]       even_check;
  logic [5:0]       odd_check;
  logic [7:0][63:0] bank_data;
  logic [2:0]       read_bank;
  logic             read_half;
  logic [63:0]      read_word;

  // Bank decode
  assign lookup_bank = lookup_index[3:1];
  assign lookup_row = {lookup_algorithm, lookup_index[9:4]};
  assign config_bank = config_address[2:0];
  assign config_row = config_address[10:3];

  // Slot arbitration
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_need[b] = lookup_need && lookup_bank == 3'(b);
      bank_config[b] = config_request && config_bank == 3'(b);
      bank_take[b] = bank_config[b] && (config_force || !bank_need[b]);
    end
  end

  assign config_grant = |bank_take;
  assign lookup_taken = |(bank_need & bank_take);

  // Write word
  psr_secded_encode u_even_encode (
    .data  (config_data[25:0]),
    .check (even_check)
  );

  psr_secded_encode u_odd_encode (
    .data  (config_data[57:32]),
    .check (odd_check)
  );

  assign write_word = config_raw ? config_data : {odd_check, config_data[57:32], even_check, config_data[25:0]};

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    psr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_need[b] || bank_config[b]),
      .write      (bank_take[b] && config_write),
      .address    (bank_take[b] ? config_row : lookup_row),
      .write_data (write_word),
      .read_data  (bank_data[b])
    );
  end

  // Read mux
  always_ff @(posedge clk) begin
    read_bank <= lookup_bank;
    read_half <= lookup_index[0];
  end

  assign read_word = bank_data[read_bank];

  always_ff @(posedge clk) begin
    lookup_entry <= read_half ? read_word[63:32] : read_word[31:0];
  end

  assign config_read_data = bank_data[config_bank];

endmodule

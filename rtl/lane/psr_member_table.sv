// Four member banks shared between lookups and configuration, with the same
// slot rule as the SID banks. The bank samples the registered slot address,
// and in the next cycle the word and the 16-bit slot are picked and checked
// for their valid bit and even parity.
module psr_member_table (
  input  logic        clk,

  input  logic        lookup_need,
  input  logic [11:0] lookup_slot,
  output logic        lookup_taken,
  output logic [5:0]  lookup_neighbor,
  output logic [7:0]  lookup_port,
  output logic        lookup_good,

  input  logic        config_request,
  input  logic        config_force,
  input  logic        config_write,
  input  logic        config_raw,
  input  logic [9:0]  config_address,
  input  logic [63:0] config_data,
  output logic        config_grant,
  output logic [63:0] config_read_data
);

  logic [1:0]       lookup_bank;
  logic [7:0]       lookup_row;
  logic [1:0]       config_bank;
  logic [7:0]       config_row;
  logic [3:0]       bank_need;
  logic [3:0]       bank_config;
  logic [3:0]       bank_take;
  logic [63:0]      write_word;
  logic [3:0][63:0] bank_data;
  logic [1:0]       read_bank;
  logic [1:0]       read_slot;
  logic [63:0]      read_word;
  logic [15:0]      read_member;

  // Bank decode
  assign lookup_bank = lookup_slot[3:2];
  assign lookup_row = lookup_slot[11:4];
  assign config_bank = config_address[1:0];
  assign config_row = config_address[9:2];

  // Slot arbitration
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_need[b] = lookup_need && lookup_bank == 2'(b);
      bank_config[b] = config_request && config_bank == 2'(b);
      bank_take[b] = bank_config[b] && (config_force || !bank_need[b]);
    end
  end

  assign config_grant = |bank_take;
  assign lookup_taken = |(bank_need & bank_take);

  // Write word with even parity per slot
  always_comb begin
    write_word = config_data;
    for (int s = 0; s < 4; s++) begin
      write_word[16 * s] = config_raw ? config_data[16 * s] : ^config_data[16 * s + 1 +: 15];
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    psr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_need[b] || bank_config[b]),
      .write      (bank_take[b] && config_write),
      .address    (bank_take[b] ? config_row : lookup_row),
      .write_data (write_word),
      .read_data  (bank_data[b])
    );
  end

  // Bank and slot mux, parity check
  always_ff @(posedge clk) begin
    read_bank <= lookup_bank;
    read_slot <= lookup_slot[1:0];
  end

  assign read_word = bank_data[read_bank];
  assign read_member = read_word[16 * read_slot +: 16];
  assign lookup_neighbor = read_member[14:9];
  assign lookup_port = read_member[8:1];
  assign lookup_good = read_member[15] && !(^read_member);

  assign config_read_data = bank_data[config_bank];

endmodule

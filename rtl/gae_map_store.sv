// Map store of four banks, with its read select.
module gae_map_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RECORD WRITE
  input  logic         write_enable,
  input  logic [9:0]   write_address,   // {half, bank, word}
  input  logic [161:0] write_record,

  // PAIR READ
  input  logic         read_enable,     // pair_valid, the cycle after acceptance
  input  logic         read_half,
  input  logic [8:0]   read_index,      // {bank, word}
  output logic [161:0] map_record       // loaded at acceptance edge + 2
);

  logic [3:0]   bank_write;
  logic [3:0]   bank_read;
  logic [3:0]   read_select;
  logic [161:0] bank_data [4];
  logic [161:0] read_data;
  logic         record_clk;

  // BANKS
  // The half lock keeps writes out of the banks that a frame reads, so a bank never sees both in one cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       enable;
    logic [7:0] address;

    assign bank_write[b] = write_enable && write_address[9:8] == 2'(b);
    assign bank_read[b] = read_enable && {read_half, read_index[8]} == 2'(b);
    assign enable = bank_write[b] || bank_read[b];
    assign address = bank_write[b] ? write_address[7:0] : read_index[7:0];

    gae_sram_256x128 u_low (
      .clk(clk),
      .enable(enable),
      .write(bank_write[b]),
      .address(address),
      .wdata(write_record[127:0]),
      .rdata(bank_data[b][127:0])
    );

    gae_sram_256x34 u_high (
      .clk(clk),
      .enable(enable),
      .write(bank_write[b]),
      .address(address),
      .wdata(write_record[161:128]),
      .rdata(bank_data[b][161:128])
    );
  end

  // READ SELECT
  // The bank is chosen one cycle ahead as a one-hot register, so that only an AND-OR follows the macro outputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= bank_read;
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      read_data = read_data | ({162{read_select[b]}} & bank_data[b]);
    end
  end

  gae_clock_gate u_record_gate (
    .clk(clk),
    .enable(|read_select),
    .test_enable(scan_en),
    .clk_gated(record_clk)
  );

  always_ff @(posedge record_clk) begin
    map_record <= read_data;
  end

endmodule

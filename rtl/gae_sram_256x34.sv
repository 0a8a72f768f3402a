// Map store macro for record bits [161:128] of one bank.
module gae_sram_256x34 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] wdata,
  output logic [33:0] rdata           // valid in the cycle after a read with enable high
);

  fakeram7_256x34 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule

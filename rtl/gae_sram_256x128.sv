// Map store macro for record bits [127:0] of one bank.
module gae_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata          // valid in the cycle after a read with enable high
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule

// Reset synchronizer of one clock domain, bypassed in scan test.
module gae_reset_sync (
  input  logic clk,
  input  logic reset_n,               // port, asynchronous
  input  logic scan_mode,
  output logic synced_n,              // flop: the port after two stages
  output logic reset                  // active high, synchronous to clk
);

  gae_sync u_sync (
    .clk(clk),
    .d(reset_n),
    .q(synced_n)
  );

  // Scan test drives the reset of every flop straight from the port.
  assign reset = scan_mode ? !reset_n : !synced_n;

endmodule

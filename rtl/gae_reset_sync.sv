// Reset synchronizer of one clock domain, bypassed in scan test.
//
// With LATE_STAGE set, a third stage resets the logic one edge after the second stage resets the flops that drive
// the stream ports. The ready ports are then already low at the edge at which the logic behind them takes the
// reset, so that no transfer is accepted there. Without it, both outputs come from the second stage.
module gae_reset_sync #(
  parameter bit LATE_STAGE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,               // port, asynchronous
  input  logic scan_mode,
  output logic synced_n,              // the port after the last stage: the logic is out of reset
  output logic port_reset,            // active high, synchronous to clk: the stream port flops
  output logic reset                  // active high, synchronous to clk: the logic
);

  logic second_n;

  gae_sync u_sync (
    .clk(clk),
    .d(reset_n),
    .q(second_n)
  );

  if (LATE_STAGE) begin : g_late
    always_ff @(posedge clk) begin
      synced_n <= second_n;
    end
  end else begin : g_direct
    assign synced_n = second_n;
  end

  // Scan test drives the reset of every flop straight from the port.
  assign port_reset = scan_mode ? !reset_n : !second_n;
  assign reset = scan_mode ? !reset_n : !synced_n;

endmodule

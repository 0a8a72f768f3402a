// One-hot position of the current slot within the round.
module gae_slot_ring #(
  parameter int INTERVAL = 8
) (
  input  logic                clk,
  input  logic                rst,
  output logic [INTERVAL-1:0] position
);

  // Every ring resets to slot 0 in the same cycle, so all copies agree. The keep on the
  // process stops synthesis from merging the copies back into one.
  logic [INTERVAL-1:0] ring;

  (* keep *) always_ff @(posedge clk) begin
    if (rst)
      ring <= INTERVAL'(1);
    else
      ring <= {ring[INTERVAL-2:0], ring[INTERVAL-1]};
  end

  assign position = ring;

endmodule

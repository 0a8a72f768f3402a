// Two-flop synchronizer for one level entering the domain of clk.
module gae_sync (
  input  logic clk,
  input  logic d,                     // foreign level
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule

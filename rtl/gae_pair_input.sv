// Input register of the accepted pair.
module gae_pair_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pair_tvalid,
  input  logic [191:0] pair_tdata,
  input  logic         pair_tlast,
  input  logic         pair_tready,     // flop in the frame controller
  input  logic         draining,
  output logic         pair_valid,      // the cycle after the acceptance edge
  output logic         pair_discard,
  output logic         pair_last,
  output logic [161:0] pair_record,     // held until the next acceptance
  output logic [8:0]   pair_index,
  output logic [20:0]  pair_tag
);

  logic accept;
  logic pair_clk;

  // The stream ports feed only this register, so that it can be placed at the pins. Everything that the
  // acceptance decides is taken from pair_valid, pair_discard and pair_last one cycle later.
  assign accept = pair_tvalid && pair_tready;

  // PAIR WORD
  gae_clock_gate u_pair_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .clk_gated(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_record <= pair_tdata[161:0];
    pair_index <= pair_tdata[170:162];
    pair_tag <= pair_tdata[191:171];
  end

  // VALID, DISCARD AND LAST
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_discard <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= accept;
      pair_discard <= accept && draining;
      pair_last <= accept && pair_tlast;
    end
  end

endmodule

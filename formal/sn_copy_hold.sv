// Copies of Sn01 read by the schedule, with and without the gate held open.
module sn_copy_hold (
  input wire           clk,
  input wire           reset_request,
  input wire [125:0]   s_value
);

  wire        rst;
  wire [8:0]  slot;
  wire [35:0] good;
  wire [35:0] bad;

  sn_copies u_copies (
    .clk           (clk),
    .reset_request (reset_request),
    .s_value       (s_value),
    .rst           (rst),
    .slot          (slot),
    .good          (good),
    .bad           (bad)
  );

  // CYCLES SINCE RESET
  // A pair accepted after a reset reads copy 0 from 16 cycles and copy 1 (in slot 7) from 25 cycles
  // after the last reset edge at the earliest, so the checks start well before any read.
  reg       armed = 1'b0;
  reg [5:0] settled = 6'd0;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      settled <= 6'd0;
    end else if (settled != 6'd63) begin
      settled <= settled + 6'd1;
    end
  end

  // CHECKS
  reg clk_seen = 1'b0;

  always @($global_clock) begin
    clk_seen <= clk;
    assume (clk != clk_seen);
    if (armed) begin
      assert ($onehot(slot));
`ifdef CONTROL_EARLY
      if (settled >= 6'd1)
`else
      if (settled >= 6'd9)
`endif
        assert (good[17:0] == bad[17:0]);
`ifdef CONTROL_SLOT8
      if (settled >= 6'd18 && slot[8])
`else
      if (settled >= 6'd18 && slot[7])
`endif
        assert (good[35:18] == bad[35:18]);
`ifdef COVER_DIFFERENCE
      if (settled >= 6'd18)
        cover (good[35:18] != bad[35:18]);
`endif
    end
  end

endmodule

// Copies of operand 19 (Sn01) from a chain as built and from one whose gate is held open.
module sn_copies (
  input  logic             clk,
  input  logic             reset_request,
  input  logic [5:0][20:0] s_value,
  output logic             rst,
  output logic [8:0]       slot,
  output logic [1:0][17:0] good,
  output logic [1:0][17:0] bad
);

  // SLOTS AT 14 MULTIPLIERS
  // Taken by hand from the schedule tables of gae_schedule_pkg, not read from them. II = 9 and T_S = 13, so the exponent of S loads at edge 14, the shifted S at edge 15 and
  // Sn at edge 16. Copy 0 is read in slots 7 and 8 and copy 1 in slot 7 only (source 47,
  // multiplier 10, the second term of DET).
  localparam int II = 9;
  localparam int EXPONENT_SLOT = 4;
  localparam int SHIFT_SLOT = 5;
  localparam int SN_SLOT = 6;
  localparam int COPY1_READ_SLOT = 7;

  always_ff @(posedge clk)
    rst <= reset_request;

  gae_slot_ring #(.INTERVAL(II)) u_ring (.clk(clk), .rst(rst), .position(slot));

  // NORMALIZE S
  logic signed [6:0] s_shift;
  logic [5:0][18:0]  s_rounded;
  logic [17:0]       fresh;

  gae_normalize #(.COUNT(6), .WIDTH(21), .LEFT(1'b1)) u_normalize_s (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .exponent_enable (slot[EXPONENT_SLOT]),
    .shift_enable    (slot[SHIFT_SLOT]),
    .exponent_value  (s_value),
    .shift_value     (s_value),
    .shift           (s_shift),
    .rounded         (s_rounded)
  );

  assign fresh = (s_rounded[1][18] != s_rounded[1][17]) ? (s_rounded[1][18] ? 18'h20000 : 18'h1FFFF)
                                                       : s_rounded[1][17:0];

  // BOTH CHAINS
  gae_value_chain #(.WIDTH(18), .COPIES(2)) u_good (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .enable  (slot[SN_SLOT]),
    .d       (fresh),
    .q       (good)
  );

  gae_value_chain_mutant #(.WIDTH(18), .COPIES(2)) u_bad (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .enable  (slot[SN_SLOT]),
    .d       (fresh),
    .q       (bad)
  );

endmodule

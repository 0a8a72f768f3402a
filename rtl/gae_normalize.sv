// Common-exponent normalization of a group of values to 18-bit mantissas.
module gae_normalize #(
  parameter int COUNT = 6,
  parameter int WIDTH = 36,
  parameter bit LEFT = 1'b0                // small groups shift left to fill the mantissa
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        exponent_enable,
  input  logic                        shift_enable,
  input  logic [COUNT-1:0][WIDTH-1:0] exponent_value,  // read by the exponent stage
  input  logic [COUNT-1:0][WIDTH-1:0] shift_value,     // the same values, read one cycle later
  output logic signed [6:0]           shift,           // bits(v) - 17, a right shift
  output logic [COUNT-1:0][18:0]      rounded          // before saturation
);

  // EXPONENT
  // The leading one is found from a prefix OR and a one-hot, which stays shallow where a
  // priority chain over 37 bits would not fit the cycle.
  logic [WIDTH-1:0]  magnitude;
  logic [WIDTH-1:0]  seen;
  logic [WIDTH-1:0]  leading;
  logic [6:0]        encoded;
  logic [6:0]        shift_next;

  logic [COUNT-1:0][WIDTH-1:0] ones;

  for (genvar n = 0; n < COUNT; n++) begin : g_ones
    assign ones[n] = exponent_value[n] ^ {WIDTH{exponent_value[n][WIDTH-1]}};
  end

  always_comb begin
    magnitude = '0;
    for (int n = 0; n < COUNT; n++)
      magnitude = magnitude | ones[n];
    seen = magnitude;
    for (int d = 1; d < WIDTH; d = 2 * d)
      seen = seen | (seen >> d);
    leading = seen & ~(seen >> 1);
    encoded = '0;
    for (int i = 0; i < WIDTH; i++)
      if (LEFT || i >= 17)
        encoded = encoded | ({7{leading[i]}} & 7'(i - 16));
    if (LEFT && !seen[0])
      shift_next = -7'sd17;
    else
      shift_next = encoded;
  end

  logic [0:0][6:0] shift_copy;

  gae_value_chain #(.WIDTH(7), .COPIES(1)) u_exponent (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (exponent_enable),
    .d       (shift_next),
    .q       (shift_copy)
  );

  assign shift = $signed(shift_copy[0]);

  // SHIFT
  // A right shift never exceeds WIDTH - 17 and a left shift never exceeds 17, so each
  // shifter is only as wide as its group needs.
  localparam int RIGHT_BITS = $clog2(WIDTH - 16);

  logic [RIGHT_BITS-1:0]  right;
  logic [4:0]             left;
  logic [COUNT-1:0][19:0] shifted_next;

  assign right = (shift > 0) ? RIGHT_BITS'(shift) : '0;
  assign left = (LEFT && shift < 0) ? 5'(-shift) : 5'd0;

  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      logic signed [WIDTH-1:0] x;
      logic [17:0]             mantissa;
      logic                    guard;
      logic                    sticky;
      x = $signed(shift_value[n]);
      guard = 1'b0;
      sticky = 1'b0;
      if (LEFT && shift < 0) begin
        mantissa = 18'(x <<< left);
      end else begin
        mantissa = 18'(x >>> right);
        if (right != 0)
          guard = x[right-1];
        for (int i = 0; i < WIDTH; i++)
          if (i + 1 < int'(right))
            sticky = sticky | x[i];
      end
      shifted_next[n] = {mantissa, guard, sticky};
    end
  end

  logic [0:0][COUNT*20-1:0] shifted;

  gae_value_chain #(.WIDTH(COUNT * 20), .COPIES(1)) u_shifted (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (shift_enable),
    .d       (shifted_next),
    .q       (shifted)
  );

  // ROUND
  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      logic [17:0] mantissa;
      logic        guard;
      logic        sticky;
      {mantissa, guard, sticky} = shifted[0][20*n +: 20];
      rounded[n] = {mantissa[17], mantissa} + {18'd0, guard & (sticky | mantissa[0])};
    end
  end

endmodule

// Alignment of one accumulation term per slot to its sum's binary point.
module gae_align_lane #(
  parameter int MULTIPLIERS = 16,
  parameter int INDEX = 0,
  parameter int SOURCES = 64,
  parameter int WIDE_SOURCES = 16,
  parameter int EXPONENT_SOURCES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [SOURCES-1:0][17:0]          source,
  input  logic [WIDE_SOURCES-1:0][36:0]     wide_source,
  input  logic [EXPONENT_SOURCES-1:0][7:0]  exponent_source,
  input  logic                              clear,          // clear or reset of the sums
  input  logic [gae_schedule_pkg::SUMS-1:0][63:0] sum,
  output logic [47:0]                       aligned,
  output logic                              saturated,
  output logic [63:0]                       total           // next value of the sum being added to
);

  import gae_schedule_pkg::*;

  localparam int II = interval_cycles(MULTIPLIERS);

  function automatic logic [II-1:0] negate_mask();
    logic [II-1:0] mask;
    mask = '0;
    for (int s = 0; s < II; s++)
      if (lane_negate(MULTIPLIERS, INDEX, s) > 0)
        mask[s] = 1'b1;
    return mask;
  endfunction

  localparam logic [II-1:0] NEGATE_MASK = negate_mask();

  // SLOT RINGS
  logic [II-1:0] slot_low;
  logic [II-1:0] slot_high;
  logic [II-1:0] slot_control;

  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_low (.clk(clk), .rst(rst), .position(slot_low));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_high (.clk(clk), .rst(rst), .position(slot_high));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_control (.clk(clk), .rst(rst), .position(slot_control));

  // TERM SELECT
  logic [II-1:0][17:0] narrow_term;
  logic [II-1:0][36:0] wide_term;
  logic [II-1:0][7:0]  exponent_term;
  logic [II-1:0][7:0]  offset_term;

  for (genvar s = 0; s < II; s++) begin : g_slot
    localparam int NARROW = lane_narrow(MULTIPLIERS, INDEX, s);
    localparam int WIDE = lane_wide(MULTIPLIERS, INDEX, s);
    localparam int EXPONENT = lane_exponent(MULTIPLIERS, INDEX, s);
    localparam int OFFSET = lane_offset(MULTIPLIERS, INDEX, s);

    if (NARROW >= 0) begin : g_narrow
      assign narrow_term[s] = source[NARROW] & {18{slot_low[s]}};
    end else begin : g_no_narrow
      assign narrow_term[s] = '0;
    end

    if (WIDE >= 0) begin : g_wide
      assign wide_term[s] = wide_source[WIDE] & {{18{slot_high[s]}}, {19{slot_low[s]}}};
    end else begin : g_no_wide
      assign wide_term[s] = '0;
    end

    if (EXPONENT >= 0) begin : g_exponent
      assign exponent_term[s] = exponent_source[EXPONENT] & {8{slot_control[s]}};
      assign offset_term[s] = 8'(OFFSET) & {8{slot_control[s]}};
    end else begin : g_no_exponent
      assign exponent_term[s] = '0;
      assign offset_term[s] = '0;
    end
  end

  logic [17:0] narrow;
  logic [36:0] wide;
  logic [7:0]  exponent;
  logic [7:0]  offset;
  logic        negate;
  logic [18:0] narrow_signed;

  always_comb begin
    narrow = '0;
    wide = '0;
    exponent = '0;
    offset = '0;
    for (int s = 0; s < II; s++) begin
      narrow = narrow | narrow_term[s];
      wide = wide | wide_term[s];
      exponent = exponent | exponent_term[s];
      offset = offset | offset_term[s];
    end
    negate = |(slot_control & NEGATE_MASK);
    narrow_signed = negate ? -{narrow[17], narrow} : {narrow[17], narrow};
  end

  logic signed [36:0] mantissa;
  logic signed [7:0]  shift;

  always_ff @(posedge clk) begin
    mantissa <= wide | 37'($signed(narrow_signed));
    shift <= exponent + offset;
  end

  // SHIFT
  // A left shift of 48 or more saturates any nonzero mantissa, and a right shift of 38 or
  // more rounds every 37-bit mantissa to zero, so both are clamped there.
  logic [36:0] magnitude;
  logic [36:0] seen;
  logic [5:0]  left;
  logic [5:0]  right;
  logic [5:0]  limit;
  logic [47:0] shifted_next;
  logic        guard_next;
  logic        sticky_next;
  logic        overflow_next;

  // The mantissa times 2^left fits 48 bits when bits(ones(m)) <= 47 - left, that is when
  // no bit of ones(m) at or above 47 - left is set.
  always_comb begin
    magnitude = mantissa ^ {37{mantissa[36]}};
    seen = magnitude;
    for (int d = 1; d < 37; d = 2 * d)
      seen = seen | (seen >> d);
    left = (shift > 8'sd47) ? 6'd48 : 6'(shift);
    right = (shift < -8'sd37) ? 6'd38 : 6'(-shift);
    limit = 6'd47 - left;
    shifted_next = '0;
    guard_next = 1'b0;
    sticky_next = 1'b0;
    overflow_next = 1'b0;
    if (shift >= 0) begin
      shifted_next = 48'(mantissa) <<< left;
      if (left == 6'd48)
        overflow_next = mantissa != '0;
      else if (limit < 6'd37)
        overflow_next = seen[limit];
    end else if (right < 6'd38) begin
      shifted_next = 48'(mantissa >>> right);
      guard_next = mantissa[right-1];
      for (int i = 0; i < 37; i++)
        if (i + 1 < int'(right))
          sticky_next = sticky_next | mantissa[i];
    end
  end

  logic [47:0] shifted;
  logic        guard;
  logic        sticky;
  logic        overflow;
  logic        negative;

  always_ff @(posedge clk) begin
    shifted <= shifted_next;
    guard <= guard_next;
    sticky <= sticky_next;
    overflow <= overflow_next;
    negative <= mantissa[36];
  end

  // ROUND AND SATURATE
  logic up;

  assign up = guard & (sticky | shifted[0]);

  always_ff @(posedge clk) begin
    if (overflow)
      aligned <= negative ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    else
      aligned <= shifted + {47'd0, up};
    saturated <= overflow;
  end

  // SUM
  // A 64-bit add does not fit one cycle behind the sum select, so the low half is added
  // first and its carry goes into the high half a cycle later.
  logic [II-1:0] slot_sum_low_a;
  logic [II-1:0] slot_sum_low_b;
  logic [II-1:0] slot_sum_high_a;
  logic [II-1:0] slot_sum_high_b;

  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_sum_low_a (.clk(clk), .rst(rst), .position(slot_sum_low_a));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_sum_low_b (.clk(clk), .rst(rst), .position(slot_sum_low_b));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_sum_high_a (.clk(clk), .rst(rst), .position(slot_sum_high_a));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_sum_high_b (.clk(clk), .rst(rst), .position(slot_sum_high_b));

  logic [II-1:0][31:0] low_term;
  logic [II-1:0][31:0] high_term;

  for (genvar s = 0; s < II; s++) begin : g_sum_slot
    localparam int TERM = lane_term(MULTIPLIERS, INDEX, s);
    localparam int LOW_SLOT = (s + 3) % II;
    localparam int HIGH_SLOT = (s + 4) % II;

    if (TERM >= 0) begin : g_term
      assign low_term[s] = sum[TERM][31:0] & {{16{slot_sum_low_b[LOW_SLOT]}}, {16{slot_sum_low_a[LOW_SLOT]}}};
      assign high_term[s] = sum[TERM][63:32] & {{16{slot_sum_high_b[HIGH_SLOT]}}, {16{slot_sum_high_a[HIGH_SLOT]}}};
    end else begin : g_idle
      assign low_term[s] = '0;
      assign high_term[s] = '0;
    end
  end

  logic [31:0] sum_low;
  logic [31:0] sum_high;
  logic [32:0] low_next;
  logic [32:0] low;
  logic [15:0] aligned_high;
  logic [31:0] high;

  always_comb begin
    sum_low = '0;
    sum_high = '0;
    for (int s = 0; s < II; s++) begin
      sum_low = sum_low | low_term[s];
      sum_high = sum_high | high_term[s];
    end
  end

  assign low_next = {1'b0, sum_low} + {1'b0, aligned[31:0]};

  always_ff @(posedge clk) begin
    low <= low_next;
    aligned_high <= aligned[47:32];
  end

  assign high = sum_high + {{16{aligned_high[15]}}, aligned_high} + {31'd0, low[32]};
  assign total = clear ? '0 : {high, low[31:0]};

endmodule

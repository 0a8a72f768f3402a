// Shared 18x18 signed multiplier with its operand selects and accumulator.
module gae_multiplier #(
  parameter int MULTIPLIERS = 16,
  parameter int INDEX = 0,
  parameter int SOURCES = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [SOURCES-1:0][17:0] source,
  output logic [36:0]              product      // dot product so far
);

  import gae_schedule_pkg::*;

  localparam int II = interval_cycles(MULTIPLIERS);
  localparam logic [II-1:0] FIRST_MASK = II'(mul_first_mask(MULTIPLIERS, INDEX));
  localparam logic [II-1:0] NEGATE_MASK = II'(mul_negate_mask(MULTIPLIERS, INDEX));

  // Sign extension of the nine Booth rows, folded into one constant.
  function automatic logic [36:0] row_correction();
    logic [36:0] total;
    total = '0;
    for (int k = 0; k < 9; k++)
      total = total + (37'(1) << (2 * k + 18));
    return -total;
  endfunction

  localparam logic [36:0] CORRECTION = row_correction();

  function automatic logic [73:0] compress(logic [36:0] x, logic [36:0] y, logic [36:0] z);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {sum, carry << 1};
  endfunction

  // SLOT RINGS
  logic [II-1:0] slot_a;
  logic [II-1:0] slot_b;
  logic [II-1:0] slot_control;

  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_a (.clk(clk), .rst(rst), .position(slot_a));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_b (.clk(clk), .rst(rst), .position(slot_b));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_control (.clk(clk), .rst(rst), .position(slot_control));

  // OPERAND SELECT
  logic [II-1:0][17:0] term_a;
  logic [II-1:0][17:0] term_b;
  logic [17:0]         select_a;
  logic [17:0]         select_b;

  for (genvar j = 0; j < II; j++) begin : g_select
    localparam int SOURCE_A = mul_a_source(MULTIPLIERS, INDEX, j);
    localparam int SOURCE_B = mul_b_source(MULTIPLIERS, INDEX, j);
    localparam logic [II-1:0] MASK_A = II'(mul_a_mask(MULTIPLIERS, INDEX, j));
    localparam logic [II-1:0] MASK_B = II'(mul_b_mask(MULTIPLIERS, INDEX, j));

    if (SOURCE_A >= 0) begin : g_a
      assign term_a[j] = source[SOURCE_A] & {18{|(slot_a & MASK_A)}};
    end else begin : g_a_idle
      assign term_a[j] = '0;
    end

    if (SOURCE_B >= 0) begin : g_b
      assign term_b[j] = source[SOURCE_B] & {18{|(slot_b & MASK_B)}};
    end else begin : g_b_idle
      assign term_b[j] = '0;
    end
  end

  always_comb begin
    select_a = '0;
    select_b = '0;
    for (int j = 0; j < II; j++) begin
      select_a = select_a | term_a[j];
      select_b = select_b | term_b[j];
    end
  end

  // OPERAND REGISTERS
  logic [17:0] operand_a;
  logic [17:0] operand_b;
  logic        negate;
  logic        first_reduce;
  logic        first_add;

  always_ff @(posedge clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
    negate <= |(slot_control & NEGATE_MASK);
    first_reduce <= |(slot_control & FIRST_MASK);
    first_add <= first_reduce;
  end

  // BOOTH ROWS
  // A subtracted term flips the sign of every radix-4 digit, which negates the product exactly.
  logic [18:0]     multiplicand;
  logic [18:0]     multiplier_bits;
  logic [8:0]      digit_sign;
  logic [8:0][36:0] row;

  assign multiplicand = {operand_a[17], operand_a};
  assign multiplier_bits = {operand_b, 1'b0};

  for (genvar k = 0; k < 9; k++) begin : g_row
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [18:0] chosen;
    logic [36:0] digits;

    assign triple = multiplier_bits[2*k +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign digit_sign[k] = triple[2] ^ negate;
    assign chosen = (({19{one}} & multiplicand) | ({19{two}} & {multiplicand[17:0], 1'b0})) ^ {19{digit_sign[k]}};
    assign digits = 37'({~chosen[18], chosen[17:0]}) << (2 * k);

    if (k == 0) begin : g_first
      assign row[k] = digits;
    end else begin : g_next
      assign row[k] = digits | (37'(digit_sign[k-1]) << (2 * k - 2));
    end
  end

  // PARTIAL PRODUCT REDUCTION
  logic [36:0] level1 [6];
  logic [36:0] level2 [4];
  logic [36:0] level3 [3];
  logic [36:0] reduced_sum;
  logic [36:0] reduced_carry;

  assign {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
  assign {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
  assign {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {reduced_sum, reduced_carry} = compress(level3[0], level3[1], level3[2]);

  logic [36:0] partial_sum;
  logic [36:0] partial_carry;
  logic        last_sign;

  always_ff @(posedge clk) begin
    partial_sum <= reduced_sum;
    partial_carry <= reduced_carry;
    last_sign <= digit_sign[8];
  end

  // FINAL ADD AND ACCUMULATE
  logic [36:0] constant_row;
  logic [36:0] base;
  logic [36:0] merged_sum;
  logic [36:0] merged_carry;
  logic [36:0] final_sum;
  logic [36:0] final_carry;

  assign constant_row = CORRECTION | (37'(last_sign) << 16);
  assign base = first_add ? '0 : product;
  assign {merged_sum, merged_carry} = compress(partial_sum, partial_carry, constant_row);
  assign {final_sum, final_carry} = compress(merged_sum, merged_carry, base);

  always_ff @(posedge clk)
    product <= final_sum + final_carry;

endmodule

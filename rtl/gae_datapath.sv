// Pair datapath on the shared multiplier pool, with its accumulators.
module gae_datapath #(
  parameter int MULTIPLIERS = 16
) (
  input  logic            clk,
  input  logic            rst,                // synchronous, active high
  input  logic            port_rst,           // one edge ahead of rst
  input  logic            scan_en,            // test enable of the clock gates

  // ISSUE SLOT
  output logic            slot_next,          // flop: high in the cycle before each issue cycle

  // ACCEPTED PAIR
  input  logic            pair_valid,         // flop: high for one cycle, the cycle after the acceptance edge
  input  logic            pair_discard,       // with pair_valid: the pair is drained
  input  logic [161:0]    pair_record,        // loaded at the acceptance edge, held for at least II cycles
  input  logic [20:0]     pair_tag,           // as pair_record
  input  logic [161:0]    map_record,         // loaded at acceptance edge + 2, held for at least II cycles

  // POSE AND FRAME
  input  logic            pose_load,          // copy the shadow pose to the active pose (no pair in flight)
  input  logic [215:0]    shadow_pose,        // {tz, ty, tx, R22, R21, R20, R12, R11, R10, R02, R01, R00}
  input  logic            sums_clear,         // clear the 28 sums (no pair in flight)
  output logic [1791:0]   sums,               // sum k in bits [64k+63:64k]
  output logic            inflight,           // flop: some accepted pair has not yet been added

  // RESIDUAL
  output logic            res_tvalid,         // flop, drives the port
  output logic [63:0]     res_tdata           // flop, drives the port
);

  import gae_schedule_pkg::*;

  localparam int N = MULTIPLIERS;
  localparam int II = interval_cycles(N);
  localparam int L = latency_cycles(N);
  localparam int LANE_COUNT = lanes(N);
  localparam int SOURCE_COUNT = sources(N);
  localparam int WIDE_COUNT = wide_sources(N);
  localparam int EXPONENT_COUNT = exponent_sources(N);
  localparam int STATUS = status_copies(N);
  localparam int T_S = time_s(N);
  localparam int T_C = time_c(N);
  localparam int T_D = time_d(N);
  localparam int T_U = time_u(N);
  localparam int T_B = time_b(N);

  // Time is counted in clock edges from the acceptance edge. A register that loads at
  // edge t is enabled in the slot of the cycle before it, and a stage that loads at edge t
  // reads the copy of each value that holds it in that cycle.
  function automatic int slot(int edge_time);
    return ((edge_time % II) + II) % II;
  endfunction

  function automatic int copies(int value);
    return value_copies(N, value);
  endfunction

  function automatic int ready(int value);
    return value_time(N, value);
  endfunction

  function automatic int copy(int value, int load_edge);
    return (load_edge - 1 - value_time(N, value)) / II;
  endfunction

  function automatic int source_index(int value, int load_edge);
    return source_base(N, value) + copy(value, load_edge);
  endfunction

  function automatic int multiplier_of(int op);
    return op_multiplier(N, op);
  endfunction

  // SLOT RINGS
  logic [II-1:0] slot_issue;
  logic [II-1:0] slot_transform;
  logic [II-1:0] slot_inverse;
  logic [II-1:0] slot_normal;
  logic [II-1:0] slot_status;
  logic [II-1:0] slot_sums;

  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_issue (.clk(clk), .rst(rst), .position(slot_issue));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_transform (.clk(clk), .rst(rst), .position(slot_transform));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_inverse (.clk(clk), .rst(rst), .position(slot_inverse));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_normal (.clk(clk), .rst(rst), .position(slot_normal));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_status (.clk(clk), .rst(rst), .position(slot_status));
  gae_slot_ring #(.INTERVAL(II)) u_slot_clone_sums (.clk(clk), .rst(rst), .position(slot_sums));

  // Pairs are accepted at edges where the ring returns to slot 0.
  assign slot_next = slot_issue[II-2];

  // ACTIVE POSE
  // One clone per multiplier group keeps each rotation bit local to the group that reads
  // it. Only the transform group's clone holds the translation.
  logic [2:0][161:0] rotation;
  logic [53:0]       translation;

  for (genvar g = 0; g < 3; g++) begin : g_pose
    localparam int WIDTH = (g == 0) ? 216 : 162;

    logic             clk_pose;
    logic [WIDTH-1:0] pose_clone;

    gae_clock_gate u_gate (
      .clk         (clk),
      .enable      (pose_load | rst),
      .test_enable (scan_en),
      .clk_gated   (clk_pose)
    );

    (* keep *) always_ff @(posedge clk_pose)
      pose_clone <= rst ? '0 : shadow_pose[WIDTH-1:0];

    assign rotation[g] = pose_clone[161:0];

    if (g == 0) begin : g_translation
      assign translation = pose_clone[215:162];
    end
  end

  // OPERAND SOURCES
  logic [SOURCE_COUNT-1:0][17:0]     source;
  logic [OPERAND_VALUES-1:0][17:0]   fresh;      // copy 0 of every operand value
  logic [WIDE_COUNT-1:0][36:0]       wide_source;
  logic [EXPONENT_COUNT-1:0][7:0]    exponent_source;
  logic [MULTIPLIERS-1:0][36:0]      product;

  for (genvar g = 0; g < 3; g++) begin : g_pose_source
    for (genvar n = 0; n < 9; n++) begin : g_term
      assign source[9 * g + n] = rotation[g][18 * n +: 18];
    end
  end

  function automatic int ring_of(int value);
    if (value <= V_CS5 || (value >= V_A00 && value <= V_A22) || (value >= V_Q0 && value <= V_R2))
      return 0;
    if (value >= V_UN0)
      return 2;
    return 1;
  endfunction

  for (genvar v = 0; v < OPERAND_VALUES; v++) begin : g_operand
    localparam int COPIES = value_copies(N, v);
    localparam bit EXTERNAL = (v <= V_CS5);
    localparam int ENABLE_SLOT = slot(value_time(N, v) - 1);
    localparam int RING = ring_of(v);

    logic                    enable;
    logic [COPIES-1:0][17:0] value_copy;

    if (RING == 0) begin : g_transform
      assign enable = slot_transform[ENABLE_SLOT];
    end else if (RING == 1) begin : g_inverse
      assign enable = slot_inverse[ENABLE_SLOT];
    end else begin : g_normal
      assign enable = slot_normal[ENABLE_SLOT];
    end

    gae_value_chain #(.WIDTH(18), .COPIES(COPIES), .EXTERNAL(EXTERNAL)) u_chain (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (enable),
      .d       (fresh[v]),
      .q       (value_copy)
    );

    assign source[source_base(N, v) +: COPIES] = value_copy;
  end

  // MULTIPLIERS
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    gae_multiplier #(.MULTIPLIERS(N), .INDEX(m), .SOURCES(SOURCE_COUNT)) u_multiplier (
      .clk     (clk),
      .rst     (rst),
      .source  (source),
      .product (product[m])
    );
  end

  // TRANSFORM: POINT
  for (genvar i = 0; i < 3; i++) begin : g_point
    assign fresh[V_P0 + i] = pair_record[18 * i +: 18];
  end

  for (genvar n = 0; n < 6; n++) begin : g_scan_covariance
    assign fresh[V_CS0 + n] = pair_record[18 * (3 + n) +: 18];
  end

  logic [2:0] q_saturated;
  logic [2:0] r_saturated;

  for (genvar i = 0; i < 3; i++) begin : g_q
    localparam int OP = OP_Q0 + i;
    localparam int T_R = value_time(N, V_R0 + i);
    localparam int COPIES_PM = value_copies(N, V_PM0 + i);

    logic [36:0]        sum;
    logic               up;
    logic signed [22:0] moved;
    logic [17:0]        map_point;
    logic [17:0]        point;
    logic signed [18:0] difference;
    logic               q_flag;
    logic               r_flag;
    logic [COPIES_PM-1:0][17:0] pm_copy;

    // The translation enters at bit 16, so only bit 16 of the sum and the bits below decide the rounding.
    assign sum = product[multiplier_of(OP)];
    assign up = sum[15] & ((|sum[14:0]) | (sum[16] ^ translation[18 * i]));
    assign moved = 23'($signed(sum[36:16])) + 23'($signed(translation[18 * i +: 18])) + 23'(up);
    assign q_flag = !((&moved[22:17]) || (~|moved[22:17]));
    assign fresh[V_Q0 + i] = q_flag ? (moved[22] ? 18'h20000 : 18'h1FFFF) : moved[17:0];

    gae_value_chain #(.WIDTH(18), .COPIES(COPIES_PM), .EXTERNAL(1'b1)) u_pm (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_transform[slot(1)]),
      .d       (map_record[18 * i +: 18]),
      .q       (pm_copy)
    );

    assign map_point = pm_copy[copy(V_PM0 + i, T_R)];
    assign point = source[source_index(V_Q0 + i, T_R)];
    assign difference = 19'($signed(map_point)) - 19'($signed(point));
    assign r_flag = difference[18] != difference[17];
    assign fresh[V_R0 + i] = r_flag ? (difference[18] ? 18'h20000 : 18'h1FFFF) : difference[17:0];

    logic q_flag_register;
    logic r_flag_register;

    always_ff @(posedge clk) begin
      q_flag_register <= q_flag;
      r_flag_register <= r_flag;
    end

    assign q_saturated[i] = q_flag_register;
    assign r_saturated[i] = r_flag_register;
  end

  // TRANSFORM: COVARIANCE
  logic [8:0] a_saturated;
  logic [5:0] rotated_saturated;
  logic [5:0][19:0] rotated;        // copy of C' read by the S stage
  logic [5:0][17:0] map_covariance; // copy of Cm read by the S stage

  for (genvar n = 0; n < 9; n++) begin : g_a
    logic flag;

    gae_round #(.IN_WIDTH(37), .SHIFT(17), .OUT_WIDTH(18)) u_round (
      .value     (product[multiplier_of(OP_A00 + n)]),
      .rounded   (fresh[V_A00 + n]),
      .saturated (flag)
    );

    logic flag_register;

    always_ff @(posedge clk)
      flag_register <= flag;

    assign a_saturated[n] = flag_register;
  end

  for (genvar n = 0; n < 6; n++) begin : g_rotated
    localparam int COPIES_CP = value_copies(N, V_CP0 + n);
    localparam int COPIES_CM = value_copies(N, V_CM0 + n);

    logic        flag;
    logic [19:0] value;
    logic [COPIES_CP-1:0][19:0] cp_copy;
    logic [COPIES_CM-1:0][17:0] cm_copy;

    gae_round #(.IN_WIDTH(37), .SHIFT(15), .OUT_WIDTH(20)) u_round (
      .value     (product[multiplier_of(OP_CP0 + n)]),
      .rounded   (value),
      .saturated (flag)
    );

    logic flag_register;

    always_ff @(posedge clk)
      flag_register <= flag;

    assign rotated_saturated[n] = flag_register;

    gae_value_chain #(.WIDTH(20), .COPIES(COPIES_CP)) u_cp (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_transform[slot(ready(V_CP0 + n) - 1)]),
      .d       (value),
      .q       (cp_copy)
    );

    gae_value_chain #(.WIDTH(18), .COPIES(COPIES_CM), .EXTERNAL(1'b1)) u_cm (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_transform[slot(1)]),
      .d       (map_record[18 * (3 + n) +: 18]),
      .q       (cm_copy)
    );

    assign rotated[n] = cp_copy[copy(V_CP0 + n, T_S)];
    assign map_covariance[n] = cm_copy[copy(V_CM0 + n, T_S)];
  end

  // INVERSE: NORMALIZE S
  logic [5:0][20:0]      s_next;
  logic [0:0][125:0]     s_value;
  logic signed [6:0]     s_shift;
  logic [5:0][18:0]      s_rounded;
  logic [5:0]            sn_flag;
  logic                  sn_saturated;

  for (genvar n = 0; n < 6; n++) begin : g_s
    assign s_next[n] = 21'($signed(rotated[n])) + 21'($signed(map_covariance[n]));
  end

  gae_value_chain #(.WIDTH(126), .COPIES(1)) u_s (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(T_S - 1)]),
    .d       (s_next),
    .q       (s_value)
  );

  gae_normalize #(.COUNT(6), .WIDTH(21), .LEFT(1'b1)) u_normalize_s (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .exponent_enable (slot_inverse[slot(T_S)]),
    .shift_enable    (slot_inverse[slot(T_S + 1)]),
    .exponent_value  (s_value[0]),
    .shift_value     (s_value[0]),
    .shift           (s_shift),
    .rounded         (s_rounded)
  );

  for (genvar n = 0; n < 6; n++) begin : g_sn
    assign sn_flag[n] = s_rounded[n][18] != s_rounded[n][17];
    assign fresh[V_SN0 + n] = sn_flag[n] ? (s_rounded[n][18] ? 18'h20000 : 18'h1FFFF) : s_rounded[n][17:0];
  end

  always_ff @(posedge clk)
    sn_saturated <= |sn_flag;

  // S's exponent is kept as the right shift, eS = -shift.
  logic [copies(V_ES)-1:0][6:0] es_copy;

  gae_value_chain #(.WIDTH(7), .COPIES(copies(V_ES)), .EXTERNAL(1'b1)) u_es (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(ready(V_ES) - 1)]),
    .d       (s_shift),
    .q       (es_copy)
  );

  // Magnitudes of the first row of Sn for the determinant bound, with the sign test of Sn00.
  logic [2:0][17:0]                    sn_row;
  logic [54:0]                         abs_next;
  logic [copies(V_ABS)-1:0][54:0]      abs_copy;

  for (genvar j = 0; j < 3; j++) begin : g_abs
    assign sn_row[j] = source[source_index(V_SN0 + j, ready(V_ABS))];
    assign abs_next[18 * j +: 18] = sn_row[j][17] ? 18'(-sn_row[j]) : sn_row[j];
  end
  assign abs_next[54] = !sn_row[0][17] && (sn_row[0] != '0);

  gae_value_chain #(.WIDTH(55), .COPIES(copies(V_ABS))) u_abs (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(ready(V_ABS) - 1)]),
    .d       (abs_next),
    .q       (abs_copy)
  );

  // INVERSE: COFACTORS
  logic [5:0][35:0] cofactor_early;   // read by the exponent stage
  logic [5:0][35:0] cofactor_late;    // read by the shift stage
  logic signed [6:0] c_shift;
  logic [5:0][18:0]  c_rounded;
  logic [5:0]        cn_flag;
  logic [5:0]        cn_saturated;

  for (genvar n = 0; n < 6; n++) begin : g_cofactor
    localparam int COPIES_CR = value_copies(N, V_CR0 + n);

    logic [COPIES_CR-1:0][35:0] cr_copy;

    gae_value_chain #(.WIDTH(36), .COPIES(COPIES_CR)) u_cr (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_inverse[slot(ready(V_CR0 + n) - 1)]),
      .d       (product[multiplier_of(OP_CR0 + n)][35:0]),
      .q       (cr_copy)
    );

    assign cofactor_early[n] = cr_copy[copy(V_CR0 + n, T_C)];
    assign cofactor_late[n] = cr_copy[copy(V_CR0 + n, T_C + 1)];
  end

  gae_normalize #(.COUNT(6), .WIDTH(36)) u_normalize_c (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .exponent_enable (slot_inverse[slot(T_C - 1)]),
    .shift_enable    (slot_inverse[slot(T_C)]),
    .exponent_value  (cofactor_early),
    .shift_value     (cofactor_late),
    .shift           (c_shift),
    .rounded         (c_rounded)
  );

  for (genvar n = 0; n < 6; n++) begin : g_cn
    assign cn_flag[n] = c_rounded[n][18] != c_rounded[n][17];
    assign fresh[V_CN0 + n] = cn_flag[n] ? (c_rounded[n][18] ? 18'h20000 : 18'h1FFFF) : c_rounded[n][17:0];
  end

  always_ff @(posedge clk)
    cn_saturated <= cn_flag;

  // The second leading minor is tested before rounding.
  logic [copies(V_EC)-1:0][0:0] ec_copy;

  gae_value_chain #(.WIDTH(1), .COPIES(copies(V_EC))) u_ec (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(T_C - 1)]),
    .d       (!cofactor_early[5][35] && (cofactor_early[5] != '0)),
    .q       (ec_copy)
  );

  // INVERSE: DETERMINANT BOUND
  // A first-row cofactor that saturated is off by up to one unit, so its Sn term counts twice.
  logic [54:0]                    abs_value;
  logic [19:0]                    bound;
  logic [21:0]                    bound_next;
  logic [copies(V_BOUND)-1:0][21:0] bound_copy;

  assign abs_value = abs_copy[copy(V_ABS, ready(V_BOUND))];

  always_comb begin
    bound = '0;
    for (int j = 0; j < 3; j++)
      bound = bound + (20'(abs_value[18 * j +: 18]) << cn_saturated[j]);
    if (c_shift == 0)
      bound = '0;
  end

  assign bound_next = {ec_copy[copy(V_EC, ready(V_BOUND))][0], abs_value[54], bound};

  gae_value_chain #(.WIDTH(22), .COPIES(copies(V_BOUND))) u_bound (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(ready(V_BOUND) - 1)]),
    .d       (bound_next),
    .q       (bound_copy)
  );

  // INVERSE: DETERMINANT AND DEFINITENESS
  logic [copies(V_DET)-1:0][36:0] det_copy;
  logic [36:0]                    det_early;
  logic [36:0]                    det_late;
  logic [21:0]                    bound_value;
  logic signed [38:0]             margin;
  logic                           npd;

  gae_value_chain #(.WIDTH(37), .COPIES(copies(V_DET))) u_det (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(T_D - 1)]),
    .d       (product[multiplier_of(OP_DET)][36:0]),
    .q       (det_copy)
  );

  assign det_early = det_copy[copy(V_DET, T_D + 1)];
  assign det_late = det_copy[copy(V_DET, T_D + 2)];
  assign bound_value = bound_copy[copy(V_BOUND, T_D + 1)];
  assign margin = (39'($signed(det_early)) <<< 1) - 39'(bound_value[19:0]);

  always_ff @(posedge clk)
    npd <= !(bound_value[21] && bound_value[20] && margin > 0);

  // INVERSE: RECIPROCAL
  logic signed [6:0]   d_shift;
  logic [0:0][18:0]    d_rounded;
  logic                carry;
  logic [6:0]          exponent_next;
  logic [copies(V_E)-1:0][6:0] e_copy;

  gae_normalize #(.COUNT(1), .WIDTH(37), .LEFT(1'b1)) u_normalize_det (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .exponent_enable (slot_inverse[slot(T_D)]),
    .shift_enable    (slot_inverse[slot(T_D + 1)]),
    .exponent_value  (det_early),
    .shift_value     (det_late),
    .shift           (d_shift),
    .rounded         (d_rounded)
  );

  // A mantissa that rounds up to 2^17 is taken as 2^16 with the exponent one higher.
  assign carry = d_rounded[0][17];
  assign fresh[V_DM] = carry ? 18'h10000 : d_rounded[0][17:0];
  assign exponent_next = -es_copy[copy(V_ES, T_D + 3)] - d_shift - 7'(carry);

  gae_value_chain #(.WIDTH(7), .COPIES(copies(V_E))) u_e (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_inverse[slot(T_D + 2)]),
    .d       (exponent_next),
    .q       (e_copy)
  );

  logic [17:0] dm_value;
  logic [16:0] seed;

  assign dm_value = source[source_index(V_DM, ready(V_Y0))];

  gae_seed_table u_seed_table (
    .index (dm_value[15:9]),
    .seed  (seed)
  );

  assign fresh[V_Y0] = {1'b0, seed};

  // w = rne(2^33 - e, 16) from the two halves of e.
  logic [36:0] estimate;
  logic [17:0] estimate_high;
  logic [15:0] estimate_low;
  logic        w_up;

  assign estimate = product[multiplier_of(OP_W)];
  assign estimate_high = estimate[33:16];
  assign estimate_low = estimate[15:0];
  assign w_up = (estimate_low < 16'h8000) || (estimate_low == 16'h8000 && !estimate_high[0]);
  assign fresh[V_W] = 18'h1FFFF - estimate_high + 18'(w_up);

  // y1 lies near 2^32 / dm and needs no saturation.
  logic [21:0] y1_rounded;
  logic        y1_unused;

  gae_round #(.IN_WIDTH(37), .SHIFT(16), .OUT_WIDTH(22)) u_round_y1 (
    .value     (product[multiplier_of(OP_Y1)]),
    .rounded   (y1_rounded),
    .saturated (y1_unused)
  );

  assign fresh[V_Y1] = y1_rounded[17:0];

  logic [5:0] mn_saturated;

  for (genvar n = 0; n < 6; n++) begin : g_mn
    logic flag;

    gae_round #(.IN_WIDTH(37), .SHIFT(16), .OUT_WIDTH(18)) u_round (
      .value     (product[multiplier_of(OP_MN0 + n)]),
      .rounded   (fresh[V_MN0 + n]),
      .saturated (flag)
    );

    logic flag_register;

    always_ff @(posedge clk)
      flag_register <= flag;

    assign mn_saturated[n] = flag_register;
  end

  // NORMAL: U = M r
  logic [2:0][36:0] u_early;
  logic [2:0][36:0] u_late;
  logic signed [6:0] u_shift;
  logic [2:0][18:0]  u_rounded;
  logic [2:0]        un_flag;
  logic              un_saturated;

  for (genvar i = 0; i < 3; i++) begin : g_u
    localparam int COPIES_UR = value_copies(N, V_UR0 + i);

    logic [COPIES_UR-1:0][36:0] ur_copy;

    gae_value_chain #(.WIDTH(37), .COPIES(COPIES_UR)) u_ur (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_normal[slot(ready(V_UR0 + i) - 1)]),
      .d       (product[multiplier_of(OP_UR0 + i)][36:0]),
      .q       (ur_copy)
    );

    assign u_early[i] = ur_copy[copy(V_UR0 + i, T_U)];
    assign u_late[i] = ur_copy[copy(V_UR0 + i, T_U + 1)];
  end

  gae_normalize #(.COUNT(3), .WIDTH(37)) u_normalize_u (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .exponent_enable (slot_normal[slot(T_U - 1)]),
    .shift_enable    (slot_normal[slot(T_U)]),
    .exponent_value  (u_early),
    .shift_value     (u_late),
    .shift           (u_shift),
    .rounded         (u_rounded)
  );

  for (genvar i = 0; i < 3; i++) begin : g_un
    assign un_flag[i] = u_rounded[i][18] != u_rounded[i][17];
    assign fresh[V_UN0 + i] = un_flag[i] ? (u_rounded[i][18] ? 18'h20000 : 18'h1FFFF) : u_rounded[i][17:0];
  end

  always_ff @(posedge clk)
    un_saturated <= |un_flag;

  logic [copies(V_EU)-1:0][7:0] eu_copy;

  gae_value_chain #(.WIDTH(8), .COPIES(copies(V_EU))) u_eu (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_normal[slot(T_U)]),
    .d       (8'($signed(e_copy[copy(V_E, T_U + 1)])) + 8'(u_shift)),
    .q       (eu_copy)
  );

  // NORMAL: B = M [q]x
  logic [8:0][35:0] b_early;
  logic [8:0][35:0] b_late;
  logic signed [6:0] b_shift;
  logic [8:0][18:0]  b_rounded;
  logic [8:0]        bn_flag;
  logic              bn_saturated;

  for (genvar n = 0; n < 9; n++) begin : g_b
    localparam int COPIES_BR = value_copies(N, V_BR00 + n);

    logic [COPIES_BR-1:0][35:0] br_copy;

    gae_value_chain #(.WIDTH(36), .COPIES(COPIES_BR)) u_br (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_normal[slot(ready(V_BR00 + n) - 1)]),
      .d       (product[multiplier_of(OP_BR00 + n)][35:0]),
      .q       (br_copy)
    );

    assign b_early[n] = br_copy[copy(V_BR00 + n, T_B)];
    assign b_late[n] = br_copy[copy(V_BR00 + n, T_B + 1)];
  end

  gae_normalize #(.COUNT(9), .WIDTH(36)) u_normalize_b (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .exponent_enable (slot_normal[slot(T_B - 1)]),
    .shift_enable    (slot_normal[slot(T_B)]),
    .exponent_value  (b_early),
    .shift_value     (b_late),
    .shift           (b_shift),
    .rounded         (b_rounded)
  );

  for (genvar n = 0; n < 9; n++) begin : g_bn
    assign bn_flag[n] = b_rounded[n][18] != b_rounded[n][17];
    assign fresh[V_BN00 + n] = bn_flag[n] ? (b_rounded[n][18] ? 18'h20000 : 18'h1FFFF) : b_rounded[n][17:0];
  end

  always_ff @(posedge clk)
    bn_saturated <= |bn_flag;

  logic [copies(V_EB)-1:0][7:0] eb_copy;

  gae_value_chain #(.WIDTH(8), .COPIES(copies(V_EB))) u_eb (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_normal[slot(T_B)]),
    .d       (8'($signed(e_copy[copy(V_E, T_B + 1)])) + 8'(b_shift)),
    .q       (eb_copy)
  );

  // NORMAL: TERMS FOR THE SUMS
  for (genvar n = 0; n < 6; n++) begin : g_qr
    localparam int COPIES_QR = value_copies(N, V_QR0 + n);

    logic [COPIES_QR-1:0][35:0] qr_copy;

    gae_value_chain #(.WIDTH(36), .COPIES(COPIES_QR)) u_qr (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_normal[slot(ready(V_QR0 + n) - 1)]),
      .d       (product[multiplier_of(OP_QR0 + n)][35:0]),
      .q       (qr_copy)
    );

    for (genvar c = 0; c < COPIES_QR; c++) begin : g_copy
      assign wide_source[wide_base_qr(N, n) + c] = 37'($signed(qr_copy[c]));
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_gr
    localparam int COPIES_GR = value_copies(N, V_GR0 + i);

    logic [COPIES_GR-1:0][35:0] gr_copy;

    gae_value_chain #(.WIDTH(36), .COPIES(COPIES_GR)) u_gr (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (slot_normal[slot(ready(V_GR0 + i) - 1)]),
      .d       (product[multiplier_of(OP_GR0 + i)][35:0]),
      .q       (gr_copy)
    );

    for (genvar c = 0; c < COPIES_GR; c++) begin : g_copy
      assign wide_source[wide_base_gr(N, i) + c] = 37'($signed(gr_copy[c]));
    end
  end

  logic [copies(V_DR)-1:0][36:0] dr_copy;

  gae_value_chain #(.WIDTH(37), .COPIES(copies(V_DR))) u_dr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (slot_normal[slot(ready(V_DR) - 1)]),
    .d       (product[multiplier_of(OP_DR)][36:0]),
    .q       (dr_copy)
  );

  assign wide_source[wide_base_dr(N) +: copies(V_DR)] = dr_copy;

  for (genvar c = 0; c < copies(V_E); c++) begin : g_e_source
    assign exponent_source[exponent_base(N, 0) + c] = 8'($signed(e_copy[c]));
  end
  assign exponent_source[exponent_base(N, 1) +: copies(V_EU)] = eu_copy;
  assign exponent_source[exponent_base(N, 2) +: copies(V_EB)] = eb_copy;

  // ALIGNMENT LANES
  logic [LANE_COUNT-1:0][47:0] aligned;
  logic [LANE_COUNT-1:0]       lane_saturated;
  logic [LANE_COUNT-1:0][63:0] lane_total;
  logic [SUMS-1:0][63:0]       sum;

  for (genvar j = 0; j < LANE_COUNT; j++) begin : g_lane
    gae_align_lane #(
      .MULTIPLIERS      (N),
      .INDEX            (j),
      .SOURCES          (SOURCE_COUNT),
      .WIDE_SOURCES     (WIDE_COUNT),
      .EXPONENT_SOURCES (EXPONENT_COUNT)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .source          (source),
      .wide_source     (wide_source),
      .exponent_source (exponent_source),
      .clear           (rst | sums_clear),
      .sum             (sum),
      .aligned         (aligned[j]),
      .saturated       (lane_saturated[j]),
      .total           (lane_total[j])
    );
  end

  // PAIR STATUS
  // The status of a pair moves one copy on at edge 1 + c II. Each flag register below
  // holds its pair's bit for one cycle after it loads, and is merged into the copy that
  // holds the pair at the next edge.
  localparam int EVENTS = 32;

  logic [EVENTS-1:0] event_flag;

  function automatic int event_time(int index);
    if (index < 3) return value_time(N, V_Q0 + index);
    if (index < 6) return value_time(N, V_R0 + index - 3);
    if (index < 15) return value_time(N, V_A00 + index - 6);
    if (index < 21) return value_time(N, V_CP0 + index - 15);
    if (index == 21) return value_time(N, V_SN0);
    if (index == 22) return value_time(N, V_CN0);
    if (index < 29) return value_time(N, V_MN0 + index - 23);
    if (index == 29) return value_time(N, V_UN0);
    if (index == 30) return value_time(N, V_BN00);
    return T_D + 1;
  endfunction

  // Events 0 to 22 are early saturations, 23 to 30 late ones, and 31 the definiteness test.
  assign event_flag = {npd, bn_saturated, un_saturated, mn_saturated, |cn_saturated, sn_saturated,
                       rotated_saturated, a_saturated, r_saturated, q_saturated};

  logic [STATUS-1:0]       valid;
  logic [STATUS-1:0]       discard;
  logic [STATUS-1:0]       not_definite;
  logic [STATUS-1:0]       early_saturated;
  logic [STATUS-1:0]       late_saturated;
  logic [STATUS-1:0][20:0] tag;
  logic [STATUS-1:0]       early_event;
  logic [STATUS-1:0]       late_event;
  logic [STATUS-1:0]       npd_event;

  always_comb begin
    early_event = '0;
    late_event = '0;
    npd_event = '0;
    for (int e = 0; e < 23; e++)
      early_event[event_time(e) / II] = early_event[event_time(e) / II]
                                        | (event_flag[e] & slot_status[slot(event_time(e))]);
    for (int e = 23; e < 31; e++)
      late_event[event_time(e) / II] = late_event[event_time(e) / II]
                                       | (event_flag[e] & slot_status[slot(event_time(e))]);
    npd_event[(T_D + 1) / II] = npd & slot_status[slot(T_D + 1)];
    for (int j = 0; j < LANE_COUNT; j++)
      for (int s = 0; s < II; s++)
        if (lane_copy(N, j, s) >= 0)
          late_event[lane_copy(N, j, s)] = late_event[lane_copy(N, j, s)]
                                           | (lane_saturated[j] & slot_status[slot(s + 3)]);
  end

  // One load flag per copy, a clone of slot 0, keeps each enable net small.
  logic [STATUS-1:0] status_load_clone;

  for (genvar c = 0; c < STATUS; c++) begin : g_status_load
    logic load_clone;

    (* keep *) always_ff @(posedge clk)
      load_clone <= rst ? 1'b1 : slot_status[II-1];

    assign status_load_clone[c] = load_clone;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < STATUS; c++) begin
      if (rst) begin
        valid[c] <= 1'b0;
        discard[c] <= 1'b0;
        not_definite[c] <= 1'b0;
        early_saturated[c] <= 1'b0;
        late_saturated[c] <= 1'b0;
      end else if (status_load_clone[c]) begin
        valid[c] <= (c == 0) ? pair_valid : valid[c-1];
        discard[c] <= (c == 0) ? pair_discard : discard[c-1];
        not_definite[c] <= ((c == 0) ? 1'b0 : not_definite[c-1]) | npd_event[c];
        early_saturated[c] <= ((c == 0) ? 1'b0 : early_saturated[c-1]) | early_event[c];
        late_saturated[c] <= ((c == 0) ? 1'b0 : late_saturated[c-1]) | late_event[c];
      end else begin
        not_definite[c] <= not_definite[c] | npd_event[c];
        early_saturated[c] <= early_saturated[c] | early_event[c];
        late_saturated[c] <= late_saturated[c] | late_event[c];
      end
      if (status_load_clone[c])
        tag[c] <= (c == 0) ? pair_tag : tag[c-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      inflight <= 1'b0;
    else
      inflight <= pair_valid || (|valid);
  end

  // SUMS
  // Each sum loads its lane's total at edge e + 5 for a term whose lane issue is at e.
  for (genvar k = 0; k < SUMS; k++) begin : g_sum
    localparam int LANE = term_lane(N, k);
    localparam int ISSUE = term_issue(N, k);
    localparam int C = (ISSUE + 3) / II;

    logic clk_sum;
    logic add;

    assign add = slot_sums[slot(ISSUE + 4)] && valid[C] && !discard[C] && !not_definite[C];

    gae_clock_gate u_gate (
      .clk         (clk),
      .enable      (add | sums_clear | rst),
      .test_enable (scan_en),
      .clk_gated   (clk_sum)
    );

    logic [63:0] value;

    always_ff @(posedge clk_sum)
      value <= lane_total[LANE];

    assign sum[k] = value;
    assign sums[64 * k +: 64] = value;
  end

  // RESIDUAL
  // The residual register loads at edge L - 1, so the port samples it at edge L.
  localparam int RESIDUAL_COPY = (L - 3) / II;
  localparam int D_LANE = term_lane(N, SUMS - 1);

  logic        residual_valid;
  logic [47:0] d_aligned;
  logic [39:0] d2;
  logic        clipped;
  logic [63:0] residual;

  assign d_aligned = aligned[D_LANE];
  assign clipped = !d_aligned[47] && (d_aligned[46:40] != '0);
  assign d2 = d_aligned[47] ? '0 : clipped ? {40{1'b1}} : d_aligned[39:0];

  always_comb begin
    residual = '0;
    residual[63:43] = tag[RESIDUAL_COPY];
    if (discard[RESIDUAL_COPY]) begin
      residual[42] = 1'b1;
    end else if (not_definite[RESIDUAL_COPY]) begin
      residual[40] = 1'b1;
      residual[41] = early_saturated[RESIDUAL_COPY];
    end else begin
      residual[41] = early_saturated[RESIDUAL_COPY] | late_saturated[RESIDUAL_COPY] | clipped;
      residual[39:0] = d2;
    end
  end

  assign residual_valid = valid[RESIDUAL_COPY] && slot_status[slot(L - 2)];

  // The residual port takes the reset with the ready ports, one edge ahead of the pipeline.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
    end else begin
      res_tvalid <= residual_valid;
      res_tdata <= residual_valid ? residual : '0;
    end
  end

endmodule

// Core side of the APB handshake, with the register file and the frame results.
module gae_regs #(
  parameter int MULTIPLIERS = 16
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // HANDSHAKE
  input  logic          request,          // APB domain
  input  logic [9:0]    request_address,  // APB domain, held while request is high
  input  logic [17:0]   request_wdata,    // APB domain, held while request is high
  input  logic          request_write,    // APB domain, held while request is high
  output logic          ack,
  output logic [31:0]   rdata,            // held while ack is high

  // CONTROL
  output logic          start_write,
  output logic          end_write,
  output logic          drain_write,
  output logic          done_clear,
  output logic          err_map_clear,
  output logic          err_length_clear,
  output logic          half,
  output logic          half_next,
  output logic [215:0]  shadow_pose,

  // STATUS
  input  logic          busy,
  input  logic          pending,
  input  logic          done,
  input  logic          map_held,
  input  logic          draining,
  input  logic          err_map,
  input  logic          err_length,

  // FRAME RESULTS
  input  logic          copy,
  input  logic [1791:0] sums,
  input  logic [16:0]   pair_count
);

  localparam int INTERVAL = gae_schedule_pkg::interval_cycles(MULTIPLIERS);
  localparam int LATENCY = gae_schedule_pkg::latency_cycles(MULTIPLIERS);
  localparam logic [31:0] ID = {8'h03, 8'(LATENCY), 8'(INTERVAL), 8'(MULTIPLIERS)};

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_POSE = 10'h010;     // R00 to R22, then TX, TY, TZ
  localparam logic [9:0] ADDRESS_RESULTS = 10'h040;  // SUM0 to SUM27, then PAIRS

  logic        request_seen;
  logic        armed;
  logic        take;
  logic        access;
  logic        finish;
  logic [9:0]  address;
  logic [17:0] wdata;
  logic        write;
  logic        ctrl_write;
  logic        status_write;
  logic [31:0] read_word;
  logic [17:0] pose [12];
  logic        results_valid;
  logic        results_clk;
  logic [1791:0] results;
  logic [16:0] result_pairs;
  logic [31:0] result_word [57];
  logic [56:0] result_select;         // one-hot, registered in the access cycle
  logic [31:0] result_data;

  // HANDSHAKE
  gae_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // After a reset the core waits to see the request low, so that a request straddling the reset is never taken twice.
  assign take = request_seen && armed && !access && !finish && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      access <= 1'b0;
      finish <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
      access <= take;
      finish <= access;
      ack <= finish || (ack && request_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      address <= request_address;
      wdata <= request_wdata;
      write <= request_write;
    end
  end

  // WRITE DECODE
  assign ctrl_write = access && write && address == ADDRESS_CTRL;
  assign status_write = access && write && address == ADDRESS_STATUS;

  assign start_write = ctrl_write && wdata[0];
  assign end_write = ctrl_write && wdata[1];
  assign drain_write = ctrl_write && wdata[2];
  assign half_next = ctrl_write ? wdata[8] : half;
  assign done_clear = status_write && wdata[2];
  assign err_map_clear = status_write && wdata[8];
  assign err_length_clear = status_write && wdata[9];

  // CONTROL AND SHADOW POSE
  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
    end else begin
      half <= half_next;
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_pose
    always_ff @(posedge clk) begin
      if (rst) begin
        pose[i] <= '0;
      end else if (access && write && address == ADDRESS_POSE + 10'(i)) begin
        pose[i] <= wdata[17:0];
      end
    end

    assign shadow_pose[18*i +: 18] = pose[i];
  end

  // FRAME RESULTS
  // The results have no reset and read as 0 until the first copy, which saves a reset gate on each of their bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      results_valid <= 1'b0;
    end else if (copy) begin
      results_valid <= 1'b1;
    end
  end

  gae_clock_gate u_results_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .clk_gated(results_clk)
  );

  always_ff @(posedge results_clk) begin
    results <= sums;
    result_pairs <= pair_count;
  end

  for (genvar k = 0; k < 56; k++) begin : g_result_word
    assign result_word[k] = results[32*k +: 32];
  end

  assign result_word[56] = 32'(result_pairs);

  // READ SELECT
  // A read takes two cycles. The access cycle registers a one-hot select of the result word, so that the
  // result multiplexer in the next cycle is an AND-OR behind short select nets rather than a tree behind the
  // address bits, which fan out to every result bit.
  for (genvar k = 0; k < 57; k++) begin : g_result_select
    always_ff @(posedge clk) begin
      if (access) begin
        result_select[k] <= address == ADDRESS_RESULTS + 10'(k);
      end
    end
  end

  always_comb begin
    result_data = '0;
    for (int k = 0; k < 57; k++) begin
      result_data = result_data | ({32{result_select[k]}} & result_word[k]);
    end
  end

  always_comb begin
    read_word = '0;
    if (address[9:6] == 4'd1 && results_valid) begin
      read_word = result_data;
    end else if (address[9:4] == 6'd1) begin
      if (address[3:0] < 4'd12) begin
        read_word = 32'(signed'(pose[address[3:0]]));
      end
    end else if (address == ADDRESS_ID) begin
      read_word = ID;
    end else if (address == ADDRESS_CTRL) begin
      read_word[8] = half;
    end else if (address == ADDRESS_STATUS) begin
      read_word[0] = busy;
      read_word[1] = pending;
      read_word[2] = done;
      read_word[3] = map_held;
      read_word[4] = draining;
      read_word[8] = err_map;
      read_word[9] = err_length;
    end
  end

  // The read data has no reset, so that a read carried out just before a core reset still returns its data.
  always_ff @(posedge clk) begin
    if (finish && !write) begin
      rdata <= read_word;
    end
  end

endmodule

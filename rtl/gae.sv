// Gormanite-GAE generalized-ICP correspondence engine.
module gae #(
  parameter int MULTIPLIERS = 14
) (
  input  logic         clk,
  input  logic         rst_n,

  // PAIR STREAM
  input  logic         pair_tvalid,
  output logic         pair_tready,
  input  logic [191:0] pair_tdata,
  input  logic         pair_tlast,

  // RESIDUAL STREAM
  output logic         res_tvalid,
  output logic [63:0]  res_tdata,

  // MAP STREAM
  input  logic         map_tvalid,
  output logic         map_tready,
  input  logic [63:0]  map_tdata,
  input  logic         map_tlast,

  // APB3
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic          core_running;
  logic          core_reset;
  logic          core_port_reset;
  logic          apb_reset;

  logic          request;
  logic [9:0]    request_address;
  logic [17:0]   request_wdata;
  logic          request_write;
  logic          core_ack;
  logic [31:0]   core_rdata;

  logic          start_write;
  logic          end_write;
  logic          drain_write;
  logic          done_clear;
  logic          err_map_clear;
  logic          err_length_clear;
  logic          half;
  logic          half_next;
  logic [215:0]  shadow_pose;

  logic          busy;
  logic          pending;
  logic          done;
  logic          map_held;
  logic          draining;
  logic          err_map;
  logic          err_length;

  logic          frame_start;
  logic          copy;
  logic [16:0]   pair_count;
  logic          active_half;
  logic          lock_next;
  logic          lock_half_next;

  logic          slot_next;
  logic          inflight;
  logic [1791:0] sums;
  logic          pair_valid;
  logic          pair_discard;
  logic          pair_last;
  logic [161:0]  pair_record;
  logic [8:0]    pair_index;
  logic [20:0]   pair_tag;
  logic [161:0]  map_record;

  logic          write_enable;
  logic [9:0]    write_address;
  logic [161:0]  write_record;

  // The flow replaces this tie when it stitches the chains.
  assign scan_out = '0;

  // RESETS
  // The core's logic takes the reset one edge after the stream port flops, so that no pair and no map beat is
  // accepted at the edge at which the logic behind the port is reset.
  gae_reset_sync #(
    .LATE_STAGE(1'b1)
  ) u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .synced_n(core_running),
    .port_reset(core_port_reset),
    .reset(core_reset)
  );

  gae_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .reset_n(apb_presetn),
    .scan_mode(scan_mode),
    .synced_n(),
    .port_reset(),
    .reset(apb_reset)
  );

  // APB SLAVE
  gae_apb u_apb (
    .clk(apb_pclk),
    .rst(apb_reset),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_running(core_running)
  );

  // REGISTER FILE
  gae_regs #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_regs (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .ack(core_ack),
    .rdata(core_rdata),
    .start_write(start_write),
    .end_write(end_write),
    .drain_write(drain_write),
    .done_clear(done_clear),
    .err_map_clear(err_map_clear),
    .err_length_clear(err_length_clear),
    .half(half),
    .half_next(half_next),
    .shadow_pose(shadow_pose),
    .busy(busy),
    .pending(pending),
    .done(done),
    .map_held(map_held),
    .draining(draining),
    .err_map(err_map),
    .err_length(err_length),
    .copy(copy),
    .sums(sums),
    .pair_count(pair_count)
  );

  // FRAME CONTROL
  gae_frame u_frame (
    .clk(clk),
    .rst(core_reset),
    .port_rst(core_port_reset),
    .start_write(start_write),
    .end_write(end_write),
    .drain_write(drain_write),
    .done_clear(done_clear),
    .err_length_clear(err_length_clear),
    .half(half),
    .half_next(half_next),
    .pair_tready(pair_tready),
    .pair_valid(pair_valid),
    .pair_discard(pair_discard),
    .pair_last(pair_last),
    .slot_next(slot_next),
    .inflight(inflight),
    .frame_start(frame_start),
    .copy(copy),
    .pair_count(pair_count),
    .active_half(active_half),
    .lock_next(lock_next),
    .lock_half_next(lock_half_next),
    .busy(busy),
    .pending(pending),
    .done(done),
    .draining(draining),
    .err_length(err_length)
  );

  gae_pair_input u_pair_input (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .pair_tvalid(pair_tvalid),
    .pair_tdata(pair_tdata),
    .pair_tlast(pair_tlast),
    .pair_tready(pair_tready),
    .draining(draining),
    .pair_valid(pair_valid),
    .pair_discard(pair_discard),
    .pair_last(pair_last),
    .pair_record(pair_record),
    .pair_index(pair_index),
    .pair_tag(pair_tag)
  );

  // MAP STORE
  gae_map_loader u_map_loader (
    .clk(clk),
    .rst(core_reset),
    .port_rst(core_port_reset),
    .scan_en(scan_en),
    .map_tvalid(map_tvalid),
    .map_tdata(map_tdata),
    .map_tlast(map_tlast),
    .map_tready(map_tready),
    .lock_next(lock_next),
    .lock_half_next(lock_half_next),
    .map_held(map_held),
    .err_map_clear(err_map_clear),
    .err_map(err_map),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_record(write_record)
  );

  gae_map_store u_map_store (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_record(write_record),
    .read_enable(pair_valid),
    .read_half(active_half),
    .read_index(pair_index),
    .map_record(map_record)
  );

  // DATAPATH
  gae_datapath #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_datapath (
    .clk(clk),
    .rst(core_reset),
    .port_rst(core_port_reset),
    .scan_en(scan_en),
    .slot_next(slot_next),
    .pair_valid(pair_valid),
    .pair_discard(pair_discard),
    .pair_record(pair_record),
    .pair_tag(pair_tag),
    .map_record(map_record),
    .pose_load(frame_start),
    .shadow_pose(shadow_pose),
    .sums_clear(frame_start),
    .sums(sums),
    .inflight(inflight),
    .res_tvalid(res_tvalid),
    .res_tdata(res_tdata)
  );

endmodule

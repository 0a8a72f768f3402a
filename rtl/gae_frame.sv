// Frame and drain controller, with pair_tready and the half lock.
module gae_frame (
  input  logic        clk,
  input  logic        rst,

  // REGISTER WRITES
  input  logic        start_write,
  input  logic        end_write,
  input  logic        drain_write,
  input  logic        done_clear,
  input  logic        err_length_clear,
  input  logic        half,
  input  logic        half_next,

  // PAIR STREAM
  output logic        pair_tready,
  input  logic        pair_valid,       // flop: a pair was accepted at the last edge
  input  logic        pair_discard,     // flop: with pair_valid, the pair was taken by a drain
  input  logic        pair_last,        // flop: with pair_valid, the pair carried pair_tlast

  // DATAPATH
  input  logic        slot_next,
  input  logic        inflight,
  output logic        frame_start,      // flop: copies the pose and clears the sums in this cycle
  output logic        copy,             // load the frame results at the next edge
  output logic [16:0] pair_count,
  output logic        active_half,

  // HALF LOCK
  output logic        lock_next,
  output logic        lock_half_next,

  // STATUS
  output logic        busy,
  output logic        pending,
  output logic        done,
  output logic        draining,
  output logic        err_length
);

  localparam logic [16:0] LAST_PAIR = 17'd65535;

  logic frame_open;
  logic frame_closed;
  logic sums_waiting;
  logic running;
  logic frame_pair;
  logic length_limit;
  logic close;
  logic pipeline_empty;
  logic sums_final;
  logic idle;
  logic frame_start_next;
  logic frame_open_next;
  logic frame_closed_next;
  logic draining_next;
  logic active_half_next;

  // ACCEPTED PAIR
  // A pair is seen here in the cycle after its acceptance. The next issue cycle is at least II - 1 cycles away,
  // so a close decided one cycle late still keeps pair_tready low after the closing pair. frame_pair does not
  // look at the open state, so a pair accepted in the cycle of an END write is still counted after the close.
  assign frame_pair = pair_valid && !pair_discard;
  assign length_limit = pair_count == LAST_PAIR;

  // FRAME STATE
  // pair_valid covers the cycle before inflight can rise for a pair accepted at the last edge.
  assign running = frame_start || frame_open;
  assign close = (running && end_write) || (frame_pair && (pair_last || length_limit));
  assign pipeline_empty = !pair_valid && !inflight;
  assign sums_final = (frame_closed && pipeline_empty) || sums_waiting;
  assign copy = sums_final && !done;
  assign idle = !running && !frame_closed && !sums_waiting && !draining && pipeline_empty;

  assign frame_start_next = pending && idle && !drain_write;
  assign frame_open_next = running && !close;
  assign frame_closed_next = (frame_closed && !pipeline_empty) || close;

  // A drain written during the tail of a frame waits for the tail to leave the pipeline before it takes pairs.
  assign draining_next = draining ? !(pair_discard && pair_last) : drain_write && !running;
  assign active_half_next = frame_start ? half : active_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      frame_open <= 1'b0;
      frame_closed <= 1'b0;
      sums_waiting <= 1'b0;
      draining <= 1'b0;
      pending <= 1'b0;
      done <= 1'b0;
      err_length <= 1'b0;
      active_half <= 1'b0;
      pair_count <= '0;
      pair_tready <= 1'b0;
    end else begin
      frame_start <= frame_start_next;
      frame_open <= frame_open_next;
      frame_closed <= frame_closed_next;
      sums_waiting <= sums_final && done;
      draining <= draining_next;
      pending <= pending ? !frame_start : start_write;
      done <= copy || (done && !done_clear);
      err_length <= (frame_pair && length_limit && !pair_last) || (err_length && !err_length_clear);
      active_half <= active_half_next;
      if (frame_start) begin
        pair_count <= '0;
      end else if (frame_pair) begin
        pair_count <= pair_count + 17'd1;
      end
      pair_tready <= slot_next && (frame_open_next || (draining_next && !frame_closed_next));
    end
  end

  assign busy = frame_open || frame_closed || sums_waiting;

  // HALF LOCK
  // The lock runs from the start cycle to the map read of the last accepted pair, in the cycle after acceptance.
  // An END write in an issue cycle closes the frame before a pair accepted there is seen, so the lock also
  // covers the cycle after every issue cycle, whether or not a pair was accepted.
  assign lock_next = frame_start_next || frame_open_next || draining_next || pair_tready;
  assign lock_half_next = frame_start_next ? half_next : active_half_next;

endmodule

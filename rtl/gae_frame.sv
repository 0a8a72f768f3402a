// Frame and drain controller, with pair_tready and the half lock.
module gae_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,         // one edge ahead of rst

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
  logic tail;
  logic unknown;
  logic drain_allowed;
  logic drain_ends;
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

  // A pending START waits while pairs of the last frame remain at the source, until a drain has taken them.
  assign frame_start_next = pending && idle && !drain_write && !tail;
  assign frame_open_next = running && !close;
  assign frame_closed_next = (frame_closed && !pipeline_empty) || close;

  // SOURCE STATE
  // tail: the last frame closed before its pair_tlast, by END after a pair or by the length limit, so the source
  // still holds its pairs up to pair_tlast. unknown: since the core reset or the last frame start, no frame has
  // counted a pair and no drain has ended, so the engine cannot tell what the source holds. Both are final once
  // the last frame's pairs have left the pipeline (frame_closed low), since every counted pair is seen by then.
  assign drain_ends = pair_discard && pair_last;
  assign drain_allowed = tail || unknown;

  // A drain is written while no frame runs, or with the END that closes the frame. It waits for the frame's pairs
  // to leave the pipeline, then takes pairs up to pair_tlast if the source may still hold pairs of the last frame,
  // and otherwise ends without taking any.
  assign draining_next = (draining ? !drain_ends : drain_write && (!running || end_write))
                      && (frame_closed_next || drain_allowed);
  assign active_half_next = frame_start ? half : active_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      frame_open <= 1'b0;
      frame_closed <= 1'b0;
      sums_waiting <= 1'b0;
      draining <= 1'b0;
      tail <= 1'b0;
      unknown <= 1'b1;
      pending <= 1'b0;
      done <= 1'b0;
      err_length <= 1'b0;
      active_half <= 1'b0;
      pair_count <= '0;
    end else begin
      frame_start <= frame_start_next;
      frame_open <= frame_open_next;
      frame_closed <= frame_closed_next;
      sums_waiting <= sums_final && done;
      draining <= draining_next;
      if (frame_start) begin
        tail <= 1'b0;
        unknown <= 1'b1;
      end else if (frame_pair) begin
        tail <= !pair_last;
        unknown <= 1'b0;
      end else if (drain_ends) begin
        tail <= 1'b0;
        unknown <= 1'b0;
      end
      pending <= pending ? !frame_start : start_write;
      done <= copy || (done && !done_clear);
      err_length <= (frame_pair && length_limit && !pair_last) || (err_length && !err_length_clear);
      active_half <= active_half_next;
      if (frame_start) begin
        pair_count <= '0;
      end else if (frame_pair) begin
        pair_count <= pair_count + 17'd1;
      end
    end
  end

  // pair_tready takes the reset one edge ahead of the controller, so that it is low at the edge at which the
  // controller and the pipeline are reset, and a pair is accepted only while they are out of reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      pair_tready <= 1'b0;
    end else begin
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

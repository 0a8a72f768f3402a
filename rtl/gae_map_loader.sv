// Map stream loader that assembles three beats into a record write.
module gae_map_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,        // one edge ahead of rst
  input  logic         scan_en,

  // MAP STREAM
  input  logic         map_tvalid,
  input  logic [63:0]  map_tdata,
  input  logic         map_tlast,
  output logic         map_tready,

  // HALF LOCK
  input  logic         lock_next,
  input  logic         lock_half_next,
  output logic         map_held,

  // ERRORS
  input  logic         err_map_clear,
  output logic         err_map,

  // RECORD WRITE
  output logic         write_enable,    // the cycle after beat 2 was accepted
  output logic [9:0]   write_address,   // {half, bank, word}
  output logic [161:0] write_record
);

  logic [2:0]  beat;                   // one-hot, beat 0 while dropping
  logic        dropping;
  logic        map_accept;
  logic        beat_error;
  logic [2:0]  beat_next;
  logic        dropping_next;
  (* keep *)
  logic        lock_match;
  logic        hold_next;
  logic [2:0]  beat_clk;
  logic [53:0] beat0_bits;
  logic [63:0] beat1_bits;
  logic [43:0] beat2_bits;

  assign map_accept = map_tvalid && map_tready;

  // BEAT SEQUENCE
  // map_tlast on beat 0 or 1 restarts at beat 0, and a beat 2 without it drops every beat up to the next map_tlast.
  assign beat_error = !dropping && (beat[2] ? !map_tlast : map_tlast);

  always_comb begin
    beat_next = beat;
    dropping_next = dropping;
    if (map_accept) begin
      beat_next[0] = dropping || map_tlast || beat[2];
      beat_next[1] = !dropping && !map_tlast && beat[0];
      beat_next[2] = !map_tlast && beat[1];
      dropping_next = !map_tlast && (dropping || beat[2]);
    end
  end

  // map_tready is a flop, so the hold is decided on the next beat and on the lock of the next cycle. The keep on
  // lock_match stops synthesis from moving the deep lock logic in behind map_tlast, which arrives late.
  assign lock_match = lock_next && lock_half_next == write_address[9];
  assign hold_next = lock_match && beat_next[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 3'b001;
      dropping <= 1'b0;
      map_held <= 1'b0;
      err_map <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      beat <= beat_next;
      dropping <= dropping_next;
      map_held <= hold_next;
      err_map <= (map_accept && beat_error) || (err_map && !err_map_clear);
      write_enable <= map_accept && beat[2] && map_tlast;
    end
  end

  // map_tready takes the reset one edge ahead of the loader, so that it is low at the edge at which the beat state,
  // the record write and ERR_MAP are reset, and a beat is accepted only while the loader is out of reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      map_tready <= 1'b0;
    end else begin
      map_tready <= !hold_next;
    end
  end

  // BEAT REGISTERS
  for (genvar i = 0; i < 3; i++) begin : g_beat_gate
    gae_clock_gate u_beat_gate (
      .clk(clk),
      .enable(map_accept && !dropping && beat[i]),
      .test_enable(scan_en),
      .clk_gated(beat_clk[i])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    write_address <= map_tdata[9:0];
    beat0_bits <= map_tdata[63:10];
  end

  always_ff @(posedge beat_clk[1]) begin
    beat1_bits <= map_tdata;
  end

  always_ff @(posedge beat_clk[2]) begin
    beat2_bits <= map_tdata[43:0];
  end

  assign write_record = {beat2_bits, beat1_bits, beat0_bits};

endmodule

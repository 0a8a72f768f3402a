`timescale 1ns/1ps

module gae_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_POSE   = 12'h040;
  localparam logic [11:0] ADDR_SUM    = 12'h100;
  localparam logic [11:0] ADDR_PAIRS  = 12'h1E0;

  localparam logic [7:0] ID_REVISION = 8'h03;
  localparam int REFUSED_CYCLES = 4;             // setup and three access cycles

  localparam logic [31:0] CTRL_START = 32'h001;
  localparam logic [31:0] CTRL_END   = 32'h002;
  localparam logic [31:0] CTRL_DRAIN = 32'h004;

  localparam int BUSY       = 0;
  localparam int PENDING    = 1;
  localparam int DONE       = 2;
  localparam int MAP_HELD   = 3;
  localparam int DRAINING   = 4;
  localparam int ERR_MAP    = 8;
  localparam int ERR_LENGTH = 9;

  localparam int FRAME_LIMIT = 65536;
  localparam int LATENCY_LIMIT = 128;

  // CASE STORAGE
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_LINES   = 16384;

  // RUN SETTINGS
  string test = "";
  string case_set = "";
  real   clk_period = 0.0;
  real   apb_period = 10.0;
  real   min_reset_ns = 40.0;
  int    seed = 1;
  int unsigned random_state = 32'h1234_5678;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pair_tvalid = 1'b0;
  logic         pair_tready;
  logic [191:0] pair_tdata = '0;
  logic         pair_tlast = 1'b0;
  logic         res_tvalid;
  logic [63:0]  res_tdata;
  logic         map_tvalid = 1'b0;
  logic         map_tready;
  logic [63:0]  map_tdata = '0;
  logic         map_tlast = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  gae dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pair_tvalid (pair_tvalid),
    .pair_tready (pair_tready),
    .pair_tdata  (pair_tdata),
    .pair_tlast  (pair_tlast),
    .res_tvalid  (res_tvalid),
    .res_tdata   (res_tdata),
    .map_tvalid  (map_tvalid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VERDICT
  longint checks = 0;
  int     errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
    if (errors == 40)
      $display("further errors are counted but not printed");
  endfunction

  function automatic void expect_word(logic [63:0] seen, logic [63:0] expected, string what);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endfunction

  function automatic void expect_true(bit condition, string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edges);
    $display("checks %0d, errors %0d, run %s, %0.1f ns", checks, errors, test, $realtime);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    $finish;
    // the simulator completes the time step after $finish, so the caller must not go on
    forever
      #(1000.0);
  endtask

  // RANDOM NUMBERS
  // A private generator keeps a run repeatable from its seed alone.
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  // CASES
  logic [171:0] map_line   [MAX_RECORDS];
  logic [299:0] frame_line [MAX_FRAMES];
  logic [191:0] pair_line  [MAX_LINES];
  logic [63:0]  res_line   [MAX_LINES];
  logic [63:0]  sums_line  [MAX_FRAMES * 29];
  logic [31:0]  case_count [2];
  int           map_records = 0;
  int           frame_count = 0;
  int           pair_lines = 0;
  int           map_index [1024];

  function automatic logic [215:0] frame_pose(int f);
    return frame_line[f][215:0];
  endfunction

  function automatic bit frame_half(int f);
    return frame_line[f][216];
  endfunction

  function automatic int frame_first(int f);
    return int'(frame_line[f][247:224]);
  endfunction

  function automatic int frame_distinct(int f);
    return int'(frame_line[f][271:248]);
  endfunction

  function automatic int frame_pairs(int f);
    return int'(frame_line[f][295:272]);
  endfunction

  function automatic bit frame_tlast(int f);
    return frame_line[f][296];
  endfunction

  function automatic int pair_line_of(int f, int k);
    return frame_first(f) + (k % frame_distinct(f));
  endfunction

  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(text, file) != 0)
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    $fclose(file);
    return lines;
  endfunction

  task automatic load_cases(string name);
    string base;
    int    lines;
    int    needed;
    int    errors_before;
    base = {"tests/cases/", name};
    case_set = name;
    errors_before = errors;
    map_records = 0;
    frame_count = 0;
    pair_lines = 0;

    if (count_lines({base, ".count.hex"}) != 2) begin
      fail($sformatf("case set %s: %s.count.hex is missing or is not two lines", name, base));
      finish_run();
    end
    $readmemh({base, ".count.hex"}, case_count);
    map_records = int'(case_count[0]);
    frame_count = int'(case_count[1]);
    if (map_records > MAX_RECORDS || frame_count > MAX_FRAMES || frame_count == 0 || map_records == 0) begin
      fail($sformatf("case set %s: %0d records and %0d frames do not fit the bench", name, map_records, frame_count));
      finish_run();
    end

    lines = count_lines({base, ".map.hex"});
    expect_true(lines == map_records, $sformatf("%s.map.hex holds %0d records, count says %0d", name, lines, map_records));
    lines = count_lines({base, ".frames.hex"});
    expect_true(lines == frame_count, $sformatf("%s.frames.hex holds %0d frames, count says %0d", name, lines, frame_count));
    if (errors != errors_before)
      finish_run();
    if (map_records > 0)
      $readmemh({base, ".map.hex"}, map_line, 0, map_records - 1);
    $readmemh({base, ".frames.hex"}, frame_line, 0, frame_count - 1);

    needed = 0;
    for (int f = 0; f < frame_count; f++) begin
      expect_true(frame_distinct(f) > 0, $sformatf("%s frame %0d has no distinct pairs", name, f));
      if (frame_first(f) + frame_distinct(f) > needed)
        needed = frame_first(f) + frame_distinct(f);
    end
    pair_lines = count_lines({base, ".pairs.hex"});
    expect_true(pair_lines >= needed && pair_lines <= MAX_LINES,
                $sformatf("%s.pairs.hex holds %0d lines, the frames need %0d", name, pair_lines, needed));
    lines = count_lines({base, ".res.hex"});
    expect_true(lines == pair_lines, $sformatf("%s.res.hex holds %0d lines, pairs hold %0d", name, lines, pair_lines));
    lines = count_lines({base, ".sums.hex"});
    expect_true(lines == 29 * frame_count, $sformatf("%s.sums.hex holds %0d lines, %0d frames need %0d",
                                                      name, lines, frame_count, 29 * frame_count));
    if (errors != errors_before)
      finish_run();
    $readmemh({base, ".pairs.hex"}, pair_line, 0, pair_lines - 1);
    $readmemh({base, ".res.hex"}, res_line, 0, pair_lines - 1);
    $readmemh({base, ".sums.hex"}, sums_line, 0, 29 * frame_count - 1);

    for (int a = 0; a < 1024; a++)
      map_index[a] = -1;
    for (int r = 0; r < map_records; r++)
      map_index[int'(map_line[r][171:162])] = r;
    $display("case set %s: %0d records, %0d frames, %0d pair lines", name, map_records, frame_count, pair_lines);
  endtask

  // CLOCKS
  longint core_edges = 0;
  longint apb_edges = 0;
  realtime core_rise_time = 0.0;
  realtime apb_rise_time = 0.0;

  task automatic run_core_clock();
    realtime high;
    high = real'($rtoi(clk_period * 500.0)) / 1000.0;
    #(real'(random_below(1000)) * clk_period / 1000.0);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  endtask

  task automatic run_apb_clock();
    #(real'(random_below(10000)) * apb_period / 10000.0);
    forever begin
      apb_pclk = 1'b1;
      #(apb_period / 2.0);
      apb_pclk = 1'b0;
      #(apb_period / 2.0);
    end
  endtask

  always @(posedge clk) begin
    core_edges++;
    core_rise_time = $realtime;
  end

  always @(posedge apb_pclk) begin
    apb_edges++;
    apb_rise_time = $realtime;
  end

  // Resets move only well clear of either rising edge, so that a run never depends on a race in the simulator.
  task automatic wait_clear_of_edges();
    for (int tries = 0; tries < 100; tries++) begin
      if ($realtime - core_rise_time > 0.03 && core_rise_time + clk_period - $realtime > 0.03 &&
          $realtime - apb_rise_time > 0.03 && apb_rise_time + apb_period - $realtime > 0.03)
        return;
      #0.05;
    end
  endtask

  // ID FIELDS
  logic [31:0] id_word = '0;
  int multipliers = 0;
  int interval = 0;
  int latency = 0;

  // RESET TRACKING
  longint core_fall_edge = 0;
  longint core_release_edge = 0;
  realtime core_release_time = 0.0;
  realtime core_fall_time = 0.0;
  bit     monitor_on = 1'b0;
  bit     core_released_once = 1'b0;
  bit     map_model_reset_due = 1'b0;

  always @(negedge rst_n) begin
    core_fall_edge = core_edges;
    core_fall_time = $realtime;
    map_model_reset_due = 1'b1;
  end

  always @(posedge rst_n) begin
    core_release_edge = core_edges;
    core_release_time = $realtime;
  end

  // PAIR SOURCE
  typedef struct packed {
    int frame;
    int k_from;
    int k_to;
    int line_first;
    int line_count;
    bit tlast_at_end;
    bit discard;
  } segment_t;

  segment_t segments [$];
  bit       pair_presenting = 1'b0;
  bit       pair_hold = 1'b0;
  int       pair_gap_percent = 0;
  int       presented_line = 0;

  // RESIDUAL EXPECTATIONS
  longint      expect_edge [$];
  logic [63:0] expect_word_q [$];
  int          residuals_seen = 0;

  // FRAME BOOKKEEPING
  longint frame_first_edge [MAX_FRAMES];
  longint frame_last_edge  [MAX_FRAMES];
  int     frame_accepts    [MAX_FRAMES];
  int     frame_max_gap    [MAX_FRAMES];
  int     frame_min_gap    [MAX_FRAMES];
  longint frame_close_edge [MAX_FRAMES];
  int     drain_accepts = 0;

  // ENGINE VIEW
  bit     engine_open = 1'b0;
  bit     run_is_frame = 1'b0;
  int     run_accepts = 0;
  int     runs_pending = 0;
  bit     start_blocked = 1'b0;
  bit     end_requested = 1'b0;
  longint issue_edge_due = 0;
  longint last_ready_edge = 0;
  bit     ready_grid_known = 1'b0;
  int     run_halves [$];
  int     lock_count [2];
  longint lock_release_edge [$];
  int     lock_release_half [$];
  longint last_close_edge = 0;
  longint frame_tail_edge = 0;    // residual edge of the last frame pair accepted

  // MAP SOURCE
  logic [64:0] map_beats [$];
  bit          map_presenting = 1'b0;
  bit          map_hold = 1'b0;
  int          map_gap_percent = 0;
  longint      map_accepts = 0;
  longint      held_since_edge = 0;
  longint      last_write_edge = 0;
  int          last_write_half = 0;

  // LOADER MODEL
  int model_beat = 0;
  bit model_dropping = 1'b0;
  bit model_half = 1'b0;
  bit model_error = 1'b0;

  function automatic void loader_model_reset();
    model_beat = 0;
    model_dropping = 1'b0;
    model_error = 1'b0;
  endfunction

  function automatic void loader_model_accept(logic [63:0] data, bit last, longint edge_number);
    if (model_dropping) begin
      if (last)
        model_dropping = 1'b0;
      return;
    end
    case (model_beat)
      0: begin
        model_half = data[9];
        if (last)
          model_error = 1'b1;
        else
          model_beat = 1;
      end
      1: begin
        if (last) begin
          model_error = 1'b1;
          model_beat = 0;
        end else
          model_beat = 2;
      end
      default: begin
        model_beat = 0;
        if (!last) begin
          model_error = 1'b1;
          model_dropping = 1'b1;
        end else begin
          last_write_edge = edge_number;
          last_write_half = model_half;
          if (engine_open && run_is_frame && run_halves.size() > 0 && run_halves[0][model_half])
            fail($sformatf("a record was written into half %0d while a frame reads it", model_half));
        end
      end
    endcase
  endfunction

  // CORE CYCLE
  // Everything on the clk side runs at the falling edge: outputs are read as the next rising edge will sample
  // them, and inputs are set for that edge.
  function automatic void close_run(longint edge_number);
    int half_mask;
    engine_open = 1'b0;
    end_requested = 1'b0;
    issue_edge_due = 0;
    last_close_edge = edge_number;
    if (run_halves.size() > 0) begin
      half_mask = run_halves.pop_front();
      lock_release_edge.push_back(edge_number + latency);
      lock_release_half.push_back(half_mask);
    end
  endfunction

  function automatic void reset_engine_view();
    engine_open = 1'b0;
    runs_pending = 0;
    end_requested = 1'b0;
    start_blocked = 1'b0;
    issue_edge_due = 0;
    ready_grid_known = 1'b0;
    run_halves.delete();
    lock_release_edge.delete();
    lock_release_half.delete();
    lock_count[0] = 0;
    lock_count[1] = 0;
    frame_tail_edge = 0;
  endfunction

  function automatic void core_cycle();
    longint   next;
    longint   since_fall;
    longint   since_release;
    bit       reset_window;
    bit       reset_held;
    bit       releasing;
    bit       accepted;
    bit       closing;
    bit       hold_allowed;
    segment_t head;
    int       line;
    int       frame;
    logic [63:0] expected;

    next = core_edges + 1;
    since_fall = next - core_fall_edge;
    since_release = next - core_release_edge;
    reset_window = !rst_n && since_fall <= 3;
    reset_held = !rst_n && since_fall >= 4;
    releasing = rst_n && core_released_once && since_release <= 3;

    // lock releases
    while (lock_release_edge.size() > 0 && lock_release_edge[0] <= next) begin
      for (int h = 0; h < 2; h++)
        if (lock_release_half[0][h] && lock_count[h] > 0)
          lock_count[h]--;
      void'(lock_release_edge.pop_front());
      void'(lock_release_half.pop_front());
    end

    // pair source
    if (!pair_presenting && segments.size() > 0 && !pair_hold && random_below(100) >= pair_gap_percent) begin
      head = segments[0];
      line = head.line_first + head.k_from % head.line_count;
      pair_tdata = pair_line[line];
      pair_tlast = head.tlast_at_end && head.k_from == head.k_to - 1;
      presented_line = line;
      pair_presenting = 1'b1;
    end
    pair_tvalid = pair_presenting;
    accepted = pair_presenting && pair_tready;

    // map source
    if (!map_presenting && map_beats.size() > 0 && !map_hold && random_below(100) >= map_gap_percent) begin
      map_tdata = map_beats[0][63:0];
      map_tlast = map_beats[0][64];
      void'(map_beats.pop_front());
      map_presenting = 1'b1;
    end
    map_tvalid = map_presenting;

    if (!monitor_on) begin
      if (accepted)
        pair_presenting = 1'b0;
      if (map_presenting && map_tready)
        map_presenting = 1'b0;
      return;
    end

    // reset effect
    if (map_model_reset_due && (!map_tready || reset_held)) begin
      loader_model_reset();
      map_model_reset_due = 1'b0;
    end
    if (reset_held) begin
      checks++;
      if (pair_tready || map_tready || res_tvalid)
        fail($sformatf("core in reset for %0d edges: pair_tready %b, map_tready %b, res_tvalid %b",
                       since_fall, pair_tready, map_tready, res_tvalid));
      expect_edge.delete();
      expect_word_q.delete();
      reset_engine_view();
    end
    // The first beat may be taken at the third or the fourth rising edge after rst_n rises.
    if (releasing && since_release <= 2) begin
      checks++;
      if (pair_tready || map_tready || res_tvalid)
        fail($sformatf("edge %0d after the core reset ends: pair_tready %b, map_tready %b, res_tvalid %b",
                       since_release, pair_tready, map_tready, res_tvalid));
    end
    if (rst_n && core_released_once && since_release == 4) begin
      checks++;
      if (!map_tready)
        fail("map_tready is low 4 cycles after the core reset ends");
    end

    // residual
    checks++;
    if (res_tvalid) begin
      if (expect_edge.size() > 0 && expect_edge[0] == next) begin
        if (res_tdata !== expect_word_q[0])
          fail($sformatf("residual at edge %0d: expected %h, seen %h", next, expect_word_q[0], res_tdata));
        void'(expect_edge.pop_front());
        void'(expect_word_q.pop_front());
        residuals_seen++;
      end else if (expect_edge.size() > 0)
        fail($sformatf("residual %h at edge %0d, the next is due at edge %0d", res_tdata, next, expect_edge[0]));
      else
        fail($sformatf("residual %h at edge %0d with no pair in flight", res_tdata, next));
    end else begin
      if (res_tdata != 64'd0)
        fail($sformatf("res_tdata is %h while res_tvalid is low", res_tdata));
      if (expect_edge.size() > 0 && expect_edge[0] == next) begin
        if (reset_held) begin
          expect_edge.delete();
          expect_word_q.delete();
        end else begin
          fail($sformatf("no residual at edge %0d, expected %h", next, expect_word_q[0]));
          void'(expect_edge.pop_front());
          void'(expect_word_q.pop_front());
        end
      end
    end

    // issue grid
    closing = 1'b0;
    if (pair_tready && !reset_held) begin
      checks++;
      if (ready_grid_known && (next - last_ready_edge) % interval != 0)
        fail($sformatf("pair_tready at edge %0d, %0d edges after the last, not a multiple of II = %0d",
                       next, next - last_ready_edge, interval));
      last_ready_edge = next;
      ready_grid_known = 1'b1;
      if (!engine_open && !reset_window) begin
        if (runs_pending <= 0 || start_blocked)
          fail($sformatf("pair_tready high at edge %0d with no frame or drain to run%s", next,
                         start_blocked ? " (sums wait for DONE to clear)" : ""));
        else
          runs_pending--;
        if (next <= frame_tail_edge)
          fail($sformatf("pair_tready high at edge %0d before the frame before has ended (its last residual is due at edge %0d)",
                         next, frame_tail_edge));
        engine_open = 1'b1;
        run_accepts = 0;
        run_is_frame = 1'b1;
      end
      issue_edge_due = next + interval;
    end else if (engine_open && issue_edge_due == next && !reset_window && !reset_held) begin
      if (end_requested) begin
        end_requested = 1'b0;
        close_run(next);
      end else begin
        checks++;
        fail($sformatf("pair_tready low at edge %0d, an issue cycle of a running frame or drain", next));
        issue_edge_due = next + interval;
      end
    end

    // pair acceptance
    if (accepted) begin
      head = segments[0];
      line = presented_line;
      frame = head.frame;
      if (head.discard)
        expected = {pair_line[line][191:171], 3'b100, 40'd0};
      else
        expected = res_line[line];
      expect_edge.push_back(next + latency);
      expect_word_q.push_back(expected);
      run_accepts++;
      if (head.discard) begin
        drain_accepts++;
        run_is_frame = 1'b0;
      end else begin
        if (frame_accepts[frame] > 0) begin
          if (int'(next - frame_last_edge[frame]) > frame_max_gap[frame])
            frame_max_gap[frame] = int'(next - frame_last_edge[frame]);
          if (int'(next - frame_last_edge[frame]) < frame_min_gap[frame])
            frame_min_gap[frame] = int'(next - frame_last_edge[frame]);
        end else
          frame_first_edge[frame] = next;
        frame_last_edge[frame] = next;
        frame_accepts[frame]++;
        frame_tail_edge = next + latency;
      end
      closing = pair_tlast || (!head.discard && run_accepts == FRAME_LIMIT);
      if (closing) begin
        if (!head.discard)
          frame_close_edge[frame] = next;
        close_run(next);
      end
      head.k_from++;
      if (head.k_from >= head.k_to)
        void'(segments.pop_front());
      else
        segments[0] = head;
      pair_presenting = 1'b0;
    end

    // map acceptance and the half lock
    hold_allowed = model_beat == 2 && !model_dropping && lock_count[model_half] > 0;
    if (!map_tready && !reset_window && !reset_held && !releasing) begin
      checks++;
      if (!hold_allowed)
        fail($sformatf("map_tready low at edge %0d outside reset and the half lock (beat %0d, half %0d)",
                       next, model_beat, model_half));
      if (map_presenting && held_since_edge == 0)
        held_since_edge = next;
    end
    if (map_presenting && map_tready) begin
      loader_model_accept(map_tdata, map_tlast, next);
      map_accepts++;
      map_presenting = 1'b0;
      held_since_edge = 0;
    end
  endfunction

  always @(negedge clk)
    core_cycle();

  // APB MASTER
  typedef enum int {APB_OKAY, APB_SLVERR, APB_ABORTED, APB_HUNG} apb_outcome_t;

  apb_outcome_t outcome_scratch;
  bit      apb_busy = 1'b0;
  realtime apb_setup_time = 0.0;
  longint  apb_setup_edge = 0;
  int      apb_last_cycles = 0;
  int      apb_max_cycles = 0;
  realtime apb_release_time = 0.0;
  bit      apb_setup_first = 1'b0;    // setup cycle is the first after apb_presetn rises
  logic [31:0] last_read_data = '0;   // PRDATA as the last OKAY read left it
  logic [31:0] refused_data = '0;     // PRDATA that a refused access must show

  always @(posedge apb_presetn)
    apb_release_time = $realtime;

  always @(negedge apb_presetn)
    last_read_data = '0;

  // PRDATA is loaded only where the slave completes a read OKAY, and cleared by the APB reset (interface note,
  // Registers). Sampled in the middle of each apb_pclk cycle, a change must come with PREADY high and PSLVERR low while
  // the last access that the master began was a read, which an APB reset may have cut, or be a change to 0 within
  // four cycles of apb_presetn low. The watch starts when the first APB reset ends, because a netlist run starts its
  // flops at random values and the slave's outputs move before the synchronized reset arrives.
  bit          apb_begun_write = 1'b0;
  logic [31:0] prdata_seen = 'x;
  int          apb_reset_age = 0;

  always @(negedge apb_pclk) begin
    if (!apb_presetn)
      apb_reset_age = 0;
    else if (apb_reset_age < 4)
      apb_reset_age++;
    if (apb_release_time > 0.0 && !$isunknown(prdata_seen) && apb_prdata !== prdata_seen) begin
      checks++;
      if (!(apb_pready === 1'b1 && apb_pslverr === 1'b0 && !apb_begun_write) &&
          !(apb_prdata === 32'd0 && apb_reset_age < 4))
        fail($sformatf("apb_prdata changed from %h to %h outside the completion of a read (pready %b, pslverr %b, %s)",
                       prdata_seen, apb_prdata, apb_pready, apb_pslverr,
                       apb_begun_write ? "the last access begun was a write" : "the last access begun was a read"));
    end
    prdata_seen = apb_prdata;
  end

  // The simulator expands a task at every place that calls it, so the transfer and its checks run in one process,
  // and callers only hand it a request.
  typedef enum int {REQUEST_RAW, REQUEST_READ, REQUEST_WRITE, REQUEST_EXPECT, REQUEST_REFUSED} request_t;

  request_t     request_kind = REQUEST_RAW;
  bit           request_write = 1'b0;
  logic [11:0]  request_address = '0;
  logic [31:0]  request_data = '0;
  logic [31:0]  request_mask = '0;
  string        request_what = "";
  bit           request_immediate = 1'b0;
  int           requests = 0;
  int           served = 0;
  logic [31:0]  response_data = '0;
  apb_outcome_t response = APB_OKAY;

  task automatic apb_request(input request_t kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input string what, input bit immediate);
    while (apb_busy)
      wait (!apb_busy);
    apb_busy = 1'b1;
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_what = what;
    request_immediate = immediate;
    requests++;
    wait (served == requests);
    apb_busy = 1'b0;
  endtask

  // An access starts at once when immediate is set (the first cycle after a reset), else at the next falling edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output apb_outcome_t outcome, input bit immediate = 1'b0);
    apb_request(REQUEST_RAW, write, address, data_in, '0, "", immediate);
    data_out = response_data;
    outcome = response;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_request(REQUEST_READ, 1'b0, address, '0, '0, "", 1'b0);
    data = response_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_request(REQUEST_WRITE, 1'b1, address, data, '0, "", 1'b0);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    apb_request(REQUEST_EXPECT, 1'b0, address, expected, mask, what, 1'b0);
  endtask

  // A refused access must end with PSLVERR in the cycles of a refusal and leave PRDATA as it was. An APB reset may end
  // it instead.
  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what,
                             input bit immediate = 1'b0);
    apb_request(REQUEST_REFUSED, write, address, data, '0, what, immediate);
  endtask

  function automatic void judge_response();
    int    refused_cycles;
    string direction;
    direction = "read";
    if (request_write)
      direction = "write";
    checks++;
    if (response == APB_SLVERR && response_data !== refused_data)
      fail($sformatf("%s of %h ended with PSLVERR and PRDATA %h, the last OKAY read left %h", direction,
                     request_address, response_data, refused_data));
    case (request_kind)
      REQUEST_READ:
        if (response != APB_OKAY)
          fail($sformatf("read of %h ended %s", request_address, response.name()));
      REQUEST_WRITE:
        if (response != APB_OKAY)
          fail($sformatf("write of %h to %h ended %s", request_data, request_address, response.name()));
      REQUEST_EXPECT:
        if (response != APB_OKAY)
          fail($sformatf("%s: read of %h ended %s", request_what, request_address, response.name()));
        else if ((response_data & request_mask) !== (request_data & request_mask))
          fail($sformatf("%s: register %h expected %h (mask %h), seen %h", request_what, request_address, request_data,
                         request_mask, response_data));
      REQUEST_REFUSED: begin
        // An access set up in the first cycle after apb_presetn rises takes one cycle more, because the APB side is
        // still in reset in the first cycle of its access phase.
        refused_cycles = REFUSED_CYCLES + int'(apb_setup_first);
        if (response == APB_OKAY || response == APB_HUNG)
          fail($sformatf("%s: %s of %h ended %s, expected APB_SLVERR", request_what, direction, request_address,
                         response.name()));
        else if (response == APB_SLVERR && apb_last_cycles != refused_cycles)
          fail($sformatf("%s: refused %s of %h took %0d cycles of apb_pclk, expected %0d", request_what, direction,
                         request_address, apb_last_cycles, refused_cycles));
      end
      default: ;
    endcase
  endfunction

  task automatic apb_serve();
    apb_outcome_t outcome;
    logic [11:0]  address;
    forever begin
      wait (served != requests);
      address = request_address;
      response_data = '0;
      if (!request_immediate)
        @(negedge apb_pclk);
      if (!apb_presetn) begin
        response = APB_ABORTED;
        judge_response();
        served = requests;
        continue;
      end

      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_begun_write = request_write;
      apb_paddr = address;
      apb_pwdata = request_write ? request_data : random_word();
      apb_setup_time = $realtime;
      @(posedge apb_pclk);
      apb_setup_edge = apb_edges;
      apb_setup_first = $realtime - apb_release_time < apb_period;
      @(negedge apb_pclk);
      apb_penable = 1'b1;

      outcome = APB_HUNG;
      for (int waits = 0; waits < 400; waits++) begin
        if (!apb_presetn) begin
          outcome = APB_ABORTED;
          break;
        end
        if (apb_pready) begin
          response_data = apb_prdata;
          outcome = apb_pslverr ? APB_SLVERR : APB_OKAY;
          refused_data = last_read_data;
          if (outcome == APB_OKAY && !request_write)
            last_read_data = apb_prdata;
          @(posedge apb_pclk);
          apb_last_cycles = int'(apb_edges - apb_setup_edge) + 1;
          if (apb_last_cycles > apb_max_cycles)
            apb_max_cycles = apb_last_cycles;
          checks++;
          if (apb_last_cycles < 4)
            fail($sformatf("an access to %h took %0d cycles of apb_pclk, under 4", address, apb_last_cycles));
          @(negedge apb_pclk);
          break;
        end
        @(negedge apb_pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      if (outcome == APB_HUNG)
        fail($sformatf("an access to %h had no completion in 400 cycles of apb_pclk", address));
      response = outcome;
      judge_response();
      served = requests;
    end
  endtask

  function automatic logic [31:0] status_word(bit busy, bit pending, bit done, bit held, bit draining,
                                              bit err_map, bit err_length);
    logic [31:0] word;
    word = '0;
    word[BUSY] = busy;
    word[PENDING] = pending;
    word[DONE] = done;
    word[MAP_HELD] = held;
    word[DRAINING] = draining;
    word[ERR_MAP] = err_map;
    word[ERR_LENGTH] = err_length;
    return word;
  endfunction

  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string what);
    reg_expect(ADDR_STATUS, expected, mask, {"STATUS ", what});
  endtask

  // FIRST ACCESS AFTER A CORE RESET
  // An access that starts before the APB side sees the core out of reset may end with PSLVERR. The bench allows that
  // for accesses that start within the reset's minimum length after rst_n rises, and repeats the read until OKAY.
  task automatic read_after_core_reset(input logic [11:0] address, input logic [31:0] expected, input string what,
                                       input bit compare = 1'b1);
    logic [31:0]  data;
    apb_outcome_t outcome;
    realtime      start;
    for (int tries = 0; tries < 20; tries++) begin
      start = $realtime;
      apb_transfer(1'b0, address, 32'd0, data, outcome, tries == 0);
      checks++;
      if (outcome == APB_OKAY) begin
        if (compare && data !== expected)
          fail($sformatf("%s: first read of %h after the core reset expected %h, seen %h", what, address, expected, data));
        return;
      end
      if (outcome != APB_SLVERR || apb_setup_time - core_release_time > min_reset_ns) begin
        fail($sformatf("%s: read of %h started %0.1f ns after the core reset ended %s", what, address,
                       apb_setup_time - core_release_time, outcome.name()));
        return;
      end
    end
    fail($sformatf("%s: no OKAY read after the core reset", what));
  endtask

  // RESETS
  task automatic core_reset_pulse(input real length);
    wait_clear_of_edges();
    rst_n = 1'b0;
    #(length);
    wait_clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length);
    wait_clear_of_edges();
    apb_presetn = 1'b0;
    #(length);
    wait_clear_of_edges();
    apb_presetn = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length);
    wait_clear_of_edges();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(length);
    wait_clear_of_edges();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  // After a core reset the source still holds the rest of the frame. It is later drained or dropped.
  task automatic forget_after_core_reset();
    reset_engine_view();
    expect_edge.delete();
    expect_word_q.delete();
  endtask

  // SCHEDULE TABLE
  // The specification's schedule table is read at run time, so the bench holds no copy of it.
  task automatic check_schedule_table();
    int    file;
    string text;
    string cells [$];
    string header [$];
    int    column_n;
    int    column_ii;
    int    column_l;
    int    value;
    int    found;
    bit    in_row;
    string entry;

    file = $fopen("doc/schedule_table.rst", "r");
    checks++;
    if (file == 0) begin
      fail("the specification's schedule table cannot be read");
      return;
    end

    column_n = -1;
    column_ii = -1;
    column_l = -1;
    found = 0;
    in_row = 1'b0;
    while (1) begin
      bit more;
      more = $fgets(text, file) != 0;
      // a list-table row starts with "* -" and goes on with "-" lines
      if (more) begin
        int position;
        string trimmed;
        position = 0;
        while (position < text.len() && (text[position] == " " || text[position] == "\t"))
          position++;
        trimmed = text.substr(position, text.len() - 1);
        while (trimmed.len() > 0 && (trimmed[trimmed.len() - 1] == "\n" || trimmed[trimmed.len() - 1] == " " ||
                                     trimmed[trimmed.len() - 1] == "\r"))
          trimmed = trimmed.substr(0, trimmed.len() - 2);
        if (trimmed.len() >= 3 && trimmed.substr(0, 2) == "* -") begin
          if (in_row)
            schedule_row(cells, header, column_n, column_ii, column_l, found);
          cells.delete();
          entry = trimmed.substr(3, trimmed.len() - 1);
          cells.push_back(entry);
          in_row = 1'b1;
          continue;
        end
        if (in_row && trimmed.len() >= 1 && trimmed[0] == "-") begin
          entry = trimmed.len() > 1 ? trimmed.substr(1, trimmed.len() - 1) : "";
          cells.push_back(entry);
          continue;
        end
        if (in_row && trimmed.len() > 0) begin
          schedule_row(cells, header, column_n, column_ii, column_l, found);
          cells.delete();
          in_row = 1'b0;
        end
        continue;
      end
      if (in_row)
        schedule_row(cells, header, column_n, column_ii, column_l, found);
      break;
    end
    $fclose(file);
    checks++;
    if (found == 0)
      fail($sformatf("the schedule table has no row for %0d multipliers", multipliers));
  endtask

  function automatic string strip(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "`"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "`"))
      last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  function automatic bit contains(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int number_of(string text);
    int value;
    string word;
    word = strip(text);
    if (word.len() == 0)
      return -1;
    for (int i = 0; i < word.len(); i++)
      if (word[i] < "0" || word[i] > "9")
        return -1;
    value = word.atoi();
    return value;
  endfunction

  function automatic void schedule_row(ref string cells [$], ref string header [$], ref int column_n,
                                       ref int column_ii, ref int column_l, ref int found);
    string name;
    int    n;
    if (column_n < 0) begin
      for (int c = 0; c < cells.size(); c++) begin
        name = strip(cells[c]).tolower();
        if (name == "n" || contains(name, "multipliers"))
          column_n = c;
        else if (name == "ii" || contains(name, "interval"))
          column_ii = c;
        else if (name == "l" || contains(name, "latency"))
          column_l = c;
      end
      return;
    end
    if (column_ii < 0 || column_l < 0 || cells.size() <= column_n || cells.size() <= column_ii || cells.size() <= column_l)
      return;
    n = number_of(cells[column_n]);
    if (n != multipliers)
      return;
    found++;
    expect_word(64'(number_of(cells[column_ii])), 64'(interval), "II in the ID register against the schedule table");
    expect_word(64'(number_of(cells[column_l])), 64'(latency), "L in the ID register against the schedule table");
  endfunction

  // ID
  task automatic read_id(input bit first_after_reset);
    logic [31:0] id;
    if (first_after_reset)
      read_after_core_reset(ADDR_ID, 32'd0, "ID", 1'b0);
    reg_read(ADDR_ID, id);
    id_word = id;
    multipliers = int'(id[7:0]);
    interval = int'(id[15:8]);
    latency = int'(id[23:16]);
    $display("ID %h: %0d multipliers, II %0d, L %0d", id, multipliers, interval, latency);
    expect_word(id[31:24], ID_REVISION, "ID revision");
    expect_true(multipliers >= 12 && multipliers <= 22, $sformatf("ID gives %0d multipliers, outside 12 to 22", multipliers));
    expect_true(interval >= 1, "ID gives II = 0");
    expect_true(latency >= 1 && latency <= LATENCY_LIMIT, $sformatf("ID gives L = %0d, over %0d", latency, LATENCY_LIMIT));
    if (interval < 1)
      interval = 1;
  endtask

  // MAP TRAFFIC
  function automatic void push_record(logic [9:0] address, logic [161:0] record);
    map_beats.push_back({1'b0, record[53:0], address});
    map_beats.push_back({1'b0, record[117:54]});
    map_beats.push_back({1'b1, 20'(random_word()), record[161:118]});
  endfunction

  function automatic void push_case_record(int r);
    push_record(map_line[r][171:162], map_line[r][161:0]);
  endfunction

  function automatic void push_half(int half);
    for (int r = 0; r < map_records; r++)
      if (map_line[r][171] == half[0])
        push_case_record(r);
  endfunction

  task automatic wait_map_idle(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((map_beats.size() > 0 || map_presenting) && $realtime < deadline)
      #(20.0);
    checks++;
    if (map_beats.size() > 0 || map_presenting)
      fail($sformatf("the map stream still holds %0d beats after %0.0f ns", map_beats.size() + map_presenting, limit_ns));
    repeat (8) @(negedge clk);
  endtask

  task automatic load_map();
    int gap;
    gap = map_gap_percent;
    map_gap_percent = 0;
    for (int r = 0; r < map_records; r++)
      push_case_record(r);
    wait_map_idle(real'(map_records) * 4.0 * clk_period + 1000.0);
    map_gap_percent = gap;
  endtask

  // FRAME CONTROL
  bit shadow_half = 1'b0;

  function automatic logic [31:0] pose_word(logic [215:0] pose, int term);
    logic [17:0] value;
    value = pose[18 * term +: 18];
    return {{14{value[17]}}, value};
  endfunction

  task automatic write_pose(input int f);
    for (int term = 0; term < 12; term++)
      reg_write(ADDR_POSE + 12'(4 * term), pose_word(frame_pose(f), term));
  endtask

  task automatic check_pose(input int f, input string what);
    for (int term = 0; term < 12; term++)
      reg_expect(ADDR_POSE + 12'(4 * term), pose_word(frame_pose(f), term), 32'hffff_ffff, what);
  endtask

  task automatic write_ctrl(input logic [31:0] command);
    reg_write(ADDR_CTRL, command | {23'd0, shadow_half, 8'd0});
  endtask

  function automatic void clear_frame_stats(int f);
    frame_accepts[f] = 0;
    frame_first_edge[f] = 0;
    frame_last_edge[f] = 0;
    frame_close_edge[f] = 0;
    frame_max_gap[f] = 0;
    frame_min_gap[f] = 1 << 30;
  endfunction

  // Pairs k_from to k_to - 1 of frame f, from lines line_first to line_first + line_count - 1 in turn.
  function automatic void push_lines(int f, int k_from, int k_to, int line_first, int line_count, bit tlast_at_end,
                                     bit discard);
    segment_t segment;
    segment.frame = f;
    segment.k_from = k_from;
    segment.k_to = k_to;
    segment.line_first = line_first;
    segment.line_count = line_count;
    segment.tlast_at_end = tlast_at_end;
    segment.discard = discard;
    if (k_to > k_from)
      segments.push_back(segment);
  endfunction

  function automatic void push_frame_pairs(int f, int k_from, int k_to, bit tlast_at_end, bit discard);
    push_lines(f, k_from, k_to, frame_first(f), frame_distinct(f), tlast_at_end, discard);
  endfunction

  // What frame f still holds at the source is taken by a drain.
  function automatic void frame_rest_to_drain(int f);
    foreach (segments[i])
      if (segments[i].frame == f)
        segments[i].discard = 1'b1;
  endfunction

  function automatic void expect_run(int half_mask);
    runs_pending++;
    run_halves.push_back(half_mask);
    for (int h = 0; h < 2; h++)
      if (half_mask[h])
        lock_count[h]++;
  endfunction

  // Pose, then HALF, then START. The pairs of a frame are queued behind those already in the source.
  task automatic start_frame(input int f, input bit with_pose = 1'b1, input bit queue_pairs = 1'b1);
    if (with_pose)
      write_pose(f);
    shadow_half = frame_half(f);
    write_ctrl(32'd0);
    clear_frame_stats(f);
    if (queue_pairs)
      push_frame_pairs(f, 0, frame_pairs(f), frame_tlast(f), 1'b0);
    expect_run(1 << frame_half(f));
    write_ctrl(CTRL_START);
  endtask

  task automatic end_frame();
    end_requested = 1'b1;
    write_ctrl(CTRL_END);
  endtask

  task automatic start_drain(input int half_mask);
    expect_run(half_mask);
    write_ctrl(CTRL_DRAIN);
  endtask

  function automatic bit source_idle();
    return segments.size() == 0 && !pair_presenting && expect_edge.size() == 0;
  endfunction

  task automatic wait_source_idle(input real limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!source_idle() && $realtime < deadline)
      #(50.0);
    checks++;
    if (!source_idle())
      fail($sformatf("%s: %0d segments and %0d residuals still outstanding after %0.0f ns", what, segments.size(),
                     expect_edge.size(), limit_ns));
  endtask

  task automatic wait_accepted(input int f, input int count, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (frame_accepts[f] < count && $realtime < deadline)
      #(20.0);
    checks++;
    if (frame_accepts[f] < count)
      fail($sformatf("frame %0d: %0d pairs accepted in %0.0f ns, waited for %0d", f, frame_accepts[f], limit_ns, count));
  endtask

  task automatic wait_status(input int bit_number, input bit value, input real limit_ns, input string what);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    do
      reg_read(ADDR_STATUS, status);
    while (status[bit_number] != value && $realtime < deadline);
    checks++;
    if (status[bit_number] != value)
      fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns (STATUS %h)", what, bit_number, value, limit_ns, status));
  endtask

  task automatic clear_done();
    reg_write(ADDR_STATUS, 32'd1 << DONE);
  endtask

  // The sums of frame f, and its pair count unless pair_count is given.
  task automatic check_results(input int f, input string what, input int pair_count = -1);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] pairs;
    for (int k = 0; k < 28; k++) begin
      reg_read(ADDR_SUM + 12'(8 * k), low);
      reg_read(ADDR_SUM + 12'(8 * k + 4), high);
      expect_word({high, low}, sums_line[29 * f + k], $sformatf("%s frame %0d SUM%0d", what, f, k));
    end
    reg_read(ADDR_PAIRS, pairs);
    expect_word(64'(pairs), (pair_count < 0) ? sums_line[29 * f + 28] : 64'(pair_count),
                $sformatf("%s frame %0d PAIRS", what, f));
  endtask

  task automatic check_results_zero(input string what);
    logic [31:0] word;
    for (int k = 0; k < 57; k++) begin
      reg_read(ADDR_SUM + 12'(4 * k), word);
      expect_word(64'(word), 64'd0, $sformatf("%s result word %0d", what, k));
    end
  endtask

  // One frame from START to its checked results, with DONE cleared at the end.
  task automatic run_frame(input int f, input string what);
    start_frame(f);
    wait_source_idle(real'(frame_pairs(f)) * real'(interval) * clk_period * 4.0 + 20000.0, what);
    wait_status(DONE, 1'b1, 5000.0, what);
    check_results(f, what);
    clear_done();
  endtask

  // REFUSED ACCESSES
  function automatic bit mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS ||
           (word >= ADDR_POSE && word < ADDR_POSE + 12'd48) || (word >= ADDR_SUM && word <= ADDR_PAIRS);
  endfunction

  // Every mapped register against what the test sequence left in it. The results are those of results_frame, or zero
  // when it is negative.
  task automatic check_mapped(input logic [31:0] status, input logic [215:0] pose, input int results_frame,
                              input string what);
    reg_expect(ADDR_ID, id_word, 32'hffff_ffff, {"ID ", what});
    reg_expect(ADDR_CTRL, {23'd0, shadow_half, 8'd0}, 32'hffff_ffff, {"CTRL ", what});
    status_expect(status, 32'hffff_ffff, what);
    for (int term = 0; term < 12; term++)
      reg_expect(ADDR_POSE + 12'(4 * term), pose_word(pose, term), 32'hffff_ffff, {"pose ", what});
    if (results_frame < 0)
      check_results_zero(what);
    else
      check_results(results_frame, what);
  endtask

  // The words on either side of each mapped range and the last word of the window, then each kind of read-only
  // register.
  task automatic refused_accesses(input string what);
    logic [11:0] unmapped [6];
    unmapped = '{12'h00C, 12'h03C, 12'h070, 12'h0FC, 12'h1E4, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_refused(1'b0, unmapped[i], 32'd0, {"read ", what});
      reg_refused(1'b1, unmapped[i], 32'h0000_0107, {"write ", what});
    end
    reg_refused(1'b1, ADDR_ID, 32'hffff_ffff, {"write to ID ", what});
    reg_refused(1'b1, ADDR_SUM + 12'h0A4, 32'hffff_ffff, {"write to SUM20 ", what});
    reg_refused(1'b1, ADDR_PAIRS, 32'hffff_ffff, {"write to PAIRS ", what});
  endtask

  // TESTS
  task automatic bring_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(min_reset_ns + real'(random_below(20)));
    wait_clear_of_edges();
    rst_n = 1'b1;
    core_released_once = 1'b1;
    monitor_on = 1'b1;
    #(real'(random_below(10)));
    wait_clear_of_edges();
    apb_presetn = 1'b1;
    read_id(1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pose_values [12];
    logic [215:0] pose;
    logic [11:0] unmapped [$];
    logic [11:0] address;
    int          refused;

    // reset values
    status_expect(32'd0, 32'hffff_ffff, "after reset");
    reg_expect(ADDR_CTRL, 32'd0, 32'hffff_ffff, "CTRL after reset");
    for (int term = 0; term < 12; term++)
      reg_expect(ADDR_POSE + 12'(4 * term), 32'd0, 32'hffff_ffff, "pose after reset");
    for (int k = 0; k < 56; k++)
      reg_expect(ADDR_SUM + 12'(4 * k), 32'd0, 32'hffff_ffff, "result word after reset");
    reg_expect(ADDR_PAIRS, 32'd0, 32'hffff_ffff, "PAIRS after reset");

    // pose registers, sign extension and the ignored upper bits
    for (int pass = 0; pass < 4; pass++)
      for (int term = 0; term < 12; term++) begin
        case (pass)
          0: value = 32'h0001_ffff;
          1: value = 32'hfffe_0000 | 32'(random_word() & 32'h0000_0001);
          2: value = 32'h0002_0000;
          default: value = random_word();
        endcase
        reg_write(ADDR_POSE + 12'(4 * term), value);
        pose_values[term] = {{14{value[17]}}, value[17:0]};
        reg_expect(ADDR_POSE + 12'(4 * term), pose_values[term], 32'hffff_ffff, "pose read back");
      end
    for (int term = 0; term < 12; term++)
      reg_expect(ADDR_POSE + 12'(4 * term), pose_values[term], 32'hffff_ffff, "pose after all writes");

    // address bits [1:0] are ignored
    reg_write(ADDR_POSE + 12'd3, 32'h0000_1234);
    reg_expect(ADDR_POSE + 12'd1, 32'h0000_1234, 32'hffff_ffff, "R00 through a byte address");
    pose_values[0] = 32'h0000_1234;

    // CTRL
    reg_write(ADDR_CTRL, 32'h0000_0100);
    reg_expect(ADDR_CTRL, 32'h0000_0100, 32'hffff_ffff, "CTRL.HALF set");
    reg_write(ADDR_CTRL, 32'hffff_fef8);
    reg_expect(ADDR_CTRL, 32'h0000_0000, 32'hffff_ffff, "CTRL with HALF cleared and other bits set");
    reg_write(ADDR_CTRL, 32'hffff_fff8);
    reg_expect(ADDR_CTRL, 32'h0000_0100, 32'hffff_ffff, "CTRL with every bit set but the commands");
    shadow_half = 1'b1;
    status_expect(32'd0, 32'hffff_ffff, "after CTRL writes without a command");

    // read-only registers refuse writes
    for (int term = 0; term < 12; term++)
      pose[18 * term +: 18] = pose_values[term][17:0];
    reg_read(ADDR_ID, value);
    reg_refused(1'b1, ADDR_ID, ~value, "write to ID");
    reg_expect(ADDR_ID, value, 32'hffff_ffff, "ID after a write");
    for (int k = 0; k < 56; k++)
      reg_refused(1'b1, ADDR_SUM + 12'(4 * k), 32'hffff_ffff, $sformatf("write to result word %0d", k));
    reg_refused(1'b1, ADDR_PAIRS, 32'hffff_ffff, "write to PAIRS");
    reg_expect(ADDR_SUM + 12'd8, 32'd0, 32'hffff_ffff, "SUM1 after a write");
    reg_expect(ADDR_PAIRS, 32'd0, 32'hffff_ffff, "PAIRS after a write");
    check_mapped(32'd0, pose, -1, "after writes to read-only registers");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    status_expect(32'd0, 32'hffff_ffff, "after writing ones with nothing set");

    // DONE from a frame closed with no pair, and its clear
    expect_run(1 << shadow_half);
    write_ctrl(CTRL_START);
    status_expect(status_word(1, 0, 0, 0, 0, 0, 0), 32'hffff_ffff, "with an empty frame running");
    reg_expect(ADDR_CTRL, 32'h0000_0100, 32'hffff_ffff, "CTRL reads its commands as 0");
    end_frame();
    wait_status(DONE, 1'b1, 2000.0, "empty frame");
    status_expect(status_word(0, 0, 1, 0, 0, 0, 0), 32'hffff_ffff, "after an empty frame");
    check_results_zero("empty frame");
    reg_write(ADDR_STATUS, ~(32'd1 << DONE));
    status_expect(status_word(0, 0, 1, 0, 0, 0, 0), 32'hffff_ffff, "DONE after writing 0 to it");
    clear_done();
    status_expect(32'd0, 32'hffff_ffff, "after DONE is cleared");

    // END with nothing running
    end_requested = 1'b0;
    write_ctrl(CTRL_END);
    status_expect(32'd0, 32'hffff_ffff, "after END with no frame");

    // ERR_MAP from a record cut short, and its clear
    map_beats.push_back({1'b1, 54'd0, 10'd0});
    wait_map_idle(1000.0);
    status_expect(status_word(0, 0, 0, 0, 0, 1, 0), 32'hffff_ffff, "after map_tlast on beat 0");
    reg_write(ADDR_STATUS, ~(32'd1 << ERR_MAP));
    status_expect(status_word(0, 0, 0, 0, 0, 1, 0), 32'hffff_ffff, "ERR_MAP after writing 0 to it");
    reg_write(ADDR_STATUS, 32'd1 << ERR_MAP);
    status_expect(32'd0, 32'hffff_ffff, "after ERR_MAP is cleared");
    model_error = 1'b0;

    // unmapped addresses, some of which alias a register if an address bit were ignored
    unmapped = '{12'h00C, 12'h010, 12'h03C, 12'h070, 12'h0FC, 12'h1E4, 12'h1FC, 12'h200, 12'h204, 12'h208,
                 12'h240, 12'h3FC, 12'h440, 12'h504, 12'h800, 12'h804, 12'h840, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(ADDR_POSE + 12'(4 * (i % 12)), value);
      reg_refused(1'b0, unmapped[i], 32'd0, "unmapped address");
      reg_refused(1'b1, unmapped[i], 32'h0000_0107, "unmapped address");
    end

    // every unmapped word, read or written in turn, with a byte offset that changes from word to word
    refused = 0;
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word + word % 4);
      if (mapped(address))
        continue;
      if (refused % 32 == 0)
        reg_read(ADDR_POSE + 12'(4 * (refused / 32 % 12)), value);
      reg_refused(word[0], address, random_word(), "unmapped word");
      refused++;
    end
    expect_word(64'(refused), 64'(1024 - 72), "unmapped words in the window");
    check_mapped(32'd0, pose, -1, "after unmapped accesses");
    $display("longest access %0d cycles of apb_pclk", apb_max_cycles);
  endtask

  task automatic test_workload();
    int f;
    int span;
    check_schedule_table();
    load_cases("workload");
    load_map();
    f = 0;
    pair_gap_percent = 0;
    map_gap_percent = 0;
    start_frame(f);

    // the other half reloads while the frame runs
    wait_accepted(f, 1, 20000.0);
    push_half(!frame_half(f));
    wait_source_idle(real'(frame_pairs(f)) * real'(interval) * clk_period * 2.0 + 20000.0, "workload");
    wait_status(DONE, 1'b1, 5000.0, "workload");
    status_expect(status_word(0, 0, 1, 0, 0, 0, 0), 32'hffff_ffff, "after the workload frame");
    check_results(f, "workload");
    clear_done();
    wait_map_idle(5000.0);

    expect_word(64'(frame_accepts[f]), 64'(frame_pairs(f)), "workload pairs accepted");
    expect_word(64'(frame_min_gap[f]), 64'(interval), "shortest pair interval in the workload frame");
    expect_word(64'(frame_max_gap[f]), 64'(interval), "longest pair interval in the workload frame");
    span = int'(frame_last_edge[f] - frame_first_edge[f]);
    if (frame_accepts[f] > 1 && span % (frame_accepts[f] - 1) == 0)
      $display("FIGURE pair_interval_cycles %0d", span / (frame_accepts[f] - 1));
    else if (frame_accepts[f] > 1)
      $display("FIGURE pair_interval_cycles %0.4f", real'(span) / real'(frame_accepts[f] - 1));
    $display("FIGURE multipliers %0d", multipliers);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // Back-to-back frames: the next pose and START go in while a frame runs, and the last frame's results are read
  // while the next one runs. The source pauses during that readout, so that every frame ends with DONE clear.
  task automatic test_frames();
    int     overhead;
    int     best;
    bit     measured;
    bit     done_cleared_in_time [MAX_FRAMES];
    realtime deadline;
    load_cases("frames");
    load_map();
    map_gap_percent = 30;
    best = 1 << 30;
    measured = 1'b0;

    for (int f = 0; f < frame_count; f++) begin
      pair_gap_percent = (f < frame_count / 2) ? 30 : 0;
      if (f == 0)
        start_frame(f);
      wait_accepted(f, 1, 50000.0);

      // double buffer
      if (f + 1 < frame_count) begin
        pair_hold = 1'b1;
        write_pose(f + 1);
        shadow_half = frame_half(f + 1);
        write_ctrl(32'd0);
        clear_frame_stats(f + 1);
        push_frame_pairs(f + 1, 0, frame_pairs(f + 1), frame_tlast(f + 1), 1'b0);
        expect_run(1 << frame_half(f + 1));
        write_ctrl(CTRL_START);
        if (frame_close_edge[f] == 0)
          status_expect(status_word(1, 1, f > 0, 0, 0, 0, 0), 32'hffff_ffff, "with the next frame written during a frame");
      end

      // results of the frame before, for the last frame only after its drain is written
      if (f > 0 && f + 1 < frame_count) begin
        check_results(f - 1, "frames");
        clear_done();
      end
      done_cleared_in_time[f] = frame_close_edge[f] == 0;
      pair_hold = 1'b0;

      // The last frame closed on its pair_tlast, so a drain written while its pairs are still in the pipeline
      // must end without taking a pair. The first frame's pairs are presented again during that drain, and no run is
      // expected, so the monitor fails any pair_tready before the frame is started again below.
      if (f == frame_count - 1) begin
        deadline = $realtime + 20000.0;
        while (frame_close_edge[f] == 0 && $realtime < deadline)
          @(negedge clk);
        checks++;
        if (frame_close_edge[f] == 0)
          fail("the last frame did not close in 20000 ns");
        clear_frame_stats(0);
        push_frame_pairs(0, 0, frame_pairs(0), frame_tlast(0), 1'b0);
        write_ctrl(CTRL_DRAIN);
        if (f > 0) begin
          check_results(f - 1, "frames");
          clear_done();
        end
      end

      while (frame_close_edge[f] == 0 && frame_accepts[f] < frame_pairs(f))
        #(50.0);
      wait_status(DONE, 1'b1, 20000.0, "frames");
    end
    check_results(frame_count - 1, "frames");
    clear_done();
    wait_status(DRAINING, 1'b0, 5000.0, "drain after the last frame");
    status_expect(32'd0, 32'hffff_ffff, "after the last frame and its drain");
    expect_word(64'(drain_accepts), 64'd0, "pairs drained after the last frame");
    expect_word(64'(frame_accepts[0]), 64'd0, "pairs of the next frame taken by the drain");
    expect_true(pair_presenting && segments.size() == 1 && segments[0].frame == 0 && segments[0].k_from == 0,
                "the next frame's first pair is no longer presented after the drain");

    // the pairs left at the source make up the next frame
    start_frame(0, 1'b1, 1'b0);
    wait_source_idle(real'(frame_pairs(0)) * real'(interval) * clk_period * 4.0 + 20000.0, "frame after the drain");
    wait_status(DONE, 1'b1, 5000.0, "frame after the drain");
    check_results(0, "frame after the drain");
    clear_done();
    status_expect(32'd0, 32'hffff_ffff, "after the frame that follows the drain");

    // overhead between frames presented back to back
    for (int f = frame_count / 2; f + 1 < frame_count; f++)
      if (done_cleared_in_time[f] && frame_accepts[f + 1] > 0) begin
        overhead = int'(frame_first_edge[f + 1] - frame_last_edge[f]) - interval;
        $display("frame %0d to %0d: %0d cycles between the last and the first acceptance, less II", f, f + 1, overhead);
        expect_true(overhead >= latency, $sformatf("frame %0d started %0d cycles after the last pair of frame %0d, before its residual",
                                                   f + 1, overhead + interval, f));
        if (overhead < best)
          best = overhead;
        measured = 1'b1;
      end
    checks++;
    if (!measured)
      fail("no pair of back-to-back frames was measured for the frame overhead");
    else
      $display("FIGURE frame_overhead_cycles %0d", best);
  endtask

  // Framing errors aimed at records that a later frame reads, then the half lock.
  task automatic test_map();
    int          f;
    int          target [4];
    logic [9:0]  address [4];
    logic [161:0] record;
    int          other;
    longint      write_edge;
    load_cases("frames");
    load_map();
    map_gap_percent = 20;
    f = 0;
    for (int i = 0; i < 4; i++) begin
      target[i] = map_index[{frame_half(f), pair_line[pair_line_of(f, i)][170:162]}];
      address[i] = {frame_half(f), pair_line[pair_line_of(f, i)][170:162]};
      checks++;
      if (target[i] < 0)
        fail($sformatf("frame %0d reads record %h, which the case set does not load", f, address[i]));
    end
    if (errors != 0)
      return;

    // a well-formed record with wrong data
    push_record(address[3], ~map_line[target[3]][161:0]);
    wait_map_idle(1000.0);
    status_expect(32'd0, 32'hffff_ffff, "after a well-formed record");

    // map_tlast on beat 0
    record = ~map_line[target[0]][161:0];
    map_beats.push_back({1'b1, record[53:0], address[0]});
    wait_map_idle(1000.0);
    status_expect(status_word(0, 0, 0, 0, 0, 1, 0), 32'hffff_ffff, "after map_tlast on beat 0");
    reg_write(ADDR_STATUS, 32'd1 << ERR_MAP);
    model_error = 1'b0;
    status_expect(32'd0, 32'hffff_ffff, "after ERR_MAP is cleared");

    // map_tlast on beat 1
    record = ~map_line[target[1]][161:0];
    map_beats.push_back({1'b0, record[53:0], address[1]});
    map_beats.push_back({1'b1, record[117:54]});
    wait_map_idle(1000.0);
    status_expect(status_word(0, 0, 0, 0, 0, 1, 0), 32'hffff_ffff, "after map_tlast on beat 1");
    reg_write(ADDR_STATUS, 32'd1 << ERR_MAP);
    model_error = 1'b0;

    // beat 2 without map_tlast, then a whole record that the loader must drop up to its map_tlast
    record = ~map_line[target[2]][161:0];
    map_beats.push_back({1'b0, record[53:0], address[2]});
    map_beats.push_back({1'b0, record[117:54]});
    map_beats.push_back({1'b0, 20'(random_word()), record[161:118]});
    push_record(address[0], ~map_line[target[0]][161:0]);
    wait_map_idle(1000.0);
    status_expect(status_word(0, 0, 0, 0, 0, 1, 0), 32'hffff_ffff, "after beat 2 without map_tlast");

    // realigned: the good record goes back in
    push_case_record(target[3]);
    wait_map_idle(1000.0);
    status_expect(status_word(0, 0, 0, 0, 0, 1, 0), 32'hffff_ffff, "ERR_MAP stays set");
    reg_write(ADDR_STATUS, 32'd1 << ERR_MAP);
    model_error = 1'b0;
    status_expect(32'd0, 32'hffff_ffff, "after ERR_MAP is cleared");
    expect_true(model_beat == 0 && !model_dropping, "loader model realigned");

    // the store holds what the frame assumes
    pair_gap_percent = 20;
    run_frame(f, "map content");

    // the other half loads during a frame, and a record for the frame's own half is held
    f = 1;
    pair_gap_percent = 30;
    map_gap_percent = 0;
    start_frame(f);
    wait_accepted(f, 1, 50000.0);
    pair_hold = 1'b1;
    other = 0;
    for (int r = 0; r < map_records && other < 64; r++)
      if (map_line[r][171] != frame_half(f)) begin
        push_case_record(r);
        other++;
      end
    wait_map_idle(2000.0);
    push_case_record(map_index[{frame_half(f), pair_line[pair_line_of(f, 0)][170:162]}]);
    repeat (20) @(negedge clk);
    checks++;
    if (map_beats.size() != 0 || !map_presenting || held_since_edge == 0)
      fail($sformatf("a record for the half that frame %0d reads was not held at beat 2", f));
    status_expect(status_word(1, 0, 0, 1, 0, 0, 0), 32'hffff_ffff, "with a record held");
    refused_accesses("during a frame");
    check_mapped(status_word(1, 0, 0, 1, 0, 0, 0), frame_pose(f), 0, "after refused accesses during a frame");
    pair_hold = 1'b0;
    write_edge = last_write_edge;
    wait_source_idle(real'(frame_pairs(f)) * real'(interval) * clk_period * 4.0 + 20000.0, "held record");
    wait_map_idle(1000.0);
    checks++;
    if (last_write_edge == write_edge || last_write_edge <= frame_close_edge[f])
      fail($sformatf("the held record was written at edge %0d, the frame's last pair was accepted at edge %0d",
                     last_write_edge, frame_close_edge[f]));
    else
      $display("held record written %0d cycles after the frame's last pair", last_write_edge - frame_close_edge[f]);
    wait_status(DONE, 1'b1, 5000.0, "held record");
    status_expect(status_word(0, 0, 1, 0, 0, 0, 0), 32'hffff_ffff, "after the held record went in");
    check_results(f, "held record");
    clear_done();
  endtask

  task automatic test_corner();
    load_cases("corner");
    load_map();
    pair_gap_percent = 25;
    map_gap_percent = 25;
    for (int f = 0; f < frame_count; f++)
      run_frame(f, "corner");
    status_expect(32'd0, 32'hffff_ffff, "after the corner frames");
  endtask

  // Frames closed by END, each followed by a drain of the lines that the source still holds.
  task automatic test_short();
    int f;
    load_cases("short");
    load_map();
    pair_gap_percent = 30;
    map_gap_percent = 30;

    for (f = 0; f < frame_count; f++) begin
      checks++;
      if (frame_tlast(f) || frame_pairs(f) >= frame_distinct(f))
        fail($sformatf("short frame %0d has pair_tlast or no lines left to drain", f));
      if (f == 0) begin
        start_frame(f, 1'b1, 1'b0);
        push_frame_pairs(f, 0, frame_pairs(f), 1'b0, 1'b0);
      end
      wait_accepted(f, frame_pairs(f), 50000.0);
      repeat (2 * interval) @(negedge clk);

      // a DRAIN during a frame has no effect
      write_ctrl(CTRL_DRAIN);
      status_expect(status_word(1, 0, 0, 0, 0, 0, 0), 32'hffff_ffff, "after DRAIN during a frame");
      end_frame();
      wait_source_idle(10000.0, "short frame");
      wait_status(DONE, 1'b1, 5000.0, "short frame");
      check_results(f, "short");
      clear_done();

      // drain, held open until the source lets the rest go
      pair_hold = 1'b1;
      push_frame_pairs(f, frame_pairs(f), frame_distinct(f), 1'b1, 1'b1);
      start_drain(1 << frame_half(f));
      status_expect(status_word(0, 0, 0, 0, 1, 0, 0), 32'hffff_fffe, "with a drain running");
      if (f + 1 < frame_count) begin
        write_pose(f + 1);
        shadow_half = frame_half(f + 1);
        write_ctrl(32'd0);
        clear_frame_stats(f + 1);
        push_frame_pairs(f + 1, 0, frame_pairs(f + 1), 1'b0, 1'b0);
        expect_run(1 << frame_half(f + 1));
        write_ctrl(CTRL_START);
        status_expect(status_word(0, 1, 0, 0, 1, 0, 0), 32'hffff_fffe, "with START during a drain");
        write_ctrl(CTRL_END);
        write_ctrl(CTRL_DRAIN);
        status_expect(status_word(0, 1, 0, 0, 1, 0, 0), 32'hffff_fffe, "after END and DRAIN during a drain");
      end
      pair_hold = 1'b0;
    end
    wait_source_idle(20000.0, "last drain");
    status_expect(32'd0, 32'hffff_ffff, "after the last drain");
    expect_word(64'(drain_accepts), 64'(frame_distinct(0) - frame_pairs(0) + frame_distinct(1) - frame_pairs(1)),
                "pairs drained");
  endtask

  // One-pair frames end while DONE is set: their sums wait, a pending START waits behind them, and every result word
  // read during the wait belongs to the frame before.
  task automatic test_readout();
    load_cases("single");
    load_map();
    pair_gap_percent = 0;
    map_gap_percent = 30;

    // a frame closed with no pair, and END with START in one write
    start_frame(0, 1'b0, 1'b0);
    status_expect(status_word(1, 0, 0, 0, 0, 0, 0), 32'hffff_ffff, "with an empty frame running");
    write_pose(0);
    shadow_half = frame_half(0);
    clear_frame_stats(0);
    end_requested = 1'b1;
    expect_run(1 << frame_half(0));
    write_ctrl(CTRL_END | CTRL_START);
    push_frame_pairs(0, 0, frame_pairs(0), frame_tlast(0), 1'b0);
    wait_source_idle(5000.0, "readout frame 0");
    repeat (20) @(negedge clk);

    for (int f = 0; f < frame_count; f++) begin
      if (f + 1 < frame_count) begin
        start_blocked = 1'b1;
        write_pose(f + 1);
        shadow_half = frame_half(f + 1);
        write_ctrl(32'd0);
        clear_frame_stats(f + 1);
        push_frame_pairs(f + 1, 0, frame_pairs(f + 1), frame_tlast(f + 1), 1'b0);
        expect_run(1 << frame_half(f + 1));
        write_ctrl(CTRL_START);
        write_ctrl(CTRL_START);
      end
      status_expect(status_word(1, f + 1 < frame_count, 1, 0, 0, 0, 0), 32'hffff_ffff, "with sums waiting");

      // slow readout of the frame before
      if (f == 0)
        check_results_zero("empty frame");
      else
        check_results(f - 1, "readout");
      #(2000.0);
      if (f == 0)
        check_results_zero("empty frame, read again");
      else
        check_results(f - 1, "readout, read again");
      if (f + 1 < frame_count)
        expect_word(64'(frame_accepts[f + 1]), 64'd0, "pairs of the pending frame accepted while sums wait");
      start_blocked = 1'b0;
      clear_done();
      wait_status(DONE, 1'b1, 2000.0, "copy after DONE clear");
      if (f + 1 < frame_count) begin
        wait_source_idle(5000.0, "readout");
        repeat (20) @(negedge clk);
      end
    end
    status_expect(status_word(0, 0, 1, 0, 0, 0, 0), 32'hffff_ffff, "after the last copy");
    check_results(frame_count - 1, "readout");
    clear_done();
    #(500.0);
    status_expect(32'd0, 32'hffff_ffff, "with one START written twice");
    runs_pending = 0;
  endtask

  // Frames closed by END while the next START is pending. The first frame reads the corner set's frame 1 and then
  // repeats its NPD lines, which add nothing, so its sums are those of frame 1 whatever pair the END follows. The
  // source holds the rest of it, up to pair_tlast, ahead of the pending frame.
  task automatic test_end_pending();
    int first;
    int next;
    int total;
    int npd_first;
    int npd_count;
    int drained;
    load_cases("corner");
    load_map();
    pair_gap_percent = 0;
    map_gap_percent = 0;
    first = 1;
    next = 0;
    total = 400;

    npd_first = -1;
    npd_count = 0;
    for (int k = 0; k < frame_distinct(first); k++)
      if (res_line[frame_first(first) + k][40]) begin
        if (npd_first < 0)
          npd_first = frame_first(first) + k;
        if (npd_first + npd_count == frame_first(first) + k)
          npd_count++;
      end
    checks++;
    if (npd_count == 0 || frame_pairs(first) >= total) begin
      fail($sformatf("corner frame %0d has no NPD line to repeat", first));
      return;
    end

    // END, then DRAIN after STATUS shows the pending frame waiting; then END and DRAIN in one write
    for (int round = 0; round < 2; round++) begin
      drained = drain_accepts;
      write_pose(first);
      shadow_half = frame_half(first);
      write_ctrl(32'd0);
      clear_frame_stats(first);
      push_frame_pairs(first, 0, frame_pairs(first), 1'b0, 1'b0);
      push_lines(first, frame_pairs(first), total, npd_first, npd_count, 1'b1, 1'b0);
      expect_run(1 << frame_half(first));
      write_ctrl(CTRL_START);
      wait_accepted(first, 10, 20000.0);

      // the next frame waits behind the rest of this one
      write_pose(next);
      shadow_half = frame_half(next);
      write_ctrl(32'd0);
      clear_frame_stats(next);
      push_frame_pairs(next, 0, frame_pairs(next), frame_tlast(next), 1'b0);
      write_ctrl(CTRL_START);
      status_expect(status_word(1, 1, 0, 0, 0, 0, 0), 32'hffff_ffff, "with the next START written during a frame");

      if (round == 0) begin
        end_frame();
        frame_rest_to_drain(first);
        status_expect(status_word(0, 1, 0, 0, 0, 0, 0), 32'hffff_fffa, "after END with a START pending");
        wait_status(DONE, 1'b1, 5000.0, "frame closed by END");
        repeat (20 * interval) @(negedge clk);
        status_expect(status_word(0, 1, 1, 0, 0, 0, 0), 32'hffff_ffff, "with the next frame waiting for a drain");
        expect_word(64'(frame_accepts[next]), 64'd0, "pairs of the pending frame accepted before the drain");
        expect_run(1 << frame_half(first));
        expect_run(1 << frame_half(next));
        write_ctrl(CTRL_DRAIN);
      end else begin
        // The drain waits for the frame's pairs to leave the pipeline, which takes longer than the write's
        // completion, so the rest of the frame is marked for the drain after the write.
        end_requested = 1'b1;
        expect_run(1 << frame_half(first));
        expect_run(1 << frame_half(next));
        write_ctrl(CTRL_END | CTRL_DRAIN);
        expect_word(64'(drain_accepts - drained), 64'd0, "pairs drained before the END and DRAIN write completed");
        frame_rest_to_drain(first);
        status_expect(status_word(0, 1, 0, 0, 1, 0, 0), 32'hffff_fffa, "after END and DRAIN in one write");
        wait_status(DONE, 1'b1, 5000.0, "frame closed by END and DRAIN");
      end
      $display("round %0d: the frame closed by END after %0d pairs, %0d left for the drain", round, frame_accepts[first],
               total - frame_accepts[first]);
      check_results(first, "frame closed by END", frame_accepts[first]);
      clear_done();

      wait_source_idle(real'(total + frame_pairs(next)) * real'(interval) * clk_period * 2.0 + 20000.0, "END with a START pending");
      wait_status(DONE, 1'b1, 5000.0, "frame after the drain");
      check_results(next, "frame after the drain");
      clear_done();
      status_expect(32'd0, 32'hffff_ffff, "after the drain and the pending frame");
      expect_word(64'(drain_accepts - drained), 64'(total - frame_accepts[first]), "pairs drained after END");
      expect_word(64'(frame_accepts[next]), 64'(frame_pairs(next)), "pairs of the frame after the drain");
    end
  endtask

  // END written after the frame closed on its pair_tlast has no effect, and the drain that follows takes no pair.
  // No drain run is expected, so the monitor fails any pair_tready until the next frame starts.
  task automatic test_end_after_tlast();
    int first;
    int next;
    int drained;
    realtime deadline;
    load_cases("frames");
    load_map();
    pair_gap_percent = 0;
    map_gap_percent = 0;
    first = frame_count - 1;
    next = frame_count - 2;
    drained = drain_accepts;

    start_frame(first);
    deadline = $realtime + 20000.0;
    while (frame_close_edge[first] == 0 && $realtime < deadline)
      @(negedge clk);
    checks++;
    if (frame_close_edge[first] == 0) begin
      fail("the frame did not close on its pair_tlast in 20000 ns");
      return;
    end
    write_ctrl(CTRL_END);
    checks++;
    if (core_edges >= frame_tail_edge)
      fail($sformatf("END completed at edge %0d, after the last residual of the frame at edge %0d", core_edges,
                     frame_tail_edge));
    write_ctrl(CTRL_DRAIN);
    wait_status(DONE, 1'b1, 5000.0, "frame closed on pair_tlast");
    check_results(first, "END after pair_tlast");
    clear_done();
    status_expect(32'd0, 32'hffff_ffff, "after a drain with no pair left");

    run_frame(next, "frame after a drain with no pair left");
    status_expect(32'd0, 32'hffff_ffff, "after the frame that follows the drain");
    expect_word(64'(drain_accepts - drained), 64'd0, "pairs drained after a frame closed on pair_tlast");

    // END before the first pair, so a drain takes the whole frame
    pair_hold = 1'b1;
    start_frame(first);
    end_frame();
    wait_status(DONE, 1'b1, 5000.0, "frame closed by END before its first pair");
    check_results_zero("frame closed by END before its first pair");
    clear_done();
    frame_rest_to_drain(first);
    start_drain(1 << frame_half(first));
    pair_hold = 1'b0;
    wait_source_idle(real'(frame_pairs(first)) * real'(interval) * clk_period * 4.0 + 20000.0, "drain of a frame with no pair");
    status_expect(32'd0, 32'hffff_ffff, "after the drain of a frame with no pair");
    expect_word(64'(drain_accepts - drained), 64'(frame_pairs(first)), "pairs drained after a frame closed before its first pair");
  endtask

  // The first frame closes on its length without pair_tlast, with the second's START pending. The source holds 30
  // more pairs up to pair_tlast, and the second frame waits until software drains them.
  task automatic test_long();
    int drained;
    load_cases("long");
    load_map();
    pair_gap_percent = 0;
    map_gap_percent = 0;
    checks++;
    if (frame_count != 2 || frame_pairs(0) != FRAME_LIMIT || frame_pairs(1) != FRAME_LIMIT || !frame_tlast(0) || frame_tlast(1))
      fail("the long case set is not two frames of 65,536 pairs, the first with pair_tlast and the second without");
    drained = drain_accepts;

    write_pose(1);
    shadow_half = frame_half(1);
    write_ctrl(32'd0);
    clear_frame_stats(1);
    push_frame_pairs(1, 0, FRAME_LIMIT, 1'b0, 1'b0);
    push_frame_pairs(1, FRAME_LIMIT, FRAME_LIMIT + 30, 1'b1, 1'b1);
    expect_run(1 << frame_half(1));
    write_ctrl(CTRL_START);
    wait_accepted(1, 1, 10000.0);

    // pending behind it
    write_pose(0);
    shadow_half = frame_half(0);
    write_ctrl(32'd0);
    clear_frame_stats(0);
    push_frame_pairs(0, 0, frame_pairs(0), frame_tlast(0), 1'b0);
    write_ctrl(CTRL_START);
    status_expect(status_word(1, 1, 0, 0, 0, 0, 0), 32'hffff_ffff, "with a START pending during a long frame");

    wait_accepted(1, FRAME_LIMIT, real'(FRAME_LIMIT) * real'(interval) * clk_period * 1.5 + 10000.0);
    wait_status(DONE, 1'b1, 5000.0, "long");
    repeat (20 * interval) @(negedge clk);
    status_expect(status_word(0, 1, 1, 0, 0, 0, 1), 32'hffff_ffff, "after 65,536 pairs without pair_tlast");
    expect_word(64'(frame_accepts[0]), 64'd0, "pairs of the pending frame accepted before the drain");
    check_results(1, "long");

    // ERR_LENGTH tells software to drain
    expect_run(1 << frame_half(1));
    expect_run(1 << frame_half(0));
    write_ctrl(CTRL_DRAIN);
    reg_write(ADDR_STATUS, (32'd1 << DONE) | (32'd1 << ERR_LENGTH));
    wait_accepted(0, 1, 20000.0);
    expect_word(64'(drain_accepts - drained), 64'd30, "pairs drained after the length limit");
    status_expect(status_word(1, 0, 0, 0, 0, 0, 0), 32'hffff_ffff, "during the frame after the drain");
    wait_source_idle(real'(FRAME_LIMIT) * real'(interval) * clk_period * 1.5 + 10000.0, "long");
    wait_status(DONE, 1'b1, 5000.0, "long");
    check_results(0, "long");
    clear_done();
    status_expect(32'd0, 32'hffff_ffff, "after the long frames");
    expect_word(64'(frame_close_edge[1] != 0), 64'd1, "first long frame closed by its length");
  endtask

  // RESET SWEEPS
  // The reset is asserted at every clk cycle from 12 cycles before an access to one apb_pclk cycle after it ends.
  typedef enum int {SWEEP_CORE, SWEEP_APB, SWEEP_BOTH} sweep_t;

  string sweep_name [3] = '{"core", "APB", "combined"};
  string access_name [2] = '{"read", "write"};

  task automatic sweep_access(input sweep_t which, input bit write, input int offset);
    logic [31:0]  data;
    logic [31:0]  old_value;
    logic [31:0]  written;
    logic [31:0]  other;
    apb_outcome_t outcome;
    string        what;

    old_value = 32'h0000_0000 | 32'(16'(offset + 1000));
    written = 32'h0001_0000 | 32'(16'(offset + 2000));
    other = 32'h0000_0000 | 32'(16'(offset + 3000));
    reg_write(ADDR_POSE, old_value);
    reg_write(ADDR_POSE + 12'd4, other);
    what = $sformatf("%s reset at %0d clk cycles into a %s", sweep_name[which], offset, access_name[write]);

    @(negedge apb_pclk);
    fork
      begin
        @(negedge apb_pclk);
        apb_transfer(write, ADDR_POSE, written, data, outcome);
      end
      begin
        #(2.0 * apb_period + real'(offset) * clk_period + 0.2);
        case (which)
          SWEEP_CORE: core_reset_pulse(min_reset_ns);
          SWEEP_APB:  apb_reset_pulse(min_reset_ns);
          default:    both_reset_pulse(min_reset_ns);
        endcase
      end
    join

    checks++;
    case (which)
      SWEEP_CORE: begin
        if (outcome == APB_OKAY && !write && data !== old_value)
          fail($sformatf("%s: OKAY with %h, the data before the reset was %h", what, data, old_value));
        if (outcome != APB_OKAY && outcome != APB_SLVERR)
          fail($sformatf("%s: the access ended %s", what, outcome.name()));
      end
      SWEEP_APB: begin
        if (outcome == APB_OKAY && !write && data !== old_value)
          fail($sformatf("%s: OKAY with %h, expected %h", what, data, old_value));
        if (outcome == APB_SLVERR || outcome == APB_HUNG)
          fail($sformatf("%s: the access ended %s", what, outcome.name()));
      end
      default: begin
        if (outcome == APB_OKAY && !write && data !== old_value)
          fail($sformatf("%s: OKAY with %h, the data before the reset was %h", what, data, old_value));
        if (outcome == APB_HUNG)
          fail($sformatf("%s: the access hung", what));
      end
    endcase

    // an access in the first cycle after the reset ends
    if (which == SWEEP_APB) begin
      apb_transfer(1'b0, ADDR_POSE + 12'd4, 32'd0, data, outcome, 1'b1);
      checks++;
      if (outcome != APB_OKAY || data !== other)
        fail($sformatf("%s: first read after the APB reset ended %s with %h, expected %h", what, outcome.name(), data, other));
      reg_read(ADDR_POSE, data);
      checks++;
      if (data !== old_value && !(write && data === written))
        fail($sformatf("%s: R00 reads %h, neither %h nor the written %h", what, data, old_value, written));
    end else begin
      read_after_core_reset(ADDR_POSE, 32'd0, what);
      forget_after_core_reset();
      reg_expect(ADDR_POSE + 12'd4, 32'd0, 32'hffff_ffff, {what, ": R01 after the reset"});
      #(200.0);
      reg_expect(ADDR_POSE, 32'd0, 32'hffff_ffff, {what, ": R00 some time after the reset"});
    end
  endtask

  task automatic reset_sweep(input sweep_t which);
    int last;
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    last = int'($ceil(real'(apb_last_cycles + 1) * apb_period / clk_period));
    $display("%s reset sweep from -12 to %0d clk cycles", sweep_name[which], last);
    for (int write = 0; write < 2; write++)
      for (int offset = -12; offset <= last; offset++)
        sweep_access(which, write[0], offset);
  endtask

  // A refused access in the first cycle after a reset, more once the APB side sees the core running, then every mapped
  // register. ID is read just before the reset, so PRDATA holds a value that an APB reset must clear.
  task automatic refused_after_reset(input sweep_t which, input int results_frame);
    logic [215:0] pose;
    logic [31:0]  data;
    string        what;
    for (int write = 0; write < 2; write++) begin
      what = $sformatf("in the first cycle after the %s reset", sweep_name[which]);
      for (int term = 0; term < 12; term++) begin
        pose[18 * term +: 18] = 18'(random_word());
        reg_write(ADDR_POSE + 12'(4 * term), pose_word(pose, term));
      end
      reg_read(ADDR_ID, data);
      case (which)
        SWEEP_CORE: core_reset_pulse(min_reset_ns);
        SWEEP_APB:  apb_reset_pulse(min_reset_ns);
        default:    both_reset_pulse(min_reset_ns);
      endcase
      reg_refused(write[0], write ? 12'hFFC : 12'h070, 32'h0000_0107, {access_name[write], " ", what}, 1'b1);
      if (which != SWEEP_APB) begin
        forget_after_core_reset();
        shadow_half = 1'b0;
        pose = '0;
        results_frame = -1;
        read_after_core_reset(ADDR_ID, id_word, what);
      end
      refused_accesses({"after the ", sweep_name[which], " reset"});
      check_mapped(32'd0, pose, results_frame, {"after an unmapped ", access_name[write], " ", what});
    end
  endtask

  // MID-TRAFFIC RESETS
  bit background_run = 1'b0;
  bit background_busy = 1'b0;

  // Harmless register traffic that a reset may cut: reads of STATUS, writes of a translation term and, every fourth
  // access from the first, a read or write of an unmapped word.
  task automatic background_traffic();
    logic [31:0]  data;
    apb_outcome_t outcome;
    logic [11:0]  unmapped [4];
    bit           write;
    int           count;
    unmapped = '{12'h00C, 12'h070, 12'h1E4, 12'hFFC};
    count = 0;
    background_busy = 1'b1;
    while (background_run) begin
      write = random_below(2) != 0;
      count++;
      if (count % 4 == 1)
        reg_refused(write, unmapped[count / 4 % 4], write ? random_word() : 32'd0, "unmapped access in traffic");
      else begin
        if (!write)
          apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, outcome);
        else
          apb_transfer(1'b1, ADDR_POSE + 12'h02C, random_word(), data, outcome);
        checks++;
        if (outcome == APB_HUNG)
          fail("background access hung");
      end
      if (!apb_presetn || !rst_n)
        wait (apb_presetn && rst_n);
      #(real'(random_below(40)));
    end
    background_busy = 1'b0;
  endtask

  task automatic stop_background();
    background_run = 1'b0;
    wait (!background_busy);
  endtask

  // A core reset cuts a frame short. The source keeps the rest of the frame, which is drained after the reset.
  task automatic core_reset_in_frame(input int f, input int after_pairs, input int kind, input real length);
    logic [31:0] status;
    int          half_mask;
    pair_gap_percent = 30;
    map_gap_percent = 30;
    start_frame(f);
    push_half(!frame_half(f));
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
    wait_accepted(f, after_pairs, 200000.0);
    #(real'(random_below(200)) * clk_period / 10.0);
    map_hold = 1'b1;
    if (kind == 0)
      core_reset_pulse(length);
    else
      both_reset_pulse(length);
    stop_background();
    forget_after_core_reset();
    read_after_core_reset(ADDR_CTRL, 32'd0, "core reset in a frame");
    status_expect(status_word(0, 0, 0, 0, 0, model_error, 0), 32'hffff_ffff, "after the core reset");
    reg_expect(ADDR_CTRL, 32'd0, 32'hffff_ffff, "CTRL after the core reset");
    for (int term = 0; term < 12; term++)
      reg_expect(ADDR_POSE + 12'(4 * term), 32'd0, 32'hffff_ffff, "pose after the core reset");
    reg_expect(ADDR_SUM, 32'd0, 32'hffff_ffff, "SUM0 after the core reset");
    reg_expect(ADDR_PAIRS, 32'd0, 32'hffff_ffff, "PAIRS after the core reset");
    shadow_half = 1'b0;

    // no residual comes out before a new pair is accepted
    #(real'(latency) * clk_period * 2.0);
    checks++;
    if (expect_edge.size() != 0)
      fail("residuals expected after the core reset");

    // drain what the source still holds, then let the map traffic finish
    if (segments.size() > 0) begin
      segment_t head;
      head = segments[0];
      segments.delete();
      if (frame_tlast(head.frame)) begin
        push_frame_pairs(head.frame, head.k_from, head.k_to, 1'b1, 1'b1);
        start_drain(3);
        wait_source_idle(real'(head.k_to - head.k_from) * real'(interval) * clk_period * 4.0 + 20000.0, "drain after reset");
        status_expect(status_word(0, 0, 0, 0, 0, model_error, 0), 32'h0000_0316, "after the drain");
      end else
        pair_presenting = 1'b0;
    end
    map_hold = 1'b0;
    wait_map_idle(20000.0);
    repeat (8) @(negedge clk);
    status_expect(status_word(0, 0, 0, 0, 0, model_error, 0), 32'hffff_ffff, "after the map traffic");
    reg_write(ADDR_STATUS, 32'd1 << ERR_MAP);
    model_error = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [31:0]  data;
    apb_outcome_t outcome;
    load_cases("frames");
    load_map();

    // in mid-traffic, then a frame that proves the engine
    core_reset_in_frame(0, frame_pairs(0) / 3 + 1, 0, min_reset_ns);
    pair_gap_percent = 20;
    run_frame(1, "after a core reset");

    // accesses during a long reset have no effect
    fork
      core_reset_pulse(1200.0);
      begin
        #(min_reset_ns + 10.0);
        apb_transfer(1'b1, ADDR_POSE + 12'd8, 32'h0000_5555, data, outcome);
        expect_true(outcome == APB_SLVERR, $sformatf("write during a core reset ended %s", outcome.name()));
        apb_transfer(1'b0, ADDR_ID, 32'd0, data, outcome);
        expect_true(outcome == APB_SLVERR, $sformatf("read during a core reset ended %s", outcome.name()));
        refused_accesses("during a core reset");
        expect_true(!rst_n, "the refused accesses outlasted the core reset");
      end
    join
    forget_after_core_reset();
    read_after_core_reset(ADDR_POSE + 12'd8, 32'd0, "write during a core reset");
    #(200.0);
    reg_expect(ADDR_POSE + 12'd8, 32'd0, 32'hffff_ffff, "R02 written during a core reset");
    shadow_half = 1'b0;
    check_mapped(32'd0, '0, -1, "after accesses during a core reset");

    reset_sweep(SWEEP_CORE);
    refused_after_reset(SWEEP_CORE, -1);
    run_frame(2, "after the core reset sweep");
  endtask

  // CORE RESET AT A TRANSFER
  int readback_records [$];

  // rst_n falls between edges 0 and 1. Beat 2 of a record is taken at edge last_edge and the running frame has an
  // issue cycle at edge issue_edge. Every record whose beat 2 was taken before edge 4 must be in the store, and no
  // pair or beat is taken from edge 4 on. The readback frame's records hold wrong data until they are sent, so its
  // sums show a record that was taken and not written.
  task automatic reset_at_transfer(input int running, input int readback, input int last_edge, input int issue_edge);
    string  what;
    int     count;
    longint first_beat;
    longint fall;
    bit     found;
    bit     pair_shown [9];
    bit     pair_taken [9];
    bit     beat_shown [9];
    bit     beat_taken [9];
    bit     beat_last [9];
    bit     residual_out [9];
    int     beats_taken;
    int     complete;

    what = $sformatf("core reset with beat 2 at edge %0d and an issue cycle at edge %0d", last_edge, issue_edge);
    count = readback_records.size();
    map_gap_percent = 0;
    pair_gap_percent = 0;

    foreach (readback_records[i])
      push_record(map_line[readback_records[i]][171:162], ~map_line[readback_records[i]][161:0]);
    wait_map_idle(real'(count) * 4.0 * clk_period + 1000.0);
    expect_true(model_beat == 0 && !model_dropping, {what, ": the map loader is not at beat 0"});
    // With the pipeline full, a residual is due on the grid around the reset as well.
    start_frame(running);
    wait_accepted(running, latency / interval + 2, 20000.0);

    // The records go back to back from edge first_beat, so beat 2 comes every third edge. Within three cycles one
    // start lines that up with the issue grid.
    found = 1'b0;
    for (int tries = 0; tries < 3 && !found; tries++) begin
      @(negedge clk);
      #(0.05);
      first_beat = core_edges + 2;
      fall = first_beat + 3;
      while (fall < first_beat + 3 + 3 * interval &&
             !((fall + issue_edge - last_ready_edge) % interval == 0 && (fall + last_edge - first_beat - 2) % 3 == 0))
        fall++;
      found = fall < first_beat + 3 + 3 * interval;
      if (found)
        foreach (readback_records[i])
          push_case_record(readback_records[i]);
    end
    checks++;
    if (!found || fall + 8 > first_beat + 3 * count - 1) begin
      fail($sformatf("%s: no edge lines up the record stream and the issue grid", what));
      return;
    end

    // fall, then what each of edges 1 to 8 takes
    while (core_edges < fall)
      @(negedge clk);
    #(0.05);
    wait_clear_of_edges();
    checks++;
    if (core_edges != fall)
      fail($sformatf("%s: rst_n fell after edge %0d, planned after edge %0d", what, core_edges, fall));
    rst_n = 1'b0;
    for (int j = 1; j <= 8; j++) begin
      if (j > 1) begin
        @(negedge clk);
        #(0.05);
      end
      pair_shown[j] = pair_tvalid;
      pair_taken[j] = pair_tvalid && pair_tready;
      beat_shown[j] = map_tvalid;
      beat_taken[j] = map_tvalid && map_tready;
      beat_last[j] = map_tlast;
      residual_out[j] = res_tvalid;
    end
    beats_taken = 3 * count - map_beats.size() - int'(map_presenting);
    complete = beats_taken / 3;

    // the map source restarts at a record after the reset
    map_beats.delete();
    map_presenting = 1'b0;
    #(min_reset_ns);
    wait_clear_of_edges();
    rst_n = 1'b1;

    for (int j = 1; j <= 3; j++)
      expect_true(beat_taken[j], $sformatf("%s: no map beat taken at edge %0d", what, j));
    expect_true(beat_last[last_edge], $sformatf("%s: the beat taken at edge %0d is not beat 2", what, last_edge));
    expect_word(64'(beats_taken % 3), 64'((3 - last_edge) % 3), {what, ": beats taken after the last beat 2"});
    expect_true(pair_shown[issue_edge], $sformatf("%s: no pair presented at edge %0d", what, issue_edge));
    for (int j = 1; j <= 3; j++)
      expect_word(64'(pair_taken[j]), 64'(issue_edge == j), $sformatf("%s: pair taken at edge %0d", what, j));
    for (int j = 4; j <= 8; j++) begin
      expect_true(beat_shown[j] && !beat_taken[j], $sformatf("%s: map beat taken at edge %0d", what, j));
      expect_true(!pair_taken[j], $sformatf("%s: pair taken at edge %0d", what, j));
    end

    $display("%s: %0d of %0d records taken before the reset, residuals at edges 1 to 8: %b%b%b%b%b%b%b%b", what,
             complete, count, residual_out[1], residual_out[2], residual_out[3], residual_out[4], residual_out[5],
             residual_out[6], residual_out[7], residual_out[8]);
    forget_after_core_reset();
    shadow_half = 1'b0;
    read_after_core_reset(ADDR_STATUS, 32'd0, what);
    expect_true(!model_error, {what, ": the map loader model saw a framing error"});

    // drain of the cut frame, held open by the source while the records not taken go in again and the readback
    // frame's START is written
    checks++;
    if (segments.size() == 0 || segments[0].frame != running) begin
      fail($sformatf("%s: the source holds no pairs of frame %0d after the reset", what, running));
      return;
    end
    frame_rest_to_drain(running);
    pair_hold = 1'b1;
    start_drain(1 << frame_half(running));
    for (int i = complete; i < count; i++)
      push_case_record(readback_records[i]);
    wait_map_idle(real'(count) * 4.0 * clk_period + 1000.0);
    status_expect(status_word(0, 0, 0, 0, 1, 0, 0), 32'hffff_ffff, {what, ", with a drain after the reset"});
    start_frame(readback);
    status_expect(status_word(0, 1, 0, 0, 1, 0, 0), 32'hffff_ffff, {what, ", with START during the drain"});
    pair_hold = 1'b0;

    wait_source_idle(real'(frame_pairs(running) + frame_pairs(readback)) * real'(interval) * clk_period * 4.0 + 20000.0,
                     what);
    wait_status(DONE, 1'b1, 5000.0, what);
    check_results(readback, what);
    clear_done();
    status_expect(32'd0, 32'hffff_ffff, {what, ", after the readback frame"});
  endtask

  task automatic test_reset_edge();
    int  running;
    int  readback;
    int  record;
    bit  listed;
    load_cases("frames");
    load_map();
    running = 0;
    readback = 1;
    checks++;
    if (frame_half(running) == frame_half(readback))
      fail("the running and the readback frame read the same half");

    readback_records.delete();
    for (int k = 0; k < frame_distinct(readback); k++) begin
      record = map_index[{frame_half(readback), pair_line[frame_first(readback) + k][170:162]}];
      checks++;
      if (record < 0) begin
        fail($sformatf("frame %0d reads a record that the case set does not load", readback));
        return;
      end
      listed = 1'b0;
      foreach (readback_records[i])
        listed |= readback_records[i] == record;
      if (!listed)
        readback_records.push_back(record);
    end

    for (int issue_edge = 1; issue_edge <= 4; issue_edge++)
      for (int last_edge = 1; last_edge <= 3; last_edge++)
        reset_at_transfer(running, readback, last_edge, issue_edge);
  endtask

  // WRITES CUT BY AN APB RESET
  // An APB reset clears PRDATA but not the core's read data, so a write cut by a later APB reset must leave PRDATA at
  // 0, and the PRDATA watch fails a slave that completes the cut write as a read. The reset falls at each clk cycle
  // from the write's setup to the end of its access, and no read comes between the writes.
  task automatic cut_writes_after_reset();
    logic [31:0]  data;
    apb_outcome_t outcome;
    int           last;
    reg_read(ADDR_ID, data);
    apb_reset_pulse(min_reset_ns);
    last = int'($ceil(real'(apb_last_cycles + 1) * apb_period / clk_period));
    for (int offset = 0; offset <= last; offset++) begin
      @(negedge apb_pclk);
      fork
        begin
          @(negedge apb_pclk);
          apb_transfer(1'b1, ADDR_POSE + 12'd8, 32'h0000_0100 + 32'(offset), data, outcome);
        end
        begin
          #(2.0 * apb_period + real'(offset) * clk_period + 0.2);
          apb_reset_pulse(min_reset_ns);
        end
      join
      checks++;
      if (outcome == APB_SLVERR || outcome == APB_HUNG)
        fail($sformatf("write cut by an APB reset at %0d clk cycles ended %s", offset, outcome.name()));
    end
  endtask

  task automatic test_reset_apb();
    int f;
    logic [31:0] data;
    load_cases("frames");
    load_map();

    // the core keeps running through APB resets
    f = 0;
    pair_gap_percent = 20;
    map_gap_percent = 30;
    start_frame(f);
    push_half(!frame_half(f));
    for (int i = 0; i < 3; i++) begin
      wait_accepted(f, (i + 1) * frame_pairs(f) / 4, 200000.0);
      background_run = 1'b1;
      fork
        background_traffic();
      join_none
      #(real'(random_below(100)));
      apb_reset_pulse(min_reset_ns);
      stop_background();
      apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, outcome_scratch, 1'b1);
      expect_true(outcome_scratch == APB_OKAY, $sformatf("first read after an APB reset in a frame ended %s",
                                                          outcome_scratch.name()));
    end
    reg_write(ADDR_POSE + 12'h02C, pose_word(frame_pose(f), 11));
    check_pose(f, "shadow pose kept through APB resets");
    wait_source_idle(real'(frame_pairs(f)) * real'(interval) * clk_period * 4.0 + 20000.0, "APB resets in a frame");
    wait_status(DONE, 1'b1, 5000.0, "APB resets in a frame");
    check_results(f, "APB resets in a frame");
    clear_done();

    // writes cut by an APB reset after PRDATA was cleared
    cut_writes_after_reset();

    // sweep, with map traffic running in the core
    map_gap_percent = 50;
    push_half(0);
    push_half(1);
    reset_sweep(SWEEP_APB);
    wait_map_idle(100000.0);
    status_expect(32'd0, 32'hffff_ffff, "after the APB reset sweep");
    refused_after_reset(SWEEP_APB, 0);
    run_frame(1, "after the APB reset sweep");
  endtask

  task automatic test_reset_both();
    load_cases("frames");
    load_map();
    core_reset_in_frame(0, frame_pairs(0) / 2 + 1, 1, min_reset_ns);
    pair_gap_percent = 20;
    run_frame(1, "after both resets");
    reset_sweep(SWEEP_BOTH);
    refused_after_reset(SWEEP_BOTH, -1);
    run_frame(2, "after the sweep of both resets");
  endtask

  // From a random state: random frame, gaps, map and register traffic, then a random reset at a random time.
  task automatic test_reset_random();
    int          f;
    int          kind;
    real         length;
    logic [31:0] data;
    load_cases("frames");
    load_map();
    for (int round = 0; round < 6; round++) begin
      f = random_below(frame_count);
      kind = random_below(3);
      length = (random_below(2) == 0) ? min_reset_ns : min_reset_ns + real'(random_below(300));
      $display("round %0d: frame %0d, %s reset of %0.1f ns", round, f, kind == 0 ? "core" : kind == 1 ? "APB" : "both", length);
      if (kind == 1) begin
        pair_gap_percent = random_below(50);
        map_gap_percent = random_below(50);
        start_frame(f);
        push_half(!frame_half(f));
        background_run = 1'b1;
        fork
          background_traffic();
        join_none
        wait_accepted(f, 1 + random_below(frame_pairs(f)), 200000.0);
        apb_reset_pulse(length);
        stop_background();
        apb_transfer(1'b0, ADDR_ID, 32'd0, data, outcome_scratch, 1'b1);
        expect_true(outcome_scratch == APB_OKAY && data[7:0] == 8'(multipliers),
                    $sformatf("first read after an APB reset: %s, %h", outcome_scratch.name(), data));
        reg_write(ADDR_POSE + 12'h02C, pose_word(frame_pose(f), 11));
        wait_source_idle(real'(frame_pairs(f)) * real'(interval) * clk_period * 4.0 + 20000.0, "APB reset round");
        wait_status(DONE, 1'b1, 5000.0, "APB reset round");
        check_results(f, "APB reset round");
        clear_done();
        wait_map_idle(20000.0);
      end else
        core_reset_in_frame(f, 1 + random_below(frame_pairs(f)), kind == 2, length);
    end
    pair_gap_percent = 20;
    run_frame(random_below(frame_count), "after random resets");
  endtask

  // WATCHDOG
  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: the run %s had no verdict after %0.0f ns", test, limit_ns));
    finish_run();
  endtask

  // RUN
  initial begin
    real   limit;
    string names [$];
    string name;
    for (int f = 0; f < MAX_FRAMES; f++)
      clear_frame_stats(f);
    lock_count[0] = 0;
    lock_count[1] = 0;

    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("BENCH FAIL no +period_ns");
      $finish;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    min_reset_ns = (4.0 * apb_period > 8.0 * clk_period) ? 4.0 * apb_period : 8.0 * clk_period;
    $display("run %s, seed %0d, clk %0.3f ns, apb_pclk %0.1f ns, minimum reset %0.1f ns", test, seed, clk_period,
             apb_period, min_reset_ns);

    // +test may name several tests, separated by commas, which run one after the other from one reset
    names.delete();
    name = "";
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(name);
        name = "";
      end else
        name = {name, string'(test[i])};

    limit = 0.0;
    foreach (names[i])
      case (names[i])
        "long":         limit += 300.0 * clk_period * 1000.0 * 8.0;
        "reset_core",
        "reset_apb",
        "reset_both":   limit += 2000000.0;
        default:        limit += 500000.0;
      endcase
    fork
      run_core_clock();
      run_apb_clock();
      apb_serve();
      watchdog(limit);
    join_none

    bring_up();
    foreach (names[i])
      case (names[i])
        "registers":       test_registers();
        "workload":        test_workload();
        "frames":          test_frames();
        "map":             test_map();
        "corner":          test_corner();
        "short":           test_short();
        "readout":         test_readout();
        "long":            test_long();
        "reset_core":      test_reset_core();
        "reset_apb":       test_reset_apb();
        "reset_both":      test_reset_both();
        "reset_random":    test_reset_random();
        "end_pending":     test_end_pending();
        "end_after_tlast": test_end_after_tlast();
        "reset_edge":      test_reset_edge();
        default:           fail($sformatf("no test named %s", names[i]));
      endcase
    repeat (latency + 20) @(negedge clk);
    checks++;
    if (expect_edge.size() != 0)
      fail($sformatf("%0d residuals never came out", expect_edge.size()));
    finish_run();
  end

endmodule

--- a/tb/gae_tb.sv
+++ b/tb/gae_tb.sv
@@ -10,6 +10,9 @@
   localparam logic [11:0] ADDR_SUM    = 12'h100;
   localparam logic [11:0] ADDR_PAIRS  = 12'h1E0;
 
+  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam int REFUSED_CYCLES = 4;             // setup and three access cycles
+
   localparam logic [31:0] CTRL_START = 32'h001;
   localparam logic [31:0] CTRL_END   = 32'h002;
   localparam logic [31:0] CTRL_DRAIN = 32'h004;
@@ -311,6 +314,7 @@
   endtask
 
   // ID FIELDS
+  logic [31:0] id_word = '0;
   int multipliers = 0;
   int interval = 0;
   int latency = 0;
@@ -691,13 +695,44 @@
   int      apb_last_cycles = 0;
   int      apb_max_cycles = 0;
   realtime apb_release_time = 0.0;
+  bit      apb_setup_first = 1'b0;    // setup cycle is the first after apb_presetn rises
+  logic [31:0] last_read_data = '0;   // PRDATA as the last OKAY read left it
+  logic [31:0] refused_data = '0;     // PRDATA that a refused access must show
 
   always @(posedge apb_presetn)
     apb_release_time = $realtime;
 
+  always @(negedge apb_presetn)
+    last_read_data = '0;
+
+  // PRDATA is loaded only where the slave completes a read OKAY, and cleared by the APB reset (interface note,
+  // Registers). Sampled in the middle of each apb_pclk cycle, a change must come with PREADY high and PSLVERR low while
+  // the last access that the master began was a read, which an APB reset may have cut, or be a change to 0 within
+  // four cycles of apb_presetn low. The watch starts when the first APB reset ends, because a netlist run starts its
+  // flops at random values and the slave's outputs move before the synchronized reset arrives.
+  bit          apb_begun_write = 1'b0;
+  logic [31:0] prdata_seen = 'x;
+  int          apb_reset_age = 0;
+
+  always @(negedge apb_pclk) begin
+    if (!apb_presetn)
+      apb_reset_age = 0;
+    else if (apb_reset_age < 4)
+      apb_reset_age++;
+    if (apb_release_time > 0.0 && !$isunknown(prdata_seen) && apb_prdata !== prdata_seen) begin
+      checks++;
+      if (!(apb_pready === 1'b1 && apb_pslverr === 1'b0 && !apb_begun_write) &&
+          !(apb_prdata === 32'd0 && apb_reset_age < 4))
+        fail($sformatf("apb_prdata changed from %h to %h outside the completion of a read (pready %b, pslverr %b, %s)",
+                       prdata_seen, apb_prdata, apb_pready, apb_pslverr,
+                       apb_begun_write ? "the last access begun was a write" : "the last access begun was a read"));
+    end
+    prdata_seen = apb_prdata;
+  end
+
   // The simulator expands a task at every place that calls it, so the transfer and its checks run in one process,
   // and callers only hand it a request.
-  typedef enum int {REQUEST_RAW, REQUEST_READ, REQUEST_WRITE, REQUEST_EXPECT} request_t;
+  typedef enum int {REQUEST_RAW, REQUEST_READ, REQUEST_WRITE, REQUEST_EXPECT, REQUEST_REFUSED} request_t;
 
   request_t     request_kind = REQUEST_RAW;
   bit           request_write = 1'b0;
@@ -750,8 +785,23 @@
     apb_request(REQUEST_EXPECT, 1'b0, address, expected, mask, what, 1'b0);
   endtask
 
+  // A refused access must end with PSLVERR in the cycles of a refusal and leave PRDATA as it was. An APB reset may end
+  // it instead.
+  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what,
+                             input bit immediate = 1'b0);
+    apb_request(REQUEST_REFUSED, write, address, data, '0, what, immediate);
+  endtask
+
   function automatic void judge_response();
+    int    refused_cycles;
+    string direction;
+    direction = "read";
+    if (request_write)
+      direction = "write";
     checks++;
+    if (response == APB_SLVERR && response_data !== refused_data)
+      fail($sformatf("%s of %h ended with PSLVERR and PRDATA %h, the last OKAY read left %h", direction,
+                     request_address, response_data, refused_data));
     case (request_kind)
       REQUEST_READ:
         if (response != APB_OKAY)
@@ -765,6 +815,17 @@
         else if ((response_data & request_mask) !== (request_data & request_mask))
           fail($sformatf("%s: register %h expected %h (mask %h), seen %h", request_what, request_address, request_data,
                          request_mask, response_data));
+      REQUEST_REFUSED: begin
+        // An access set up in the first cycle after apb_presetn rises takes one cycle more, because the APB side is
+        // still in reset in the first cycle of its access phase.
+        refused_cycles = REFUSED_CYCLES + int'(apb_setup_first);
+        if (response == APB_OKAY || response == APB_HUNG)
+          fail($sformatf("%s: %s of %h ended %s, expected APB_SLVERR", request_what, direction, request_address,
+                         response.name()));
+        else if (response == APB_SLVERR && apb_last_cycles != refused_cycles)
+          fail($sformatf("%s: refused %s of %h took %0d cycles of apb_pclk, expected %0d", request_what, direction,
+                         request_address, apb_last_cycles, refused_cycles));
+      end
       default: ;
     endcase
   endfunction
@@ -788,11 +849,13 @@
       apb_psel = 1'b1;
       apb_penable = 1'b0;
       apb_pwrite = request_write;
+      apb_begun_write = request_write;
       apb_paddr = address;
       apb_pwdata = request_write ? request_data : random_word();
       apb_setup_time = $realtime;
       @(posedge apb_pclk);
       apb_setup_edge = apb_edges;
+      apb_setup_first = $realtime - apb_release_time < apb_period;
       @(negedge apb_pclk);
       apb_penable = 1'b1;
 
@@ -805,6 +868,9 @@
         if (apb_pready) begin
           response_data = apb_prdata;
           outcome = apb_pslverr ? APB_SLVERR : APB_OKAY;
+          refused_data = last_read_data;
+          if (outcome == APB_OKAY && !request_write)
+            last_read_data = apb_prdata;
           @(posedge apb_pclk);
           apb_last_cycles = int'(apb_edges - apb_setup_edge) + 1;
           if (apb_last_cycles > apb_max_cycles)
@@ -1042,11 +1108,12 @@
     if (first_after_reset)
       read_after_core_reset(ADDR_ID, 32'd0, "ID", 1'b0);
     reg_read(ADDR_ID, id);
+    id_word = id;
     multipliers = int'(id[7:0]);
     interval = int'(id[15:8]);
     latency = int'(id[23:16]);
     $display("ID %h: %0d multipliers, II %0d, L %0d", id, multipliers, interval, latency);
-    expect_word(id[31:24], 8'h01, "ID revision");
+    expect_word(id[31:24], ID_REVISION, "ID revision");
     expect_true(multipliers >= 12 && multipliers <= 22, $sformatf("ID gives %0d multipliers, outside 12 to 22", multipliers));
     expect_true(interval >= 1, "ID gives II = 0");
     expect_true(latency >= 1 && latency <= LATENCY_LIMIT, $sformatf("ID gives L = %0d, over %0d", latency, LATENCY_LIMIT));
@@ -1237,6 +1304,43 @@
     clear_done();
   endtask
 
+  // REFUSED ACCESSES
+  function automatic bit mapped(logic [11:0] address);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS ||
+           (word >= ADDR_POSE && word < ADDR_POSE + 12'd48) || (word >= ADDR_SUM && word <= ADDR_PAIRS);
+  endfunction
+
+  // Every mapped register against what the test sequence left in it. The results are those of results_frame, or zero
+  // when it is negative.
+  task automatic check_mapped(input logic [31:0] status, input logic [215:0] pose, input int results_frame,
+                              input string what);
+    reg_expect(ADDR_ID, id_word, 32'hffff_ffff, {"ID ", what});
+    reg_expect(ADDR_CTRL, {23'd0, shadow_half, 8'd0}, 32'hffff_ffff, {"CTRL ", what});
+    status_expect(status, 32'hffff_ffff, what);
+    for (int term = 0; term < 12; term++)
+      reg_expect(ADDR_POSE + 12'(4 * term), pose_word(pose, term), 32'hffff_ffff, {"pose ", what});
+    if (results_frame < 0)
+      check_results_zero(what);
+    else
+      check_results(results_frame, what);
+  endtask
+
+  // The words on either side of each mapped range and the last word of the window, then each kind of read-only
+  // register.
+  task automatic refused_accesses(input string what);
+    logic [11:0] unmapped [6];
+    unmapped = '{12'h00C, 12'h03C, 12'h070, 12'h0FC, 12'h1E4, 12'hFFC};
+    foreach (unmapped[i]) begin
+      reg_refused(1'b0, unmapped[i], 32'd0, {"read ", what});
+      reg_refused(1'b1, unmapped[i], 32'h0000_0107, {"write ", what});
+    end
+    reg_refused(1'b1, ADDR_ID, 32'hffff_ffff, {"write to ID ", what});
+    reg_refused(1'b1, ADDR_SUM + 12'h0A4, 32'hffff_ffff, {"write to SUM20 ", what});
+    reg_refused(1'b1, ADDR_PAIRS, 32'hffff_ffff, {"write to PAIRS ", what});
+  endtask
+
   // TESTS
   task automatic bring_up();
     rst_n = 1'b0;
@@ -1255,7 +1359,10 @@
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] pose_values [12];
+    logic [215:0] pose;
     logic [11:0] unmapped [$];
+    logic [11:0] address;
+    int          refused;
 
     // reset values
     status_expect(32'd0, 32'hffff_ffff, "after reset");
@@ -1297,14 +1404,18 @@
     shadow_half = 1'b1;
     status_expect(32'd0, 32'hffff_ffff, "after CTRL writes without a command");
 
-    // read-only registers
+    // read-only registers refuse writes
+    for (int term = 0; term < 12; term++)
+      pose[18 * term +: 18] = pose_values[term][17:0];
     reg_read(ADDR_ID, value);
-    reg_write(ADDR_ID, ~value);
+    reg_refused(1'b1, ADDR_ID, ~value, "write to ID");
     reg_expect(ADDR_ID, value, 32'hffff_ffff, "ID after a write");
-    reg_write(ADDR_SUM + 12'd8, 32'hffff_ffff);
-    reg_write(ADDR_PAIRS, 32'hffff_ffff);
+    for (int k = 0; k < 56; k++)
+      reg_refused(1'b1, ADDR_SUM + 12'(4 * k), 32'hffff_ffff, $sformatf("write to result word %0d", k));
+    reg_refused(1'b1, ADDR_PAIRS, 32'hffff_ffff, "write to PAIRS");
     reg_expect(ADDR_SUM + 12'd8, 32'd0, 32'hffff_ffff, "SUM1 after a write");
     reg_expect(ADDR_PAIRS, 32'd0, 32'hffff_ffff, "PAIRS after a write");
+    check_mapped(32'd0, pose, -1, "after writes to read-only registers");
     reg_write(ADDR_STATUS, 32'hffff_ffff);
     status_expect(32'd0, 32'hffff_ffff, "after writing ones with nothing set");
 
@@ -1337,19 +1448,28 @@
     status_expect(32'd0, 32'hffff_ffff, "after ERR_MAP is cleared");
     model_error = 1'b0;
 
-    // unmapped addresses
+    // unmapped addresses, some of which alias a register if an address bit were ignored
     unmapped = '{12'h00C, 12'h010, 12'h03C, 12'h070, 12'h0FC, 12'h1E4, 12'h1FC, 12'h200, 12'h204, 12'h208,
                  12'h240, 12'h3FC, 12'h440, 12'h504, 12'h800, 12'h804, 12'h840, 12'hFFC};
     foreach (unmapped[i]) begin
-      reg_expect(unmapped[i], 32'd0, 32'hffff_ffff, "unmapped address");
-      reg_write(unmapped[i], 32'h0000_0107);
+      reg_read(ADDR_POSE + 12'(4 * (i % 12)), value);
+      reg_refused(1'b0, unmapped[i], 32'd0, "unmapped address");
+      reg_refused(1'b1, unmapped[i], 32'h0000_0107, "unmapped address");
     end
-    foreach (unmapped[i])
-      reg_expect(unmapped[i], 32'd0, 32'hffff_ffff, "unmapped address after a write");
-    status_expect(32'd0, 32'hffff_ffff, "after writes to unmapped addresses");
-    reg_expect(ADDR_CTRL, 32'h0000_0100, 32'hffff_ffff, "CTRL after writes to unmapped addresses");
-    for (int term = 0; term < 12; term++)
-      reg_expect(ADDR_POSE + 12'(4 * term), pose_values[term], 32'hffff_ffff, "pose after writes to unmapped addresses");
+
+    // every unmapped word, read or written in turn, with a byte offset that changes from word to word
+    refused = 0;
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(4 * word + word % 4);
+      if (mapped(address))
+        continue;
+      if (refused % 32 == 0)
+        reg_read(ADDR_POSE + 12'(4 * (refused / 32 % 12)), value);
+      reg_refused(word[0], address, random_word(), "unmapped word");
+      refused++;
+    end
+    expect_word(64'(refused), 64'(1024 - 72), "unmapped words in the window");
+    check_mapped(32'd0, pose, -1, "after unmapped accesses");
     $display("longest access %0d cycles of apb_pclk", apb_max_cycles);
   endtask
 
@@ -1559,6 +1679,8 @@
     if (map_beats.size() != 0 || !map_presenting || held_since_edge == 0)
       fail($sformatf("a record for the half that frame %0d reads was not held at beat 2", f));
     status_expect(status_word(1, 0, 0, 1, 0, 0, 0), 32'hffff_ffff, "with a record held");
+    refused_accesses("during a frame");
+    check_mapped(status_word(1, 0, 0, 1, 0, 0, 0), frame_pose(f), 0, "after refused accesses during a frame");
     pair_hold = 1'b0;
     write_edge = last_write_edge;
     wait_source_idle(real'(frame_pairs(f)) * real'(interval) * clk_period * 4.0 + 20000.0, "held record");
@@ -1822,23 +1944,66 @@
         sweep_access(which, write[0], offset);
   endtask
 
+  // A refused access in the first cycle after a reset, more once the APB side sees the core running, then every mapped
+  // register. ID is read just before the reset, so PRDATA holds a value that an APB reset must clear.
+  task automatic refused_after_reset(input sweep_t which, input int results_frame);
+    logic [215:0] pose;
+    logic [31:0]  data;
+    string        what;
+    for (int write = 0; write < 2; write++) begin
+      what = $sformatf("in the first cycle after the %s reset", sweep_name[which]);
+      for (int term = 0; term < 12; term++) begin
+        pose[18 * term +: 18] = 18'(random_word());
+        reg_write(ADDR_POSE + 12'(4 * term), pose_word(pose, term));
+      end
+      reg_read(ADDR_ID, data);
+      case (which)
+        SWEEP_CORE: core_reset_pulse(min_reset_ns);
+        SWEEP_APB:  apb_reset_pulse(min_reset_ns);
+        default:    both_reset_pulse(min_reset_ns);
+      endcase
+      reg_refused(write[0], write ? 12'hFFC : 12'h070, 32'h0000_0107, {access_name[write], " ", what}, 1'b1);
+      if (which != SWEEP_APB) begin
+        forget_after_core_reset();
+        shadow_half = 1'b0;
+        pose = '0;
+        results_frame = -1;
+        read_after_core_reset(ADDR_ID, id_word, what);
+      end
+      refused_accesses({"after the ", sweep_name[which], " reset"});
+      check_mapped(32'd0, pose, results_frame, {"after an unmapped ", access_name[write], " ", what});
+    end
+  endtask
+
   // MID-TRAFFIC RESETS
   bit background_run = 1'b0;
   bit background_busy = 1'b0;
 
-  // Harmless register traffic that a reset may cut: reads of STATUS and writes of a translation term.
+  // Harmless register traffic that a reset may cut: reads of STATUS, writes of a translation term and, every fourth
+  // access from the first, a read or write of an unmapped word.
   task automatic background_traffic();
     logic [31:0]  data;
     apb_outcome_t outcome;
+    logic [11:0]  unmapped [4];
+    bit           write;
+    int           count;
+    unmapped = '{12'h00C, 12'h070, 12'h1E4, 12'hFFC};
+    count = 0;
     background_busy = 1'b1;
     while (background_run) begin
-      if (random_below(2) == 0)
-        apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, outcome);
-      else
-        apb_transfer(1'b1, ADDR_POSE + 12'h02C, random_word(), data, outcome);
-      checks++;
-      if (outcome == APB_HUNG)
-        fail("background access hung");
+      write = random_below(2) != 0;
+      count++;
+      if (count % 4 == 1)
+        reg_refused(write, unmapped[count / 4 % 4], write ? random_word() : 32'd0, "unmapped access in traffic");
+      else begin
+        if (!write)
+          apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, outcome);
+        else
+          apb_transfer(1'b1, ADDR_POSE + 12'h02C, random_word(), data, outcome);
+        checks++;
+        if (outcome == APB_HUNG)
+          fail("background access hung");
+      end
       if (!apb_presetn || !rst_n)
         wait (apb_presetn && rst_n);
       #(real'(random_below(40)));
@@ -1921,24 +2086,58 @@
 
     // accesses during a long reset have no effect
     fork
-      core_reset_pulse(400.0);
+      core_reset_pulse(1200.0);
       begin
         #(min_reset_ns + 10.0);
         apb_transfer(1'b1, ADDR_POSE + 12'd8, 32'h0000_5555, data, outcome);
         expect_true(outcome == APB_SLVERR, $sformatf("write during a core reset ended %s", outcome.name()));
         apb_transfer(1'b0, ADDR_ID, 32'd0, data, outcome);
         expect_true(outcome == APB_SLVERR, $sformatf("read during a core reset ended %s", outcome.name()));
+        refused_accesses("during a core reset");
+        expect_true(!rst_n, "the refused accesses outlasted the core reset");
       end
     join
     forget_after_core_reset();
     read_after_core_reset(ADDR_POSE + 12'd8, 32'd0, "write during a core reset");
     #(200.0);
     reg_expect(ADDR_POSE + 12'd8, 32'd0, 32'hffff_ffff, "R02 written during a core reset");
+    shadow_half = 1'b0;
+    check_mapped(32'd0, '0, -1, "after accesses during a core reset");
 
     reset_sweep(SWEEP_CORE);
+    refused_after_reset(SWEEP_CORE, -1);
     run_frame(2, "after the core reset sweep");
   endtask
 
+  // WRITES CUT BY AN APB RESET
+  // An APB reset clears PRDATA but not the core's read data, so a write cut by a later APB reset must leave PRDATA at
+  // 0, and the PRDATA watch fails a slave that completes the cut write as a read. The reset falls at each clk cycle
+  // from the write's setup to the end of its access, and no read comes between the writes.
+  task automatic cut_writes_after_reset();
+    logic [31:0]  data;
+    apb_outcome_t outcome;
+    int           last;
+    reg_read(ADDR_ID, data);
+    apb_reset_pulse(min_reset_ns);
+    last = int'($ceil(real'(apb_last_cycles + 1) * apb_period / clk_period));
+    for (int offset = 0; offset <= last; offset++) begin
+      @(negedge apb_pclk);
+      fork
+        begin
+          @(negedge apb_pclk);
+          apb_transfer(1'b1, ADDR_POSE + 12'd8, 32'h0000_0100 + 32'(offset), data, outcome);
+        end
+        begin
+          #(2.0 * apb_period + real'(offset) * clk_period + 0.2);
+          apb_reset_pulse(min_reset_ns);
+        end
+      join
+      checks++;
+      if (outcome == APB_SLVERR || outcome == APB_HUNG)
+        fail($sformatf("write cut by an APB reset at %0d clk cycles ended %s", offset, outcome.name()));
+    end
+  endtask
+
   task automatic test_reset_apb();
     int f;
     logic [31:0] data;
@@ -1971,6 +2170,9 @@
     check_results(f, "APB resets in a frame");
     clear_done();
 
+    // writes cut by an APB reset after PRDATA was cleared
+    cut_writes_after_reset();
+
     // sweep, with map traffic running in the core
     map_gap_percent = 50;
     push_half(0);
@@ -1978,6 +2180,7 @@
     reset_sweep(SWEEP_APB);
     wait_map_idle(100000.0);
     status_expect(32'd0, 32'hffff_ffff, "after the APB reset sweep");
+    refused_after_reset(SWEEP_APB, 0);
     run_frame(1, "after the APB reset sweep");
   endtask
 
@@ -1988,6 +2191,7 @@
     pair_gap_percent = 20;
     run_frame(1, "after both resets");
     reset_sweep(SWEEP_BOTH);
+    refused_after_reset(SWEEP_BOTH, -1);
     run_frame(2, "after the sweep of both resets");
   endtask
 

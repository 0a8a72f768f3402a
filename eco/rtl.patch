--- a/rtl/gae_apb.sv
+++ b/rtl/gae_apb.sv
@@ -27,6 +27,10 @@
   logic running_seen;
   logic access;
   logic error_wait;
+  logic [9:0] word;
+  logic readable;
+  logic writable;
+  logic refused;
 
   // CROSSINGS FROM THE CORE
   gae_sync u_ack_sync (
@@ -44,6 +48,13 @@
   // A new request waits until the acknowledge of the last one has fallen.
   assign access = psel && penable && !pready && !request && !error_wait && !ack_seen;
 
+  // ADDRESS DECODE
+  // The decode reads paddr, because request_address is loaded on the same edge that must already know the outcome.
+  assign word = paddr[11:2];
+  assign writable = word == 10'h001 || word == 10'h002 || (word >= 10'h010 && word <= 10'h01b);
+  assign readable = writable || word == 10'h000 || (word >= 10'h040 && word <= 10'h078);
+  assign refused = !running_seen || (pwrite ? !writable : !readable);
+
   // REQUEST DATA
   // No reset, so that a reset of this side alone cannot change the data under a request that the core is about to take.
   always_ff @(posedge clk) begin
@@ -55,7 +66,8 @@
   end
 
   // ACCESS CONTROL
-  // An access refused for the core reset waits one cycle in error_wait, so that it also takes four cycles.
+  // A refused access waits one cycle in error_wait, so that it also takes four cycles. It is refused for the core
+  // reset, an unmapped address or a write to a read-only register.
   always_ff @(posedge clk) begin
     if (rst) begin
       request <= 1'b0;
@@ -66,8 +78,8 @@
     end else begin
       pready <= 1'b0;
       pslverr <= 1'b0;
-      error_wait <= access && !running_seen;
-      if (access && running_seen) begin
+      error_wait <= access && refused;
+      if (access && !refused) begin
         request <= 1'b1;
       end
       if (error_wait) begin
--- a/rtl/gae_regs.sv
+++ b/rtl/gae_regs.sv
@@ -42,7 +42,7 @@
 
   localparam int INTERVAL = gae_schedule_pkg::interval_cycles(MULTIPLIERS);
   localparam int LATENCY = gae_schedule_pkg::latency_cycles(MULTIPLIERS);
-  localparam logic [31:0] ID = {8'h01, 8'(LATENCY), 8'(INTERVAL), 8'(MULTIPLIERS)};
+  localparam logic [31:0] ID = {8'h02, 8'(LATENCY), 8'(INTERVAL), 8'(MULTIPLIERS)};
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CTRL = 10'h001;

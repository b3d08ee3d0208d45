diff -ru a/rtl/tqr.sv b/rtl/tqr.sv
--- a/rtl/tqr.sv
+++ b/rtl/tqr.sv
@@ -79,6 +79,10 @@
   logic        unit_event;
   logic [15:0] error_count_gray;
   logic [15:0] unit_count_gray;
+  logic        clear_req;
+  logic [15:0] clear_value;
+  logic        clear_ack;
+  logic        error_pending;
 
   // Descriptor ring and sample queue
   logic [3:0]  ring_free;
@@ -247,7 +251,11 @@
     .settings_ack_async     (settings_ack),
     .settings_invalid_async (settings_invalid),
     .error_count_gray_async (error_count_gray),
-    .unit_count_gray_async  (unit_count_gray)
+    .unit_count_gray_async  (unit_count_gray),
+    .clear_req              (clear_req),
+    .clear_value            (clear_value),
+    .clear_ack_async        (clear_ack),
+    .error_pending_async    (error_pending)
   );
 
   tqr_regs_core u_regs_core (
@@ -265,7 +273,11 @@
     .error_event         (error_event),
     .unit_event          (unit_event),
     .error_count_gray    (error_count_gray),
-    .unit_count_gray     (unit_count_gray)
+    .unit_count_gray     (unit_count_gray),
+    .clear_req_async     (clear_req),
+    .clear_value_async   (clear_value),
+    .clear_ack           (clear_ack),
+    .error_pending       (error_pending)
   );
 
   // Input stage
diff -ru a/rtl/tqr_regs.sv b/rtl/tqr_regs.sv
--- a/rtl/tqr_regs.sv
+++ b/rtl/tqr_regs.sv
@@ -14,10 +14,14 @@
   input  logic        settings_ack_async,
   input  logic        settings_invalid_async,
   input  logic [15:0] error_count_gray_async,
-  input  logic [15:0] unit_count_gray_async
+  input  logic [15:0] unit_count_gray_async,
+  output logic        clear_req,
+  output logic [15:0] clear_value,
+  input  logic        clear_ack_async,
+  input  logic        error_pending_async
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5451_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5451_5202;
 
   localparam logic [5:0] ID_WORD = 6'h00;
   localparam logic [5:0] CONTROL_WORD = 6'h01;
@@ -54,6 +58,10 @@
   logic [15:0] unit_count;
   logic        clear_clk;
   logic [15:0] clear_point;
+  logic        clear_ack;
+  logic        clear_start;
+  logic        clear_waiting;
+  logic [15:0] waiting_count;
   logic        error_flag;
   logic        transfer_pending;
   logic        transfer_start;
@@ -163,23 +171,55 @@
   assign error_count = gray_to_binary(error_count_gray);
   assign unit_count = gray_to_binary(unit_count_gray);
 
-  // Error flag clear point
+  // Synchronize the clear acknowledge and the core's error flag
+  tqr_sync u_clear_ack_sync (
+    .clk (cfg_clk),
+    .d   (clear_ack_async),
+    .q   (clear_ack)
+  );
+
+  tqr_sync u_error_pending_sync (
+    .clk (cfg_clk),
+    .d   (error_pending_async),
+    .q   (error_flag)
+  );
+
+  // Send a clear once the last one has ended on both sides, never in reset and never while the core's settings are
+  // invalid. A core reset makes them invalid and clears the flag, so a clear that waits across it is dropped, since
+  // its count no longer matches the core's.
+  assign clear_start = cfg_rst_n_sync & ~settings_invalid & ~clear_req & ~clear_ack & (flag_clear | clear_waiting);
+
+  // Keep a clear that meets a handshake in flight waiting, with the count that its write saw
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_rst_n_sync) begin
+      clear_waiting <= 1'b0;
+      clear_req <= 1'b0;
+    end else begin
+      clear_waiting <= (flag_clear | clear_waiting) & ~clear_start & ~settings_invalid;
+      clear_req <= clear_start | (clear_req & ~clear_ack);
+    end
+  end
+
+  always_ff @(posedge cfg_clk) begin
+    if (flag_clear & ~clear_start) begin
+      waiting_count <= error_count;
+    end
+  end
+
+  // Clear value, which the core compares with its own count. It has no reset and its gate stays shut in reset,
+  // so that a register reset cannot change it while the core may still act on the request.
   tqr_clock_gate u_clear_gate (
     .clk         (cfg_clk),
-    .enable      (flag_clear | ~cfg_rst_n_sync),
+    .enable      (clear_start),
     .test_enable (scan_en),
     .gated_clk   (clear_clk)
   );
 
   always_ff @(posedge clear_clk) begin
-    if (!cfg_rst_n_sync) begin
-      clear_point <= '0;
-    end else begin
-      clear_point <= error_count;
-    end
+    clear_point <= flag_clear ? error_count : waiting_count;
   end
 
-  assign error_flag = error_count != clear_point;
+  assign clear_value = clear_point;
 
   // Start a transfer once the last one has ended on both sides, and never in reset
   assign transfer_start = cfg_rst_n_sync & ~settings_req & ~settings_ack & (transfer_pending | settings_invalid);
diff -ru a/rtl/tqr_regs_core.sv b/rtl/tqr_regs_core.sv
--- a/rtl/tqr_regs_core.sv
+++ b/rtl/tqr_regs_core.sv
@@ -14,7 +14,11 @@
   input  logic        error_event,
   input  logic        unit_event,
   output logic [15:0] error_count_gray,
-  output logic [15:0] unit_count_gray
+  output logic [15:0] unit_count_gray,
+  input  logic        clear_req_async,
+  input  logic [15:0] clear_value_async,
+  output logic        clear_ack,
+  output logic        error_pending
 );
 
   logic        request;
@@ -24,6 +28,10 @@
   logic [15:0] error_count_next;
   logic [15:0] unit_count;
   logic [15:0] unit_count_next;
+  logic        clear_request;
+  logic        clear_take;
+  logic        clear_match;
+  logic [4:0]  clear_holdoff;
 
   // Synchronize the request
   tqr_sync u_request_sync (
@@ -93,4 +101,43 @@
     end
   end
 
+  // Synchronize the clear request
+  tqr_sync u_clear_sync (
+    .clk (core_clk),
+    .d   (clear_req_async),
+    .q   (clear_request)
+  );
+
+  // Ignore clears for 31 cycles after a core reset. A clear that the register file sent before it saw the reset
+  // carries a count from before it, and reaches the core within about 20 cycles of the reset's assertion.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n_sync) begin
+      clear_holdoff <= '1;
+    end else if (clear_holdoff != '0) begin
+      clear_holdoff <= clear_holdoff - 5'd1;
+    end
+  end
+
+  // Act once per clear request, and hold the acknowledge until the request falls. A request that meets invalid
+  // settings or the hold-off is acknowledged without effect.
+  assign clear_take = clear_request & ~clear_ack & ~settings_invalid & (clear_holdoff == '0);
+
+  // Clear the flag only when no rejection was counted since the count that the clear carries. A rejection in the
+  // same cycle wins, so that a clear never hides one that software has not seen.
+  assign clear_match = error_count == clear_value_async;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n_sync) begin
+      clear_ack <= 1'b0;
+      error_pending <= 1'b0;
+    end else begin
+      clear_ack <= clear_request;
+      if (error_event) begin
+        error_pending <= 1'b1;
+      end else if (clear_take & clear_match) begin
+        error_pending <= 1'b0;
+      end
+    end
+  end
+
 endmodule

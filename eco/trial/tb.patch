diff -ru a/tb/iarb_ref.sv b/tb/iarb_ref.sv
--- a/tb/iarb_ref.sv
+++ b/tb/iarb_ref.sv
@@ -642,7 +642,7 @@
       case (register)
         REG_ID: expected = ID_VALUE;
         REG_STARVE_BOUND: expected = starve_bound_allowed[0];
-        REG_STATUS: expected = {5'b0, out_data[2:0]};
+        REG_STATUS: expected = {4'b0, out_data[3:0]};
         4, 5, 6, 7: expected = out_data;
         default: expected = 8'h00;
       endcase
diff -ru a/tb/iarb_tb.sv b/tb/iarb_tb.sv
--- a/tb/iarb_tb.sv
+++ b/tb/iarb_tb.sv
@@ -943,8 +943,8 @@
     realtime oldest;
     sampled = record.command_time + ring_period_ns;
     oldest = sampled - RING_LAG_EDGES * ring_period_ns - 2.0 * period_ns;
-    if (value[7:3] !== 5'b0)
-      fail($sformatf("STATUS %h: bits 7:3 not zero", value));
+    if (value[7:4] !== 4'b0)
+      fail($sformatf("STATUS %h: bits 7:4 not zero", value));
     if (value[0] === 1'b1 && value[2:1] !== 2'b00)
       fail($sformatf("STATUS %h: overflow bits set while bit 0 says the core is in reset", value));
     if (!rst_n && core_fall_time >= 0 && core_fall_time < record.command_time) begin
@@ -2723,6 +2723,18 @@
     $display("RESULT core reset: FLIT_COUNT %0d and %0d flits at the pins since the last reset", count, pin_flits);
   endtask
 
+  // the frame error bit after a broken frame, and clear after the read that returned it
+  task automatic check_frame_error(string frame);
+    logic [7:0] value;
+    ring_read_checked(REG_STATUS, value);
+    if (value[3] !== 1'b1)
+      fail($sformatf("STATUS %h: frame error bit clear after %s", value, frame));
+    ring_read_checked(REG_STATUS, value);
+    if (value[3] !== 1'b0)
+      fail($sformatf("STATUS %h: frame error bit still set after the read that returned it (%s)", value, frame));
+    $display("RESULT ring: frame error bit set by %s and cleared by its read", frame);
+  endtask
+
   // frames a node must drop or may cut short
   task automatic odd_frames();
     logic [7:0] value;
@@ -2730,6 +2742,12 @@
     logic [7:0] command;
     command = command_byte(1'b1, node, REG_STARVE_BOUND);
 
+    // good frames alone leave the frame error bit clear
+    ring_read_checked(REG_STATUS, value);
+    ring_read_checked(REG_STATUS, value);
+    if (value[3] !== 1'b0)
+      fail($sformatf("STATUS %h: frame error bit set with only good frames since the last read", value));
+
     // one byte
     ring_read_checked(REG_STARVE_BOUND, earlier);
     ring_idle();
@@ -2738,6 +2756,7 @@
     ring_read_checked(REG_STARVE_BOUND, value);
     if (value !== earlier)
       fail($sformatf("a one-byte frame changed STARVE_BOUND from %0d to %0d", earlier, value));
+    check_frame_error("a one-byte frame");
 
     // three bytes: the data byte looks like a write command
     ring_idle();
@@ -2748,6 +2767,7 @@
     ring_read_checked(REG_STARVE_BOUND, value);
     if (value !== earlier)
       fail($sformatf("a three-byte frame changed STARVE_BOUND from %0d to %0d", earlier, value));
+    check_frame_error("a three-byte frame");
 
     // two frames with no idle between
     ring_idle();
@@ -2759,6 +2779,7 @@
     ring_read_checked(REG_STARVE_BOUND, value);
     if (value !== earlier)
       fail($sformatf("two frames without an idle between them changed STARVE_BOUND from %0d to %0d", earlier, value));
+    check_frame_error("two frames without an idle");
 
     // a long read frame, then a good one
     ring_idle();
@@ -2767,6 +2788,7 @@
       ring_queue.push_back('{valid: 1'b1, data: 8'(random32())});
     ring_queue.push_back('{valid: 1'b0, data: 8'h00});
     ring_read_checked(REG_ID, value);
+    check_frame_error("a long read frame");
   endtask
 
   // ring reset released at every phase of a stream of frames

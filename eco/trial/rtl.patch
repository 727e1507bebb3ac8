diff -ru a/rtl/iarb_ring.sv b/rtl/iarb_ring.sv
--- a/rtl/iarb_ring.sv
+++ b/rtl/iarb_ring.sv
@@ -32,6 +32,7 @@
   logic [7:0]  out_data;
   logic [7:0]  starve_bound;
   logic [23:0] count_hold;
+  logic        frame_error;
 
   logic        command_ok;
   logic        data_ok;
@@ -39,6 +40,7 @@
   logic        access;
   logic        read_access;
   logic        write_access;
+  logic        status_read;
   logic [3:0]  address;
   logic [7:0]  read_data;
   logic [7:0]  next_data;
@@ -86,7 +88,7 @@
     case (address)
       ADDR_ID: read_data = ID_VALUE;
       ADDR_STARVE_BOUND: read_data = starve_bound;
-      ADDR_STATUS: read_data = {5'd0, status_rwd_overflow, status_req_overflow, status_core_in_reset};
+      ADDR_STATUS: read_data = {4'd0, frame_error, status_rwd_overflow, status_req_overflow, status_core_in_reset};
       ADDR_FLIT_COUNT0: read_data = status_flit_count[7:0];
       ADDR_FLIT_COUNT1: read_data = count_hold[7:0];
       ADDR_FLIT_COUNT2: read_data = count_hold[15:8];
@@ -115,6 +117,20 @@
     end
   end
 
+  // a byte taken outside the wait after a broken frame, but not forwarded, marks a frame error;
+  // this node's read of STATUS returns the bit and clears it, and a new error in that cycle wins
+  assign status_read = read_access && address == ADDR_STATUS;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      frame_error <= 1'b0;
+    end else if (in_valid && !skip && !forward) begin
+      frame_error <= 1'b1;
+    end else if (status_read) begin
+      frame_error <= 1'b0;
+    end
+  end
+
   assign cfg_starve_bound = starve_bound;
 
   // output stage

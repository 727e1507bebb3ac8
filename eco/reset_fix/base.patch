Release 2.4's RTL from the current sources: the reset fix of release 2.5 taken back, so that synthesis
of the patched copy gives release 2.4's netlist, the base of the reset ECO stage. Written by
git diff 930bf91 a2f4eac -- rtl/ (release 2.5's sources to release 2.4's); patch reads from the first diff line.

diff --git a/rtl/iarb.sv b/rtl/iarb.sv
index 99dce1e..8375e07 100644
--- a/rtl/iarb.sv
+++ b/rtl/iarb.sv
@@ -46,10 +46,7 @@ module iarb
   localparam int ENTRY_WIDTH = ENTRY_INDEX + INDEX_WIDTH;
 
   logic core_rst_n;
-  logic core_out_rst_n;
   logic ring_sync_rst_n;
-  logic ring_out_rst_n;
-  logic ring_valid;
 
   // ingress
   logic [3:0]              ready;
@@ -128,32 +125,25 @@ module iarb
   logic [31:0] status_flit_count;
 
   // resets
-  // core_rst_n and ring_sync_rst_n change only at their clock's edges and are all that the
-  // logic takes; the gates of the outputs alone take the copies that assert at once
   iarb_reset_sync u_rst_core (
     .clk        (clk),
     .arst_n     (rst_n),
-    .rst_n_sync (core_rst_n),
-    .rst_n_out  (core_out_rst_n)
+    .rst_n_sync (core_rst_n)
   );
 
   iarb_reset_sync u_rst_ring (
     .clk        (ring_clk),
     .arst_n     (ring_rst_n),
-    .rst_n_sync (ring_sync_rst_n),
-    .rst_n_out  (ring_out_rst_n)
+    .rst_n_sync (ring_sync_rst_n)
   );
 
   // handshake outputs fall as soon as the core reset asserts
-  assign req0_ready = ready[0] && core_out_rst_n;
-  assign req1_ready = ready[1] && core_out_rst_n;
-  assign req2_ready = ready[2] && core_out_rst_n;
-  assign req3_ready = ready[3] && core_out_rst_n;
-  assign crd_ready = credit_ready && core_out_rst_n;
-  assign flit_valid = packer_valid && core_out_rst_n;
-
-  // valid drops as soon as the ring reset asserts
-  assign ring_out_valid = ring_valid && ring_out_rst_n;
+  assign req0_ready = ready[0] && core_rst_n;
+  assign req1_ready = ready[1] && core_rst_n;
+  assign req2_ready = ready[2] && core_rst_n;
+  assign req3_ready = ready[3] && core_rst_n;
+  assign crd_ready = credit_ready && core_rst_n;
+  assign flit_valid = packer_valid && core_rst_n;
 
   // chains are stitched after placement
   assign scan_out = '0;
@@ -498,7 +488,7 @@ module iarb
     .ring_in_valid        (ring_in_valid),
     .ring_in_data         (ring_in_data),
     .ring_node_id         (ring_node_id),
-    .ring_out_valid       (ring_valid),
+    .ring_out_valid       (ring_out_valid),
     .ring_out_data        (ring_out_data),
     .cfg_starve_bound     (cfg_starve_bound),
     .cfg_quiesce          (cfg_quiesce),
diff --git a/rtl/iarb_arbiter.sv b/rtl/iarb_arbiter.sv
index 0c67a62..177e8ec 100644
--- a/rtl/iarb_arbiter.sv
+++ b/rtl/iarb_arbiter.sv
@@ -117,11 +117,9 @@ module iarb_arbiter
   assign req_total = {1'b0, req_credit} + {5'b0, req_returned} - {8'b0, spend_req};
   assign rwd_total = {1'b0, rwd_credit} + {5'b0, rwd_returned} - {8'b0, spend_rwd};
 
-  // The reset reaches the logic one edge after the handshake outputs fall, so returns are
-  // taken only outside it: none taken while crd_ready reads 0 outlives the reset.
   always_ff @(posedge clk) begin
-    req_returned <= crd_ready && rst_n ? crd_req : '0;
-    rwd_returned <= crd_ready && rst_n ? crd_rwd : '0;
+    req_returned <= crd_ready ? crd_req : '0;
+    rwd_returned <= crd_ready ? crd_rwd : '0;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/iarb_reset_sync.sv b/rtl/iarb_reset_sync.sv
index 4df8baa..fadf553 100644
--- a/rtl/iarb_reset_sync.sv
+++ b/rtl/iarb_reset_sync.sv
@@ -1,52 +1,19 @@
-module iarb_reset_sync #(
-  parameter bit OUTPUT_GATE = 1'b1
-) (
+module iarb_reset_sync (
   input  logic clk,
   input  logic arst_n,
-  // for the domain's logic: asserts and releases at clock edges only
-  output logic rst_n_sync,
-  // for output gates alone: asserts at once and releases no earlier than rst_n_sync
-  output logic rst_n_out
+  output logic rst_n_sync
 );
 
   logic stage;
 
-  // The first stage is cleared at once. The second takes it at each edge and is the one
-  // flop that samples the asynchronous assertion, so every other flop sees the reset
-  // change only at clock edges.
   always_ff @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
       stage <= 1'b0;
+      rst_n_sync <= 1'b0;
     end else begin
       stage <= 1'b1;
+      rst_n_sync <= stage;
     end
   end
 
-  always_ff @(posedge clk) begin
-    rst_n_sync <= stage;
-  end
-
-  // output gate
-  // A chain of its own, cleared at once in both stages, so that no first stage feeds
-  // anything but its second. Its release can follow rst_n_sync's by an edge where the two
-  // chains resolve a release differently, which the outputs' registers absorb.
-  if (OUTPUT_GATE) begin : g_gate
-    logic gate_stage;
-    logic gate_n;
-
-    always_ff @(posedge clk or negedge arst_n) begin
-      if (!arst_n) begin
-        gate_stage <= 1'b0;
-        gate_n <= 1'b0;
-      end else begin
-        gate_stage <= 1'b1;
-        gate_n <= gate_stage;
-      end
-    end
-
-    assign rst_n_out = gate_n & rst_n_sync;
-  end else begin : g_no_gate
-    assign rst_n_out = rst_n_sync;
-  end
-
 endmodule
diff --git a/rtl/iarb_ring.sv b/rtl/iarb_ring.sv
index 0844d16..1a16f4f 100644
--- a/rtl/iarb_ring.sv
+++ b/rtl/iarb_ring.sv
@@ -146,8 +146,8 @@ module iarb_ring (
     end
   end
 
-  // the top drops valid as soon as the ring reset asserts
-  assign ring_out_valid = out_valid;
+  // valid drops as soon as the ring reset asserts
+  assign ring_out_valid = out_valid & ring_rst_n;
   assign ring_out_data = out_data;
 
 endmodule
diff --git a/rtl/iarb_sync.sv b/rtl/iarb_sync.sv
index 4a81a48..fac2ff4 100644
--- a/rtl/iarb_sync.sv
+++ b/rtl/iarb_sync.sv
@@ -44,17 +44,12 @@ module iarb_sync (
   logic [31:0] status_count_copy;
 
   // core reset in the ring domain
-  // It resets the ring side of both handshakes, whose core side the same reset clears, and
-  // changes only at ring_clk edges, so the status masks and STATUS bit 0 that the ring's
-  // registers take change together.
+  // It resets the ring side of both handshakes, whose core side the same reset clears.
   // A ring reset leaves the handshakes running so that their toggles stay paired.
-  iarb_reset_sync #(
-    .OUTPUT_GATE (1'b0)
-  ) u_link_reset (
+  iarb_reset_sync u_link_reset (
     .clk        (ring_clk),
     .arst_n     (rst_n),
-    .rst_n_sync (link_rst_n),
-    .rst_n_out  ()
+    .rst_n_sync (link_rst_n)
   );
 
   assign status_core_in_reset = ~link_rst_n;

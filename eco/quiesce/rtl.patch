diff -ru a/rtl/iarb.sv b/rtl/iarb.sv
--- a/rtl/iarb.sv
+++ b/rtl/iarb.sv
@@ -58,6 +58,7 @@
   logic [BEAT_WIDTH-1:0]   port_data [4];
   logic [LINE_WIDTH-1:0]   held_line [4];
   logic [LINE_WIDTH-1:0]   no_line [4];
+  logic [3:0]              port_empty;
 
   // enqueue
   logic [3:0]             enq_pop;
@@ -80,6 +81,7 @@
   logic [3:0]             queue_room;
   logic [3:0]             head_valid;
   logic [ENTRY_WIDTH-1:0] head [4];
+  logic [3:0]             queue_empty;
 
   // pool
   logic                  line_ready;
@@ -109,9 +111,14 @@
   logic        grant_taken;
   logic        packer_valid;
   logic [31:0] flit_count;
+  logic        packer_empty;
 
   // ring
   logic [7:0]  cfg_starve_bound;
+  logic        cfg_quiesce;
+  logic        quiesce;
+  logic        idle;
+  logic        status_idle;
   logic        status_core_in_reset;
   logic        status_req_overflow;
   logic        status_rwd_overflow;
@@ -145,6 +152,7 @@
     .clk        (clk),
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
+    .quiesce    (quiesce),
     .req_valid  (req0_valid),
     .req_ready  (ready[0]),
     .req_hdr    (req0_hdr),
@@ -155,13 +163,15 @@
     .port_beat1 (port_beat1[0]),
     .port_hdr   (port_hdr[0]),
     .port_data  (port_data[0]),
-    .held_line  (held_line[0])
+    .held_line  (held_line[0]),
+    .empty      (port_empty[0])
   );
 
   iarb_ingress u_ing1 (
     .clk        (clk),
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
+    .quiesce    (quiesce),
     .req_valid  (req1_valid),
     .req_ready  (ready[1]),
     .req_hdr    (req1_hdr),
@@ -172,13 +182,15 @@
     .port_beat1 (port_beat1[1]),
     .port_hdr   (port_hdr[1]),
     .port_data  (port_data[1]),
-    .held_line  (held_line[1])
+    .held_line  (held_line[1]),
+    .empty      (port_empty[1])
   );
 
   iarb_ingress u_ing2 (
     .clk        (clk),
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
+    .quiesce    (quiesce),
     .req_valid  (req2_valid),
     .req_ready  (ready[2]),
     .req_hdr    (req2_hdr),
@@ -189,13 +201,15 @@
     .port_beat1 (port_beat1[2]),
     .port_hdr   (port_hdr[2]),
     .port_data  (port_data[2]),
-    .held_line  (held_line[2])
+    .held_line  (held_line[2]),
+    .empty      (port_empty[2])
   );
 
   iarb_ingress u_ing3 (
     .clk        (clk),
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
+    .quiesce    (quiesce),
     .req_valid  (req3_valid),
     .req_ready  (ready[3]),
     .req_hdr    (req3_hdr),
@@ -206,7 +220,8 @@
     .port_beat1 (port_beat1[3]),
     .port_hdr   (port_hdr[3]),
     .port_data  (port_data[3]),
-    .held_line  (held_line[3])
+    .held_line  (held_line[3]),
+    .empty      (port_empty[3])
   );
 
   always_comb begin
@@ -331,6 +346,7 @@
     .pop           (arb_pop[0]),
     .room          (queue_room[0]),
     .head_valid    (head_valid[0]),
+    .empty         (queue_empty[0]),
     .head          (head[0])
   );
 
@@ -349,6 +365,7 @@
     .pop           (arb_pop[1]),
     .room          (queue_room[1]),
     .head_valid    (head_valid[1]),
+    .empty         (queue_empty[1]),
     .head          (head[1])
   );
 
@@ -367,6 +384,7 @@
     .pop           (arb_pop[2]),
     .room          (queue_room[2]),
     .head_valid    (head_valid[2]),
+    .empty         (queue_empty[2]),
     .head          (head[2])
   );
 
@@ -385,6 +403,7 @@
     .pop           (arb_pop[3]),
     .room          (queue_room[3]),
     .head_valid    (head_valid[3]),
+    .empty         (queue_empty[3]),
     .head          (head[3])
   );
 
@@ -453,9 +472,14 @@
     .flit_ready    (flit_ready),
     .flit_data     (flit_data),
     .flit_fmt      (flit_fmt),
-    .flit_count    (flit_count)
+    .flit_count    (flit_count),
+    .empty         (packer_empty)
   );
 
+  // quiesce
+  // A tracker entry is held only by a queued or granted request, so the trackers need no term here.
+  assign idle = quiesce && &port_empty && &queue_empty && !grant_valid && packer_empty;
+
   // ring and crossings
   iarb_ring u_ring (
     .ring_clk             (ring_clk),
@@ -466,9 +490,11 @@
     .ring_out_valid       (ring_out_valid),
     .ring_out_data        (ring_out_data),
     .cfg_starve_bound     (cfg_starve_bound),
+    .cfg_quiesce          (cfg_quiesce),
     .status_core_in_reset (status_core_in_reset),
     .status_req_overflow  (status_req_overflow),
     .status_rwd_overflow  (status_rwd_overflow),
+    .status_idle          (status_idle),
     .status_flit_count    (status_flit_count)
   );
 
@@ -479,13 +505,17 @@
     .ring_rst_n           (ring_sync_rst_n),
     .rst_n                (rst_n),
     .cfg_starve_bound     (cfg_starve_bound),
+    .cfg_quiesce          (cfg_quiesce),
     .starve_bound         (starve_bound),
+    .quiesce              (quiesce),
     .req_overflow         (req_overflow),
     .rwd_overflow         (rwd_overflow),
     .flit_count           (flit_count),
+    .idle                 (idle),
     .status_core_in_reset (status_core_in_reset),
     .status_req_overflow  (status_req_overflow),
     .status_rwd_overflow  (status_rwd_overflow),
+    .status_idle          (status_idle),
     .status_flit_count    (status_flit_count)
   );
 
diff -ru a/rtl/iarb_class_queue.sv b/rtl/iarb_class_queue.sv
--- a/rtl/iarb_class_queue.sv
+++ b/rtl/iarb_class_queue.sv
@@ -17,6 +17,7 @@
   input  logic                    pop,
   output logic                    room,
   output logic                    head_valid,
+  output logic                    empty,
   output logic [ENTRY_WIDTH-1:0]  head
 );
 
@@ -69,6 +70,7 @@
 
   assign room = !stored[6];
   assign head_valid = buffered != '0;
+  assign empty = stored == '0 && buffered == '0 && !inflight;
 
   // head buffer
   for (genvar i = 0; i < 3; i++) begin : g_buffer
diff -ru a/rtl/iarb_ingress.sv b/rtl/iarb_ingress.sv
--- a/rtl/iarb_ingress.sv
+++ b/rtl/iarb_ingress.sv
@@ -4,6 +4,7 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    scan_en,
+  input  logic                    quiesce,
   input  logic                    req_valid,
   output logic                    req_ready,
   input  logic [HEADER_WIDTH-1:0] req_hdr,
@@ -14,7 +15,8 @@
   output logic                    port_beat1,
   output logic [HEADER_WIDTH-1:0] port_hdr,
   output logic [BEAT_WIDTH-1:0]   port_data,
-  output logic [LINE_WIDTH-1:0]   held_line
+  output logic [LINE_WIDTH-1:0]   held_line,
+  output logic                    empty
 );
 
   logic                    expect_beat1;
@@ -33,6 +35,7 @@
   logic skid_data_load;
   logic beat_in;
   logic skid_valid_next;
+  logic expect_beat1_next;
 
   logic port_hdr_clk;
   logic port_data_clk;
@@ -45,6 +48,7 @@
   assign port_load = port_free && (skid_valid || take);
   assign skid_load = take && !port_free;
   assign skid_valid_next = skid_valid ? !port_free : skid_load;
+  assign expect_beat1_next = take ? !expect_beat1 && req_hdr[0] : expect_beat1;
 
   // a beat 1 keeps the header of its beat 0 in the port register
   assign port_hdr_load = port_load && (skid_valid ? !skid_beat1 : !expect_beat1);
@@ -62,7 +66,7 @@
       port_valid <= 1'b0;
       skid_valid <= 1'b0;
     end else begin
-      req_ready <= !skid_valid_next;
+      req_ready <= !skid_valid_next && (!quiesce || expect_beat1_next);
       if (take) begin
         expect_beat1 <= !expect_beat1 && req_hdr[0];
       end
@@ -83,6 +87,9 @@
     end
   end
 
+  // a ready register that is set counts as not empty, since it can take a transfer in this cycle
+  assign empty = !port_valid && !skid_valid && !expect_beat1 && !req_ready;
+
   // wide registers
   iarb_clock_gate u_cg_port_hdr (
     .clk         (clk),
diff -ru a/rtl/iarb_packer.sv b/rtl/iarb_packer.sv
--- a/rtl/iarb_packer.sv
+++ b/rtl/iarb_packer.sv
@@ -20,7 +20,8 @@
   input  logic                    flit_ready,
   output logic [511:0]            flit_data,
   output logic [7:0]              flit_fmt,
-  output logic [31:0]             flit_count
+  output logic [31:0]             flit_count,
+  output logic                    empty
 );
 
   // lines of granted writes waiting for their read
@@ -241,4 +242,7 @@
 
   assign release_valid = flit_valid && flit_ready && out_data_flit;
 
+  // nothing granted is held, waiting for its line or for the link, and the last flit sent is counted
+  assign empty = !flit_valid && !sent && pending_empty && !inflight && buffered == '0 && open_count == '0 && owed == '0;
+
 endmodule
diff -ru a/rtl/iarb_ring.sv b/rtl/iarb_ring.sv
--- a/rtl/iarb_ring.sv
+++ b/rtl/iarb_ring.sv
@@ -7,9 +7,11 @@
   output logic        ring_out_valid,
   output logic [7:0]  ring_out_data,
   output logic [7:0]  cfg_starve_bound,
+  output logic        cfg_quiesce,
   input  logic        status_core_in_reset,
   input  logic        status_req_overflow,
   input  logic        status_rwd_overflow,
+  input  logic        status_idle,
   input  logic [31:0] status_flit_count
 );
 
@@ -19,10 +21,14 @@
   localparam logic [3:0] ADDR_ID = 4'd0;
   localparam logic [3:0] ADDR_STARVE_BOUND = 4'd1;
   localparam logic [3:0] ADDR_STATUS = 4'd2;
+  localparam logic [3:0] ADDR_CTRL = 4'd3;
   localparam logic [3:0] ADDR_FLIT_COUNT0 = 4'd4;
   localparam logic [3:0] ADDR_FLIT_COUNT1 = 4'd5;
   localparam logic [3:0] ADDR_FLIT_COUNT2 = 4'd6;
   localparam logic [3:0] ADDR_FLIT_COUNT3 = 4'd7;
+  localparam logic [3:0] ADDR_REVISION = 4'd8;
+
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
 
   logic        in_valid;
   logic [7:0]  in_data;
@@ -32,6 +38,7 @@
   logic [7:0]  out_data;
   logic [7:0]  starve_bound;
   logic [23:0] count_hold;
+  logic        quiesce;
 
   logic        command_ok;
   logic        data_ok;
@@ -86,11 +93,13 @@
     case (address)
       ADDR_ID: read_data = ID_VALUE;
       ADDR_STARVE_BOUND: read_data = starve_bound;
-      ADDR_STATUS: read_data = {5'd0, status_rwd_overflow, status_req_overflow, status_core_in_reset};
+      ADDR_STATUS: read_data = {4'd0, status_idle, status_rwd_overflow, status_req_overflow, status_core_in_reset};
+      ADDR_CTRL: read_data = {7'd0, quiesce};
       ADDR_FLIT_COUNT0: read_data = status_flit_count[7:0];
       ADDR_FLIT_COUNT1: read_data = count_hold[7:0];
       ADDR_FLIT_COUNT2: read_data = count_hold[15:8];
       ADDR_FLIT_COUNT3: read_data = count_hold[23:16];
+      ADDR_REVISION: read_data = REVISION_VALUE;
       default: read_data = 8'd0;
     endcase
   end
@@ -106,6 +115,14 @@
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      quiesce <= 1'b0;
+    end else if (write_access && address == ADDR_CTRL) begin
+      quiesce <= in_data[0];
+    end
+  end
+
   // reading the low byte freezes the upper three for the reads that follow
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -116,6 +133,7 @@
   end
 
   assign cfg_starve_bound = starve_bound;
+  assign cfg_quiesce = quiesce;
 
   // output stage
   always_ff @(posedge ring_clk) begin
diff -ru a/rtl/iarb_sync.sv b/rtl/iarb_sync.sv
--- a/rtl/iarb_sync.sv
+++ b/rtl/iarb_sync.sv
@@ -6,12 +6,16 @@
   input  logic        rst_n,
   input  logic [7:0]  cfg_starve_bound,
   output logic [7:0]  starve_bound,
+  input  logic        cfg_quiesce,
+  output logic        quiesce,
   input  logic        req_overflow,
   input  logic        rwd_overflow,
   input  logic [31:0] flit_count,
+  input  logic        idle,
   output logic        status_core_in_reset,
   output logic        status_req_overflow,
   output logic        status_rwd_overflow,
+  output logic        status_idle,
   output logic [31:0] status_flit_count
 );
 
@@ -20,7 +24,7 @@
   logic        link_rst_n;
 
   logic        cfg_toggle;
-  logic [7:0]  cfg_hold;
+  logic [8:0]  cfg_hold;
   logic        cfg_resend;
   logic        cfg_ack;
   logic        cfg_busy;
@@ -29,13 +33,14 @@
   logic        cfg_seen;
 
   logic        status_toggle;
-  logic [33:0] status_hold;
+  logic [34:0] status_hold;
   logic        status_ack;
   logic        status_send;
   logic        status_toggle_ring;
   logic        status_seen;
   logic        status_req_copy;
   logic        status_rwd_copy;
+  logic        status_idle_copy;
   logic [31:0] status_count_copy;
 
   // core reset in the ring domain
@@ -54,7 +59,7 @@
   // out when the acknowledge returns. Nothing is sent in ring reset, so the core keeps
   // its bound until the reset value follows as a change after the release.
   assign cfg_busy = cfg_toggle ^ cfg_ack;
-  assign cfg_send = ring_rst_n & ~cfg_busy & (cfg_resend | (cfg_starve_bound != cfg_hold));
+  assign cfg_send = ring_rst_n & ~cfg_busy & (cfg_resend | ({cfg_quiesce, cfg_starve_bound} != cfg_hold));
 
   always_ff @(posedge ring_clk) begin
     if (!link_rst_n) begin
@@ -68,7 +73,7 @@
 
   always_ff @(posedge ring_clk) begin
     if (cfg_send) begin
-      cfg_hold <= cfg_starve_bound;
+      cfg_hold <= {cfg_quiesce, cfg_starve_bound};
     end
   end
 
@@ -99,7 +104,15 @@
     if (!core_rst_n) begin
       starve_bound <= STARVE_BOUND_RESET;
     end else if (cfg_toggle_core != cfg_seen) begin
-      starve_bound <= cfg_hold;
+      starve_bound <= cfg_hold[7:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      quiesce <= 1'b0;
+    end else if (cfg_toggle_core != cfg_seen) begin
+      quiesce <= cfg_hold[8];
     end
   end
 
@@ -123,7 +136,7 @@
 
   always_ff @(posedge clk) begin
     if (status_send) begin
-      status_hold <= {rwd_overflow, req_overflow, flit_count};
+      status_hold <= {idle, rwd_overflow, req_overflow, flit_count};
     end
   end
 
@@ -148,7 +161,9 @@
       status_rwd_copy <= 1'b0;
       status_req_copy <= 1'b0;
       status_count_copy <= 32'd0;
+      status_idle_copy <= 1'b0;
     end else if (status_toggle_ring != status_seen) begin
+      status_idle_copy <= status_hold[34];
       status_rwd_copy <= status_hold[33];
       status_req_copy <= status_hold[32];
       status_count_copy <= status_hold[31:0];
@@ -159,5 +174,6 @@
   assign status_rwd_overflow = status_rwd_copy & link_rst_n;
   assign status_req_overflow = status_req_copy & link_rst_n;
   assign status_flit_count = status_count_copy & {32{link_rst_n}};
+  assign status_idle = status_idle_copy & link_rst_n;
 
 endmodule

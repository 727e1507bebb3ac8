module iarb
  import iarb_pkg::*;
#(
  parameter int TRACKER_DEPTH = 31
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [95:0]  req0_hdr,
  input  logic [255:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [95:0]  req1_hdr,
  input  logic [255:0] req1_data,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [95:0]  req2_hdr,
  input  logic [255:0] req2_data,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [95:0]  req3_hdr,
  input  logic [255:0] req3_data,
  input  logic [3:0]   crd_req,
  input  logic [3:0]   crd_rwd,
  output logic         crd_ready,
  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [511:0] flit_data,
  output logic [7:0]   flit_fmt,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [2:0]   ring_node_id,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int INDEX_WIDTH = index_width(TRACKER_DEPTH);
  localparam int ENTRY_WIDTH = ENTRY_INDEX + INDEX_WIDTH;

  logic core_rst_n;
  logic core_out_rst_n;
  logic ring_sync_rst_n;
  logic ring_out_rst_n;
  logic ring_valid;

  // ingress
  logic [3:0]              ready;
  logic [3:0]              port_valid;
  logic [3:0]              port_beat1;
  logic [3:0]              port_write;
  logic [3:0]              port_tc;
  logic [HEADER_WIDTH-1:0] port_hdr [4];
  logic [BEAT_WIDTH-1:0]   port_data [4];
  logic [LINE_WIDTH-1:0]   held_line [4];
  logic [LINE_WIDTH-1:0]   no_line [4];
  logic [3:0]              port_empty;

  // enqueue
  logic [3:0]             enq_pop;
  logic [3:0]             tracker_write;
  logic [3:0]             queue_write;
  logic [1:0]             queue_select [4];
  logic                   half0_write;
  logic [1:0]             half0_select;
  logic                   half1_write;
  logic [1:0]             half1_select;
  logic [STAMP_WIDTH-1:0] stamp;
  logic [STAMP_WIDTH-1:0] head_stamp [4];

  // trackers
  logic [3:0]               tracker_room;
  logic [INDEX_WIDTH-1:0]   tracker_index [4];
  logic [TRACKER_DEPTH-1:0] tracker_ready [4];

  // class queues
  logic [3:0]             queue_room;
  logic [3:0]             head_valid;
  logic [ENTRY_WIDTH-1:0] head [4];
  logic [3:0]             queue_empty;

  // pool
  logic                  line_ready;
  logic [LINE_WIDTH-1:0] alloc_line;
  logic                  pool_read;
  logic [LINE_WIDTH-1:0] read_line;
  logic [511:0]          read_data;
  logic                  release_valid;
  logic [LINE_WIDTH-1:0] release_line;

  // arbiter
  logic                    credit_ready;
  logic                    req_overflow;
  logic                    rwd_overflow;
  logic [7:0]              starve_bound;
  logic [3:0]              arb_pop;
  logic                    grant_valid;
  logic                    grant_new;
  logic                    grant_write;
  logic [HEADER_WIDTH-1:0] grant_hdr;
  logic [LINE_WIDTH-1:0]   grant_line;
  logic [3:0]              tracker_release;
  logic [INDEX_WIDTH-1:0]  release_index;

  // packer
  logic        packer_room;
  logic        grant_taken;
  logic        packer_valid;
  logic [31:0] flit_count;
  logic        packer_empty;

  // ring
  logic [7:0]  cfg_starve_bound;
  logic        cfg_quiesce;
  logic        quiesce;
  logic        idle;
  logic        status_idle;
  logic        status_core_in_reset;
  logic        status_req_overflow;
  logic        status_rwd_overflow;
  logic [31:0] status_flit_count;

  // resets
  // core_rst_n and ring_sync_rst_n change only at their clock's edges and are all that the
  // logic takes; the gates of the outputs alone take the copies that assert at once
  iarb_reset_sync u_rst_core (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n_sync (core_rst_n),
    .rst_n_out  (core_out_rst_n)
  );

  iarb_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .rst_n_sync (ring_sync_rst_n),
    .rst_n_out  (ring_out_rst_n)
  );

  // handshake outputs fall as soon as the core reset asserts
  assign req0_ready = ready[0] && core_out_rst_n;
  assign req1_ready = ready[1] && core_out_rst_n;
  assign req2_ready = ready[2] && core_out_rst_n;
  assign req3_ready = ready[3] && core_out_rst_n;
  assign crd_ready = credit_ready && core_out_rst_n;
  assign flit_valid = packer_valid && core_out_rst_n;

  // valid drops as soon as the ring reset asserts
  assign ring_out_valid = ring_valid && ring_out_rst_n;

  // chains are stitched after placement
  assign scan_out = '0;

  iarb_ingress u_ing0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .quiesce    (quiesce),
    .req_valid  (req0_valid),
    .req_ready  (ready[0]),
    .req_hdr    (req0_hdr),
    .req_data   (req0_data),
    .pop        (enq_pop[0]),
    .alloc_line (alloc_line),
    .port_valid (port_valid[0]),
    .port_beat1 (port_beat1[0]),
    .port_hdr   (port_hdr[0]),
    .port_data  (port_data[0]),
    .held_line  (held_line[0]),
    .empty      (port_empty[0])
  );

  iarb_ingress u_ing1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .quiesce    (quiesce),
    .req_valid  (req1_valid),
    .req_ready  (ready[1]),
    .req_hdr    (req1_hdr),
    .req_data   (req1_data),
    .pop        (enq_pop[1]),
    .alloc_line (alloc_line),
    .port_valid (port_valid[1]),
    .port_beat1 (port_beat1[1]),
    .port_hdr   (port_hdr[1]),
    .port_data  (port_data[1]),
    .held_line  (held_line[1]),
    .empty      (port_empty[1])
  );

  iarb_ingress u_ing2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .quiesce    (quiesce),
    .req_valid  (req2_valid),
    .req_ready  (ready[2]),
    .req_hdr    (req2_hdr),
    .req_data   (req2_data),
    .pop        (enq_pop[2]),
    .alloc_line (alloc_line),
    .port_valid (port_valid[2]),
    .port_beat1 (port_beat1[2]),
    .port_hdr   (port_hdr[2]),
    .port_data  (port_data[2]),
    .held_line  (held_line[2]),
    .empty      (port_empty[2])
  );

  iarb_ingress u_ing3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .quiesce    (quiesce),
    .req_valid  (req3_valid),
    .req_ready  (ready[3]),
    .req_hdr    (req3_hdr),
    .req_data   (req3_data),
    .pop        (enq_pop[3]),
    .alloc_line (alloc_line),
    .port_valid (port_valid[3]),
    .port_beat1 (port_beat1[3]),
    .port_hdr   (port_hdr[3]),
    .port_data  (port_data[3]),
    .held_line  (held_line[3]),
    .empty      (port_empty[3])
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      port_write[c] = port_hdr[c][0];
      port_tc[c] = port_hdr[c][1];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_stamp[q] = head[q][ENTRY_STAMP +: STAMP_WIDTH];
    end
  end

  // reads carry no pool line
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      no_line[c] = '0;
    end
  end

  iarb_enqueue u_enq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_valid    (port_valid),
    .port_beat1    (port_beat1),
    .port_write    (port_write),
    .port_tc       (port_tc),
    .tracker_room  (tracker_room),
    .queue_room    (queue_room),
    .line_ready    (line_ready),
    .head_valid    (head_valid),
    .head_stamp    (head_stamp),
    .pop           (enq_pop),
    .tracker_write (tracker_write),
    .queue_write   (queue_write),
    .queue_select  (queue_select),
    .half0_write   (half0_write),
    .half0_select  (half0_select),
    .half1_write   (half1_write),
    .half1_select  (half1_select),
    .stamp         (stamp)
  );

  iarb_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_trk0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enqueue       (tracker_write[0]),
    .write         (port_hdr[0][0]),
    .fence         (port_hdr[0][2]),
    .line          (port_hdr[0][48:3]),
    .release_valid (tracker_release[0]),
    .release_index (release_index),
    .room          (tracker_room[0]),
    .index         (tracker_index[0]),
    .ready         (tracker_ready[0])
  );

  iarb_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_trk1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enqueue       (tracker_write[1]),
    .write         (port_hdr[1][0]),
    .fence         (port_hdr[1][2]),
    .line          (port_hdr[1][48:3]),
    .release_valid (tracker_release[1]),
    .release_index (release_index),
    .room          (tracker_room[1]),
    .index         (tracker_index[1]),
    .ready         (tracker_ready[1])
  );

  iarb_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_trk2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enqueue       (tracker_write[2]),
    .write         (port_hdr[2][0]),
    .fence         (port_hdr[2][2]),
    .line          (port_hdr[2][48:3]),
    .release_valid (tracker_release[2]),
    .release_index (release_index),
    .room          (tracker_room[2]),
    .index         (tracker_index[2]),
    .ready         (tracker_ready[2])
  );

  iarb_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_trk3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enqueue       (tracker_write[3]),
    .write         (port_hdr[3][0]),
    .fence         (port_hdr[3][2]),
    .line          (port_hdr[3][48:3]),
    .release_valid (tracker_release[3]),
    .release_index (release_index),
    .room          (tracker_room[3]),
    .index         (tracker_index[3]),
    .ready         (tracker_ready[3])
  );

  iarb_class_queue #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_q0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write         (queue_write[0]),
    .select        (queue_select[0]),
    .port_hdr      (port_hdr),
    .held_line     (no_line),
    .tracker_index (tracker_index),
    .stamp         (stamp),
    .pop           (arb_pop[0]),
    .room          (queue_room[0]),
    .head_valid    (head_valid[0]),
    .empty         (queue_empty[0]),
    .head          (head[0])
  );

  iarb_class_queue #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_q1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write         (queue_write[1]),
    .select        (queue_select[1]),
    .port_hdr      (port_hdr),
    .held_line     (no_line),
    .tracker_index (tracker_index),
    .stamp         (stamp),
    .pop           (arb_pop[1]),
    .room          (queue_room[1]),
    .head_valid    (head_valid[1]),
    .empty         (queue_empty[1]),
    .head          (head[1])
  );

  iarb_class_queue #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_q2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write         (queue_write[2]),
    .select        (queue_select[2]),
    .port_hdr      (port_hdr),
    .held_line     (held_line),
    .tracker_index (tracker_index),
    .stamp         (stamp),
    .pop           (arb_pop[2]),
    .room          (queue_room[2]),
    .head_valid    (head_valid[2]),
    .empty         (queue_empty[2]),
    .head          (head[2])
  );

  iarb_class_queue #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_q3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write         (queue_write[3]),
    .select        (queue_select[3]),
    .port_hdr      (port_hdr),
    .held_line     (held_line),
    .tracker_index (tracker_index),
    .stamp         (stamp),
    .pop           (arb_pop[3]),
    .room          (queue_room[3]),
    .head_valid    (head_valid[3]),
    .empty         (queue_empty[3]),
    .head          (head[3])
  );

  iarb_pool u_pool (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .half0_write   (half0_write),
    .half0_select  (half0_select),
    .half1_write   (half1_write),
    .half1_select  (half1_select),
    .port_data     (port_data),
    .held_line     (held_line),
    .line_ready    (line_ready),
    .alloc_line    (alloc_line),
    .read          (pool_read),
    .read_line     (read_line),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_line  (release_line)
  );

  iarb_arbiter #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_arb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head          (head),
    .tracker_ready (tracker_ready),
    .packer_room   (packer_room),
    .grant_taken   (grant_taken),
    .starve_bound  (starve_bound),
    .crd_req       (crd_req),
    .crd_rwd       (crd_rwd),
    .crd_ready     (credit_ready),
    .req_overflow  (req_overflow),
    .rwd_overflow  (rwd_overflow),
    .pop           (arb_pop),
    .grant_valid   (grant_valid),
    .grant_new     (grant_new),
    .grant_write   (grant_write),
    .grant_hdr     (grant_hdr),
    .grant_line    (grant_line),
    .release_valid (tracker_release),
    .release_index (release_index)
  );

  iarb_packer u_pack (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_new     (grant_new),
    .grant_write   (grant_write),
    .grant_hdr     (grant_hdr),
    .grant_line    (grant_line),
    .room          (packer_room),
    .grant_taken   (grant_taken),
    .pool_read     (pool_read),
    .read_line     (read_line),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_line  (release_line),
    .flit_valid    (packer_valid),
    .flit_ready    (flit_ready),
    .flit_data     (flit_data),
    .flit_fmt      (flit_fmt),
    .flit_count    (flit_count),
    .empty         (packer_empty)
  );

  // quiesce
  // A tracker entry is held only by a queued or granted request, so the trackers need no term here.
  assign idle = quiesce && &port_empty && &queue_empty && !grant_valid && packer_empty;

  // ring and crossings
  iarb_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_node_id         (ring_node_id),
    .ring_out_valid       (ring_valid),
    .ring_out_data        (ring_out_data),
    .cfg_starve_bound     (cfg_starve_bound),
    .cfg_quiesce          (cfg_quiesce),
    .status_core_in_reset (status_core_in_reset),
    .status_req_overflow  (status_req_overflow),
    .status_rwd_overflow  (status_rwd_overflow),
    .status_idle          (status_idle),
    .status_flit_count    (status_flit_count)
  );

  iarb_sync u_sync (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .rst_n                (rst_n),
    .cfg_starve_bound     (cfg_starve_bound),
    .cfg_quiesce          (cfg_quiesce),
    .starve_bound         (starve_bound),
    .quiesce              (quiesce),
    .req_overflow         (req_overflow),
    .rwd_overflow         (rwd_overflow),
    .flit_count           (flit_count),
    .idle                 (idle),
    .status_core_in_reset (status_core_in_reset),
    .status_req_overflow  (status_req_overflow),
    .status_rwd_overflow  (status_rwd_overflow),
    .status_idle          (status_idle),
    .status_flit_count    (status_flit_count)
  );

endmodule

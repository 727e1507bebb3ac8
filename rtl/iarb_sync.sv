module iarb_sync (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic [7:0]  cfg_starve_bound,
  output logic [7:0]  starve_bound,
  input  logic        cfg_quiesce,
  output logic        quiesce,
  input  logic        req_overflow,
  input  logic        rwd_overflow,
  input  logic [31:0] flit_count,
  input  logic        idle,
  output logic        status_core_in_reset,
  output logic        status_req_overflow,
  output logic        status_rwd_overflow,
  output logic        status_idle,
  output logic [31:0] status_flit_count
);

  localparam logic [7:0] STARVE_BOUND_RESET = 8'd16;

  logic        link_rst_n;

  logic        cfg_toggle;
  logic [8:0]  cfg_hold;
  logic        cfg_resend;
  logic        cfg_ack;
  logic        cfg_busy;
  logic        cfg_send;
  logic        cfg_toggle_core;
  logic        cfg_seen;

  logic        status_toggle;
  logic [34:0] status_hold;
  logic        status_ack;
  logic        status_send;
  logic        status_toggle_ring;
  logic        status_seen;
  logic        status_req_copy;
  logic        status_rwd_copy;
  logic        status_idle_copy;
  logic [31:0] status_count_copy;

  // core reset in the ring domain
  // It resets the ring side of both handshakes, whose core side the same reset clears, and
  // changes only at ring_clk edges, so the status masks and STATUS bit 0 that the ring's
  // registers take change together.
  // A ring reset leaves the handshakes running so that their toggles stay paired.
  iarb_reset_sync #(
    .OUTPUT_GATE (1'b0)
  ) u_link_reset (
    .clk        (ring_clk),
    .arst_n     (rst_n),
    .rst_n_sync (link_rst_n),
    .rst_n_out  ()
  );

  assign status_core_in_reset = ~link_rst_n;

  // configuration, ring side
  // A value written while a transfer is in flight differs from the held one and goes
  // out when the acknowledge returns. Nothing is sent in ring reset, so the core keeps
  // its bound until the reset value follows as a change after the release.
  assign cfg_busy = cfg_toggle ^ cfg_ack;
  assign cfg_send = ring_rst_n & ~cfg_busy & (cfg_resend | ({cfg_quiesce, cfg_starve_bound} != cfg_hold));

  always_ff @(posedge ring_clk) begin
    if (!link_rst_n) begin
      cfg_toggle <= 1'b0;
      cfg_resend <= 1'b1;
    end else if (cfg_send) begin
      cfg_toggle <= ~cfg_toggle;
      cfg_resend <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_send) begin
      cfg_hold <= {cfg_quiesce, cfg_starve_bound};
    end
  end

  iarb_sync_cell u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (link_rst_n),
    .d     (cfg_seen),
    .q     (cfg_ack)
  );

  // configuration, core side
  iarb_sync_cell u_cfg_toggle_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_toggle),
    .q     (cfg_toggle_core)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_seen <= 1'b0;
    end else begin
      cfg_seen <= cfg_toggle_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      starve_bound <= STARVE_BOUND_RESET;
    end else if (cfg_toggle_core != cfg_seen) begin
      starve_bound <= cfg_hold[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quiesce <= 1'b0;
    end else if (cfg_toggle_core != cfg_seen) begin
      quiesce <= cfg_hold[8];
    end
  end

  // status, core side
  iarb_sync_cell u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_seen),
    .q     (status_ack)
  );

  assign status_send = ~(status_toggle ^ status_ack);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_send) begin
      status_toggle <= ~status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_hold <= {idle, rwd_overflow, req_overflow, flit_count};
    end
  end

  // status, ring side
  iarb_sync_cell u_status_toggle_sync (
    .clk   (ring_clk),
    .rst_n (link_rst_n),
    .d     (status_toggle),
    .q     (status_toggle_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!link_rst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_toggle_ring;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!link_rst_n) begin
      status_rwd_copy <= 1'b0;
      status_req_copy <= 1'b0;
      status_count_copy <= 32'd0;
      status_idle_copy <= 1'b0;
    end else if (status_toggle_ring != status_seen) begin
      status_idle_copy <= status_hold[34];
      status_rwd_copy <= status_hold[33];
      status_req_copy <= status_hold[32];
      status_count_copy <= status_hold[31:0];
    end
  end

  // the copies clear one edge after the core reset asserts, so mask them until then
  assign status_rwd_overflow = status_rwd_copy & link_rst_n;
  assign status_req_overflow = status_req_copy & link_rst_n;
  assign status_flit_count = status_count_copy & {32{link_rst_n}};
  assign status_idle = status_idle_copy & link_rst_n;

endmodule

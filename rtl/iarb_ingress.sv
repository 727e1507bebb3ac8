module iarb_ingress
  import iarb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    quiesce,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [HEADER_WIDTH-1:0] req_hdr,
  input  logic [BEAT_WIDTH-1:0]   req_data,
  input  logic                    pop,
  input  logic [LINE_WIDTH-1:0]   alloc_line,
  output logic                    port_valid,
  output logic                    port_beat1,
  output logic [HEADER_WIDTH-1:0] port_hdr,
  output logic [BEAT_WIDTH-1:0]   port_data,
  output logic [LINE_WIDTH-1:0]   held_line,
  output logic                    empty
);

  logic                    expect_beat1;
  logic                    skid_valid;
  logic                    skid_beat1;
  logic [HEADER_WIDTH-1:0] skid_hdr;
  logic [BEAT_WIDTH-1:0]   skid_data;

  logic take;
  logic port_free;
  logic port_load;
  logic port_hdr_load;
  logic port_data_load;
  logic skid_load;
  logic skid_hdr_load;
  logic skid_data_load;
  logic beat_in;
  logic skid_valid_next;
  logic expect_beat1_next;

  logic port_hdr_clk;
  logic port_data_clk;
  logic skid_hdr_clk;
  logic skid_data_clk;

  // handshake
  assign take = req_valid && req_ready;
  assign port_free = !port_valid || pop;
  assign port_load = port_free && (skid_valid || take);
  assign skid_load = take && !port_free;
  assign skid_valid_next = skid_valid ? !port_free : skid_load;
  assign expect_beat1_next = take ? !expect_beat1 && req_hdr[0] : expect_beat1;

  // a beat 1 keeps the header of its beat 0 in the port register
  assign port_hdr_load = port_load && (skid_valid ? !skid_beat1 : !expect_beat1);
  assign skid_hdr_load = skid_load && !expect_beat1;

  // the beat of a read is never stored
  assign beat_in = expect_beat1 || req_hdr[0];
  assign port_data_load = port_load && (skid_valid ? skid_beat1 || skid_hdr[0] : beat_in);
  assign skid_data_load = skid_load && beat_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      expect_beat1 <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      req_ready <= !skid_valid_next && (!quiesce || expect_beat1_next);
      if (take) begin
        expect_beat1 <= !expect_beat1 && req_hdr[0];
      end
      port_valid <= port_load || (port_valid && !pop);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_beat1 <= skid_valid ? skid_beat1 : expect_beat1;
    end
    if (skid_load) begin
      skid_beat1 <= expect_beat1;
    end
    if (pop && !port_beat1 && port_hdr[0]) begin
      held_line <= alloc_line;
    end
  end

  // a ready register that is set counts as not empty, since it can take a transfer in this cycle
  assign empty = !port_valid && !skid_valid && !expect_beat1 && !req_ready;

  // wide registers
  iarb_clock_gate u_cg_port_hdr (
    .clk         (clk),
    .enable      (port_hdr_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_hdr_clk)
  );

  iarb_clock_gate u_cg_port_data (
    .clk         (clk),
    .enable      (port_data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_data_clk)
  );

  iarb_clock_gate u_cg_skid_hdr (
    .clk         (clk),
    .enable      (skid_hdr_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_hdr_clk)
  );

  iarb_clock_gate u_cg_skid_data (
    .clk         (clk),
    .enable      (skid_data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_data_clk)
  );

  always_ff @(posedge port_hdr_clk) begin
    port_hdr <= skid_valid ? skid_hdr : req_hdr;
  end

  always_ff @(posedge port_data_clk) begin
    port_data <= skid_valid ? skid_data : req_data;
  end

  always_ff @(posedge skid_hdr_clk) begin
    skid_hdr <= req_hdr;
  end

  always_ff @(posedge skid_data_clk) begin
    skid_data <= req_data;
  end

endmodule

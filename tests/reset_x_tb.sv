`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 200;
  localparam logic [2:0] NODE_ID = 3'd5;
  localparam logic [3:0] READ_ADDRESSES [4] = '{4'd0, 4'd2, 4'd3, 4'd8};
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   req_valid = '0;
  logic [95:0]  req_hdr [4];
  logic [255:0] req_data [4];
  logic [3:0]   crd_req = '0;
  logic [3:0]   crd_rwd = '0;
  logic         flit_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;

  wire  [3:0]   req_ready;
  wire          crd_ready;
  wire          flit_valid;
  wire  [511:0] flit_data;
  wire  [7:0]   flit_fmt;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [16:0]  scan_out;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  initial begin
    for (int c = 0; c < 4; c++) begin
      req_hdr[c] = '0;
      req_data[c] = '0;
    end
  end

  iarb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_hdr       (req_hdr[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_hdr       (req_hdr[1]),
    .req1_data      (req_data[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_hdr       (req_hdr[2]),
    .req2_data      (req_data[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_hdr       (req_hdr[3]),
    .req3_data      (req_data[3]),
    .crd_req        (crd_req),
    .crd_rwd        (crd_rwd),
    .crd_ready      (crd_ready),
    .flit_valid     (flit_valid),
    .flit_ready     (flit_ready),
    .flit_data      (flit_data),
    .flit_fmt       (flit_fmt),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID),
    .scan_en        (1'b0),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  // unknown outputs, sampled mid-cycle from the release of both resets on
  bit checking = 1'b0;
  int unknown_count = 0;
  int core_samples = 0;
  int ring_samples = 0;

  task automatic unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("RESET X ERROR %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  int read_headers = 0;
  int write_headers = 0;
  int data_flits = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(req_ready[c])) unknown($sformatf("req%0d_ready", c), $sformatf("%b", req_ready[c]));
      end
      if ($isunknown(crd_ready)) unknown("crd_ready", $sformatf("%b", crd_ready));
      if ($isunknown(flit_valid)) unknown("flit_valid", $sformatf("%b", flit_valid));
      if (flit_valid !== 1'b0) begin
        if ($isunknown(flit_fmt)) unknown("flit_fmt", $sformatf("%b", flit_fmt));
        if ($isunknown(flit_data)) unknown("flit_data", $sformatf("%h", flit_data));
      end

      // a flit counts once, in the cycle the link takes it
      if (flit_valid === 1'b1 && flit_ready) begin
        if (flit_fmt === 8'hFF) begin
          data_flits++;
        end else begin
          for (int s = 0; s < 4; s++) begin
            read_headers += flit_fmt[2 * s +: 2] == 2'd1;
            write_headers += flit_fmt[2 * s +: 2] == 2'd2;
          end
        end
      end
    end
  end

  int ring_bytes = 0;
  logic [7:0] ring_last = '0;
  logic [7:0] ring_returned [$];

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid !== 1'b0 && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%b", ring_out_data));
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        ring_last = ring_out_data;
        if (ring_bytes % 2 == 0) ring_returned.push_back(ring_out_data);
      end
    end
  end

  // one transfer on a channel, presented at a falling edge and held until taken
  task automatic transfer(input int channel, input logic [95:0] hdr, input logic [255:0] data);
    @(negedge clk);
    req_valid[channel] = 1'b1;
    req_hdr[channel] = hdr;
    req_data[channel] = data;
    #(CLK_PERIOD_NS / 10);
    while (req_ready[channel] !== 1'b1) begin
      @(negedge clk);
      #(CLK_PERIOD_NS / 10);
    end
    @(posedge clk);
    @(negedge clk);
    req_valid[channel] = 1'b0;
  endtask

  function automatic logic [95:0] header(input bit write, input logic [45:0] line);
    return {47'h1234, line, 1'b0, 1'b0, write};
  endfunction

  initial begin
    #(RING_PERIOD_NS * 400 * 4);
    $error("RESET X FAIL: watchdog");
    $finish;
  end

  initial begin
    bit failed;

    // both resets held over a few cycles of each clock
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // credits, then one read and one write on each channel
    wait (crd_ready === 1'b1);
    @(negedge clk);
    crd_req = 4'd3;
    crd_rwd = 4'd3;
    repeat (4) @(negedge clk);
    crd_req = '0;
    crd_rwd = '0;
    for (int c = 0; c < 4; c++) begin
      automatic int channel = c;
      fork
        begin
          transfer(channel, header(1'b0, 46'h100 + 46'(channel)), '0);
          transfer(channel, header(1'b1, 46'h200 + 46'(channel)), {8{32'hA5A50000 + 32'(channel)}});
          transfer(channel, header(1'b0, 46'h0), {8{32'h5A5A0000 + 32'(channel)}});
        end
      join_none
    end
    wait fork;

    // reads of the identifier, STATUS, CTRL and REVISION over the ring
    foreach (READ_ADDRESSES[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, NODE_ID, READ_ADDRESSES[i]};
      @(negedge ring_clk);
      ring_in_data = 8'd0;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (2) @(negedge ring_clk);
    end

    repeat (DRAIN_CYCLES) @(negedge clk);
    checking = 1'b0;

    $display("reset x: %0d core and %0d ring samples, %0d read and %0d write headers, %0d data flits, %0d ring bytes",
             core_samples, ring_samples, read_headers, write_headers, data_flits, ring_bytes);
    failed = 1'b0;
    if (unknown_count != 0) begin
      $error("RESET X FAIL: %0d unknown samples on control outputs", unknown_count);
      failed = 1'b1;
    end
    if (read_headers != 4 || write_headers != 4 || data_flits != 4) begin
      $error("RESET X FAIL: the transfers gave %0d read and %0d write headers and %0d data flits, not 4 of each",
             read_headers, write_headers, data_flits);
      failed = 1'b1;
    end
    if (ring_bytes != 2 * $size(READ_ADDRESSES) || ring_returned.size() == 0 || ring_returned[0] !== 8'h4D) begin
      $error("RESET X FAIL: the ring returned %0d bytes, the first read %h, not the identifier", ring_bytes,
             ring_returned.size() ? ring_returned[0] : 8'hxx);
      failed = 1'b1;
    end
    foreach (ring_returned[i]) begin
      if ($isunknown(ring_returned[i])) begin
        $error("RESET X FAIL: the read of register %0d returned %b", READ_ADDRESSES[i], ring_returned[i]);
        failed = 1'b1;
      end
    end
    if (!failed) begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule

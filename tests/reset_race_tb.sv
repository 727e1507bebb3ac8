`timescale 1ns/1ps

module reset_race_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RESET_RING_CYCLES = 3;
  localparam int RING_START_CYCLES = 6;
  localparam int CROSSING_RING_CYCLES = 16;
  localparam int READS_PER_CHANNEL = 70;
  localparam int OVERFLOW_CYCLES = 20;
  localparam int DRAIN_CYCLES = 1000;
  localparam logic [2:0] NODE_ID = 3'd5;

  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_CTRL = 4'd3;
  localparam logic [3:0] ADDR_FLIT_COUNT0 = 4'd4;

  localparam logic [7:0] STATUS_IN_RESET = 8'h01;
  localparam logic [7:0] STATUS_OVERFLOWS = 8'h06;
  localparam logic [7:0] STATUS_OVERFLOWS_IDLE = 8'h0E;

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

  // the ring clock takes a longer high phase once per trial, so its phase to clk differs between trials
  real ring_stretch_ns = 0.0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2 + ring_stretch_ns) ring_clk = 1'b0;
      ring_stretch_ns = 0.0;
    end
  end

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

  // flits sent since the last core reset, counted at the edge that sends them
  int flits = 0;
  int read_headers = 0;

  always @(posedge clk) begin
    if (flit_valid === 1'b1 && flit_ready) begin
      flits++;
      for (int s = 0; s < 4; s++) begin
        read_headers += flit_fmt[2 * s +: 2] == 2'd1;
      end
    end
  end

  // unknown handshake outputs while a check is open
  bit watch_ready = 1'b0;
  int ready_unknown = 0;
  realtime ready_unknown_at = 0.0;

  always @(negedge clk) begin
    if (watch_ready && $isunknown(req_ready)) begin
      if (ready_unknown == 0) ready_unknown_at = $realtime;
      ready_unknown++;
    end
  end

  // frames returned by the ring, command and data byte
  logic [7:0]  ring_bytes [$];
  logic [15:0] ring_frames [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes.push_back(ring_out_data);
    end else begin
      if (ring_bytes.size() == 2) ring_frames.push_back({ring_bytes[0], ring_bytes[1]});
      ring_bytes.delete();
    end
  end

  // one frame, driven at falling edges from the current one on
  task automatic ring_frame(input bit write, input logic [3:0] address, input logic [7:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = {write, NODE_ID, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic ring_send(input bit write, input logic [3:0] address, input logic [7:0] data);
    @(negedge ring_clk);
    ring_frame(write, address, data);
  endtask

  // a frame with a reset falling the given number of ring_clk edges after the edge that samples the
  // data byte, shifted by the offset; that edge comes one and a half periods after the frame starts
  task automatic ring_send_race(input bit write, input logic [3:0] address, input logic [7:0] data,
                                input int edges, input int offset_ps, input bit ring_reset);
    @(negedge ring_clk);
    fork
      begin
        #((1.5 + edges) * RING_PERIOD_NS + offset_ps / 1000.0);
        if (ring_reset) ring_rst_n = 1'b0;
        else rst_n = 1'b0;
      end
    join_none
    ring_frame(write, address, data);
  endtask

  task automatic ring_receive(output logic [7:0] data);
    data = 8'bx;
    repeat (6) begin
      @(negedge ring_clk);
      #0;
      if (ring_frames.size() != 0) begin
        data = ring_frames.pop_front()[7:0];
        return;
      end
    end
  endtask

  task automatic ring_read(input logic [3:0] address, output logic [7:0] data);
    ring_frames.delete();
    ring_send(1'b0, address, 8'd0);
    ring_receive(data);
  endtask

  function automatic logic [95:0] read_header(input int channel, input int index);
    logic [45:0] line;
    line = 46'(channel * 1024 + index);
    return {47'h2A5, line, 1'b0, 1'b0, 1'b0};
  endfunction

  // reads offered back to back on one channel; a read is taken at an edge that samples ready as 1
  task automatic read_burst(input int channel, input int count, input int first);
    int taken = 0;
    @(negedge clk);
    while (taken < count) begin
      req_valid[channel] = 1'b1;
      req_hdr[channel] = read_header(channel, first + taken);
      @(posedge clk);
      if (req_ready[channel] === 1'b1) taken++;
      @(negedge clk);
    end
    req_valid[channel] = 1'b0;
  endtask

  task automatic return_credits(input logic [3:0] req, input logic [3:0] rwd, input int cycles);
    @(negedge clk);
    while (crd_ready !== 1'b1) @(negedge clk);
    crd_req = req;
    crd_rwd = rwd;
    repeat (cycles) @(negedge clk);
    crd_req = '0;
    crd_rwd = '0;
  endtask

  // each reset asserts and releases half a cycle away from the edges of every clock that samples it:
  // rst_n follows a ring_clk fall within one clk period, so it stays clear of ring_clk's rising edges
  task automatic start_trial(input int trial);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = '0;
    ring_stretch_ns = CLK_PERIOD_NS * ((trial * 0.6180339887) - $floor(trial * 0.6180339887));
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    flits = 0;
    read_headers = 0;
    rst_n = 1'b1;
    repeat (RING_START_CYCLES) @(negedge ring_clk);
  endtask

  task automatic release_core_reset();
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  string failures [$];
  int trials = 0;

  task automatic report(input string name, input int offset_ps, input string outcome, input bit failed);
    trials++;
    $display("reset race %s offset %0d ps trial %0d: %s %s", name, offset_ps, trials, failed ? "FAIL" : "pass", outcome);
    if (failed) failures.push_back($sformatf("%s at %0d ps", name, offset_ps));
  endtask

  // CTRL goes from 1 to 0 and ring_rst_n falls near the edge that sends the 0 to the core
  task automatic quiesce_trial(input int offset_ps);
    logic [7:0] ctrl;
    bit [3:0] taken;
    realtime released;
    realtime opened [4];
    string outcome;
    bit failed;

    start_trial(trials);
    return_credits(4'd8, 4'd0, 1);
    ring_send(1'b1, ADDR_CTRL, 8'h01);
    repeat (CROSSING_RING_CYCLES + 4) @(negedge ring_clk);
    @(negedge clk);
    if (req_ready !== 4'b0000) begin
      report("quiesce", offset_ps, $sformatf("setup: ready %b with QUIESCE 1", req_ready), 1'b1);
      return;
    end

    // a read offered on every channel, held until taken
    for (int c = 0; c < 4; c++) begin
      req_valid[c] = 1'b1;
      req_hdr[c] = read_header(c, 0);
    end
    ready_unknown = 0;
    watch_ready = 1'b1;
    taken = '0;

    ring_send_race(1'b1, ADDR_CTRL, 8'h00, 2, offset_ps, 1'b1);
    wait (ring_rst_n == 1'b0);
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    released = $realtime;

    // the core takes QUIESCE 0 within 16 ring_clk cycles, the channels one clk cycle later
    while ($realtime < released + CROSSING_RING_CYCLES * RING_PERIOD_NS + 3 * CLK_PERIOD_NS) begin
      @(posedge clk);
      for (int c = 0; c < 4; c++) begin
        if (req_valid[c] && req_ready[c] === 1'b1 && !taken[c]) begin
          taken[c] = 1'b1;
          opened[c] = $realtime;
        end
      end
      @(negedge clk);
      for (int c = 0; c < 4; c++) begin
        if (taken[c]) req_valid[c] = 1'b0;
      end
    end
    req_valid = '0;
    repeat (4) @(negedge clk);
    watch_ready = 1'b0;
    ring_read(ADDR_CTRL, ctrl);

    failed = 1'b0;
    outcome = "";
    if (ready_unknown != 0) begin
      outcome = {outcome, $sformatf("ready unknown in %0d cycles from %0.3f ns, ", ready_unknown, ready_unknown_at)};
      failed = 1'b1;
    end
    if (taken != 4'b1111) begin
      outcome = {outcome, $sformatf("channels %b took no read within %0d ring_clk cycles after ring_rst_n rose, ",
                                    ~taken, CROSSING_RING_CYCLES)};
      failed = 1'b1;
    end
    if (req_ready !== 4'b1111) begin
      outcome = {outcome, $sformatf("ready %b at the end, ", req_ready)};
      failed = 1'b1;
    end
    if (ctrl !== 8'h00) begin
      outcome = {outcome, $sformatf("CTRL read %b, ", ctrl)};
      failed = 1'b1;
    end
    if (failed) begin
      outcome = outcome.substr(0, outcome.len() - 3);
    end else begin
      realtime last = opened[0];
      for (int c = 1; c < 4; c++) begin
        if (opened[c] > last) last = opened[c];
      end
      outcome = $sformatf("all channels took a read %0.1f ns after ring_rst_n rose, CTRL 00", last - released);
    end
    report("quiesce", offset_ps, outcome, failed);
  endtask

  // a read of FLIT_COUNT0 with rst_n falling near the edge that takes its value
  task automatic count_trial(input int offset_ps);
    logic [7:0] status;
    logic [7:0] count_bytes [4];
    logic [7:0] in_reset;
    logic [31:0] count;
    logic [31:0] read_back;
    string outcome;
    bit failed;

    start_trial(trials);
    fork
      begin
        @(negedge clk);
        while (crd_ready !== 1'b1) @(negedge clk);
        crd_req = 4'd15;
        crd_rwd = 4'd15;
      end
      for (int c = 0; c < 4; c++) begin
        automatic int channel = c;
        read_burst(channel, READS_PER_CHANNEL, 0);
      end
    join
    @(negedge clk);
    crd_req = '0;
    crd_rwd = '0;
    for (int cycles = 0; read_headers < 4 * READS_PER_CHANNEL; cycles++) begin
      if (cycles == DRAIN_CYCLES) begin
        report("count", offset_ps, $sformatf("setup: %0d of %0d read headers sent", read_headers, 4 * READS_PER_CHANNEL), 1'b1);
        return;
      end
      @(negedge clk);
    end

    // a count of at least 256 with a nonzero low byte, so that both halves of a torn read show
    for (int extra = 0; flits < 256 || flits[7:0] == 8'd0; extra++) begin
      if (extra == 4) begin
        report("count", offset_ps, $sformatf("setup: %0d flits sent", flits), 1'b1);
        return;
      end
      return_credits(4'd1, 4'd0, 1);
      read_burst(0, 1, READS_PER_CHANNEL + extra);
      repeat (20) @(negedge clk);
    end
    count = 32'(flits);
    repeat (CROSSING_RING_CYCLES + 4) @(negedge ring_clk);
    ring_read(ADDR_STATUS, status);
    if (status !== STATUS_OVERFLOWS) begin
      report("count", offset_ps, $sformatf("setup: STATUS %b, not %b", status, STATUS_OVERFLOWS), 1'b1);
      return;
    end

    ring_frames.delete();
    ring_send_race(1'b0, ADDR_FLIT_COUNT0, 8'd0, 1, offset_ps, 1'b0);
    ring_receive(count_bytes[0]);
    wait (rst_n == 1'b0);
    for (int i = 1; i < 4; i++) begin
      ring_read(ADDR_FLIT_COUNT0 + 4'(i), count_bytes[i]);
    end
    ring_read(ADDR_STATUS, in_reset);
    release_core_reset();

    read_back = {count_bytes[3], count_bytes[2], count_bytes[1], count_bytes[0]};
    failed = 1'b0;
    outcome = $sformatf("count %h read %h", count, read_back);
    if ($isunknown(read_back)) begin
      outcome = {outcome, ", unknown bits"};
      failed = 1'b1;
    end else if (read_back != count && read_back != 32'd0) begin
      outcome = {outcome, ", neither the count nor 0"};
      failed = 1'b1;
    end
    if (in_reset !== STATUS_IN_RESET) begin
      outcome = {outcome, $sformatf(", STATUS in reset %b", in_reset)};
      failed = 1'b1;
    end
    report("count", offset_ps, outcome, failed);
  endtask

  // a read of STATUS with both overflow bits and IDLE set and rst_n falling near the edge that takes
  // its value
  task automatic status_trial(input int offset_ps);
    logic [7:0] status;
    logic [7:0] raced;
    logic [7:0] in_reset;
    string outcome;
    bit failed;

    start_trial(trials);
    ring_send(1'b1, ADDR_CTRL, 8'h01);
    return_credits(4'd15, 4'd15, OVERFLOW_CYCLES);
    repeat (2 * CROSSING_RING_CYCLES + 4) @(negedge ring_clk);
    ring_read(ADDR_STATUS, status);
    if (status !== STATUS_OVERFLOWS_IDLE) begin
      report("status", offset_ps, $sformatf("setup: STATUS %b, not %b", status, STATUS_OVERFLOWS_IDLE), 1'b1);
      return;
    end

    ring_frames.delete();
    ring_send_race(1'b0, ADDR_STATUS, 8'd0, 1, offset_ps, 1'b0);
    ring_receive(raced);
    wait (rst_n == 1'b0);
    ring_read(ADDR_STATUS, in_reset);
    release_core_reset();

    failed = 1'b0;
    outcome = $sformatf("STATUS %b", raced);
    if ($isunknown(raced)) begin
      outcome = {outcome, ", unknown bits"};
      failed = 1'b1;
    end else if (raced[7:4] != 4'd0 || (raced[0] && raced[3:1] != 3'd0)) begin
      outcome = {outcome, ", bit 0 with an overflow or IDLE bit"};
      failed = 1'b1;
    end
    if (in_reset !== STATUS_IN_RESET) begin
      outcome = {outcome, $sformatf(", STATUS in reset %b", in_reset)};
      failed = 1'b1;
    end
    report("status", offset_ps, outcome, failed);
  endtask

  // A reset that asserts at once reaches the logic through the reset tree some 300 ps later than a
  // clock edge reaches it through the clock tree, so the window lies mostly before the target edge.
  // The same window is swept again one ring_clk period earlier, where the synchronizer's second stage
  // takes the reset one edge sooner and the read or the send sees it.
  int race_from_ps = -480;
  int race_to_ps = 60;
  int race_step_ps = 3;

  initial begin
    string unchecked_file;
    string line;
    int unchecked;
    int offsets;
    int channel;

    void'($value$plusargs("race_from_ps=%d", race_from_ps));
    void'($value$plusargs("race_to_ps=%d", race_to_ps));
    void'($value$plusargs("race_step_ps=%d", race_step_ps));
    offsets = (race_to_ps - race_from_ps) / race_step_ps + 1;

    // the synchronizers' own flops sample asynchronous edges by design and run without timing checks
    if (!$value$plusargs("unchecked=%s", unchecked_file)) unchecked_file = "";
    channel = unchecked_file == "" ? 0 : $fopen(unchecked_file, "r");
    unchecked = 0;
    if (channel == 0) begin
      $error("RESET RACE FAIL: no list of flops without timing checks (+unchecked=%s)", unchecked_file);
      $finish;
    end
    while ($fgets(line, channel)) begin
      if (line.len() > 1) begin
        unchecked++;
        $write("reset race: no timing checks on %s", line);
      end
    end
    $fclose(channel);
    if (unchecked == 0) begin
      $error("RESET RACE FAIL: %s lists no flops", unchecked_file);
      $finish;
    end
    $display("reset race: %0d synchronizer flops without timing checks, every other flop keeps its checks", unchecked);
    $display("reset race: resets fall from %0d to %0d ps around their target ring_clk edge and the edge before it, in steps of %0d ps, %0d offsets",
             race_from_ps, race_to_ps, race_step_ps, 2 * offsets);

    fork
      begin
        #(2 * offsets * 3 * 2000.0 + 2000.0);
        $error("RESET RACE FAIL: watchdog after %0d trials", trials);
        $finish;
      end
    join_none

    for (int earlier = 1; earlier >= 0; earlier--) begin
      for (int offset = race_from_ps; offset <= race_to_ps; offset += race_step_ps) begin
        quiesce_trial(offset - earlier * int'(RING_PERIOD_NS * 1000));
        count_trial(offset - earlier * int'(RING_PERIOD_NS * 1000));
        status_trial(offset - earlier * int'(RING_PERIOD_NS * 1000));
      end
    end

    $display("reset race: %0d trials, %0d failed", trials, failures.size());
    if (failures.size() != 0 || trials != 2 * 3 * offsets) begin
      foreach (failures[i]) $display("reset race failed: %s", failures[i]);
      $error("RESET RACE FAIL: %0d of %0d trials", failures.size(), trials);
    end else begin
      $display("RESET RACE PASS");
    end
    $finish;
  end

endmodule

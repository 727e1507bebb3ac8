`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int FLUSH_MARGIN = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  wire          req0_ready;
  wire          req1_ready;
  wire          req2_ready;
  wire          req3_ready;
  wire          crd_ready;
  wire          flit_valid;
  wire  [511:0] flit_data;
  wire  [7:0]   flit_fmt;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  // shift mode: resets inactive, every functional input held low
  iarb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .req0_valid     (1'b0),
    .req0_ready     (req0_ready),
    .req0_hdr       (96'b0),
    .req0_data      (256'b0),
    .req1_valid     (1'b0),
    .req1_ready     (req1_ready),
    .req1_hdr       (96'b0),
    .req1_data      (256'b0),
    .req2_valid     (1'b0),
    .req2_ready     (req2_ready),
    .req2_hdr       (96'b0),
    .req2_data      (256'b0),
    .req3_valid     (1'b0),
    .req3_ready     (req3_ready),
    .req3_hdr       (96'b0),
    .req3_data      (256'b0),
    .crd_req        (4'b0),
    .crd_rwd        (4'b0),
    .crd_ready      (crd_ready),
    .flit_valid     (flit_valid),
    .flit_ready     (1'b0),
    .flit_data      (flit_data),
    .flit_fmt       (flit_fmt),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (3'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int longest;
  int cycles;
  bit stream [];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_bad [CHAIN_COUNT];
  logic first_got [CHAIN_COUNT];
  int failed_chains;

  // Each chain gets the classic 0011 flush over its first bits and then bits of its
  // own, drawn for twice the longest chain, so that a link crossed into a chain of
  // the same length, or a chain shortened by a multiple of four, still shows.
  function automatic void make_streams(input int seed);
    logic [31:0] state;
    stream = new[CHAIN_COUNT * cycles];
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      state = 32'h9E3779B9 ^ (32'(c + 1) * 32'h85EBCA6B) ^ 32'(seed);
      for (int k = 0; k < cycles; k++) begin
        if (k < longest) begin
          stream[c * cycles + k] = k[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[c * cycles + k] = state[0];
        end
      end
    end
  endfunction

  function automatic string clock_name(input int c);
    return CHAIN_RING[c] ? "ring_clk" : "clk     ";
  endfunction

  function automatic string polarity_name(input int c);
    return CHAIN_INVERTS[c] ? "inverting    " : "non-inverting";
  endfunction

  initial begin
    int seed;
    logic expected;
    logic got;

    if (CHAIN_COUNT != $bits(scan_in)) begin
      $error("SCAN FLUSH FAIL: %0d chains listed for %0d scan ports", CHAIN_COUNT, $bits(scan_in));
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
      compared[c] = 0;
      mismatches[c] = 0;
      first_bad[c] = -1;
    end
    cycles = 3 * longest + FLUSH_MARGIN;
    make_streams(seed);
    $display("scan flush: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAIN_COUNT, longest,
             cycles, SHIFT_PERIOD_NS);

    // in cycle m the output shows the bit that entered m - length cycles earlier
    for (int m = 0; m < cycles; m++) begin
      #(SHIFT_PERIOD_NS / 10);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (m >= CHAIN_LENGTH[c]) begin
          expected = stream[c * cycles + m - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
          got = scan_out[c];
          compared[c]++;
          if (got !== expected) begin
            if (mismatches[c] == 0) begin
              first_bad[c] = m;
              first_got[c] = got;
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = stream[c * cycles + m];
      end
      #(SHIFT_PERIOD_NS * 4 / 10);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    failed_chains = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (mismatches[c] == 0 && compared[c] > CHAIN_LENGTH[c]) begin
        $display("chain %2d %s %5d flops %s %5d bits compared  PASS", c, clock_name(c), CHAIN_LENGTH[c],
                 polarity_name(c), compared[c]);
      end else begin
        failed_chains++;
        $display("chain %2d %s %5d flops %s %5d bits compared  FAIL %0d mismatches, first in cycle %0d (got %b)",
                 c, clock_name(c), CHAIN_LENGTH[c], polarity_name(c), compared[c], mismatches[c], first_bad[c],
                 first_got[c]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN FLUSH PASS: %0d of %0d chains", CHAIN_COUNT, CHAIN_COUNT);
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule

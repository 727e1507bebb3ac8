module iarb_arbiter
  import iarb_pkg::*;
#(
  parameter int TRACKER_DEPTH = 31,
  localparam int INDEX_WIDTH = index_width(TRACKER_DEPTH),
  localparam int ENTRY_WIDTH = ENTRY_INDEX + INDEX_WIDTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               head_valid,
  input  logic [ENTRY_WIDTH-1:0]   head [4],
  input  logic [TRACKER_DEPTH-1:0] tracker_ready [4],
  input  logic                     packer_room,
  input  logic                     grant_taken,
  input  logic [7:0]               starve_bound,
  input  logic [3:0]               crd_req,
  input  logic [3:0]               crd_rwd,
  output logic                     crd_ready,
  output logic                     req_overflow,
  output logic                     rwd_overflow,
  output logic [3:0]               pop,
  output logic                     grant_valid,
  output logic                     grant_new,
  output logic                     grant_write,
  output logic [HEADER_WIDTH-1:0]  grant_hdr,
  output logic [LINE_WIDTH-1:0]    grant_line,
  output logic [3:0]               release_valid,
  output logic [INDEX_WIDTH-1:0]   release_index
);

  logic [7:0] req_credit;
  logic [7:0] rwd_credit;
  logic [3:0] req_returned;
  logic [3:0] rwd_returned;
  logic [7:0] passed [4];
  logic [1:0] grant_channel;

  logic [STAMP_WIDTH-1:0] stamp [4];
  logic [1:0]             channel [4];
  logic [INDEX_WIDTH-1:0] index [4];
  logic [3:0]             credit_ok;
  logic [3:0]             eligible;
  logic [3:0]             starved;
  logic [3:0]             ahead [4];
  logic [3:0]             longer [4];
  logic [STAMP_WIDTH-1:0] distance;
  logic [3:0]             age_win;
  logic [3:0]             starve_win;
  logic [3:0]             grant;
  logic                   any_grant;
  logic                   spend_req;
  logic                   spend_rwd;
  logic [ENTRY_WIDTH-1:0] winner;
  logic [8:0]             req_total;
  logic [8:0]             rwd_total;
  logic                   grant_clk;

  assign credit_ok = {rwd_credit != '0, rwd_credit != '0, req_credit != '0, req_credit != '0};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      stamp[q] = head[q][ENTRY_STAMP +: STAMP_WIDTH];
      channel[q] = head[q][ENTRY_CHANNEL +: 2];
      index[q] = head[q][ENTRY_INDEX +: INDEX_WIDTH];
      eligible[q] = head_valid[q] && tracker_ready[channel[q]][index[q]] && credit_ok[q] && packer_room;
      starved[q] = eligible[q] && starve_bound != '0 && passed[q] >= starve_bound;
    end
  end

  // pairwise order by wrap-aware age, the lower queue first on equal stamps
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ahead[a] = '0;
      longer[a] = '0;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        distance = stamp[b] - stamp[a];
        ahead[a][b] = !distance[STAMP_WIDTH-1];
        ahead[b][a] = distance[STAMP_WIDTH-1];

        // among the starved the one passed over longest
        longer[a][b] = passed[a] >= passed[b];
        longer[b][a] = passed[a] < passed[b];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      age_win[q] = eligible[q];
      starve_win[q] = starved[q];
      for (int r = 0; r < 4; r++) begin
        if (r != q) begin
          age_win[q] = age_win[q] && (!eligible[r] || ahead[q][r]);
          starve_win[q] = starve_win[q] && (!starved[r] || longer[q][r]);
        end
      end
    end
  end

  assign grant = |starved ? starve_win : age_win;
  assign any_grant = |grant;
  assign pop = grant;

  always_comb begin
    winner = '0;
    for (int q = 0; q < 4; q++) begin
      winner = winner | (head[q] & {ENTRY_WIDTH{grant[q]}});
    end
  end

  // credits
  assign spend_req = grant[0] || grant[1];
  assign spend_rwd = grant[2] || grant[3];
  assign req_total = {1'b0, req_credit} + {5'b0, req_returned} - {8'b0, spend_req};
  assign rwd_total = {1'b0, rwd_credit} + {5'b0, rwd_returned} - {8'b0, spend_rwd};

  // The reset reaches the logic one edge after the handshake outputs fall, so returns are
  // taken only outside it: none taken while crd_ready reads 0 outlives the reset.
  always_ff @(posedge clk) begin
    req_returned <= crd_ready && rst_n ? crd_req : '0;
    rwd_returned <= crd_ready && rst_n ? crd_rwd : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_ready <= 1'b0;
      req_credit <= '0;
      rwd_credit <= '0;
      req_overflow <= 1'b0;
      rwd_overflow <= 1'b0;
      grant_valid <= 1'b0;
      grant_new <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        passed[q] <= '0;
      end
    end else begin
      crd_ready <= 1'b1;
      req_credit <= req_total[8] ? 8'hFF : req_total[7:0];
      rwd_credit <= rwd_total[8] ? 8'hFF : rwd_total[7:0];
      req_overflow <= req_overflow || req_total[8];
      rwd_overflow <= rwd_overflow || rwd_total[8];
      grant_valid <= any_grant || (grant_valid && !grant_taken);
      grant_new <= any_grant;
      for (int q = 0; q < 4; q++) begin
        if (grant[q]) begin
          passed[q] <= '0;
        end else if (eligible[q] && any_grant && passed[q] != 8'hFF) begin
          passed[q] <= passed[q] + 8'd1;
        end
      end
    end
  end

  // grant register
  iarb_clock_gate u_cg_grant (
    .clk         (clk),
    .enable      (any_grant || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_write <= spend_rwd;
    grant_hdr <= winner[HEADER_WIDTH-1:0];
    grant_line <= grant[3] ? head[3][ENTRY_LINE +: LINE_WIDTH] : head[2][ENTRY_LINE +: LINE_WIDTH];
    grant_channel <= winner[ENTRY_CHANNEL +: 2];
    release_index <= winner[ENTRY_INDEX +: INDEX_WIDTH];
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      release_valid[c] = grant_new && grant_channel == 2'(c);
    end
  end

endmodule

module iarb_tracker
  import iarb_pkg::*;
#(
  parameter int TRACKER_DEPTH = 31,
  localparam int INDEX_WIDTH = index_width(TRACKER_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enqueue,
  input  logic                     write,
  input  logic                     fence,
  input  logic [45:0]              line,
  input  logic                     release_valid,
  input  logic [INDEX_WIDTH-1:0]   release_index,
  output logic                     room,
  output logic [INDEX_WIDTH-1:0]   index,
  output logic [TRACKER_DEPTH-1:0] ready
);

  logic [TRACKER_DEPTH-1:0] valid;
  logic [TRACKER_DEPTH-1:0] entry_write;
  logic [TRACKER_DEPTH-1:0] entry_fence;
  logic [HASH_WIDTH-1:0]    entry_hash [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] waits_on [TRACKER_DEPTH];

  logic [HASH_WIDTH-1:0]    hash;
  logic [TRACKER_DEPTH-1:0] cleared;
  logic [TRACKER_DEPTH-1:0] written;
  logic [TRACKER_DEPTH-1:0] conflict;
  logic [TRACKER_DEPTH-1:0] valid_next;
  logic [TRACKER_DEPTH-1:0] kept;
  logic [TRACKER_DEPTH-1:0] kept_taken;
  logic [TRACKER_DEPTH-1:0] kept_ready;
  logic                     new_row_ready;
  logic [INDEX_WIDTH-1:0]   index_kept;
  logic [INDEX_WIDTH-1:0]   index_taken;
  logic [TRACKER_DEPTH-1:0] waits_on_next [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] ready_next;

  assign hash = line[11:0] ^ line[23:12] ^ line[35:24] ^ {2'b00, line[45:36]};

  // new row, older entries of this channel that are not released this cycle
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      cleared[i] = release_valid && release_index == INDEX_WIDTH'(i);
      written[i] = enqueue && index == INDEX_WIDTH'(i);
      conflict[i] = valid[i] && !cleared[i] && ((entry_hash[i] == hash && (write || entry_write[i])) || fence || entry_fence[i]);
    end
  end

  assign valid_next = (valid & ~cleared) | written;
  assign kept = valid & ~cleared;
  assign new_row_ready = conflict == '0;

  // the enqueue select arrives late, so both outcomes are ready before it
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      waits_on_next[i] = written[i] ? conflict : waits_on[i] & ~cleared;
      kept_ready[i] = kept[i] && (waits_on[i] & ~cleared) == '0;
      kept_taken[i] = kept[i] || index == INDEX_WIDTH'(i);
    end
  end

  assign ready_next = (kept_ready & ~written) | (written & {TRACKER_DEPTH{new_row_ready}});

  // lowest free entry, with and without this cycle's enqueue
  always_comb begin
    index_kept = '0;
    index_taken = '0;
    for (int i = TRACKER_DEPTH - 1; i >= 0; i--) begin
      if (!kept[i]) begin
        index_kept = INDEX_WIDTH'(i);
      end
      if (!kept_taken[i]) begin
        index_taken = INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      room <= 1'b1;
      index <= '0;
    end else begin
      valid <= valid_next;
      ready <= ready_next;
      room <= enqueue ? ~&kept_taken : ~&kept;
      index <= enqueue ? index_taken : index_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      waits_on[i] <= waits_on_next[i];
      if (written[i]) begin
        entry_hash[i] <= hash;
        entry_write[i] <= write;
        entry_fence[i] <= fence;
      end
    end
  end

endmodule

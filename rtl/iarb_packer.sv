module iarb_packer
  import iarb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    grant_valid,
  input  logic                    grant_new,
  input  logic                    grant_write,
  input  logic [HEADER_WIDTH-1:0] grant_hdr,
  input  logic [LINE_WIDTH-1:0]   grant_line,
  output logic                    room,
  output logic                    grant_taken,
  output logic                    pool_read,
  output logic [LINE_WIDTH-1:0]   read_line,
  input  logic [511:0]            read_data,
  output logic                    release_valid,
  output logic [LINE_WIDTH-1:0]   release_line,
  output logic                    flit_valid,
  input  logic                    flit_ready,
  output logic [511:0]            flit_data,
  output logic [7:0]              flit_fmt,
  output logic [31:0]             flit_count,
  output logic                    empty
);

  // lines of granted writes waiting for their read
  logic [LINE_WIDTH-1:0] pending [8];
  logic [2:0]            pending_head;
  logic [2:0]            pending_tail;
  logic [3:0]            pending_count;

  // data buffer
  logic                        inflight;
  logic [LINE_WIDTH-1:0]       inflight_line;
  logic [511:0]                drain_data;
  logic [LINE_WIDTH-1:0]       drain_line;
  logic [1:0]                  buffered;
  logic [1:0]                  fill;
  logic [1:0]                  drain;

  // open flit
  logic [HEADER_WIDTH-1:0]      open_hdr [4];
  logic [3:0]                   open_write;
  logic [2:0]                   open_count;
  logic [2:0]                   open_writes;

  // data flits still owed to the last header flit
  logic [2:0] owed;

  logic out_data_flit;
  logic sent;

  logic                    occupancy_ok;
  logic                    pending_empty;
  logic                    fresh_write;
  logic                    read_queued;
  logic                    read_direct;
  logic                    push;
  logic                    out_free;
  logic                    data_load;
  logic                    bypass;
  logic                    store;
  logic                    header_load;
  logic                    out_load;
  logic                    merge;
  logic [511:0]            header_data;
  logic [7:0]              header_fmt;
  logic                    out_clk;

  // pool reads in grant order, from registered occupancy
  assign occupancy_ok = {1'b0, buffered} + {2'b0, inflight} <= 3'd2;
  assign pending_empty = pending_count == '0;
  assign fresh_write = grant_new && grant_write;
  assign read_queued = !pending_empty && occupancy_ok;
  assign read_direct = pending_empty && occupancy_ok && fresh_write;
  assign pool_read = read_queued || read_direct;
  assign read_line = pending_empty ? grant_line : pending[pending_head];
  assign push = fresh_write && !read_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
      inflight <= 1'b0;
      buffered <= '0;
      fill <= '0;
      drain <= '0;
    end else begin
      if (push) begin
        pending_tail <= pending_tail + 3'd1;
      end
      if (read_queued) begin
        pending_head <= pending_head + 3'd1;
      end
      pending_count <= pending_count + {3'b0, push} - {3'b0, read_queued};
      inflight <= pool_read;
      if (store) begin
        fill <= fill == 2'd2 ? 2'd0 : fill + 2'd1;
      end
      if (data_load && !bypass) begin
        drain <= drain == 2'd2 ? 2'd0 : drain + 2'd1;
      end
      buffered <= buffered + {1'b0, store} - {1'b0, data_load && !bypass};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending[pending_tail] <= grant_line;
    end
    inflight_line <= read_line;
  end

  for (genvar i = 0; i < 3; i++) begin : g_buffer
    logic                  entry_clk;
    logic [511:0]          data;
    logic [LINE_WIDTH-1:0] line;

    iarb_clock_gate u_cg (
      .clk         (clk),
      .enable      ((store && fill == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
      line <= inflight_line;
    end
  end

  always_comb begin
    case (drain)
      2'd1: drain_data = g_buffer[1].data;
      2'd2: drain_data = g_buffer[2].data;
      default: drain_data = g_buffer[0].data;
    endcase
    case (drain)
      2'd1: drain_line = g_buffer[1].line;
      2'd2: drain_line = g_buffer[2].line;
      default: drain_line = g_buffer[0].line;
    endcase
  end

  // owed data flits go first, then the open flit with the grant register behind it
  assign out_free = !flit_valid || flit_ready;
  assign data_load = out_free && owed != '0 && (buffered != '0 || inflight);

  // with the buffer empty the line goes straight from the pool to the output register
  assign bypass = buffered == '0;
  assign store = inflight && !(data_load && bypass);
  assign header_load = out_free && owed == '0 && (open_count != '0 || grant_valid);
  assign out_load = data_load || header_load;
  assign merge = grant_valid && open_count != 3'd4;
  assign grant_taken = header_load || open_count != 3'd4;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      header_data[128 * s +: 128] = '0;
      header_fmt[2 * s +: 2] = 2'd0;
      if (3'(s) < open_count) begin
        header_data[128 * s +: HEADER_WIDTH] = open_hdr[s];
        header_fmt[2 * s +: 2] = open_write[s] ? 2'd2 : 2'd1;
      end else if (3'(s) == open_count && grant_valid) begin
        header_data[128 * s +: HEADER_WIDTH] = grant_hdr;
        header_fmt[2 * s +: 2] = grant_write ? 2'd2 : 2'd1;
      end
    end
  end

  iarb_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    flit_data <= owed == '0 ? header_data : bypass ? read_data : drain_data;
    flit_fmt <= owed != '0 ? 8'hFF : header_fmt;
    out_data_flit <= owed != '0;
    release_line <= bypass ? inflight_line : drain_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      owed <= '0;
      open_count <= '0;
      open_writes <= '0;
      sent <= 1'b0;
      flit_count <= '0;
    end else begin
      flit_valid <= out_load || (flit_valid && !flit_ready);
      if (header_load) begin
        owed <= open_writes + {2'b0, merge && grant_write};
        open_count <= {2'b0, grant_valid && !merge};
        open_writes <= {2'b0, grant_valid && !merge && grant_write};
      end else begin
        if (data_load) begin
          owed <= owed - 3'd1;
        end
        if (merge) begin
          open_count <= open_count + 3'd1;
          open_writes <= open_writes + {2'b0, grant_write};
        end
      end
      // counted a cycle late, which keeps the link's ready off the carry chain
      sent <= flit_valid && flit_ready;
      if (sent) begin
        flit_count <= flit_count + 32'd1;
      end
    end
  end

  // open flit slots
  for (genvar s = 0; s < 4; s++) begin : g_open
    logic                    slot_clk;
    logic [HEADER_WIDTH-1:0] hdr;
    logic                    write;

    iarb_clock_gate u_cg (
      .clk         (clk),
      .enable      ((grant_valid && (header_load ? !merge && s == 0 : open_count == 3'(s))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      hdr <= grant_hdr;
      write <= grant_write;
    end

    assign open_hdr[s] = hdr;
    assign open_write[s] = write;
  end

  // a grant that finds the open flit full waits in the grant register
  assign room = open_count + {2'b0, grant_valid} <= 3'd4;

  assign release_valid = flit_valid && flit_ready && out_data_flit;

  // nothing granted is held, waiting for its line or for the link, and the last flit sent is counted
  assign empty = !flit_valid && !sent && pending_empty && !inflight && buffered == '0 && open_count == '0 && owed == '0;

endmodule

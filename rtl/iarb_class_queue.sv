module iarb_class_queue
  import iarb_pkg::*;
#(
  parameter int TRACKER_DEPTH = 31,
  localparam int INDEX_WIDTH = index_width(TRACKER_DEPTH),
  localparam int ENTRY_WIDTH = ENTRY_INDEX + INDEX_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [1:0]              select,
  input  logic [HEADER_WIDTH-1:0] port_hdr [4],
  input  logic [LINE_WIDTH-1:0]   held_line [4],
  input  logic [INDEX_WIDTH-1:0]  tracker_index [4],
  input  logic [STAMP_WIDTH-1:0]  stamp,
  input  logic                    pop,
  output logic                    room,
  output logic                    head_valid,
  output logic                    empty,
  output logic [ENTRY_WIDTH-1:0]  head
);

  logic [5:0] write_address;
  logic [5:0] read_address;
  logic [6:0] stored;
  logic [1:0] buffered;
  logic [1:0] fill;
  logic [1:0] drain;
  logic       inflight;

  logic         read;
  logic [127:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_data = {{(128 - ENTRY_WIDTH){1'b0}}, tracker_index[select], stamp, select, held_line[select], port_hdr[select]};

  // refill from registered occupancy, one macro read per cycle
  assign read = stored != '0 && {1'b0, buffered} + {2'b0, inflight} <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      buffered <= '0;
      fill <= '0;
      drain <= '0;
      inflight <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address + 1'b1;
      end
      if (read) begin
        read_address <= read_address + 1'b1;
      end
      stored <= stored + {6'b0, write} - {6'b0, read};
      buffered <= buffered + {1'b0, inflight} - {1'b0, pop};
      if (inflight) begin
        fill <= fill == 2'd2 ? 2'd0 : fill + 2'd1;
      end
      if (pop) begin
        drain <= drain == 2'd2 ? 2'd0 : drain + 2'd1;
      end
      inflight <= read;
    end
  end

  assign room = !stored[6];
  assign head_valid = buffered != '0;
  assign empty = stored == '0 && buffered == '0 && !inflight;

  // head buffer
  for (genvar i = 0; i < 3; i++) begin : g_buffer
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    iarb_clock_gate u_cg (
      .clk         (clk),
      .enable      ((inflight && fill == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_data[ENTRY_WIDTH-1:0];
    end
  end

  always_comb begin
    case (drain)
      2'd1: head = g_buffer[1].entry;
      2'd2: head = g_buffer[2].entry;
      default: head = g_buffer[0].entry;
    endcase
  end

  iarb_regfile_64x64 u_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_address),
    .wdata   (write_data[63:0]),
    .ren     (read),
    .raddr   (read_address),
    .rdata   (read_data[63:0])
  );

  iarb_regfile_64x64 u_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_address),
    .wdata   (write_data[127:64]),
    .ren     (read),
    .raddr   (read_address),
    .rdata   (read_data[127:64])
  );

endmodule

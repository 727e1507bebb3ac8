module iarb_pool
  import iarb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  half0_write,
  input  logic [1:0]            half0_select,
  input  logic                  half1_write,
  input  logic [1:0]            half1_select,
  input  logic [BEAT_WIDTH-1:0] port_data [4],
  input  logic [LINE_WIDTH-1:0] held_line [4],
  output logic                  line_ready,
  output logic [LINE_WIDTH-1:0] alloc_line,
  input  logic                  read,
  input  logic [LINE_WIDTH-1:0] read_line,
  output logic [511:0]          read_data,
  input  logic                  release_valid,
  input  logic [LINE_WIDTH-1:0] release_line
);

  logic [127:0]            free;
  logic                    returned_valid;
  logic [LINE_WIDTH-1:0]   returned_line;

  logic [127:0]            current;
  logic [127:0]            returned;
  logic [127:0]            others;
  logic [LINE_WIDTH-1:0]   next_line;
  logic [BEAT_WIDTH-1:0]   beat [2];
  logic [LINE_WIDTH-1:0]   write_line [2];

  // free list, the next line is chosen a cycle ahead
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      current[i] = alloc_line == LINE_WIDTH'(i);
      returned[i] = returned_valid && returned_line == LINE_WIDTH'(i);
    end
  end

  assign others = (free & ~current) | returned;

  always_comb begin
    next_line = '0;
    for (int i = 127; i >= 0; i--) begin
      if (others[i]) begin
        next_line = LINE_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      line_ready <= 1'b1;
      alloc_line <= '0;
      returned_valid <= 1'b0;
    end else begin
      free <= (free & ~(half0_write ? current : '0)) | returned;
      if (half0_write || !line_ready) begin
        line_ready <= |others;
        alloc_line <= next_line;
      end
      returned_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_line <= release_line;
  end

  // beat select per half
  assign beat[0] = port_data[half0_select];
  assign beat[1] = port_data[half1_select];
  assign write_line[0] = alloc_line;
  assign write_line[1] = held_line[half1_select];

  // macro k holds line bits 64k+63 to 64k
  for (genvar k = 0; k < 8; k++) begin : g_ram
    iarb_regfile_128x64 u_ram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .wen     (k < 4 ? half0_write : half1_write),
      .waddr   (write_line[k / 4]),
      .wdata   (beat[k / 4][64 * (k % 4) +: 64]),
      .ren     (read),
      .raddr   (read_line),
      .rdata   (read_data[64 * k +: 64])
    );
  end

endmodule

module iarb_regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // the file's clocks run only in cycles that write or read it, and in reset as every
  // gate does, since each edge costs the macro's clock-pin energy whether or not it is enabled
  iarb_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (wen || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  iarb_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (ren || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule

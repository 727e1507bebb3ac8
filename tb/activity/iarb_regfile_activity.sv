module iarb_regfile_activity
  import iarb_activity_pkg::*;
#(
  parameter int WORDS = 64
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic wen,
  input logic ren,
  input logic write_clk,
  input logic read_clk
);

  string  file;
  counts  write_port;
  counts  read_port;
  longint cycle;
  bit     write_due;
  bit     write_off;
  bit     read_due;
  bit     read_off;
  bit     write_pulsed;
  bit     read_pulsed;
  bit     in_reset;

  initial begin
    file = parent($sformatf("%m"));
    write_port = file_counts(file, 1'b1, 64 * WORDS);
    read_port = file_counts(file, 1'b0, 64 * WORDS);
  end

  // enables as the gates latched them, just before the edge; the gates also open in reset
  always @(posedge clk) begin
    cycle++;
    in_reset = rst_n === 1'b0;
    write_due = (wen === 1'b1 || rst_n === 1'b0) && scan_en === 1'b0;
    write_off = wen === 1'b0 && rst_n === 1'b1 && scan_en === 1'b0;
    read_due = (ren === 1'b1 || rst_n === 1'b0) && scan_en === 1'b0;
    read_off = ren === 1'b0 && rst_n === 1'b1 && scan_en === 1'b0;
    write_port.loading += wen === 1'b1 && scan_en === 1'b0;
    read_port.loading += ren === 1'b1 && scan_en === 1'b0;
  end

  always @(posedge write_clk) begin
    if (write_clk === 1'b1) begin
      write_pulsed = 1'b1;
      write_port.clocked++;
    end
  end

  always @(posedge read_clk) begin
    if (read_clk === 1'b1) begin
      read_pulsed = 1'b1;
      read_port.clocked++;
    end
  end

  function automatic void check(counts port, string clock, string enable, bit due, bit off, bit pulsed);
    if (due && !pulsed) begin
      port.missed++;
      errors++;
      if (port.missed <= MESSAGE_LIMIT)
        $error("activity: %s: no %s clock pulse in cycle %0d %s", file, clock, cycle, in_reset ? "in reset" : {"with ", enable, " set"});
    end
    if (off && pulsed) begin
      port.stray++;
      errors++;
      if (port.stray <= MESSAGE_LIMIT)
        $error("activity: %s: %s clock pulse in cycle %0d with %s low", file, clock, cycle, enable);
    end
    if ((port.missed == MESSAGE_LIMIT + 1 && due && !pulsed) || (port.stray == MESSAGE_LIMIT + 1 && off && pulsed))
      $display("activity: %s: further faults of the %s clock are counted, not shown", file, clock);
  endfunction

  // judged half a cycle after the edge, when any gated edge of the cycle has passed
  always @(negedge clk) begin
    check(write_port, "write", "wen", write_due, write_off, write_pulsed);
    check(read_port, "read", "ren", read_due, read_off, read_pulsed);
    write_pulsed = 1'b0;
    read_pulsed = 1'b0;
  end

endmodule

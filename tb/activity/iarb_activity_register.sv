module iarb_activity_register
  import iarb_activity_pkg::*;
#(
  parameter group_e    GROUP    = TRACKER_ENTRY,
  parameter clocking_e CLOCKING = FREE,
  parameter int        WIDTH    = 1
) (
  input logic             clk,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  counts            row;
  logic             loaded;
  logic [WIDTH-1:0] previous;

  initial begin
    row = group_counts(GROUP);
    row.registers++;
    row.bits += WIDTH;
  end

  // enable and value just before the edge
  always @(posedge clk) begin
    loaded = load === 1'b1;
    previous = value;
  end

  always @(negedge clk) begin
    bit changed;
    changed = value !== previous;
    row.clocked += CLOCKING == GATED ? longint'(loaded) : 1;
    row.loading += CLOCKING == FREE ? longint'(changed) : longint'(loaded);
    row.changing += changed;
  end

endmodule

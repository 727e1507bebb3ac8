module iarb_activity_report
  import iarb_activity_pkg::*;
#(
  parameter int FILES = 16
) (
  input logic clk
);

  longint cycles;
  string  test = "";

  initial void'($value$plusargs("test=%s", test));

  always @(posedge clk) begin
    cycles++;
  end

`ifdef ACTIVITY_HOLD_READ_GATE
  // The gate's enable pin is one net with the file's ren and the pool's read, and a force there holds
  // all three, so the enable that the gate latched is held instead.
  initial force u_pool.g_ram[3].u_ram.u_cg_read.u_icg.enable = 1'b0;
`endif

`ifdef ACTIVITY_HOLD_WRITE_GATE
  initial force u_q1.u_ram0.u_cg_write.u_icg.enable = 1'b1;
`endif

  final report(test, cycles, parent($sformatf("%m")), FILES);

endmodule

module iarb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  // for the domain's logic: asserts and releases at clock edges only
  output logic rst_n_sync,
  // for output gates alone: asserts at once and releases with rst_n_sync
  output logic rst_n_out
);

  logic stage;

  // The first stage is cleared at once. The second takes it at each edge and is the one
  // flop that samples the asynchronous assertion, so every other flop sees the reset
  // change only at clock edges.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_n_sync <= stage;
  end

  assign rst_n_out = stage & rst_n_sync;

endmodule

module iarb_reset_sync #(
  parameter bit OUTPUT_GATE = 1'b1
) (
  input  logic clk,
  input  logic arst_n,
  // for the domain's logic: asserts and releases at clock edges only
  output logic rst_n_sync,
  // for output gates alone: asserts at once and releases no earlier than rst_n_sync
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

  // output gate
  // A chain of its own, cleared at once in both stages, so that no first stage feeds
  // anything but its second. Its release can follow rst_n_sync's by an edge where the two
  // chains resolve a release differently, which the outputs' registers absorb.
  if (OUTPUT_GATE) begin : g_gate
    logic gate_stage;
    logic gate_n;

    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        gate_stage <= 1'b0;
        gate_n <= 1'b0;
      end else begin
        gate_stage <= 1'b1;
        gate_n <= gate_stage;
      end
    end

    assign rst_n_out = gate_n & rst_n_sync;
  end else begin : g_no_gate
    assign rst_n_out = rst_n_sync;
  end

endmodule

module iarb_enqueue
  import iarb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             port_valid,
  input  logic [3:0]             port_beat1,
  input  logic [3:0]             port_write,
  input  logic [3:0]             port_tc,
  input  logic [3:0]             tracker_room,
  input  logic [3:0]             queue_room,
  input  logic                   line_ready,
  input  logic [3:0]             head_valid,
  input  logic [STAMP_WIDTH-1:0] head_stamp [4],
  output logic [3:0]             pop,
  output logic [3:0]             tracker_write,
  output logic [3:0]             queue_write,
  output logic [1:0]             queue_select [4],
  output logic                   half0_write,
  output logic [1:0]             half0_select,
  output logic                   half1_write,
  output logic [1:0]             half1_select,
  output logic [STAMP_WIDTH-1:0] stamp
);

  // resources: class queues 0 to 3, pool half 0 with the line allocator, pool half 1
  localparam int HALF0 = 4;
  localparam int HALF1 = 5;

  logic [1:0] pointer;
  logic       hold;

  logic [3:0] beat0;
  logic [3:0] enqueues;
  logic [1:0] target [4];
  logic [5:0] needs [4];
  logic [3:0] room;
  logic [5:0] taken;
  logic [1:0] channel;
  logic [1:0] candidate;
  logic [1:0] first;
  logic       advance;
  logic       hold_next;
  logic [STAMP_WIDTH-1:0] age [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat0[c] = !port_beat1[c] && port_write[c];
      enqueues[c] = !beat0[c];
      target[c] = {port_beat1[c], port_tc[c]};
      needs[c] = '0;
      needs[c][HALF0] = beat0[c];
      needs[c][HALF1] = port_beat1[c];
      needs[c][{1'b0, target[c]}] = enqueues[c];
      room[c] = port_valid[c] && (beat0[c] ? line_ready : queue_room[target[c]] && tracker_room[c] && !hold);
    end
  end

  // channels in rotating order from the pointer, each takes what is still free
  always_comb begin
    taken = '0;
    pop = '0;
    for (int k = 0; k < 4; k++) begin
      channel = pointer + 2'(k);
      if (room[channel] && (needs[channel] & taken) == '0) begin
        pop[channel] = 1'b1;
        taken = taken | needs[channel];
      end
    end
  end

  always_comb begin
    first = pointer;
    for (int k = 3; k >= 0; k--) begin
      candidate = pointer + 2'(k);
      if (pop[candidate]) begin
        first = candidate;
      end
    end
  end

  always_comb begin
    tracker_write = pop & enqueues;
    queue_write = '0;
    half0_write = 1'b0;
    half1_write = 1'b0;
    half0_select = '0;
    half1_select = '0;
    for (int q = 0; q < 4; q++) begin
      queue_select[q] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      if (tracker_write[c]) begin
        queue_write[target[c]] = 1'b1;
        queue_select[target[c]] = 2'(c);
      end
      if (pop[c] && beat0[c]) begin
        half0_write = 1'b1;
        half0_select = 2'(c);
      end
      if (pop[c] && port_beat1[c]) begin
        half1_write = 1'b1;
        half1_select = 2'(c);
      end
    end
  end

  // The hold-off is registered, so the term at 2039 covers a stamp that advances in this cycle.
  assign advance = |queue_write;

  always_comb begin
    hold_next = 1'b0;
    for (int q = 0; q < 4; q++) begin
      age[q] = stamp - head_stamp[q];
      if (head_valid[q] && (age[q] >= 12'd2040 || (age[q] == 12'd2039 && advance))) begin
        hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      stamp <= '0;
      hold <= 1'b0;
    end else begin
      if (|pop) begin
        pointer <= first + 2'd1;
      end
      if (advance) begin
        stamp <= stamp + 1'b1;
      end
      hold <= hold_next;
    end
  end

endmodule

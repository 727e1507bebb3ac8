module iarb_tracker_activity
  import iarb_pkg::*;
  import iarb_activity_pkg::*;
#(
  parameter int DEPTH = 31
) (
  input logic                  clk,
  input logic [DEPTH-1:0]      written,
  input logic [HASH_WIDTH-1:0] entry_hash [DEPTH],
  input logic [DEPTH-1:0]      entry_write,
  input logic [DEPTH-1:0]      entry_fence,
  input logic [DEPTH-1:0]      waits_on [DEPTH]
);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    iarb_activity_register #(
      .GROUP    (TRACKER_ENTRY),
      .CLOCKING (ENABLED),
      .WIDTH    (HASH_WIDTH + 2)
    ) u_entry (
      .clk   (clk),
      .load  (written[i]),
      .value ({entry_hash[i], entry_write[i], entry_fence[i]})
    );

    iarb_activity_register #(
      .GROUP    (TRACKER_WAITS),
      .CLOCKING (FREE),
      .WIDTH    (DEPTH)
    ) u_waits (
      .clk   (clk),
      .load  (1'b1),
      .value (waits_on[i])
    );
  end

endmodule

module iarb_queue_activity
  import iarb_activity_pkg::*;
#(
  parameter int WIDTH = 122
) (
  input logic             clk,
  input logic [2:0]       load,
  input logic [WIDTH-1:0] entry0,
  input logic [WIDTH-1:0] entry1,
  input logic [WIDTH-1:0] entry2
);

  iarb_activity_register #(.GROUP(QUEUE_HEAD), .CLOCKING(GATED), .WIDTH(WIDTH))
    u_entry0 (.clk(clk), .load(load[0]), .value(entry0));
  iarb_activity_register #(.GROUP(QUEUE_HEAD), .CLOCKING(GATED), .WIDTH(WIDTH))
    u_entry1 (.clk(clk), .load(load[1]), .value(entry1));
  iarb_activity_register #(.GROUP(QUEUE_HEAD), .CLOCKING(GATED), .WIDTH(WIDTH))
    u_entry2 (.clk(clk), .load(load[2]), .value(entry2));

endmodule

module iarb_packer_activity
  import iarb_pkg::*;
  import iarb_activity_pkg::*;
#(
  localparam int BUFFER_WIDTH = 512 + LINE_WIDTH,
  localparam int SLOT_WIDTH = HEADER_WIDTH + 1,
  localparam int OUTPUT_WIDTH = 512 + 8 + 1 + LINE_WIDTH
) (
  input logic                    clk,
  input logic [2:0]              buffer_load,
  input logic [BUFFER_WIDTH-1:0] buffer0,
  input logic [BUFFER_WIDTH-1:0] buffer1,
  input logic [BUFFER_WIDTH-1:0] buffer2,
  input logic [3:0]              slot_load,
  input logic [SLOT_WIDTH-1:0]   slot0,
  input logic [SLOT_WIDTH-1:0]   slot1,
  input logic [SLOT_WIDTH-1:0]   slot2,
  input logic [SLOT_WIDTH-1:0]   slot3,
  input logic                    output_load,
  input logic [OUTPUT_WIDTH-1:0] out
);

  // line buffers
  iarb_activity_register #(.GROUP(PACKER_BUFFER), .CLOCKING(GATED), .WIDTH(BUFFER_WIDTH))
    u_buffer0 (.clk(clk), .load(buffer_load[0]), .value(buffer0));
  iarb_activity_register #(.GROUP(PACKER_BUFFER), .CLOCKING(GATED), .WIDTH(BUFFER_WIDTH))
    u_buffer1 (.clk(clk), .load(buffer_load[1]), .value(buffer1));
  iarb_activity_register #(.GROUP(PACKER_BUFFER), .CLOCKING(GATED), .WIDTH(BUFFER_WIDTH))
    u_buffer2 (.clk(clk), .load(buffer_load[2]), .value(buffer2));

  // open flit slots
  iarb_activity_register #(.GROUP(PACKER_OPEN), .CLOCKING(GATED), .WIDTH(SLOT_WIDTH))
    u_slot0 (.clk(clk), .load(slot_load[0]), .value(slot0));
  iarb_activity_register #(.GROUP(PACKER_OPEN), .CLOCKING(GATED), .WIDTH(SLOT_WIDTH))
    u_slot1 (.clk(clk), .load(slot_load[1]), .value(slot1));
  iarb_activity_register #(.GROUP(PACKER_OPEN), .CLOCKING(GATED), .WIDTH(SLOT_WIDTH))
    u_slot2 (.clk(clk), .load(slot_load[2]), .value(slot2));
  iarb_activity_register #(.GROUP(PACKER_OPEN), .CLOCKING(GATED), .WIDTH(SLOT_WIDTH))
    u_slot3 (.clk(clk), .load(slot_load[3]), .value(slot3));

  // output register
  iarb_activity_register #(.GROUP(PACKER_OUTPUT), .CLOCKING(GATED), .WIDTH(OUTPUT_WIDTH))
    u_output (.clk(clk), .load(output_load), .value(out));

endmodule

module iarb_ingress_activity
  import iarb_pkg::*;
  import iarb_activity_pkg::*;
(
  input logic                    clk,
  input logic [3:0]              load,
  input logic [HEADER_WIDTH-1:0] port_hdr,
  input logic [BEAT_WIDTH-1:0]   port_data,
  input logic [HEADER_WIDTH-1:0] skid_hdr,
  input logic [BEAT_WIDTH-1:0]   skid_data
);

  iarb_activity_register #(.GROUP(PORT_HEADER), .CLOCKING(GATED), .WIDTH(HEADER_WIDTH))
    u_port_hdr (.clk(clk), .load(load[0]), .value(port_hdr));
  iarb_activity_register #(.GROUP(PORT_DATA), .CLOCKING(GATED), .WIDTH(BEAT_WIDTH))
    u_port_data (.clk(clk), .load(load[1]), .value(port_data));
  iarb_activity_register #(.GROUP(SKID_HEADER), .CLOCKING(GATED), .WIDTH(HEADER_WIDTH))
    u_skid_hdr (.clk(clk), .load(load[2]), .value(skid_hdr));
  iarb_activity_register #(.GROUP(SKID_DATA), .CLOCKING(GATED), .WIDTH(BEAT_WIDTH))
    u_skid_data (.clk(clk), .load(load[3]), .value(skid_data));

endmodule

module iarb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic [2:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [7:0]  cfg_starve_bound,
  output logic        cfg_quiesce,
  input  logic        status_core_in_reset,
  input  logic        status_req_overflow,
  input  logic        status_rwd_overflow,
  input  logic        status_idle,
  input  logic [31:0] status_flit_count
);

  localparam logic [7:0] ID_VALUE = 8'h4D;
  localparam logic [7:0] STARVE_BOUND_RESET = 8'd16;

  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_STARVE_BOUND = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_CTRL = 4'd3;
  localparam logic [3:0] ADDR_FLIT_COUNT0 = 4'd4;
  localparam logic [3:0] ADDR_FLIT_COUNT1 = 4'd5;
  localparam logic [3:0] ADDR_FLIT_COUNT2 = 4'd6;
  localparam logic [3:0] ADDR_FLIT_COUNT3 = 4'd7;
  localparam logic [3:0] ADDR_REVISION = 4'd8;

  localparam logic [7:0] REVISION_VALUE = 8'h01;

  logic        in_valid;
  logic [7:0]  in_data;
  logic        expect_data;
  logic        skip;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [7:0]  starve_bound;
  logic [23:0] count_hold;
  logic        quiesce;

  logic        command_ok;
  logic        data_ok;
  logic        forward;
  logic        access;
  logic        read_access;
  logic        write_access;
  logic [3:0]  address;
  logic [7:0]  read_data;
  logic [7:0]  next_data;

  // input stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // frame check
  // The byte in the input stage is judged with the raw input as its successor, so that
  // a frame of one byte or of three or more is never forwarded as a valid frame.
  assign command_ok = in_valid & ~skip & ~expect_data & ring_in_valid;
  assign data_ok = in_valid & expect_data & ~ring_in_valid;
  assign forward = command_ok | data_ok;

  // Only an idle cycle at the raw input clears skip, because the input stage reads idle
  // for one cycle after reset whatever the ring carries.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      skip <= 1'b1;
      expect_data <= 1'b0;
    end else begin
      skip <= ring_in_valid & (skip | (in_valid & expect_data));
      expect_data <= command_ok;
    end
  end

  // access decode
  // while a data byte is judged, the output stage still holds its command byte
  assign access = data_ok & (out_data[6:4] == ring_node_id);
  assign write_access = access & out_data[7];
  assign read_access = access & ~out_data[7];
  assign address = out_data[3:0];

  always_comb begin
    case (address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STARVE_BOUND: read_data = starve_bound;
      ADDR_STATUS: read_data = {4'd0, status_idle, status_rwd_overflow, status_req_overflow, status_core_in_reset};
      ADDR_CTRL: read_data = {7'd0, quiesce};
      ADDR_FLIT_COUNT0: read_data = status_flit_count[7:0];
      ADDR_FLIT_COUNT1: read_data = count_hold[7:0];
      ADDR_FLIT_COUNT2: read_data = count_hold[15:8];
      ADDR_FLIT_COUNT3: read_data = count_hold[23:16];
      ADDR_REVISION: read_data = REVISION_VALUE;
      default: read_data = 8'd0;
    endcase
  end

  assign next_data = read_access ? read_data : in_data;

  // registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      starve_bound <= STARVE_BOUND_RESET;
    end else if (write_access && address == ADDR_STARVE_BOUND) begin
      starve_bound <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      quiesce <= 1'b0;
    end else if (write_access && address == ADDR_CTRL) begin
      quiesce <= in_data[0];
    end
  end

  // reading the low byte freezes the upper three for the reads that follow
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      count_hold <= 24'd0;
    end else if (read_access && address == ADDR_FLIT_COUNT0) begin
      count_hold <= status_flit_count[31:8];
    end
  end

  assign cfg_starve_bound = starve_bound;
  assign cfg_quiesce = quiesce;

  // output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= forward;
      out_data <= forward ? next_data : 8'd0;
    end
  end

  // the top drops valid as soon as the ring reset asserts
  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

endmodule

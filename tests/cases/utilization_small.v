module small(clk, d, q);
  input clk;
  input d;
  output q;
  wire stored;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(stored));
  INVx1_ASAP7_75t_L u_inv (.A(stored), .Y(q));
  fakeregfile_64x64 u_macro ();
endmodule

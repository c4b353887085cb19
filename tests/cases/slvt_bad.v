// Netlist with too many SLVT cells

module slvt_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_SL u_buffer (.A(d), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule

module slvt_top (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] n;

  // Two copies of the tile carry four of the nine cells in SLVT
  slvt_tile u_tile0 (.clk(clk), .d(n[0]), .q(q[0]));
  slvt_tile u_tile1 (.clk(clk), .d(n[1]), .q(q[1]));
  BUFx2_ASAP7_75t_R u_input0 (.A(d[0]), .Y(n[0]));
  BUFx2_ASAP7_75t_R u_input1 (.A(d[1]), .Y(n[1]));
  TIELOx1_ASAP7_75t_R u_tie ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule

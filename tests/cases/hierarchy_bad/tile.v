// Two-flop tile of the hierarchy case

module hier_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire first;
  wire second;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(first));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(first), .QN(second));
  BUFx2_ASAP7_75t_R u_output (.A(second), .Y(q));
endmodule

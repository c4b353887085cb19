// Top of the hierarchy case, with two tile copies in a row

module hier_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_near;
  wire clk_far;
  wire launch;
  wire link;
  wire tail;

  BUFx4_ASAP7_75t_R u_near_buffer (.A(clk), .Y(clk_near));
  BUFx4_ASAP7_75t_R u_far_buffer (.A(clk), .Y(clk_far));
  DFFHQNx1_ASAP7_75t_R u_input (.CLK(clk_near), .D(d), .QN(launch));
  hier_tile u_tile0 (.clk(clk_near), .d(launch), .q(link));
  hier_tile u_tile1 (.clk(clk_far), .d(link), .q(tail));
  BUFx2_ASAP7_75t_R u_output (.A(tail), .Y(q));
endmodule

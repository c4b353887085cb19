// Two small blocks for the functional views' exception: in views_scan_good a lockup latch drives only a
// scan input and scan_out, in views_scan_bad it also drives a flop's functional input, which the exception
// must refuse

module views_scan_good (
  input  clk,
  input  d,
  input  scan_in,
  input  scan_en,
  output q,
  output scan_out
);
  wire first_q, link;
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .SI(scan_in), .SE(scan_en), .QN(first_q));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(first_q), .Q(link));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_q), .SI(link), .SE(scan_en), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(link), .Y(scan_out));
endmodule

module views_scan_bad (
  input  clk,
  input  d,
  input  scan_in,
  input  scan_en,
  output q,
  output scan_out
);
  wire first_q, link, mixed;
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .SI(scan_in), .SE(scan_en), .QN(first_q));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(first_q), .Q(link));
  AND2x2_ASAP7_75t_R u_mix (.A(link), .B(d), .Y(mixed));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(mixed), .SI(link), .SE(scan_en), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(link), .Y(scan_out));
endmodule

// Database of the bad case: r1 takes a AND r2, r2 takes b
module sueca_tsu (core_clk, a, b, y);
  input core_clk;
  input a;
  input b;
  output y;

  wire n1;
  wire q1n;
  wire q2n;

  AND2x2_ASAP7_75t_L g1 (.A(a), .B(q2n), .Y(n1));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(core_clk), .D(n1), .SE(a), .SI(q2n), .QN(q1n));
  SDFHx1_ASAP7_75t_L \r2$_DFF_P_ (.CLK(core_clk), .D(b), .SE(a), .SI(b), .QN(q2n));
  INVx1_ASAP7_75t_L g2 (.A(q1n), .Y(y));
endmodule

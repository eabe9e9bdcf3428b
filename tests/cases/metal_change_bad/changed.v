// Changed netlist of the bad case: r1 takes a OR r2, and r3 is new
module sueca_tsu (core_clk, a, b, y);
  input core_clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n3;
  wire q1n;
  wire q2n;
  wire q3n;

  OR2x2_ASAP7_75t_L g1 (.A(a), .B(q2n), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(core_clk), .D(n1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_ (.CLK(core_clk), .D(b), .QN(q2n));
  AND2x2_ASAP7_75t_L g3 (.A(q1n), .B(b), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \r3$_DFFE_PP_ (.CLK(core_clk), .D(n3), .QN(q3n));
  INVx1_ASAP7_75t_L g2 (.A(q1n), .Y(y));
endmodule

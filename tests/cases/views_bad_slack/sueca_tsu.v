module sueca_tsu (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_L u_inv (.A(n2), .Y(y));
endmodule

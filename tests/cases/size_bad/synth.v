module size_bad(core_clk, apb_pclk, scan_en, d, q);
  input core_clk;
  input apb_pclk;
  input scan_en;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_L u_reg (
    .QN(qn),
    .CLK(core_clk),
    .D(d)
  );
  INVx1_ASAP7_75t_L u_inv (
    .A(qn),
    .Y(q)
  );
endmodule

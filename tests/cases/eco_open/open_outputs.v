// ----------------------------------------------------------------------------
// open_outputs.v : banned cells whose outputs drive no load
// ----------------------------------------------------------------------------

module replace_open (a, b, c, d, e, sum0, sum1, sum2, sum4, sum5, carry5);
 input a;
 input b;
 input c;
 input d;
 input e;
 output sum0;
 output sum1;
 output sum2;
 output sum4;
 output sum5;
 output carry5;

 wire carry0;
 wire carry2;
 wire carry4;
 wire majority0;
 wire majority1;
 wire aoi0;
 wire inverted0;

 // Carry on a net without a load, as the frozen adders have it
 FAx1_ASAP7_75t_L fa0 (.A(a), .B(b), .CI(c), .CON(carry0), .SN(sum0));

 // Carry pin left unconnected
 FAx1_ASAP7_75t_L fa1 (.A(a), .B(d), .CI(e), .CON(), .SN(sum1));

 // Carry whose only load is a majority cell without a load
 FAx1_ASAP7_75t_SL fa2 (.A(c), .B(d), .CI(e), .CON(carry2), .SN(sum2));
 MAJIxp5_ASAP7_75t_L majority1_cell (.A(carry2), .B(a), .C(b), .Y(majority1));

 // Cells without any used output
 MAJx2_ASAP7_75t_L majority0_cell (.A(b), .B(c), .C(d), .Y(majority0));
 AOI31xp33_ASAP7_75t_L aoi0_cell (.A1(a), .A2(b), .A3(c), .B(d), .Y(aoi0));
 INVxp33_ASAP7_75t_SL inverter0_cell (.A(e), .Y(inverted0));

 // Used carry chain, ending on a port
 FAx1_ASAP7_75t_L fa4 (.A(a), .B(b), .CI(e), .CON(carry4), .SN(sum4));
 FAx1_ASAP7_75t_L fa5 (.A(c), .B(d), .CI(carry4), .CON(carry5), .SN(sum5));
endmodule

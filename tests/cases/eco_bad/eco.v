module sueca_tsu (desc_valid,
    disp_valid);
 input desc_valid;
 output disp_valid;

 wire _000_;
 wire _001_;

 FAx1_ASAP7_75t_L _100_ (.A(desc_valid),
    .B(_000_),
    .CI(_001_),
    .CON(),
    .SN(disp_valid));
 AND2x2_ASAP7_75t_L _101_ (.A(desc_valid),
    .B(desc_valid),
    .Y(_000_));
 INVx1_ASAP7_75t_L _102_ (.A(_000_),
    .Y(_001_));
endmodule

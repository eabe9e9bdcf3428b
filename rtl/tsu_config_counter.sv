// ----------------------------------------------------------------------------
// tsu_config_counter.sv : 32-bit event counter, clock gated
// ----------------------------------------------------------------------------

module tsu_config_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        event_in,
  output logic [31:0] count
);

  logic count_clk;

  tsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (event_in | rst),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end
    else begin
      count <= count + 32'd1;
    end
  end

endmodule

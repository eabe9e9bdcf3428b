// ----------------------------------------------------------------------------
// icg_model.v : clock gate cell function for the proof
// ----------------------------------------------------------------------------

// Latch open while the clock is low, output the clock ANDed with it
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg open_enable;

  always @* begin
    if (!CLK) begin
      open_enable = ENA | SE;
    end
  end

  assign GCLK = CLK & open_enable;

endmodule

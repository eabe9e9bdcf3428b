// ----------------------------------------------------------------------------
// tsu_reset_sync.sv : two-flop reset synchronizer
// ----------------------------------------------------------------------------

module tsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // The kit has no flip-flop with an asynchronous clear, so both assertion
  // and release of the pin reach the domain two edges late.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  assign rst_out = ~stage2_n;

endmodule

// ----------------------------------------------------------------------------
// fakeram7_256x32.v : simulation model, 256x32 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // Read data after a write cycle is undefined, so it goes unknown to expose
  // any user that relies on it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {32{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// macro_box.v : address bank macro as a black box
// ----------------------------------------------------------------------------

(* blackbox *)
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
endmodule

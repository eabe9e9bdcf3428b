// ----------------------------------------------------------------------------
// tsu_crossbar_queue.sv : one bank's lookup queue, four pushes per cycle
// ----------------------------------------------------------------------------

module tsu_crossbar_queue
  import sueca_pkg::*;
#(
  parameter int DEPTH   = 8,
  parameter int ENTRY_W = 54
)(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_en,

  input  logic                                  push,
  input  logic [NUM_OPERANDS-1:0]               lane_hit,
  input  logic [NUM_OPERANDS-1:0][1:0]          lane_rank,
  input  logic [NUM_OPERANDS-1:0][ENTRY_W-1:0]  lane_entry,
  output logic                                  room,

  output logic                                  out_valid,
  output logic [ENTRY_W-1:0]                    out_entry,
  input  logic                                  out_ready
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  logic [ENTRY_W-1:0] slot_q [DEPTH];
  logic [PTR_W-1:0]   wr_ptr_q;
  logic [PTR_W-1:0]   rd_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] need;
  logic               pop;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  always_comb begin
    need = '0;
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      need = need + COUNT_W'(lane_hit[k]);
    end
  end

  assign room = need <= COUNT_W'(DEPTH) - count_q;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < DEPTH; s++) begin : gen_slot
    logic               slot_en;
    logic [ENTRY_W-1:0] slot_d;
    logic               slot_gclk;
    logic [ENTRY_W-1:0] slot_r;

    always_comb begin
      slot_en = 1'b0;
      slot_d  = lane_entry[0];
      for (int k = 0; k < NUM_OPERANDS; k++) begin
        if (lane_hit[k] && PTR_W'(wr_ptr_q + PTR_W'(lane_rank[k])) == PTR_W'(s)) begin
          slot_en = push;
          slot_d  = lane_entry[k];
        end
      end
    end

    tsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_en),
      .test_en (test_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_r <= slot_d;
    end

    assign slot_q[s] = slot_r;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  assign out_valid = count_q != '0;
  assign out_entry = slot_q[rd_ptr_q];
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
    end
    else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + PTR_W'(need);
      end
      rd_ptr_q <= rd_ptr_q + PTR_W'(pop);
      count_q  <= count_q + (push ? need : '0) - COUNT_W'(pop);
    end
  end

  no_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || !push || room
  );

endmodule

// ----------------------------------------------------------------------------
// tsu_crossbar.sv : operand lanes to per-bank lookup queues
// ----------------------------------------------------------------------------

module tsu_crossbar
  import sueca_pkg::*;
#(
  parameter int DEPTH = 4
)(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_en,

  input  logic                                  xbar_valid,
  input  logic [NUM_OPERANDS-1:0]               lane_valid,
  input  lookup_t [NUM_OPERANDS-1:0]            lane,
  output logic                                  xbar_ready,

  output logic [NUM_BANKS-1:0]                  req_valid,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]     req_index,
  output logic [NUM_BANKS-1:0][TAG_W-1:0]       req_tag,
  output logic [NUM_BANKS-1:0]                  req_is_write,
  output logic [NUM_BANKS-1:0][TASK_W-1:0]      req_task_id,
  output logic [NUM_BANKS-1:0][GEN_W-1:0]       req_task_gen,
  input  logic [NUM_BANKS-1:0]                  req_ready
);

  localparam int ENTRY_W = INDEX_W + TAG_W + 1 + TASK_W + GEN_W;

  // --------------------------------------------------------------------------
  // Lane ranks
  // --------------------------------------------------------------------------

  // A lane's rank is the number of earlier lanes of the descriptor that go
  // to the same bank, which is its offset from that queue's write pointer.
  logic [NUM_OPERANDS-1:0][1:0]        lane_rank;
  logic [NUM_OPERANDS-1:0][ENTRY_W-1:0] lane_entry;

  always_comb begin
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      lane_rank[k]  = '0;
      lane_entry[k] = {lane[k].index, lane[k].tag, lane[k].is_write, lane[k].task_id, lane[k].task_gen};
      for (int j = 0; j < k; j++) begin
        if (lane_valid[j] && lane[j].bank == lane[k].bank) begin
          lane_rank[k] = lane_rank[k] + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0] room;
  logic                 push;

  assign xbar_ready = &room;
  assign push       = xbar_valid && xbar_ready;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_queue
    logic [NUM_OPERANDS-1:0] lane_hit;
    logic [ENTRY_W-1:0]      head;

    always_comb begin
      for (int k = 0; k < NUM_OPERANDS; k++) begin
        lane_hit[k] = lane_valid[k] && lane[k].bank == BANK_W'(b);
      end
    end

    tsu_crossbar_queue #(
      .DEPTH   (DEPTH),
      .ENTRY_W (ENTRY_W)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .test_en    (test_en),
      .push       (push),
      .lane_hit   (lane_hit),
      .lane_rank  (lane_rank),
      .lane_entry (lane_entry),
      .room       (room[b]),
      .out_valid  (req_valid[b]),
      .out_entry  (head),
      .out_ready  (req_ready[b])
    );

    assign {req_index[b], req_tag[b], req_is_write[b], req_task_id[b], req_task_gen[b]} = head;
  end

endmodule

// ----------------------------------------------------------------------------
// tsu_intake.sv : descriptor intake, operand merge and task allocation
// ----------------------------------------------------------------------------

module tsu_intake
  import sueca_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,
  input  logic                        init_done,
  input  logic                        intake_en,

  input  logic                        desc_valid,
  input  logic [255:0]                desc_data,
  output logic                        desc_ready,

  output logic                        xbar_valid,
  output logic [NUM_OPERANDS-1:0]     lane_valid,
  output lookup_t [NUM_OPERANDS-1:0]  lane,
  input  logic                        xbar_ready,

  output logic                        alloc_valid,
  output logic [TASK_W-1:0]           alloc_id,
  output logic [GEN_W-1:0]            alloc_gen,
  output logic [2:0]                  alloc_lookups,
  input  logic                        alloc_ready,
  input  logic [NUM_TRACK-1:0]        lookup_busy,

  output logic                        pl_wr_valid,
  output logic [TASK_W-1:0]           pl_wr_id,
  output logic [63:0]                 pl_wr_data,
  input  logic                        pl_wr_ready,

  input  logic                        walk_start_valid,
  input  logic [TASK_W-1:0]           walk_start_id,
  input  logic                        walk_done_valid,
  input  logic [TASK_W-1:0]           walk_done_id,

  output logic [NUM_TASKS-1:0]        task_active,
  output logic [TASK_W-1:0]           alloc_ptr,
  output logic [GEN_W-1:0]            alloc_epoch,

  output logic                        desc_accept,
  output logic [9:0]                  tasks_in_flight
);

  localparam int OPERAND_LO = 64;
  localparam int OPERAND_W  = 36;
  localparam int USED_W     = OPERAND_LO + NUM_OPERANDS * OPERAND_W;
  localparam int HOLD_DEPTH = 3;
  localparam int HOLD_PTR_W = $clog2(HOLD_DEPTH);

  typedef struct packed {
    logic [BANK_W-1:0]  bank;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
    logic               is_write;
  } held_lane_t;

  typedef struct packed {
    logic [NUM_OPERANDS-1:0]              used;
    held_lane_t [NUM_OPERANDS-1:0]        lanes;
    logic [2:0]                           lookups;
    logic [63:0]                          payload;
  } held_t;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The reserved descriptor bits [255:208] are not captured, so they stay
  // unread inputs.
  logic              port_valid_q;
  logic              port_open_q;
  logic [USED_W-1:0] port_data_q;
  logic              port_gclk;
  logic              accepted;

  always_ff @(posedge clk) begin
    port_valid_q <= desc_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open_q <= 1'b0;
    end
    else begin
      port_open_q <= desc_ready;
    end
  end

  tsu_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (desc_ready),
    .test_en (test_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data_q <= desc_data[USED_W-1:0];
  end

  assign accepted    = port_valid_q && port_open_q;
  assign desc_accept = accepted;

  // --------------------------------------------------------------------------
  // Operand merge and hash
  // --------------------------------------------------------------------------

  logic [ADDR_W-1:0] op_addr   [NUM_OPERANDS];
  logic [1:0]        op_mode   [NUM_OPERANDS];
  logic [1:0]        op_merged [NUM_OPERANDS];
  logic              op_dup    [NUM_OPERANDS];
  held_t             decoded;

  always_comb begin
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      op_addr[k] = port_data_q[OPERAND_LO + OPERAND_W * k +: ADDR_W];
      op_mode[k] = port_data_q[OPERAND_LO + OPERAND_W * k + ADDR_W +: 2];
    end
  end

  // A later operand on the same line folds its mode into the first one.
  always_comb begin
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      op_dup[k]    = 1'b0;
      op_merged[k] = op_mode[k];
      for (int j = 0; j < NUM_OPERANDS; j++) begin
        if (j < k && op_mode[j] != MODE_NONE && op_addr[j] == op_addr[k]) begin
          op_dup[k] = 1'b1;
        end
        if (j > k && op_addr[j] == op_addr[k]) begin
          op_merged[k] = op_merged[k] | op_mode[j];
        end
      end
    end
  end

  always_comb begin
    logic [5:0] fold;
    logic [6:0] index;
    decoded         = '0;
    decoded.payload = port_data_q[63:0];
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      fold  = op_addr[k][5:0] ^ op_addr[k][11:6] ^ op_addr[k][17:12];
      fold  = fold ^ op_addr[k][23:18] ^ op_addr[k][29:24] ^ {2'b00, op_addr[k][33:30]};
      index = op_addr[k][6:0] ^ op_addr[k][13:7] ^ op_addr[k][20:14] ^ op_addr[k][27:21];
      decoded.used[k]           = op_mode[k] != MODE_NONE && !op_dup[k];
      decoded.lanes[k].bank     = BANK_W'(fold % 6'(NUM_BANKS));
      decoded.lanes[k].index    = index;
      decoded.lanes[k].tag      = op_addr[k][ADDR_W-1:INDEX_W];
      decoded.lanes[k].is_write = op_merged[k][1];
      decoded.lookups           = decoded.lookups + 3'(decoded.used[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Hold buffer
  // --------------------------------------------------------------------------

  held_t                 hold_q [HOLD_DEPTH];
  logic [1:0]            hold_count_q;
  logic [HOLD_PTR_W-1:0] hold_wr_q;
  logic [HOLD_PTR_W-1:0] hold_rd_q;
  logic [HOLD_DEPTH-1:0] hold_gclk;
  held_t      head;
  logic       head_valid;
  logic       issue;

  for (genvar e = 0; e < HOLD_DEPTH; e++) begin : gen_hold
    held_t hold_r;

    tsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (accepted && hold_wr_q == HOLD_PTR_W'(e)),
      .test_en (test_en),
      .gclk    (hold_gclk[e])
    );

    always_ff @(posedge hold_gclk[e]) begin
      hold_r <= decoded;
    end

    assign hold_q[e] = hold_r;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count_q <= '0;
      hold_wr_q    <= '0;
      hold_rd_q    <= '0;
    end
    else begin
      hold_count_q <= hold_count_q + 2'(accepted) - 2'(issue);
      if (accepted) begin
        hold_wr_q <= hold_wr_q == HOLD_PTR_W'(HOLD_DEPTH - 1) ? '0 : hold_wr_q + 1'b1;
      end
      if (issue) begin
        hold_rd_q <= hold_rd_q == HOLD_PTR_W'(HOLD_DEPTH - 1) ? '0 : hold_rd_q + 1'b1;
      end
    end
  end

  // The pointer never reaches 3, and that code reads the last entry, so that
  // the select has a defined value everywhere.
  always_comb begin
    case (hold_rd_q)
      2'd0:    head = hold_q[0];
      2'd1:    head = hold_q[1];
      default: head = hold_q[2];
    endcase
  end

  assign head_valid = hold_count_q != 2'd0;

  // Ready is a flop, so it must leave room for the descriptor in the port
  // register, for a transfer at the next edge and for one at the edge after.
  // Only this cycle's issue is known, so a third entry is needed to accept one
  // descriptor per cycle.
  logic [2:0] hold_fill;

  assign hold_fill = 3'(hold_count_q) + 3'(accepted) + 3'(desc_ready) - 3'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
    end
    else begin
      desc_ready <= init_done && intake_en && hold_fill <= 3'(HOLD_DEPTH - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic [NUM_TASKS-1:0] task_busy;
  logic                 id_free;
  logic                 issue_ok;

  assign id_free  = !task_busy[alloc_ptr] && !lookup_busy[alloc_ptr[TRACK_W-1:0]];
  assign issue_ok = head_valid && init_done && id_free;
  assign issue    = issue_ok && xbar_ready && alloc_ready && pl_wr_ready;

  // Each valid leaves out its own ready, so no receiver can close a loop.
  assign xbar_valid  = issue_ok && alloc_ready && pl_wr_ready;
  assign alloc_valid = issue_ok && xbar_ready && pl_wr_ready;
  assign pl_wr_valid = issue_ok && xbar_ready && alloc_ready;

  always_comb begin
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      lane_valid[k]    = head_valid && head.used[k];
      lane[k].bank     = head.lanes[k].bank;
      lane[k].index    = head.lanes[k].index;
      lane[k].tag      = head.lanes[k].tag;
      lane[k].is_write = head.lanes[k].is_write;
      lane[k].task_id  = alloc_ptr;
      lane[k].task_gen = alloc_epoch;
    end
  end

  assign alloc_id      = alloc_ptr;
  assign alloc_gen     = alloc_epoch;
  assign alloc_lookups = head.lookups;
  assign pl_wr_id      = alloc_ptr;
  assign pl_wr_data    = head.payload;

  // --------------------------------------------------------------------------
  // Identifier allocation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr   <= '0;
      alloc_epoch <= '0;
    end
    else if (issue) begin
      alloc_ptr <= alloc_ptr + 1'b1;
      if (alloc_ptr == TASK_W'(NUM_TASKS - 1)) begin
        alloc_epoch <= alloc_epoch + 1'b1;
      end
    end
  end

  logic [NUM_TASKS-1:0] alloc_mask;
  logic [NUM_TASKS-1:0] start_mask;
  logic [NUM_TASKS-1:0] done_mask;

  assign alloc_mask = NUM_TASKS'(issue) << alloc_ptr;
  // The walker's identifiers are not qualified by their valids, so the
  // valid selects the mask instead of gating a shift by an unknown amount.
  assign start_mask = walk_start_valid ? (NUM_TASKS'(1) << walk_start_id) : '0;
  assign done_mask  = walk_done_valid ? (NUM_TASKS'(1) << walk_done_id) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      task_busy   <= '0;
      task_active <= '0;
    end
    else begin
      task_busy   <= (task_busy & ~done_mask) | alloc_mask;
      task_active <= (task_active & ~start_mask) | alloc_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tasks_in_flight <= '0;
    end
    else begin
      tasks_in_flight <= tasks_in_flight + 10'(issue) - 10'(walk_done_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  hold_no_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || !accepted || hold_count_q != 2'(HOLD_DEPTH) || issue
  );

  walk_done_busy : assert property (
    @(posedge clk) (rst !== 1'b0) || !walk_done_valid || task_busy[walk_done_id]
  );

endmodule

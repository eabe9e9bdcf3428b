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
  output logic [TASK_W-1:0]           scan_pos,
  output logic                        scan_hi,
  output logic                        scan_all,
  output logic [OLD_LIVE-1:0]         old_valid,
  output logic [OLD_LIVE-1:0]         old_hi,
  output logic [OLD_LIVE-1:0][TASK_W-1:0] old_id,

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
  logic [NUM_TASKS-1:0] task_reads;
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
  logic [NUM_TASKS-1:0] read_mask;
  logic [NUM_OPERANDS-1:0] head_writes;

  // A task with a lookup of mode in can be listed in a reader list.
  always_comb begin
    for (int k = 0; k < NUM_OPERANDS; k++) begin
      head_writes[k] = head.lanes[k].is_write;
    end
  end

  assign alloc_mask = NUM_TASKS'(issue) << alloc_ptr;
  assign read_mask  = (|(head.used & ~head_writes)) ? alloc_mask : '0;
  // The walker's identifiers are not qualified by their valids, so the
  // valid selects the mask instead of gating a shift by an unknown amount.
  assign start_mask = walk_start_valid ? (NUM_TASKS'(1) << walk_start_id) : '0;
  assign done_mask  = walk_done_valid ? (NUM_TASKS'(1) << walk_done_id) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      task_busy   <= '0;
      task_active <= '0;
      task_reads  <= '0;
    end
    else begin
      task_busy   <= (task_busy & ~done_mask) | alloc_mask;
      task_active <= (task_active & ~start_mask) | alloc_mask;
      task_reads  <= (task_reads & ~start_mask) | read_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest live tasks
  // --------------------------------------------------------------------------

  // Ranks count in allocation order from alloc_ptr, the oldest. Every active
  // task with a lookup of mode in below the scan position is held in the
  // old_id list, oldest first. Only such a task can be listed as a reader.
  // While the list has room, the scan moves up over at most one aligned
  // group of 32 identifiers a cycle, and stops at alloc_ptr with scan_all.
  localparam int GROUP_W = 5;
  localparam int GROUP   = 1 << GROUP_W;

  logic [OLD_LIVE-1:0][TASK_W-1:0] old_id_q;
  logic [OLD_LIVE-1:0]             old_valid_q;
  logic [OLD_LIVE-1:0]             old_gone;
  logic [OLD_LIVE-1:0][TASK_W-1:0] kept_id;
  logic [OLD_LIVE-1:0]             kept_valid;
  logic                            old_room;
  logic [OLD_LIVE-1:0]             gone_below;

  logic [TASK_W-1:0]  scan_pos_q;
  logic               scan_all_q;
  logic [GROUP_W-1:0] scan_offset;
  logic [GROUP-1:0]   scan_group;
  logic               scan_stop;
  logic [GROUP_W:0]   scan_end;
  logic [GROUP-1:0]   scan_hit;
  logic               scan_found;
  logic [GROUP_W-1:0] hit_index;
  logic [TASK_W-1:0]  found_id;
  logic               found_keep;
  logic [TASK_W-1:0]  pos_next;
  logic               all_next;

  // a started walk leaves the list, and the entries behind it move up
  for (genvar i = 0; i < OLD_LIVE; i++) begin : gen_old
    assign old_gone[i] = old_valid_q[i] && walk_start_valid && walk_start_id == old_id_q[i];

    if (i == 0) begin : gen_first
      assign gone_below[i] = old_gone[i];
    end
    else begin : gen_next
      assign gone_below[i] = gone_below[i - 1] || old_gone[i];
    end

    if (i == OLD_LIVE - 1) begin : gen_last
      assign kept_id[i]    = old_id_q[i];
      assign kept_valid[i] = old_valid_q[i] && !gone_below[i];
    end
    else begin : gen_move
      assign kept_id[i]    = gone_below[i] ? old_id_q[i + 1] : old_id_q[i];
      assign kept_valid[i] = gone_below[i] ? old_valid_q[i + 1] : old_valid_q[i];
    end
  end

  assign old_room = !kept_valid[OLD_LIVE - 1];

  // the scan ends at the group's end, or at alloc_ptr within the group
  assign scan_offset = scan_pos_q[GROUP_W-1:0];
  assign scan_group  = task_reads[scan_pos_q[TASK_W-1:GROUP_W] * GROUP +: GROUP];
  assign scan_stop   = alloc_ptr[TASK_W-1:GROUP_W] == scan_pos_q[TASK_W-1:GROUP_W]
                    && alloc_ptr[GROUP_W-1:0] > scan_offset;
  assign scan_end    = scan_stop ? {1'b0, alloc_ptr[GROUP_W-1:0]} : (GROUP_W + 1)'(GROUP);

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      scan_hit[i] = scan_group[i] && GROUP_W'(i) >= scan_offset && (GROUP_W + 1)'(i) < scan_end;
    end
    hit_index = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (scan_hit[i]) begin
        hit_index = GROUP_W'(i);
      end
    end
  end

  assign scan_found = |scan_hit && !scan_all_q;

  // A task whose walk starts in the cycle it is found is passed over.
  assign found_id   = {scan_pos_q[TASK_W-1:GROUP_W], hit_index};
  assign found_keep = !(walk_start_valid && walk_start_id == found_id);

  always_comb begin
    pos_next = scan_pos_q;
    all_next = scan_all_q;
    if (old_room && !scan_all_q) begin
      if (scan_found) begin
        pos_next = found_id + 1'b1;
      end
      else if (scan_stop) begin
        pos_next = alloc_ptr;
      end
      else begin
        pos_next = {scan_pos_q[TASK_W-1:GROUP_W] + 1'b1, GROUP_W'(0)};
      end
      all_next = pos_next == alloc_ptr;
    end

    // An allocation moves rank 0 to the top: a scan that had covered every
    // rank now stops below the new task, and one at rank 0 moves up with
    // alloc_ptr.
    if (issue) begin
      if (all_next) begin
        all_next = 1'b0;
      end
      else if (pos_next == alloc_ptr) begin
        pos_next = alloc_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pos_q  <= '0;
      scan_all_q  <= 1'b1;
      old_valid_q <= '0;
    end
    else begin
      scan_pos_q  <= pos_next;
      scan_all_q  <= all_next;
      old_valid_q <= kept_valid;
      for (int i = 0; i < OLD_LIVE; i++) begin
        if (old_room && scan_found && found_keep && !kept_valid[i]
            && (i == 0 || kept_valid[i - 1])) begin
          old_valid_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    old_id_q <= kept_id;
    for (int i = 0; i < OLD_LIVE; i++) begin
      if (old_room && scan_found && !kept_valid[i] && (i == 0 || kept_valid[i - 1])) begin
        old_id_q[i] <= found_id;
      end
    end
  end

  assign scan_pos  = scan_pos_q;
  assign scan_hi   = scan_pos_q >= alloc_ptr;
  assign scan_all  = scan_all_q;
  assign old_valid = old_valid_q;
  assign old_id    = old_id_q;

  for (genvar i = 0; i < OLD_LIVE; i++) begin : gen_old_hi
    assign old_hi[i] = old_id_q[i] >= alloc_ptr;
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

  logic [TASK_W:0] scan_ranks;

  assign scan_ranks = scan_all_q ? (TASK_W + 1)'(NUM_TASKS) : {1'b0, scan_pos_q - alloc_ptr};

  for (genvar i = 0; i < OLD_LIVE; i++) begin : gen_old_check
    old_is_active : assert property (
      @(posedge clk) (rst !== 1'b0) || !old_valid_q[i] || task_reads[old_id_q[i]] && task_active[old_id_q[i]]
    );

    old_below_scan : assert property (
      @(posedge clk) (rst !== 1'b0) || !old_valid_q[i] || {1'b0, old_id_q[i] - alloc_ptr} < scan_ranks
    );
  end

  logic [TASK_W-1:0] scan_last_id;
  logic              scan_last_listed;

  always_comb begin
    scan_last_id     = scan_pos_q - 1'b1;
    scan_last_listed = 1'b0;
    for (int i = 0; i < OLD_LIVE; i++) begin
      scan_last_listed |= old_valid_q[i] && old_id_q[i] == scan_last_id;
    end
  end

  scan_last_known : assert property (
    @(posedge clk) (rst !== 1'b0) || scan_ranks == '0 || !task_reads[scan_last_id] || scan_last_listed
  );

  reads_active : assert property (
    @(posedge clk) (rst !== 1'b0) || (task_reads & ~task_active) == '0
  );

  walk_done_busy : assert property (
    @(posedge clk) (rst !== 1'b0) || !walk_done_valid || task_busy[walk_done_id]
  );

endmodule

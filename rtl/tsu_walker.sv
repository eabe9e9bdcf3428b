// ----------------------------------------------------------------------------
// tsu_walker.sv : completion port and successor list walker
// ----------------------------------------------------------------------------

module tsu_walker
  import sueca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 init_done,

  // completion link
  input  logic                 cmpl_valid,
  input  logic [TASK_W-1:0]    cmpl_data,
  input  logic [EPOCH_W-1:0]   cmpl_epoch,
  input  logic [EPOCH_W-1:0]   epoch,
  output logic                 cmpl_ready,
  output logic                 cmpl_accept,
  output logic                 cmpl_drop,

  // dispatched tasks
  input  logic                 disp_fire,
  input  logic [TASK_W-1:0]    disp_id,

  // task table
  output logic                 walk_valid,
  output logic [TASK_W-1:0]    walk_id,
  output logic                 walk_urgent,
  input  logic                 walk_grant,
  input  logic                 walk_result_valid,
  input  logic                 walk_result_list,
  input  logic [NODE_W-1:0]    walk_result_head,
  input  logic [NODE_W-1:0]    walk_result_tail,
  output logic [1:0]           dec_valid,
  output logic [TASK_W*2-1:0]  dec_id,
  input  logic [1:0]           dec_grant,

  // successor pool
  output logic                 read_valid,
  output logic [NODE_W-1:0]    read_node,
  input  logic [TASK_W-1:0]    read_succ,
  input  logic                 read_next_valid,
  input  logic [NODE_W-1:0]    read_next,
  output logic                 free_valid,
  output logic [NODE_W-1:0]    free_node,

  // list writes still pending for the task about to be walked
  output logic [TASK_W-1:0]    check_id,
  input  logic                 check_busy,

  // intake
  output logic                 walk_start_valid,
  output logic [TASK_W-1:0]    walk_start_id,
  output logic                 walk_done_valid,
  output logic [TASK_W-1:0]    walk_done_id
);

  localparam int CMPL_DEPTH = 4;
  localparam int DEC_DEPTH  = 6;

  // --------------------------------------------------------------------------
  // Completion port
  // --------------------------------------------------------------------------

  logic                    capture_valid;
  logic [TASK_W-1:0]       capture_id;
  logic [EPOCH_W-1:0]      capture_epoch;
  logic                    capture_stale;
  logic                    capture_ready;
  logic                    accepted;

  // The pins go straight into flops. The handshake is resolved one cycle
  // later against the ready value that was driven, and the queue below keeps
  // room for the transfer that may already be in the capture register.
  always_ff @(posedge clk) begin
    capture_valid <= cmpl_valid;
    capture_id    <= cmpl_data;
    capture_epoch <= cmpl_epoch;
  end

  // A completion from before the last core reset carries an older epoch.
  assign capture_stale = capture_epoch != epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
    end
    else begin
      capture_ready <= cmpl_ready;
    end
  end

  assign accepted    = capture_valid && capture_ready;
  assign cmpl_accept = accepted;

  // completion queue
  logic [CMPL_DEPTH-1:0][TASK_W-1:0] cmpl_entry;
  logic [CMPL_DEPTH-1:0]             cmpl_stale;
  logic                              front_stale;
  logic [1:0]                        cmpl_head;
  logic [1:0]                        cmpl_tail;
  logic [2:0]                        cmpl_count;
  logic [2:0]                        cmpl_count_next;
  logic                              front_valid;
  logic [TASK_W-1:0]                 front_id;
  logic                              front_take;
  logic                              cmpl_push;
  logic                              cmpl_pop;

  assign front_valid = (cmpl_count != '0) || accepted;
  assign front_id    = (cmpl_count != '0) ? cmpl_entry[cmpl_head] : capture_id;
  assign front_stale = (cmpl_count != '0) ? cmpl_stale[cmpl_head] : capture_stale;
  assign cmpl_pop    = (cmpl_count != '0) && front_take;
  assign cmpl_push   = accepted && !((cmpl_count == '0) && front_take);

  assign cmpl_count_next = cmpl_count + 3'(cmpl_push) - 3'(cmpl_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_head  <= '0;
      cmpl_tail  <= '0;
      cmpl_count <= '0;
      cmpl_ready <= 1'b0;
    end
    else begin
      cmpl_count <= cmpl_count_next;
      cmpl_ready <= init_done && ((cmpl_count_next + 3'(cmpl_ready) + 3'd1) <= 3'(CMPL_DEPTH));
      if (cmpl_push) begin
        cmpl_tail <= cmpl_tail + 2'd1;
      end
      if (cmpl_pop) begin
        cmpl_head <= cmpl_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmpl_push) begin
      cmpl_entry[cmpl_tail] <= capture_id;
      cmpl_stale[cmpl_tail] <= capture_stale;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatched map
  // --------------------------------------------------------------------------

  logic [NUM_TASKS-1:0] dispatched;
  logic                 front_dispatched;
  logic                 drop;
  logic                 walk_room;

  logic                 pend_push;
  logic                 pend_pop;
  logic [1:0]           pend_count;
  logic                 start_inflight;
  logic [TASK_W-1:0]    start_id;

  assign front_dispatched = dispatched[front_id];
  assign drop             = front_valid && (!front_dispatched || front_stale);
  assign walk_room        = (3'(pend_count) + 3'(start_inflight)) < 3'd2;
  assign walk_valid       = front_valid && front_dispatched && !front_stale && walk_room;
  assign walk_id          = front_id;
  // Urgent once two completions wait, unless the decrements are falling
  // behind, so the node loop never stalls for a walk start.
  assign walk_urgent      = (cmpl_count >= 3'd2) && (dec_count < 3'd4);
  assign front_take       = drop || walk_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatched <= '0;
    end
    else begin
      if (disp_fire) begin
        dispatched[disp_id] <= 1'b1;
      end
      if (walk_grant) begin
        dispatched[front_id] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_drop        <= 1'b0;
      walk_start_valid <= 1'b0;
      walk_start_id    <= '0;
      start_inflight   <= 1'b0;
      start_id         <= '0;
    end
    else begin
      cmpl_drop        <= drop;
      walk_start_valid <= walk_grant;
      walk_start_id    <= front_id;
      start_inflight   <= walk_grant;
      start_id         <= front_id;
    end
  end

  // --------------------------------------------------------------------------
  // Walks waiting for the node loop
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [TASK_W-1:0] id;
    logic              list;
    logic [NODE_W-1:0] head;
    logic [NODE_W-1:0] tail;
  } walk_t;

  walk_t [1:0] pend_entry;
  walk_t       started;
  walk_t       candidate;
  logic        candidate_valid;
  logic        candidate_take;
  logic        pend_head;

  always_comb begin
    started      = '0;
    started.id   = start_id;
    started.list = walk_result_list;
    started.head = walk_result_head;
    started.tail = walk_result_tail;
  end

  assign candidate_valid = (pend_count != '0) || (start_inflight && walk_result_valid);
  assign candidate       = (pend_count != '0) ? pend_entry[pend_head] : started;
  assign check_id        = candidate.id;

  assign pend_pop  = (pend_count != '0) && candidate_take;
  assign pend_push = start_inflight && !((pend_count == '0) && candidate_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_count <= '0;
      pend_head  <= 1'b0;
    end
    else begin
      pend_count <= pend_count + 2'(pend_push) - 2'(pend_pop);
      if (pend_pop) begin
        pend_head <= !pend_head;
      end
    end
  end

  logic pend_clk;

  tsu_clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (pend_push),
    .test_en (test_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_entry[pend_head ^ pend_count[0]] <= started;
  end

  // --------------------------------------------------------------------------
  // Node loop
  // --------------------------------------------------------------------------

  logic                   node_valid;
  logic [NODE_W-1:0]      node;
  logic [TASK_W-1:0]      walk_task;
  logic [NODE_W-1:0]      walk_tail;
  logic                   resume_valid;
  logic [NODE_W-1:0]      resume_node;
  logic                   node_last;
  logic                   room;
  logic                   continue_walk;
  logic                   pause;
  logic                   resume_go;
  logic                   tail_arrives;
  logic                   loop_free;
  logic                   start_go;
  logic                   empty_done;

  logic [DEC_DEPTH-1:0][TASK_W-1:0] dec_entry;
  logic [2:0]                       dec_count;

  assign node_last     = (node == walk_tail);
  // A read now lands in the queue one edge after the node in hand, so two
  // places must be free.
  assign room          = dec_count <= 3'(DEC_DEPTH - 2);
  assign continue_walk = node_valid && !node_last && room;
  assign pause         = node_valid && !node_last && !room;
  assign resume_go     = resume_valid && room;
  assign tail_arrives  = node_valid && node_last;
  assign loop_free     = !(node_valid && !node_last) && !resume_valid;

  assign start_go       = candidate_valid && candidate.list && loop_free && room && !check_busy;
  assign empty_done     = candidate_valid && !candidate.list && !tail_arrives;
  assign candidate_take = start_go || empty_done;

  // Pool read data reaches the address pins through this select alone. Its
  // select lines come from flops, so only the next pointer is late.
  assign read_valid = continue_walk || resume_go || start_go;
  assign read_node  = continue_walk ? read_next : (resume_go ? resume_node : candidate.head);

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid   <= 1'b0;
      node         <= '0;
      walk_task    <= '0;
      walk_tail    <= '0;
      resume_valid <= 1'b0;
      resume_node  <= '0;
    end
    else begin
      node_valid <= read_valid;
      if (read_valid) begin
        node <= read_node;
      end
      if (start_go) begin
        walk_task <= candidate.id;
        walk_tail <= candidate.tail;
      end
      if (pause) begin
        resume_valid <= 1'b1;
        resume_node  <= read_next;
      end
      else if (resume_go) begin
        resume_valid <= 1'b0;
      end
    end
  end

  // free nodes and finished walks
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid      <= 1'b0;
      free_node       <= '0;
      walk_done_valid <= 1'b0;
      walk_done_id    <= '0;
    end
    else begin
      free_valid      <= node_valid;
      free_node       <= node;
      walk_done_valid <= tail_arrives || empty_done;
      walk_done_id    <= tail_arrives ? walk_task : candidate.id;
    end
  end

  // --------------------------------------------------------------------------
  // Decrements
  // --------------------------------------------------------------------------

  // The queue is kept in age order from entry 0, and either of the two
  // oldest entries can leave.
  logic       dec_push;
  logic       dec_pop;
  logic [2:0] dec_kept;

  assign dec_push     = node_valid;
  assign dec_pop      = dec_grant != '0;
  assign dec_valid[0] = dec_count != '0;
  assign dec_valid[1] = dec_count > 3'd1;
  assign dec_id       = {dec_entry[1], dec_entry[0]};
  assign dec_kept     = dec_count - 3'(dec_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_count <= '0;
    end
    else begin
      dec_count <= dec_kept + 3'(dec_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEC_DEPTH; i++) begin
      if (dec_pop && (i >= (dec_grant[0] ? 0 : 1)) && (i < DEC_DEPTH - 1)) begin
        dec_entry[i] <= dec_entry[i + 1];
      end
      if (dec_push && (3'(i) == dec_kept)) begin
        dec_entry[i] <= read_succ;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  dispatch_twice : assert property (
    @(posedge clk) (rst !== 1'b0) || !(disp_fire) || (!dispatched[disp_id])
  );

  list_ends_at_tail : assert property (
    @(posedge clk) (rst !== 1'b0) || !(node_valid && !node_last) || (read_next_valid)
  );

  cmpl_queue_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || !(cmpl_push) || ((cmpl_count != 3'(CMPL_DEPTH)) || cmpl_pop)
  );

  dec_queue_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || !(dec_push) || ((dec_count != 3'(DEC_DEPTH)) || dec_pop)
  );

  dec_single_grant : assert property (
    @(posedge clk) (rst !== 1'b0) || (dec_grant != 2'b11)
  );

  dec_grant_offered : assert property (
    @(posedge clk) (rst !== 1'b0) || ((!dec_grant[0] || dec_valid[0]) && (!dec_grant[1] || dec_valid[1]))
  );

endmodule

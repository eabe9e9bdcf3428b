// ----------------------------------------------------------------------------
// tsu_link_engine.sv : successor links and lookup tracking
// ----------------------------------------------------------------------------

module tsu_link_engine
  import sueca_pkg::*;
#(
  parameter int LINKS_W = 10
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  // intake
  input  logic                          alloc_valid,
  input  logic [TASK_W-1:0]             alloc_id,
  input  logic [GEN_W-1:0]              alloc_gen,
  input  logic [2:0]                    alloc_lookups,
  output logic                          alloc_ready,
  output logic [NUM_TRACK-1:0]          lookup_busy,

  // address banks
  input  logic [NUM_BANKS-1:0]          rec_valid,
  input  link_rec_t [NUM_BANKS-1:0]     rec,
  output logic [NUM_BANKS-1:0]          rec_ready,

  // task table
  output logic                          init_valid,
  output logic [TASK_W-1:0]             init_id,
  output logic [GEN_W-1:0]              init_gen,
  input  logic                          init_grant,
  output logic                          token_valid,
  output logic [TASK_W-1:0]             token_id,
  output logic [LINKS_W-1:0]            token_links,
  input  logic                          token_grant,
  output logic                          append_valid,
  output logic [TASK_W-1:0]             append_pred_id,
  output logic [GEN_W-1:0]              append_pred_gen,
  output logic [TASK_W-1:0]             append_succ_id,
  input  logic                          append_grant,
  input  logic                          append_result_valid,
  input  logic                          append_result_ok,
  input  logic                          append_result_retry,
  input  logic [NODE_W-1:0]             append_result_node,
  input  logic                          append_result_list,
  input  logic [NODE_W-1:0]             append_result_tail,
  input  logic [TASK_W-1:0]             append_result_tail_succ,

  // successor pool
  input  logic [3:0]                    node_free_valid,
  output logic [3:0]                    write_valid,
  output logic [3:0][NODE_W-3:0]        write_word,
  output logic [3:0][TASK_W-1:0]        write_succ,
  output logic [3:0]                    write_next_valid,
  output logic [3:0][NODE_W-1:0]        write_next,
  input  logic [3:0]                    write_grant,

  // walker
  input  logic [TASK_W-1:0]             check_id,
  output logic                          check_busy,
  input  logic                          walk_read_valid,
  input  logic [NODE_W-1:0]             walk_read_node,

  // ready queue
  input  logic                          token_hold
);

  localparam int IN_DEPTH    = 2;
  localparam int INIT_DEPTH  = 2;
  localparam int WRITE_DEPTH = 4;
  localparam int RR_W        = BANK_W;

  // --------------------------------------------------------------------------
  // Record merge
  // --------------------------------------------------------------------------

  // A record without a predecessor is the only record of its lookup, so
  // every bank's such record is taken at once and only counts the lookup.
  // Records with a predecessor need an append and are taken round robin,
  // one per cycle.
  logic [RR_W-1:0]              rr_next;
  logic                         pick_valid;
  logic [RR_W-1:0]              pick;
  logic                         in_accept;
  logic [NUM_BANKS-1:0]         direct;

  link_rec_t [IN_DEPTH-1:0]     in_entry;
  logic                         in_head;
  logic [1:0]                   in_count;
  logic                         in_pop;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      direct[b] = rec_valid[b] && !rec[b].pred_valid;
    end
  end

  always_comb begin
    logic [RR_W:0] bank;
    pick_valid = 1'b0;
    pick       = '0;
    for (int k = NUM_BANKS - 1; k >= 0; k--) begin
      bank = (RR_W+1)'(rr_next) + (RR_W+1)'(k);
      if (bank >= (RR_W+1)'(NUM_BANKS)) begin
        bank = bank - (RR_W+1)'(NUM_BANKS);
      end
      if (rec_valid[bank[RR_W-1:0]] && rec[bank[RR_W-1:0]].pred_valid) begin
        pick_valid = 1'b1;
        pick       = bank[RR_W-1:0];
      end
    end
  end

  assign in_accept = pick_valid && (in_count != 2'(IN_DEPTH));

  always_comb begin
    rec_ready = direct;
    rec_ready[pick] = direct[pick] || in_accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_next  <= '0;
      in_head  <= 1'b0;
      in_count <= '0;
    end
    else begin
      if (in_accept) begin
        rr_next <= (pick == RR_W'(NUM_BANKS - 1)) ? '0 : pick + RR_W'(1);
      end
      in_count <= in_count + 2'(in_accept) - 2'(in_pop);
      if (in_pop) begin
        in_head <= !in_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      in_entry[in_head ^ in_count[0]] <= rec[pick];
    end
  end

  // --------------------------------------------------------------------------
  // Initialization requests
  // --------------------------------------------------------------------------

  logic [INIT_DEPTH-1:0][TASK_W-1:0] init_entry_id;
  logic [INIT_DEPTH-1:0][GEN_W-1:0]  init_entry_gen;
  logic                              init_head;
  logic [1:0]                        init_count;
  logic                              alloc_fire;

  assign alloc_ready = init_count != 2'(INIT_DEPTH);
  assign alloc_fire  = alloc_valid && alloc_ready;
  assign init_valid  = init_count != '0;
  assign init_id     = init_entry_id[init_head];
  assign init_gen    = init_entry_gen[init_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      init_head  <= 1'b0;
      init_count <= '0;
    end
    else begin
      init_count <= init_count + 2'(alloc_fire) - 2'(init_grant);
      if (init_grant) begin
        init_head <= !init_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      init_entry_id[init_head ^ init_count[0]]  <= alloc_id;
      init_entry_gen[init_head ^ init_count[0]] <= alloc_gen;
    end
  end

  // A task word must be written by its init before any other operation
  // touches it, because the init operation has the lowest priority. Appends
  // wait for both tasks' inits, since a walker decrement follows a link.
  function automatic logic init_pending(
    input logic [TASK_W-1:0]                   id,
    input logic [1:0]                          count,
    input logic                                first,
    input logic [INIT_DEPTH-1:0][TASK_W-1:0]   entry
  );
    init_pending = ((count != '0) && (entry[first] == id))
                || ((count == 2'd2) && (entry[!first] == id));
  endfunction

  // --------------------------------------------------------------------------
  // Append pipeline
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        append;
    logic        probe;
    link_rec_t   record;
  } flight_t;

  typedef struct packed {
    logic              ok;
    logic              retry;
    logic [NODE_W-1:0] node;
    logic              list;
    logic [NODE_W-1:0] tail;
    logic [TASK_W-1:0] tail_succ;
  } outcome_t;

  logic        replay_valid;
  link_rec_t   replay;
  logic        head_valid;
  link_rec_t   head;
  logic        first_valid;
  flight_t     first;
  logic        second_valid;
  flight_t     second;
  outcome_t    outcome;

  logic [2:0]  free_count;
  logic        first_append;
  logic        second_append;
  logic        blocked;
  logic        nodes_enough;
  logic        probe;
  logic [2:0]  write_count;
  logic        write_room;
  logic        launch;
  logic        head_take;

  assign head_valid = replay_valid || (in_count != '0);
  assign head       = replay_valid ? replay : in_entry[in_head];

  assign free_count    = 3'(node_free_valid[0]) + 3'(node_free_valid[1])
                       + 3'(node_free_valid[2]) + 3'(node_free_valid[3]);
  assign first_append  = first_valid && first.append;
  assign second_append = second_valid && second.append;
  assign blocked       = (first_valid && first.probe) || (second_valid && second.probe);

  // A node offered now stays offered until an append takes it, so an append
  // sent with enough offers never comes back for a retry. With no offer at
  // all, one append goes alone as a probe, so that a link to a completed
  // predecessor is still rejected while the pool is empty.
  assign nodes_enough = free_count >= (3'd1 + 3'(first_append));
  assign probe        = !nodes_enough && !first_append && !replay_valid;
  assign write_room   = (write_count + 3'(first_append) + 3'(second_append)) < 3'(WRITE_DEPTH);

  assign append_valid    = head_valid
                        && !blocked
                        && write_room
                        && (nodes_enough || probe)
                        && !init_pending(head.pred_id, init_count, init_head, init_entry_id)
                        && !init_pending(head.succ_id, init_count, init_head, init_entry_id);
  assign append_pred_id  = head.pred_id;
  assign append_pred_gen = head.pred_gen;
  assign append_succ_id  = head.succ_id;

  assign launch    = append_grant;
  assign head_take = append_grant;
  assign in_pop    = head_take && !replay_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      replay_valid <= 1'b0;
    end
    else begin
      first_valid  <= launch;
      second_valid <= first_valid;
      if (second_valid && second.append && outcome.retry) begin
        replay_valid <= 1'b1;
      end
      else if (head_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  logic first_clk;
  logic second_clk;

  tsu_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (launch),
    .test_en (test_en),
    .gclk    (first_clk)
  );

  tsu_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid),
    .test_en (test_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first.append <= 1'b1;
    first.probe  <= probe;
    first.record <= head;
  end

  always_ff @(posedge second_clk) begin
    second            <= first;
    outcome.ok        <= first.append && append_result_valid && append_result_ok;
    outcome.retry     <= first.append && append_result_valid && append_result_retry;
    outcome.node      <= append_result_node;
    outcome.list      <= append_result_list;
    outcome.tail      <= append_result_tail;
    outcome.tail_succ <= append_result_tail_succ;
  end

  always_ff @(posedge clk) begin
    if (second_valid && second.append && outcome.retry) begin
      replay <= second.record;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup tracker, indexed by the task's low identifier bits
  // --------------------------------------------------------------------------

  logic [NUM_TRACK-1:0]                    track_busy;
  logic [NUM_TRACK-1:0]                    track_due;
  logic [NUM_TRACK-1:0][TASK_W-TRACK_W-1:0] track_id;
  logic [NUM_TRACK-1:0][2:0]               track_pending;
  logic [NUM_TRACK-1:0][LINKS_W-1:0]       track_links;

  logic                    resolve;
  logic [TRACK_W-1:0]      resolve_slot;
  logic                    resolve_link;
  logic                    resolve_last;
  logic [TRACK_W-1:0]      alloc_slot;
  logic                    token_pick_valid;
  logic [TRACK_W-1:0]      token_slot;
  logic [NUM_TRACK-1:0][2:0] finished;

  assign resolve      = second_valid && !(second.append && outcome.retry);
  assign resolve_slot = second.record.succ_id[TRACK_W-1:0];
  assign resolve_link = second.append && outcome.ok;
  assign resolve_last = second.record.last;
  assign alloc_slot   = alloc_id[TRACK_W-1:0];

  // lookups finished this cycle, per tracker entry
  always_comb begin
    for (int i = 0; i < NUM_TRACK; i++) begin
      finished[i] = 3'(resolve && resolve_last && (resolve_slot == TRACK_W'(i)));
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (direct[b] && rec[b].last && (rec[b].succ_id[TRACK_W-1:0] == TRACK_W'(i))) begin
          finished[i] = finished[i] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    token_pick_valid = 1'b0;
    token_slot       = '0;
    for (int i = NUM_TRACK - 1; i >= 0; i--) begin
      if (track_due[i] && !init_pending({track_id[i], TRACK_W'(i)}, init_count, init_head, init_entry_id)) begin
        token_pick_valid = 1'b1;
        token_slot       = TRACK_W'(i);
      end
    end
  end

  assign token_valid = token_pick_valid && !token_hold;
  assign token_id    = {track_id[token_slot], token_slot};
  assign token_links = track_links[token_slot];
  assign lookup_busy = track_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_busy    <= '0;
      track_due     <= '0;
      track_id      <= '0;
      track_pending <= '0;
      track_links   <= '0;
    end
    else begin
      if (alloc_fire) begin
        track_busy[alloc_slot]    <= 1'b1;
        track_due[alloc_slot]     <= alloc_lookups == '0;
        track_id[alloc_slot]      <= alloc_id[TASK_W-1:TRACK_W];
        track_pending[alloc_slot] <= alloc_lookups;
        track_links[alloc_slot]   <= '0;
      end
      for (int i = 0; i < NUM_TRACK; i++) begin
        if (finished[i] != '0) begin
          track_pending[i] <= track_pending[i] - finished[i];
          track_due[i]     <= track_pending[i] == finished[i];
        end
      end
      if (resolve) begin
        track_links[resolve_slot] <= track_links[resolve_slot] + LINKS_W'(resolve_link);
      end
      if (token_grant) begin
        track_busy[token_slot] <= 1'b0;
        track_due[token_slot]  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pool writes of appended links
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [TASK_W-1:0] pred;
    logic [NODE_W-1:0] node;
    logic [TASK_W-1:0] succ;
    logic [NODE_W-1:0] tail;
    logic [TASK_W-1:0] tail_succ;
  } pool_write_t;

  pool_write_t [WRITE_DEPTH-1:0] write_entry;
  logic [WRITE_DEPTH-1:0]        write_new;
  logic [WRITE_DEPTH-1:0]        write_old;
  logic [WRITE_DEPTH-1:0]        write_new_next;
  logic [WRITE_DEPTH-1:0]        write_old_next;

  logic [3:0]                    pick_old;
  logic [3:0][1:0]               pick_entry;
  logic                          write_push;
  logic                          write_pop;
  logic [2:0]                    write_kept;
  pool_write_t                   write_in;

  // oldest pending write per macro, so two writes of one node stay in order
  always_comb begin
    write_valid = '0;
    pick_old    = '0;
    pick_entry  = '0;
    for (int m = 0; m < 4; m++) begin
      for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
        if (write_old[i] && (write_entry[i].tail[1:0] == 2'(m))) begin
          write_valid[m] = 1'b1;
          pick_old[m]    = 1'b1;
          pick_entry[m]  = 2'(i);
        end
        if (write_new[i] && (write_entry[i].node[1:0] == 2'(m))) begin
          write_valid[m] = 1'b1;
          pick_old[m]    = 1'b0;
          pick_entry[m]  = 2'(i);
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (pick_old[m]) begin
        write_word[m]       = write_entry[pick_entry[m]].tail[NODE_W-1:2];
        write_succ[m]       = write_entry[pick_entry[m]].tail_succ;
        write_next_valid[m] = 1'b1;
        write_next[m]       = write_entry[pick_entry[m]].node;
      end
      else begin
        write_word[m]       = write_entry[pick_entry[m]].node[NODE_W-1:2];
        write_succ[m]       = write_entry[pick_entry[m]].succ;
        write_next_valid[m] = 1'b0;
        write_next[m]       = '0;
      end
    end
  end

  always_comb begin
    write_new_next = write_new;
    write_old_next = write_old;
    for (int m = 0; m < 4; m++) begin
      if (write_grant[m] && pick_old[m]) begin
        write_old_next[pick_entry[m]] = 1'b0;
      end
      if (write_grant[m] && !pick_old[m]) begin
        write_new_next[pick_entry[m]] = 1'b0;
      end
    end
  end

  assign write_pop  = (write_count != '0) && !write_new_next[0] && !write_old_next[0];
  assign write_push = resolve && resolve_link;
  assign write_kept = write_count - 3'(write_pop);

  assign write_in.pred      = second.record.pred_id;
  assign write_in.node      = outcome.node;
  assign write_in.succ      = second.record.succ_id;
  assign write_in.tail      = outcome.tail;
  assign write_in.tail_succ = outcome.tail_succ;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_new   <= '0;
      write_old   <= '0;
    end
    else begin
      write_count <= write_kept + 3'(write_push);
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (write_pop) begin
          write_new[i] <= (i < WRITE_DEPTH - 1) ? write_new_next[i + 1] : 1'b0;
          write_old[i] <= (i < WRITE_DEPTH - 1) ? write_old_next[i + 1] : 1'b0;
        end
        else begin
          write_new[i] <= write_new_next[i];
          write_old[i] <= write_old_next[i];
        end
        if (write_push && (3'(i) == write_kept)) begin
          write_new[i] <= 1'b1;
          write_old[i] <= outcome.list;
        end
      end
    end
  end

  logic write_clk;

  tsu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_pop || write_push),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_pop && (i < WRITE_DEPTH - 1)) begin
        write_entry[i] <= write_entry[i + 1];
      end
      if (write_push && (3'(i) == write_kept)) begin
        write_entry[i] <= write_in;
      end
    end
  end

  // The walker starts a list only after its appended nodes are written.
  always_comb begin
    check_busy = second_valid && second.append && outcome.ok && (second.record.pred_id == check_id);
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if ((write_new[i] || write_old[i]) && (write_entry[i].pred == check_id)) begin
        check_busy = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  alloc_to_busy_slot : assert property (
    @(posedge clk) (rst !== 1'b0) || !(alloc_fire) || (!track_busy[alloc_slot])
  );

  record_without_task : assert property (
    @(posedge clk) (rst !== 1'b0) || !(head_valid) || (track_busy[head.succ_id[TRACK_W-1:0]] && (track_id[head.succ_id[TRACK_W-1:0]] == head.succ_id[TASK_W-1:TRACK_W]))
  );

  for (genvar i = 0; i < NUM_TRACK; i++) begin : gen_track_check
    lookup_underflow : assert property (
      @(posedge clk) (rst !== 1'b0) || (finished[i] == '0) || (track_busy[i] && (track_pending[i] >= finished[i]))
    );
  end

  retry_only_alone : assert property (
    @(posedge clk) (rst !== 1'b0) || !(second_valid && second.append && outcome.retry) || (second.probe && !first_valid)
  );

  write_queue_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || !(write_push) || (write_kept < 3'(WRITE_DEPTH))
  );

  // The walker never reads a node whose write is still pending, whether the
  // write is queued or its append result has just arrived.
  read_after_write : assert property (
    @(posedge clk) (rst !== 1'b0) || !(walk_read_valid && second_valid && second.append && outcome.ok)
      || ((outcome.node != walk_read_node) && !(outcome.list && (outcome.tail == walk_read_node)))
  );

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : gen_write_check
    read_pending_write : assert property (
      @(posedge clk) (rst !== 1'b0) || !walk_read_valid
        || !((write_new[i] && (write_entry[i].node == walk_read_node)) || (write_old[i] && (write_entry[i].tail == walk_read_node)))
    );
  end

endmodule

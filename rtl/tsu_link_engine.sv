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
  output logic [3:0]                    init_valid,
  output logic [3:0][TASK_W-1:0]        init_id,
  output logic [3:0][GEN_W-1:0]         init_gen,
  input  logic [3:0]                    init_grant,
  output logic                          token_valid,
  output logic [TASK_W-1:0]             token_id,
  output logic [LINKS_W-1:0]            token_links,
  input  logic                          token_grant,
  output logic [1:0]                    append_valid,
  output logic [1:0][TASK_W-1:0]        append_pred_id,
  output logic [1:0][GEN_W-1:0]         append_pred_gen,
  output logic [1:0][TASK_W-1:0]        append_succ_id,
  output logic [1:0]                    append_node_valid,
  output logic [1:0][1:0]               append_node_macro,
  input  logic [1:0]                    append_grant,
  input  logic [1:0]                    append_result_valid,
  input  logic [1:0]                    append_result_ok,
  input  logic [1:0]                    append_result_retry,
  input  logic [1:0][NODE_W-1:0]        append_result_node,
  input  logic [1:0]                    append_result_list,
  input  logic [1:0][NODE_W-1:0]        append_result_tail,
  input  logic [1:0][TASK_W-1:0]        append_result_tail_succ,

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
  localparam int WRITE_DEPTH = 8;
  localparam int WRITE_W     = 3;
  localparam int OPEN_W      = 4;

  // --------------------------------------------------------------------------
  // Record merge
  // --------------------------------------------------------------------------

  // A record without a predecessor is the only record of its lookup, so
  // every bank's such record is taken at once and only counts the lookup.
  // Records with a predecessor go to the append lane of the predecessor's
  // task-table macro pair (identifier bit 1), and each lane takes one per
  // cycle, round robin over the banks.
  logic [NUM_BANKS-1:0]             direct;
  logic [1:0][NUM_BANKS-1:0]        request;
  logic [1:0][NUM_BANKS-1:0]        above;
  logic [1:0][NUM_BANKS-1:0]        grant;
  logic [1:0][NUM_BANKS-1:0]        rr_mask;
  logic [1:0]                       pick_valid;
  link_rec_t [1:0]                  picked;
  logic [1:0]                       in_accept;
  logic [1:0]                       in_pop;
  logic [1:0][1:0]                  in_count;
  logic [1:0]                       in_head;
  link_rec_t [1:0][IN_DEPTH-1:0]    in_entry;

  // lowest set bit, as a one-hot vector
  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] bits);
    for (int b = 0; b < NUM_BANKS; b++) begin
      lowest[b] = bits[b] && ((bits & ((NUM_BANKS)'(1) << b) - (NUM_BANKS)'(1)) == '0);
    end
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      direct[b] = rec_valid[b] && !rec[b].pred_valid;
      for (int l = 0; l < 2; l++) begin
        request[l][b] = rec_valid[b] && rec[b].pred_valid && (rec[b].pred_id[1] == 1'(l));
      end
    end
  end

  // The mask holds the banks from the one after the last taken, so the
  // lowest masked request is the next in round robin order.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      above[l]      = request[l] & rr_mask[l];
      grant[l]      = (above[l] != '0) ? lowest(above[l]) : lowest(request[l]);
      pick_valid[l] = request[l] != '0;
      in_accept[l]  = pick_valid[l] && (in_count[l] != 2'(IN_DEPTH));
      picked[l]     = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (grant[l][b]) begin
          picked[l] = picked[l] | rec[b];
        end
      end
    end
  end

  always_comb begin
    rec_ready = direct;
    for (int l = 0; l < 2; l++) begin
      if (in_count[l] != 2'(IN_DEPTH)) begin
        rec_ready = rec_ready | grant[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask  <= '0;
      in_head  <= '0;
      in_count <= '0;
    end
    else begin
      for (int l = 0; l < 2; l++) begin
        if (in_accept[l]) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            rr_mask[l][b] <= (grant[l] & (((NUM_BANKS)'(1) << b) - (NUM_BANKS)'(1))) != '0;
          end
        end
        in_count[l] <= in_count[l] + 2'(in_accept[l]) - 2'(in_pop[l]);
        if (in_pop[l]) begin
          in_head[l] <= !in_head[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (in_accept[l]) begin
        in_entry[l][in_head[l] ^ in_count[l][0]] <= picked[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Initialization requests
  // --------------------------------------------------------------------------

  // One queue per task-table macro, so that an init waiting for a busy
  // macro does not hold back the inits of the other three.
  logic [3:0][INIT_DEPTH-1:0][TASK_W-1:0] init_entry_id;
  logic [3:0][INIT_DEPTH-1:0][GEN_W-1:0]  init_entry_gen;
  logic [3:0]                             init_head;
  logic [3:0][1:0]                        init_count;
  logic [1:0]                             alloc_macro;
  logic                                   alloc_fire;

  assign alloc_macro = alloc_id[1:0];
  assign alloc_ready = init_count[alloc_macro] != 2'(INIT_DEPTH);
  assign alloc_fire  = alloc_valid && alloc_ready;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      init_valid[m] = init_count[m] != '0;
      init_id[m]    = init_entry_id[m][init_head[m]];
      init_gen[m]   = init_entry_gen[m][init_head[m]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_head  <= '0;
      init_count <= '0;
    end
    else begin
      for (int m = 0; m < 4; m++) begin
        init_count[m] <= init_count[m] + 2'(alloc_fire && (alloc_macro == 2'(m))) - 2'(init_grant[m]);
        if (init_grant[m]) begin
          init_head[m] <= !init_head[m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      init_entry_id[alloc_macro][init_head[alloc_macro] ^ init_count[alloc_macro][0]]  <= alloc_id;
      init_entry_gen[alloc_macro][init_head[alloc_macro] ^ init_count[alloc_macro][0]] <= alloc_gen;
    end
  end

  // A task word must be written by its init before any other operation
  // touches it, because the init operation has the lowest priority. Appends
  // wait for both tasks' inits, since a walker decrement follows a link.
  function automatic logic init_pending(
    input logic [TASK_W-1:0]                          id,
    input logic [3:0][1:0]                            count,
    input logic [3:0]                                 first,
    input logic [3:0][INIT_DEPTH-1:0][TASK_W-1:0]     entry
  );
    logic [1:0] macro;
    macro        = id[1:0];
    init_pending = ((count[macro] != '0) && (entry[macro][first[macro]] == id))
                || ((count[macro] == 2'd2) && (entry[macro][!first[macro]] == id));
  endfunction

  // --------------------------------------------------------------------------
  // Pool node reservation
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        probe;
    logic        node_valid;
    logic [1:0]  node_macro;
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

  logic [1:0]              lane_head_valid;
  logic [1:0]              lane_first_valid;
  flight_t [1:0]           lane_first;
  logic [1:0]              lane_second_valid;
  flight_t [1:0]           lane_second;
  outcome_t [1:0]          lane_outcome;

  logic [3:0]              taking;
  logic [3:0]              offered;
  logic                    offer_none;
  logic                    offer_single;
  logic [1:0]              offer_low;
  logic [1:0]              offer_high;
  logic                    single_to_first;
  logic [1:0]              node_valid;
  logic [1:0][1:0]         node_macro;
  logic                    turn;
  logic                    in_flight;
  logic                    blocked;
  logic [1:0]              probe;
  logic [2:0]              append_flight;
  logic                    write_room;

  // An append in the stage takes its reserved node now, and the pool
  // withdraws that offer for a cycle, so new reservations skip those macros.
  always_comb begin
    taking = '0;
    for (int l = 0; l < 2; l++) begin
      if (lane_first_valid[l] && lane_first[l].node_valid) begin
        taking[lane_first[l].node_macro] = 1'b1;
      end
    end
  end

  assign offered      = node_free_valid & ~taking;
  assign offer_none   = offered == '0;
  assign offer_single = !offer_none && ((offered & (offered - 4'd1)) == '0);

  always_comb begin
    offer_low  = '0;
    offer_high = '0;
    for (int m = 3; m >= 0; m--) begin
      if (offered[m]) begin
        offer_low = 2'(m);
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (offered[m]) begin
        offer_high = 2'(m);
      end
    end
  end

  // The first lane reserves the lowest offered macro and the second the
  // highest. A single offer goes to a lane with a record, alternating when
  // both have one.
  assign single_to_first = lane_head_valid[0] && (!lane_head_valid[1] || !turn);

  assign node_valid[0] = !offer_none && !(offer_single && !single_to_first);
  assign node_valid[1] = !offer_none && !(offer_single && single_to_first);
  assign node_macro[0] = offer_low;
  assign node_macro[1] = offer_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end
    else if (offer_single && (lane_head_valid == 2'b11)) begin
      turn <= !turn;
    end
  end

  // With no offer at all, one append goes alone as a probe, so that a link
  // to a completed predecessor is still rejected while the pool is empty.
  // Nothing else is sent until the probe's result is back. A record sent back
  // for want of a node may go again as a probe: if it waited for a node, the
  // nodes could all sit in its own task's list, and nothing would move.
  assign in_flight = (lane_first_valid != '0) || (lane_second_valid != '0);
  assign blocked   = (lane_first_valid[0] && lane_first[0].probe)
                  || (lane_first_valid[1] && lane_first[1].probe)
                  || (lane_second_valid[0] && lane_second[0].probe)
                  || (lane_second_valid[1] && lane_second[1].probe);

  assign probe[0] = offer_none && !in_flight;
  assign probe[1] = offer_none && !in_flight && !lane_head_valid[0];

  // Room is kept for every append in flight and for two more, so that a
  // result never finds the write queue full.
  assign append_flight = 3'(lane_first_valid[0]) + 3'(lane_first_valid[1])
                       + 3'(lane_second_valid[0]) + 3'(lane_second_valid[1]);

  // --------------------------------------------------------------------------
  // Append lanes
  // --------------------------------------------------------------------------

  logic [1:0]                 resolve;
  logic [1:0][TRACK_W-1:0]    resolve_slot;
  logic [1:0]                 resolve_link;

  logic [NUM_TRACK-1:0]                     track_busy;
  logic [NUM_TRACK-1:0]                     track_due;
  logic [NUM_TRACK-1:0]                     track_init;
  logic [NUM_TRACK-1:0][TASK_W-TRACK_W-1:0] track_id;
  logic [NUM_TRACK-1:0][OPEN_W-1:0]         track_open;
  logic [NUM_TRACK-1:0][LINKS_W-1:0]        track_links;

  for (genvar l = 0; l < 2; l++) begin : gen_lane

    logic        replay_valid;
    link_rec_t   replay;
    logic        head_valid;
    link_rec_t   head;
    logic        first_valid;
    flight_t     first;
    logic        second_valid;
    flight_t     second;
    outcome_t    outcome;
    logic        launch;
    logic        retried;
    logic        first_clk;
    logic        second_clk;

    assign head_valid = replay_valid || (in_count[l] != '0);
    assign head       = replay_valid ? replay : in_entry[l][in_head[l]];

    assign append_valid[l]      = head_valid
                               && !blocked
                               && write_room
                               && (node_valid[l] || probe[l])
                               && !init_pending(head.pred_id, init_count, init_head, init_entry_id)
                               && !init_pending(head.succ_id, init_count, init_head, init_entry_id);
    assign append_pred_id[l]    = head.pred_id;
    assign append_pred_gen[l]   = head.pred_gen;
    assign append_succ_id[l]    = head.succ_id;
    assign append_node_valid[l] = node_valid[l];
    assign append_node_macro[l] = node_macro[l];

    assign launch    = append_grant[l];
    assign in_pop[l] = launch && !replay_valid;
    assign retried   = second_valid && outcome.retry;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_valid  <= 1'b0;
        second_valid <= 1'b0;
        replay_valid <= 1'b0;
      end
      else begin
        first_valid  <= launch;
        second_valid <= first_valid;
        if (retried) begin
          replay_valid <= 1'b1;
        end
        else if (launch) begin
          replay_valid <= 1'b0;
        end
      end
    end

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
      first.probe      <= !node_valid[l];
      first.node_valid <= node_valid[l];
      first.node_macro <= node_macro[l];
      first.record     <= head;
    end

    always_ff @(posedge second_clk) begin
      second            <= first;
      outcome.ok        <= append_result_valid[l] && append_result_ok[l];
      outcome.retry     <= append_result_valid[l] && append_result_retry[l];
      outcome.node      <= append_result_node[l];
      outcome.list      <= append_result_list[l];
      outcome.tail      <= append_result_tail[l];
      outcome.tail_succ <= append_result_tail_succ[l];
    end

    always_ff @(posedge clk) begin
      if (retried) begin
        replay <= second.record;
      end
    end

    assign lane_head_valid[l]   = head_valid;
    assign lane_first_valid[l]  = first_valid;
    assign lane_first[l]        = first;
    assign lane_second_valid[l] = second_valid;
    assign lane_second[l]       = second;
    assign lane_outcome[l]      = outcome;

    assign resolve[l]      = second_valid && !outcome.retry;
    assign resolve_slot[l] = second.record.succ_id[TRACK_W-1:0];
    assign resolve_link[l] = outcome.ok;

    // checks
    record_without_task : assert property (
      @(posedge clk) (rst !== 1'b0) || !(head_valid) || (track_busy[head.succ_id[TRACK_W-1:0]] && (track_id[head.succ_id[TRACK_W-1:0]] == head.succ_id[TASK_W-1:TRACK_W]))
    );

    record_in_lane : assert property (
      @(posedge clk) (rst !== 1'b0) || !(head_valid) || (head.pred_valid && (head.pred_id[1] == 1'(l)))
    );

    retry_only_alone : assert property (
      @(posedge clk) (rst !== 1'b0) || !retried || (second.probe && (lane_first_valid == '0) && !lane_second_valid[1 - l])
    );

    // The walker never reads a node whose write is still pending, whether
    // the write is queued or its append result has just arrived.
    read_after_write : assert property (
      @(posedge clk) (rst !== 1'b0) || !(walk_read_valid && second_valid && outcome.ok)
        || ((outcome.node != walk_read_node) && !(outcome.list && (outcome.tail == walk_read_node)))
    );

  end

  // --------------------------------------------------------------------------
  // Lookup tracker, indexed by the task's low identifier bits
  // --------------------------------------------------------------------------

  // An entry's open count is its lookups still in progress plus the records
  // without last that a lane has taken and not resolved. Records of one
  // lookup can resolve out of order in the two lanes, and this count stays
  // above zero until every one of them has resolved.
  logic [1:0]                         take_open;
  logic [1:0][TRACK_W-1:0]            take_slot;
  logic [TRACK_W-1:0]                 alloc_slot;
  logic [NUM_TRACK-1:0][1:0]          raised;
  logic [NUM_TRACK-1:0][OPEN_W-1:0]   closed;
  logic [NUM_TRACK-1:0][OPEN_W-1:0]   open_next;
  logic [NUM_TRACK-1:0]               closing;
  logic [NUM_TRACK-1:0][1:0]          linked;
  logic [NUM_TRACK-1:0]               due_kept;
  logic [NUM_TRACK-1:0]               init_kept;
  logic [NUM_TRACK-1:0]               due_next;
  logic [NUM_TRACK-1:0]               init_next;
  logic [NUM_TRACK-1:0]               eligible;
  logic                               token_pick_valid;
  logic [TRACK_W-1:0]                 token_slot;
  logic                               pick_next_valid;
  logic [TRACK_W-1:0]                 pick_next_slot;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      take_open[l] = in_accept[l] && !picked[l].last;
      take_slot[l] = picked[l].succ_id[TRACK_W-1:0];
    end
  end

  assign alloc_slot = alloc_id[TRACK_W-1:0];

  // Open count changes and links made this cycle, per entry. A record taken
  // with its lookup still open keeps the count above the closed records, so
  // an entry closes exactly when its closed records equal its open count.
  always_comb begin
    for (int i = 0; i < NUM_TRACK; i++) begin
      raised[i] = '0;
      closed[i] = '0;
      linked[i] = '0;
      for (int l = 0; l < 2; l++) begin
        if (take_open[l] && (take_slot[l] == TRACK_W'(i))) begin
          raised[i] = raised[i] + 2'd1;
        end
        if (resolve[l] && (resolve_slot[l] == TRACK_W'(i))) begin
          closed[i] = closed[i] + OPEN_W'(1);
        end
        if (resolve[l] && resolve_link[l] && (resolve_slot[l] == TRACK_W'(i))) begin
          linked[i] = linked[i] + 2'd1;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (direct[b] && rec[b].last && (rec[b].succ_id[TRACK_W-1:0] == TRACK_W'(i))) begin
          closed[i] = closed[i] + OPEN_W'(1);
        end
      end
      open_next[i] = track_open[i] + OPEN_W'(raised[i]) - closed[i];
      closing[i]   = (closed[i] != '0) && (closed[i] == track_open[i]);
    end
  end

  // Due and initialized flags after this edge. An entry given out at this
  // edge was free and cannot be eligible, so the pick leaves allocation out.
  always_comb begin
    for (int i = 0; i < NUM_TRACK; i++) begin
      due_kept[i]  = (track_due[i] || closing[i]) && !(token_grant && (token_slot == TRACK_W'(i)));
      init_kept[i] = track_init[i];
      for (int m = 0; m < 4; m++) begin
        if (init_grant[m] && (init_id[m][TRACK_W-1:0] == TRACK_W'(i))) begin
          init_kept[i] = 1'b1;
        end
      end
      due_next[i]  = due_kept[i];
      init_next[i] = init_kept[i];
      if (alloc_fire && (alloc_slot == TRACK_W'(i))) begin
        due_next[i]  = alloc_lookups == '0;
        init_next[i] = 1'b0;
      end
    end
  end

  assign eligible = due_kept & init_kept;

  // lowest eligible entry, in groups of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [3:0] half;
    logic [1:0] quarter;
    lowest_of_eight[2] = bits[3:0] == '0;
    half               = lowest_of_eight[2] ? bits[7:4] : bits[3:0];
    lowest_of_eight[1] = half[1:0] == '0;
    quarter            = lowest_of_eight[1] ? half[3:2] : half[1:0];
    lowest_of_eight[0] = !quarter[0];
  endfunction

  logic [7:0]      group_any;
  logic [7:0][2:0] group_low;
  logic [2:0]      group_first;

  always_comb begin
    for (int g = 0; g < NUM_TRACK / 8; g++) begin
      group_any[g] = eligible[8*g +: 8] != '0;
      group_low[g] = lowest_of_eight(eligible[8*g +: 8]);
    end
    group_first     = lowest_of_eight(group_any);
    pick_next_valid = group_any != '0;
    pick_next_slot  = {group_first, group_low[group_first]};
  end

  // The token's entry is chosen one edge ahead, from the flags that the edge
  // writes, so the request to the task table leaves from flip-flops. A task
  // whose init is still queued is not eligible, because the init has the
  // lowest priority in the task table.
  always_ff @(posedge clk) begin
    if (rst) begin
      token_pick_valid <= 1'b0;
      token_slot       <= '0;
    end
    else begin
      token_pick_valid <= pick_next_valid;
      token_slot       <= pick_next_slot;
    end
  end

  assign token_valid = token_pick_valid && !token_hold;
  assign token_id    = {track_id[token_slot], token_slot};
  assign token_links = track_links[token_slot];
  assign lookup_busy = track_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_busy  <= '0;
      track_due   <= '0;
      track_init  <= '0;
      track_id    <= '0;
      track_open  <= '0;
      track_links <= '0;
    end
    else begin
      track_due  <= due_next;
      track_init <= init_next;
      for (int i = 0; i < NUM_TRACK; i++) begin
        if ((raised[i] != '0) || (closed[i] != '0)) begin
          track_open[i] <= open_next[i];
        end
        if (linked[i] != '0) begin
          track_links[i] <= track_links[i] + LINKS_W'(linked[i]);
        end
      end
      if (alloc_fire) begin
        track_busy[alloc_slot]  <= 1'b1;
        track_id[alloc_slot]    <= alloc_id[TASK_W-1:TRACK_W];
        track_open[alloc_slot]  <= OPEN_W'(alloc_lookups);
        track_links[alloc_slot] <= '0;
      end
      if (token_grant) begin
        track_busy[token_slot] <= 1'b0;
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
  logic [WRITE_W:0]              write_count;

  logic [3:0]                    pick_old;
  logic [3:0][WRITE_W-1:0]       pick_entry;
  logic [1:0]                    write_push;
  logic [1:0]                    write_pop;
  logic [WRITE_W:0]              write_kept;
  pool_write_t [1:0]             write_in;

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
          pick_entry[m]  = WRITE_W'(i);
        end
        if (write_new[i] && (write_entry[i].node[1:0] == 2'(m))) begin
          write_valid[m] = 1'b1;
          pick_old[m]    = 1'b0;
          pick_entry[m]  = WRITE_W'(i);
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

  // Entries leave from the front once both their writes were done at an
  // earlier edge, up to two per cycle, so the pop does not wait for the
  // pool's grants.
  assign write_pop[0] = (write_count != '0) && !write_new[0] && !write_old[0];
  assign write_pop[1] = write_pop[0] && (write_count > (WRITE_W+1)'(1)) && !write_new[1] && !write_old[1];
  assign write_kept   = write_count - (WRITE_W+1)'(write_pop[0]) - (WRITE_W+1)'(write_pop[1]);
  assign write_push   = resolve & resolve_link;
  assign write_room   = (write_kept + (WRITE_W+1)'(append_flight) + (WRITE_W+1)'(2)) <= (WRITE_W+1)'(WRITE_DEPTH);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_in[l].pred      = lane_second[l].record.pred_id;
      write_in[l].node      = lane_outcome[l].node;
      write_in[l].succ      = lane_second[l].record.succ_id;
      write_in[l].tail      = lane_outcome[l].tail;
      write_in[l].tail_succ = lane_outcome[l].tail_succ;
    end
  end

  // slot of each lane's push, the first lane first
  function automatic logic push_here(
    input int                 i,
    input int                 l,
    input logic [1:0]         push,
    input logic [WRITE_W:0]   kept
  );
    if (l == 0) begin
      push_here = push[0] && ((WRITE_W+1)'(i) == kept);
    end
    else begin
      push_here = push[1] && ((WRITE_W+1)'(i) == (kept + (WRITE_W+1)'(push[0])));
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_new   <= '0;
      write_old   <= '0;
    end
    else begin
      write_count <= write_kept + (WRITE_W+1)'(write_push[0]) + (WRITE_W+1)'(write_push[1]);
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (write_pop[1]) begin
          write_new[i] <= (i < WRITE_DEPTH - 2) ? write_new_next[i + 2] : 1'b0;
          write_old[i] <= (i < WRITE_DEPTH - 2) ? write_old_next[i + 2] : 1'b0;
        end
        else if (write_pop[0]) begin
          write_new[i] <= (i < WRITE_DEPTH - 1) ? write_new_next[i + 1] : 1'b0;
          write_old[i] <= (i < WRITE_DEPTH - 1) ? write_old_next[i + 1] : 1'b0;
        end
        else begin
          write_new[i] <= write_new_next[i];
          write_old[i] <= write_old_next[i];
        end
        for (int l = 0; l < 2; l++) begin
          if (push_here(i, l, write_push, write_kept)) begin
            write_new[i] <= 1'b1;
            write_old[i] <= lane_outcome[l].list;
          end
        end
      end
    end
  end

  logic write_clk;

  tsu_clock_gate u_write_gate (
    .clk     (clk),
    .enable  ((write_pop != '0) || (write_push != '0)),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_pop[1] && (i < WRITE_DEPTH - 2)) begin
        write_entry[i] <= write_entry[i + 2];
      end
      else if (write_pop[0] && (i < WRITE_DEPTH - 1)) begin
        write_entry[i] <= write_entry[i + 1];
      end
      for (int l = 0; l < 2; l++) begin
        if (push_here(i, l, write_push, write_kept)) begin
          write_entry[i] <= write_in[l];
        end
      end
    end
  end

  // The walker starts a list only after its appended nodes are written.
  always_comb begin
    check_busy = 1'b0;
    for (int l = 0; l < 2; l++) begin
      if (lane_second_valid[l] && lane_outcome[l].ok && (lane_second[l].record.pred_id == check_id)) begin
        check_busy = 1'b1;
      end
    end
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

  for (genvar i = 0; i < NUM_TRACK; i++) begin : gen_track_check
    open_underflow : assert property (
      @(posedge clk) (rst !== 1'b0) || ((raised[i] == '0) && (closed[i] == '0))
        || (track_busy[i] && !track_due[i] && ((OPEN_W+1)'(track_open[i]) + (OPEN_W+1)'(raised[i]) >= (OPEN_W+1)'(closed[i]))
            && ((OPEN_W+1)'(track_open[i]) + (OPEN_W+1)'(raised[i]) < (OPEN_W+1)'(1 << OPEN_W))
            && (!closing[i] || (raised[i] == '0)))
    );
  end

  // The registered pick must name a task whose lookups are resolved and
  // whose init has been written.
  alloc_not_eligible : assert property (
    @(posedge clk) (rst !== 1'b0) || !alloc_fire || !eligible[alloc_slot]
  );

  token_from_due_entry : assert property (
    @(posedge clk) (rst !== 1'b0) || !token_pick_valid
      || (track_busy[token_slot] && track_due[token_slot] && track_init[token_slot]
          && (track_open[token_slot] == '0)
          && !init_pending(token_id, init_count, init_head, init_entry_id))
  );

  reserved_nodes_apart : assert property (
    @(posedge clk) (rst !== 1'b0) || !(lane_first_valid == 2'b11)
      || !(lane_first[0].node_valid && lane_first[1].node_valid && (lane_first[0].node_macro == lane_first[1].node_macro))
  );

  write_queue_overflow : assert property (
    @(posedge clk) (rst !== 1'b0)
      || ((write_kept + (WRITE_W+1)'(write_push[0]) + (WRITE_W+1)'(write_push[1])) <= (WRITE_W+1)'(WRITE_DEPTH))
  );

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : gen_write_check
    read_pending_write : assert property (
      @(posedge clk) (rst !== 1'b0) || !walk_read_valid
        || !((write_new[i] && (write_entry[i].node == walk_read_node)) || (write_old[i] && (write_entry[i].tail == walk_read_node)))
    );
  end

  // Queued writes to one pool macro leave in queue order, one in every cycle
  // that the walker does not read that macro. A write therefore waits only
  // for the writes queued ahead of it for its macro and for the walker.
  logic [3:0]              oldest_valid;
  logic [3:0]              oldest_old;
  logic [3:0][WRITE_W-1:0] oldest_entry;

  always_comb begin
    oldest_valid = '0;
    oldest_old   = '0;
    oldest_entry = '0;
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if (!oldest_valid[m] && write_new[i] && (write_entry[i].node[1:0] == 2'(m))) begin
          oldest_valid[m] = 1'b1;
          oldest_entry[m] = WRITE_W'(i);
        end
        else if (!oldest_valid[m] && write_old[i] && (write_entry[i].tail[1:0] == 2'(m))) begin
          oldest_valid[m] = 1'b1;
          oldest_old[m]   = 1'b1;
          oldest_entry[m] = WRITE_W'(i);
        end
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : gen_write_order
    write_without_delay : assert property (
      @(posedge clk) (rst !== 1'b0) || !oldest_valid[m]
        || (walk_read_valid && (walk_read_node[1:0] == 2'(m)))
        || (write_grant[m] && (pick_old[m] == oldest_old[m]) && (pick_entry[m] == oldest_entry[m]))
    );
  end

endmodule

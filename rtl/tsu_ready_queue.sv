// ----------------------------------------------------------------------------
// tsu_ready_queue.sv : ready tasks, linked through the task table
// ----------------------------------------------------------------------------

module tsu_ready_queue
  import sueca_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  // tasks made ready in the task table
  input  logic [1:0]                    ready_valid,
  input  logic [1:0][TASK_W-1:0]        ready_id,
  input  logic [1:0][GEN_W-1:0]         ready_gen,

  // links in the task table
  output logic                          link_write_valid,
  output logic [TASK_W-1:0]             link_write_id,
  output logic [TASK_W-1:0]             link_write_next,
  output logic                          link_write_urgent,
  input  logic                          link_write_grant,
  output logic                          link_read_valid,
  output logic [TASK_W-1:0]             link_read_id,
  input  logic                          link_read_grant,
  input  logic                          link_read_result_valid,
  input  logic [TASK_W-1:0]             link_read_result_next,
  input  logic [GEN_W-1:0]              link_read_result_gen,

  // link engine
  output logic                          token_hold,

  // dispatch
  output logic                          rq_valid,
  output logic [TASK_W-1:0]             rq_id,
  output logic [GEN_W-1:0]              rq_gen,
  input  logic                          rq_pop
);

  localparam int FRONT_DEPTH = 4;
  localparam int HOLD_DEPTH  = 8;
  localparam int HOLD_HIGH   = 3;

  typedef struct packed {
    logic [TASK_W-1:0] id;
    logic [GEN_W-1:0]  gen;
  } ready_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Tasks made ready, registered at the edge that writes them READY. This
  // edge is the entry into the queue.
  logic [1:0]                        event_valid;
  ready_t [1:0]                      event_task;

  // front queue, entry 0 is presented to dispatch
  ready_t [FRONT_DEPTH-1:0]          front;
  logic [2:0]                        front_count;

  // holding queue in front of the linked list
  ready_t [HOLD_DEPTH-1:0]           hold;
  logic [2:0]                        hold_head;
  logic [3:0]                        hold_count;

  // linked list in the task table
  logic [TASK_W:0]                   list_count;
  logic [TASK_W-1:0]                 list_head;
  logic [TASK_W-1:0]                 list_tail;
  logic                              head_pending;
  logic                              read_inflight;
  logic [TASK_W-1:0]                 read_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
      event_task  <= '0;
    end
    else begin
      event_valid      <= ready_valid;
      event_task[0].id  <= ready_id[0];
      event_task[0].gen <= ready_gen[0];
      event_task[1].id  <= ready_id[1];
      event_task[1].gen <= ready_gen[1];
    end
  end

  // --------------------------------------------------------------------------
  // Arrivals
  // --------------------------------------------------------------------------

  logic       list_empty;
  logic       direct;
  logic [1:0] arrival_count;
  ready_t     arrival_first;
  ready_t     arrival_second;
  logic       bypass;
  logic       front_pop;
  logic       bypass_pop;
  logic [1:0] rest_count;
  ready_t     rest_first;
  ready_t     rest_second;
  logic [2:0] front_room;
  logic [1:0] to_front;
  logic [1:0] to_hold;

  assign list_empty = (list_count == '0) && !read_inflight;
  assign direct     = list_empty && (hold_count == '0);

  assign arrival_count  = 2'(event_valid[0]) + 2'(event_valid[1]);
  assign arrival_first  = event_valid[0] ? event_task[0] : event_task[1];
  assign arrival_second = event_task[1];

  // An arrival into an empty queue is presented in its first cycle.
  assign bypass   = (front_count == '0) && direct && (arrival_count != '0);
  assign rq_valid = (front_count != '0) || bypass;
  assign rq_id    = (front_count != '0) ? front[0].id : arrival_first.id;
  assign rq_gen   = (front_count != '0) ? front[0].gen : arrival_first.gen;

  assign front_pop  = rq_pop && (front_count != '0);
  assign bypass_pop = rq_pop && (front_count == '0);

  assign rest_count  = arrival_count - 2'(bypass_pop);
  assign rest_first  = bypass_pop ? arrival_second : arrival_first;
  assign rest_second = arrival_second;

  assign front_room = 3'(FRONT_DEPTH) - front_count;

  always_comb begin
    to_front = '0;
    if (direct) begin
      to_front = (3'(rest_count) <= front_room) ? rest_count : front_room[1:0];
    end
  end

  assign to_hold = rest_count - to_front;

  // --------------------------------------------------------------------------
  // Holding queue drain, one task per cycle
  // --------------------------------------------------------------------------

  ready_t hold_first;
  logic   hold_valid;
  logic   drain_front;
  logic   drain_start;
  logic   drain_write;
  logic   drain;

  assign hold_first  = hold[hold_head];
  assign hold_valid  = hold_count != '0;
  assign drain_front = hold_valid && list_empty && (front_count != 3'(FRONT_DEPTH));
  assign drain_start = hold_valid && !drain_front && (list_count == '0);
  assign drain_write = hold_valid && (list_count != '0);

  assign link_write_valid  = drain_write;
  assign link_write_id     = list_tail;
  assign link_write_next   = hold_first.id;
  assign link_write_urgent = hold_count >= 4'(HOLD_HIGH);
  assign token_hold        = hold_count >= 4'(HOLD_HIGH);

  assign drain = drain_front || drain_start || (drain_write && link_write_grant);

  // --------------------------------------------------------------------------
  // List read into the front queue
  // --------------------------------------------------------------------------

  // A link write and a read of the same word meet at one macro, where the
  // write has priority, so the read returns the new link.
  assign link_read_valid = (list_count != '0)
                        && !head_pending
                        && !read_inflight
                        && (front_count != 3'(FRONT_DEPTH));
  assign link_read_id    = list_head;

  logic   read_done;
  ready_t read_task;

  assign read_done     = read_inflight && link_read_result_valid;
  assign read_task.id  = read_id;
  assign read_task.gen = link_read_result_gen;

  // --------------------------------------------------------------------------
  // Front queue update
  // --------------------------------------------------------------------------

  logic [1:0] push_count;
  ready_t     push_first;
  ready_t     push_second;
  logic [2:0] kept;

  always_comb begin
    push_count  = to_front;
    push_first  = rest_first;
    push_second = rest_second;
    if (drain_front) begin
      push_count = 2'd1;
      push_first = hold_first;
    end
    if (read_done) begin
      push_count = 2'd1;
      push_first = read_task;
    end
  end

  assign kept = front_count - 3'(front_pop);

  logic front_clk;

  tsu_clock_gate u_front_gate (
    .clk     (clk),
    .enable  (front_pop || (push_count != '0)),
    .test_en (test_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    for (int i = 0; i < FRONT_DEPTH; i++) begin
      if (front_pop && (i < FRONT_DEPTH - 1)) begin
        front[i] <= front[i + 1];
      end
      if (3'(i) == kept) begin
        front[i] <= push_first;
      end
      if (3'(i) == kept + 3'd1) begin
        front[i] <= push_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_count <= '0;
    end
    else begin
      front_count <= kept + 3'(push_count);
    end
  end

  // --------------------------------------------------------------------------
  // Holding queue update
  // --------------------------------------------------------------------------

  logic [2:0] hold_tail;
  ready_t     hold_in_first;

  assign hold_tail     = hold_head + hold_count[2:0];
  assign hold_in_first = (to_front != '0) ? rest_second : rest_first;

  logic hold_clk;

  tsu_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (to_hold != '0),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold[hold_tail] <= hold_in_first;
    if (to_hold == 2'd2) begin
      hold[hold_tail + 3'd1] <= rest_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_head  <= '0;
      hold_count <= '0;
    end
    else begin
      hold_count <= hold_count + 4'(to_hold) - 4'(drain);
      if (drain) begin
        hold_head <= hold_head + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // List update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      list_count    <= '0;
      list_head     <= '0;
      list_tail     <= '0;
      head_pending  <= 1'b0;
      read_inflight <= 1'b0;
      read_id       <= '0;
    end
    else begin
      list_count    <= list_count
                     + (TASK_W+1)'(drain_start || (drain_write && link_write_grant))
                     - (TASK_W+1)'(link_read_grant);
      read_inflight <= link_read_grant;
      if (link_read_grant) begin
        read_id      <= list_head;
        head_pending <= list_count > (TASK_W+1)'(1);
      end
      else if (read_done) begin
        head_pending <= 1'b0;
      end
      if (read_done && head_pending) begin
        list_head <= link_read_result_next;
      end
      if (drain_start) begin
        list_head <= hold_first.id;
        list_tail <= hold_first.id;
      end
      if (drain_write && link_write_grant) begin
        list_tail <= hold_first.id;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  hold_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || ((hold_count + 4'(to_hold)) <= 4'(HOLD_DEPTH))
  );

  pop_when_empty : assert property (
    @(posedge clk) (rst !== 1'b0) || !(rq_pop) || (rq_valid)
  );

  read_result_lost : assert property (
    @(posedge clk) (rst !== 1'b0) || !(read_inflight) || (link_read_result_valid)
  );

endmodule

// ----------------------------------------------------------------------------
// tsu_task_table.sv : task words with one update stage per macro
// ----------------------------------------------------------------------------

module tsu_task_table
  import sueca_pkg::*;
#(
  parameter int LINKS_W = 10
)
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  // walker
  input  logic [1:0]                    dec_valid,
  input  logic [1:0][TASK_W-1:0]        dec_id,
  output logic [1:0]                    dec_grant,
  input  logic                          walk_valid,
  input  logic [TASK_W-1:0]             walk_id,
  input  logic                          walk_urgent,
  output logic                          walk_grant,
  output logic                          walk_result_valid,
  output logic                          walk_result_list,
  output logic [NODE_W-1:0]             walk_result_head,
  output logic [NODE_W-1:0]             walk_result_tail,

  // ready queue
  input  logic                          link_write_valid,
  input  logic [TASK_W-1:0]             link_write_id,
  input  logic [TASK_W-1:0]             link_write_next,
  input  logic                          link_write_urgent,
  output logic                          link_write_grant,
  input  logic                          link_read_valid,
  input  logic [TASK_W-1:0]             link_read_id,
  output logic                          link_read_grant,
  output logic                          link_read_result_valid,
  output logic [TASK_W-1:0]             link_read_result_next,
  output logic [GEN_W-1:0]              link_read_result_gen,

  // link engine
  input  logic                          token_valid,
  input  logic [TASK_W-1:0]             token_id,
  input  logic [LINKS_W-1:0]            token_links,
  output logic                          token_grant,
  input  logic [1:0]                    append_valid,
  input  logic [1:0][TASK_W-1:0]        append_pred_id,
  input  logic [1:0][GEN_W-1:0]         append_pred_gen,
  input  logic [1:0][TASK_W-1:0]        append_succ_id,
  input  logic [1:0]                    append_node_valid,
  input  logic [1:0][1:0]               append_node_macro,
  output logic [1:0]                    append_grant,
  output logic [1:0]                    append_result_valid,
  output logic [1:0]                    append_result_ok,
  output logic [1:0]                    append_result_retry,
  output logic [1:0][NODE_W-1:0]        append_result_node,
  output logic [1:0]                    append_result_list,
  output logic [1:0][NODE_W-1:0]        append_result_tail,
  output logic [1:0][TASK_W-1:0]        append_result_tail_succ,
  input  logic [3:0]                    init_valid,
  input  logic [3:0][TASK_W-1:0]        init_id,
  input  logic [3:0][GEN_W-1:0]         init_gen,
  output logic [3:0]                    init_grant,

  // free successor nodes, one per pool macro
  input  logic [3:0]                    node_free_valid,
  input  logic [3:0][NODE_W-3:0]        node_free_word,
  output logic [3:0]                    node_take,

  // tasks made ready, from a decrement and from a token
  output logic [1:0]                    ready_valid,
  output logic [1:0][TASK_W-1:0]        ready_id,
  output logic [1:0][GEN_W-1:0]         ready_gen
);

  // --------------------------------------------------------------------------
  // Task word
  // --------------------------------------------------------------------------

  localparam int COUNT_W = 11;

  localparam logic [2:0] ST_FREE    = 3'd0;
  localparam logic [2:0] ST_LINKING = 3'd1;
  localparam logic [2:0] ST_WAITING = 3'd2;
  localparam logic [2:0] ST_READY   = 3'd3;
  localparam logic [2:0] ST_WALKING = 3'd4;

  typedef struct packed {
    logic [2:0]         state;
    logic [COUNT_W-1:0] count;
    logic               list;
    logic [NODE_W-1:0]  head;
    logic [NODE_W-1:0]  tail;
    logic [TASK_W-1:0]  tail_succ;
    logic [TASK_W-1:0]  link;
    logic [GEN_W-1:0]   gen;
    logic               spare;
  } task_word_t;

  // --------------------------------------------------------------------------
  // Operations, in priority order
  // --------------------------------------------------------------------------

  localparam int NUM_OPS = 7;

  localparam logic [2:0] OP_DEC        = 3'd0;
  localparam logic [2:0] OP_WALK       = 3'd1;
  localparam logic [2:0] OP_LINK_WRITE = 3'd2;
  localparam logic [2:0] OP_LINK_READ  = 3'd3;
  localparam logic [2:0] OP_TOKEN      = 3'd4;
  localparam logic [2:0] OP_APPEND     = 3'd5;
  localparam logic [2:0] OP_INIT       = 3'd6;

  logic [NUM_OPS-1:0]             op_valid;
  logic [7:0][TASK_W-1:0]         op_id;
  logic [NUM_OPS-1:0]             op_grant;

  // decrement choice
  // An urgent walk start goes ahead of a decrement in its macro. A walk start
  // that lost its macro once more would hold back every completion behind it,
  // while a decrement can be made up: the walker offers its two oldest, and
  // one goes whenever they are in different macros.
  logic [3:0] dec_blocked;
  logic       dec_first_go;
  logic       dec_second_go;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      dec_blocked[j] = (walk_urgent && walk_valid && (walk_id[1:0] == 2'(j)))
                    || (link_write_urgent && link_write_valid && (link_write_id[1:0] == 2'(j)));
    end
  end

  assign dec_first_go  = dec_valid[0] && !dec_blocked[dec_id[0][1:0]];
  assign dec_second_go = dec_valid[1] && !dec_first_go && !dec_blocked[dec_id[1][1:0]];

  assign op_valid[OP_DEC]        = dec_first_go || dec_second_go;
  assign op_valid[OP_WALK]       = walk_valid;
  assign op_valid[OP_LINK_WRITE] = link_write_valid;
  assign op_valid[OP_LINK_READ]  = link_read_valid;
  assign op_valid[OP_TOKEN]      = token_valid;
  assign op_valid[OP_APPEND]     = append_valid != '0;
  assign op_valid[OP_INIT]       = init_valid != '0;

  assign op_id[OP_DEC]        = dec_first_go ? dec_id[0] : dec_id[1];
  assign op_id[OP_WALK]       = walk_id;
  assign op_id[OP_LINK_WRITE] = link_write_id;
  assign op_id[OP_LINK_READ]  = link_read_id;
  assign op_id[OP_TOKEN]      = token_id;
  assign op_id[OP_APPEND]     = '0;
  assign op_id[OP_INIT]       = '0;
  assign op_id[7]             = '0;

  assign dec_grant[0]     = op_grant[OP_DEC] && dec_first_go;
  assign dec_grant[1]     = op_grant[OP_DEC] && !dec_first_go;
  assign walk_grant       = op_grant[OP_WALK];
  assign link_write_grant = op_grant[OP_LINK_WRITE];
  assign link_read_grant  = op_grant[OP_LINK_READ];
  assign token_grant      = op_grant[OP_TOKEN];

  // --------------------------------------------------------------------------
  // Per-macro arbitration and update stage
  // --------------------------------------------------------------------------

  logic [3:0][NUM_OPS-1:0] grant;
  logic [3:0]              stage_active;
  logic [3:0][2:0]         stage_kind;
  logic [3:0][6:0]         stage_index;
  task_word_t [3:0]        current;
  logic [3:0]              dec_ready;
  logic [3:0]              token_ready;
  logic [3:0]              append_ok;
  logic [3:0]              append_retry;
  logic [3:0][NODE_W-1:0]  append_node;
  logic [3:0]              append_take;

  // Each append lane owns one pair of macros (identifier bit 1), so a macro
  // sees the appends of one lane only. Inits come in one queue per macro.
  for (genvar j = 0; j < 4; j++) begin : gen_macro

    localparam int LANE = j / 2;

    logic [7:0][TASK_W-1:0] macro_id;
    logic [NUM_OPS-1:0] request;
    logic [NUM_OPS-1:0] winner;
    logic [2:0]         granted_op;
    logic               any_grant;
    logic [6:0]         granted_word;
    logic               stage_valid;
    logic [2:0]         stage_op;
    logic [6:0]         stage_word;
    logic               stage_forward;
    logic [GEN_W-1:0]   stage_gen;
    logic [TASK_W-1:0]  stage_arg;
    logic [LINKS_W-1:0] stage_links;
    logic [63:0]        read_data;
    task_word_t         last_word;
    task_word_t         word;
    task_word_t         updated;
    logic               write;
    logic               alive;
    logic [NODE_W-1:0]  node;
    logic [COUNT_W-1:0] count_sum;
    logic [COUNT_W-1:0] count_less;
    logic               became_ready_dec;
    logic               became_ready_token;
    logic               ok;
    logic               retry;
    logic               stage_node_valid;
    logic [1:0]         stage_node_macro;
    logic               stage_clk;
    logic               last_clk;

    // arbitration
    always_comb begin
      macro_id            = op_id;
      macro_id[OP_APPEND] = append_pred_id[LANE];
      macro_id[OP_INIT]   = init_id[j];
      for (int o = 0; o < NUM_OPS; o++) begin
        request[o] = op_valid[o] && (op_id[o][1:0] == 2'(j));
      end
      request[OP_APPEND] = append_valid[LANE] && (append_pred_id[LANE][1:0] == 2'(j));
      request[OP_INIT]   = init_valid[j];
    end

    always_comb begin
      winner     = '0;
      granted_op = OP_DEC;
      if (link_write_urgent && request[OP_LINK_WRITE]) begin
        winner[OP_LINK_WRITE] = 1'b1;
        granted_op            = OP_LINK_WRITE;
      end
      else begin
        for (int o = NUM_OPS - 1; o >= 0; o--) begin
          if (request[o]) begin
            winner     = '0;
            winner[o]  = 1'b1;
            granted_op = 3'(o);
          end
        end
      end
    end

    assign any_grant    = |winner;
    assign granted_word = macro_id[granted_op][TASK_W-1:2];

    // stage registers
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
      end
      else begin
        stage_valid <= any_grant;
      end
    end

    tsu_clock_gate u_stage_gate (
      .clk     (clk),
      .enable  (any_grant),
      .test_en (test_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_op      <= granted_op;
      stage_word    <= granted_word;
      stage_forward <= stage_valid && (stage_word == granted_word);
      stage_gen        <= winner[OP_APPEND] ? append_pred_gen[LANE] : init_gen[j];
      stage_arg        <= winner[OP_APPEND] ? append_succ_id[LANE] : link_write_next;
      stage_links      <= token_links;
      stage_node_valid <= append_node_valid[LANE];
      stage_node_macro <= append_node_macro[LANE];
    end

    // macro
    tsu_rf_128x64 u_rf (
      .clk   (clk),
      .ren   (any_grant && !winner[OP_INIT]),
      .raddr (granted_word),
      .rdata (read_data),
      .wen   (stage_valid && write),
      .waddr (stage_word),
      .wdata (updated),
      .wmask ({64{1'b1}})
    );

    // The macro returns the old word when the same word is written at the
    // read edge, so the previous operation's result is forwarded. An
    // operation that does not write must leave its result equal to the word.
    tsu_clock_gate u_last_gate (
      .clk     (clk),
      .enable  (stage_valid),
      .test_en (test_en),
      .gclk    (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_word <= updated;
    end

    assign word = stage_forward ? last_word : task_word_t'(read_data);

    // update
    assign alive = (word.gen == stage_gen)
                && (word.state != ST_WALKING)
                && (word.state != ST_FREE);
    // The link engine reserved the node's macro when it sent the append,
    // and that macro's offer stays until it is taken.
    assign node  = {node_free_word[stage_node_macro], stage_node_macro};

    assign count_sum  = word.count + COUNT_W'(stage_links) - COUNT_W'(1);
    assign count_less = word.count - COUNT_W'(1);

    assign became_ready_token = (count_sum == '0);
    assign became_ready_dec   = (count_less == '0) && (word.state == ST_WAITING);
    assign ok                 = alive && stage_node_valid;
    assign retry              = alive && !stage_node_valid;

    always_comb begin
      updated = word;
      write   = 1'b1;
      case (stage_op)
        OP_INIT: begin
          updated       = '0;
          updated.state = ST_LINKING;
          updated.count = COUNT_W'(1);
          updated.gen   = stage_gen;
        end
        OP_APPEND: begin
          write = ok;
          if (ok) begin
            updated.list      = 1'b1;
            updated.tail      = node;
            updated.tail_succ = stage_arg;
          end
          if (ok && !word.list) begin
            updated.head = node;
          end
        end
        OP_TOKEN: begin
          updated.count = count_sum;
          updated.state = became_ready_token ? ST_READY : ST_WAITING;
        end
        OP_DEC: begin
          updated.count = count_less;
          if (became_ready_dec) begin
            updated.state = ST_READY;
          end
        end
        OP_WALK: begin
          updated.state = ST_WALKING;
        end
        OP_LINK_WRITE: begin
          updated.link = stage_arg;
        end
        default: begin
          write = 1'b0;
        end
      endcase
    end

    // per-macro results
    assign grant[j]        = winner;
    assign stage_active[j] = stage_valid;
    assign stage_kind[j]   = stage_op;
    assign stage_index[j]  = stage_word;
    assign current[j]      = word;
    assign dec_ready[j]    = became_ready_dec;
    assign token_ready[j]  = became_ready_token;
    assign append_ok[j]    = ok;
    assign append_retry[j] = retry;
    assign append_node[j]  = node;
    assign append_take[j]  = stage_valid && (stage_op == OP_APPEND) && ok;

    // checks
    token_on_linking : assert property (
      @(posedge clk) (rst !== 1'b0) || !(stage_valid && (stage_op == OP_TOKEN)) || ((word.state == ST_LINKING) && !count_sum[COUNT_W-1])
    );

    dec_before_ready : assert property (
      @(posedge clk) (rst !== 1'b0) || !(stage_valid && (stage_op == OP_DEC)) || ((word.state == ST_LINKING) || (word.state == ST_WAITING))
    );

    // A task is released only with no predecessor left, never from LINKING
    // by a decrement.
    ready_at_zero : assert property (
      @(posedge clk) (rst !== 1'b0) || !(stage_valid && write && (updated.state == ST_READY) && (word.state != ST_READY))
        || ((updated.count == '0) && ((stage_op == OP_TOKEN) || (word.state == ST_WAITING)))
    );

    reserved_node_offered : assert property (
      @(posedge clk) (rst !== 1'b0) || !(stage_valid && (stage_op == OP_APPEND) && stage_node_valid) || node_free_valid[stage_node_macro]
    );

    walk_after_ready : assert property (
      @(posedge clk) (rst !== 1'b0) || !(stage_valid && (stage_op == OP_WALK)) || ((word.state == ST_READY))
    );

  end

  always_comb begin
    op_grant = '0;
    for (int j = 0; j < 4; j++) begin
      op_grant = op_grant | grant[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      init_grant[j] = grant[j][OP_INIT];
    end
  end

  assign append_grant[0] = grant[0][OP_APPEND] || grant[1][OP_APPEND];
  assign append_grant[1] = grant[2][OP_APPEND] || grant[3][OP_APPEND];

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_comb begin
    walk_result_valid       = 1'b0;
    walk_result_list        = 1'b0;
    walk_result_head        = '0;
    walk_result_tail        = '0;
    link_read_result_valid  = 1'b0;
    link_read_result_next   = '0;
    link_read_result_gen    = '0;
    append_result_valid     = '0;
    append_result_ok        = '0;
    append_result_retry     = '0;
    append_result_node      = '0;
    append_result_list      = '0;
    append_result_tail      = '0;
    append_result_tail_succ = '0;
    node_take               = '0;
    ready_valid             = '0;
    ready_id                = '0;
    ready_gen               = '0;

    for (int j = 0; j < 4; j++) begin
      if (stage_active[j] && (stage_kind[j] == OP_WALK)) begin
        walk_result_valid = 1'b1;
        walk_result_list  = current[j].list;
        walk_result_head  = current[j].head;
        walk_result_tail  = current[j].tail;
      end
      if (stage_active[j] && (stage_kind[j] == OP_LINK_READ)) begin
        link_read_result_valid = 1'b1;
        link_read_result_next  = current[j].link;
        link_read_result_gen   = current[j].gen;
      end
      if (stage_active[j] && (stage_kind[j] == OP_APPEND)) begin
        append_result_valid[j / 2]     = 1'b1;
        append_result_ok[j / 2]        = append_ok[j];
        append_result_retry[j / 2]     = append_retry[j];
        append_result_node[j / 2]      = append_node[j];
        append_result_list[j / 2]      = current[j].list;
        append_result_tail[j / 2]      = current[j].tail;
        append_result_tail_succ[j / 2] = current[j].tail_succ;
      end
      if (append_take[j]) begin
        node_take[append_node[j][1:0]] = 1'b1;
      end
      if (stage_active[j] && (stage_kind[j] == OP_DEC) && dec_ready[j]) begin
        ready_valid[0] = 1'b1;
        ready_id[0]    = {stage_index[j], 2'(j)};
        ready_gen[0]   = current[j].gen;
      end
      if (stage_active[j] && (stage_kind[j] == OP_TOKEN) && token_ready[j]) begin
        ready_valid[1] = 1'b1;
        ready_id[1]    = {stage_index[j], 2'(j)};
        ready_gen[1]   = current[j].gen;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tsu_addr_bank.sv : address table bank with chain walk and sweeper
// ----------------------------------------------------------------------------

module tsu_addr_bank
  import sueca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic                  req_valid,
  input  logic [INDEX_W-1:0]    req_index,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic                  req_is_write,
  input  logic [TASK_W-1:0]     req_task_id,
  input  logic [GEN_W-1:0]      req_task_gen,
  output logic                  req_ready,

  output logic                  rec_valid,
  output link_rec_t             rec,
  input  logic                  rec_ready,

  input  logic [NUM_TASKS-1:0]  task_active,
  input  logic [TASK_W-1:0]     alloc_ptr,
  input  logic [GEN_W-1:0]      alloc_epoch,
  input  logic [TASK_W-1:0]     scan_pos,
  input  logic                  scan_hi,
  input  logic                  scan_all,
  input  logic [OLD_LIVE-1:0]   old_valid,
  input  logic [OLD_LIVE-1:0]   old_hi,
  input  logic [OLD_LIVE-1:0][TASK_W-1:0] old_id,

  output logic                  init_done
);

  // --------------------------------------------------------------------------
  // Word layout
  // --------------------------------------------------------------------------

  localparam int REF_W    = TASK_W + GEN_W;
  localparam int PTR_W    = OVF_W + 1;
  localparam int E_INL    = 63;
  localparam int E_TAG    = 36;
  localparam int E_REFV   = 35;
  localparam int E_REF    = 16;
  localparam int E_RD     = 8;
  localparam int E_CHAIN  = 0;
  localparam int N_REF    = 45;
  localparam int N_NEXT   = 37;
  localparam int N_OLD    = 18;

  localparam int REC_DEPTH   = 4;
  localparam int SWEEP_SHARE = 16;
  localparam int CREDIT_MIN  = -256;
  localparam int CREDIT_MAX  = 15;
  localparam int RUN_MAX     = 15;
  localparam int FREE_LOW    = 4;
  localparam int FREE_LAUNCH = 1;

  typedef enum logic [4:0] {
    S_INIT,
    S_IDLE,
    S_CMP,
    S_NEW,
    S_NODE,
    S_HEAD,
    S_PEEK,
    S_TAKE_ISSUE,
    S_TAKE_DATA,
    S_SW_CAP_ENT,
    S_SW_ENT,
    S_SW_RD_ENT,
    S_SW_CAP_NODE,
    S_SW_NODE,
    S_SW_RD_NODE,
    S_SW_ENT_DONE,
    S_SW_FLUSH
  } state_t;

  state_t state_q;
  state_t state_d;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  tsu_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // --------------------------------------------------------------------------
  // Overflow free map
  // --------------------------------------------------------------------------

  logic [127:0]     free_map_q;
  logic [7:0]       free_count_q;
  logic [OVF_W-1:0] first_free;
  logic             take_word;
  logic             free_word;
  logic [OVF_W-1:0] free_idx;

  // The two lowest free words are found a cycle ahead, so an allocation
  // only compares against the word taken in the cycle before.
  logic [OVF_W-1:0] lowest_free;
  logic [OVF_W-1:0] second_free;
  logic [OVF_W-1:0] lowest_free_q;
  logic [OVF_W-1:0] second_free_q;
  logic [OVF_W-1:0] taken_q;
  logic             took_q;

  logic [127:0] other_free;

  always_comb begin
    lowest_free = '0;
    for (int i = 127; i >= 0; i--) begin
      if (free_map_q[i]) begin
        lowest_free = OVF_W'(i);
      end
    end
  end

  assign other_free = free_map_q & ~(128'd1 << lowest_free);

  always_comb begin
    second_free = '0;
    for (int i = 127; i >= 0; i--) begin
      if (other_free[i]) begin
        second_free = OVF_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    lowest_free_q <= lowest_free;
    second_free_q <= second_free;
    taken_q       <= first_free;
    took_q        <= take_word;
  end

  assign first_free = (took_q && taken_q == lowest_free_q) ? second_free_q : lowest_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q   <= '1;
      free_count_q <= 8'd128;
    end
    else begin
      if (take_word) begin
        free_map_q[first_free] <= 1'b0;
      end
      if (free_word) begin
        free_map_q[free_idx] <= 1'b1;
      end
      free_count_q <= free_count_q - 8'(take_word) + 8'(free_word);
    end
  end

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  link_rec_t  rec_slot_q [REC_DEPTH];
  logic [1:0] rec_wr_q;
  logic [1:0] rec_rd_q;
  logic [2:0] rec_count_q;
  logic       rec_push;
  logic       rec_load;
  link_rec_t  rec_d;
  logic       rec_pop;
  logic       rec_room;
  logic       rec_room2;

  for (genvar s = 0; s < REC_DEPTH; s++) begin : gen_rec
    logic      rec_gclk;
    link_rec_t rec_r;

    tsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (rec_load && rec_wr_q == 2'(s)),
      .test_en (test_en),
      .gclk    (rec_gclk)
    );

    always_ff @(posedge rec_gclk) begin
      rec_r <= rec_d;
    end

    assign rec_slot_q[s] = rec_r;
  end

  // A free slot loads in every cycle that may push, so the liveness of a
  // reference reaches only the pointers and not the clock gates.
  assign rec_load  = rec_room && (state_q == S_CMP || state_q == S_TAKE_DATA);
  assign rec_valid = rec_count_q != 3'd0;
  assign rec       = rec_slot_q[rec_rd_q];
  assign rec_pop   = rec_valid && rec_ready;
  assign rec_room  = rec_count_q < 3'(REC_DEPTH);
  assign rec_room2 = rec_count_q < 3'(REC_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_wr_q    <= '0;
      rec_rd_q    <= '0;
      rec_count_q <= '0;
    end
    else begin
      rec_wr_q    <= rec_wr_q + 2'(rec_push);
      rec_rd_q    <= rec_rd_q + 2'(rec_pop);
      rec_count_q <= rec_count_q + 3'(rec_push) - 3'(rec_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Lookup registers
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] lk_index;
  logic [TAG_W-1:0]   lk_tag;
  logic               lk_is_write;
  logic [TASK_W-1:0]  lk_id;
  logic [GEN_W-1:0]   lk_gen;
  logic               launch;
  logic               lk_gclk;

  tsu_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (launch),
    .test_en (test_en),
    .gclk    (lk_gclk)
  );

  always_ff @(posedge lk_gclk) begin
    lk_index    <= req_index;
    lk_tag      <= req_tag;
    lk_is_write <= req_is_write;
    lk_id       <= req_task_id;
    lk_gen      <= req_task_gen;
  end

  // address of the word whose data the lookup reads next
  logic             look_en;
  logic [PTR_W-1:0] look_d;
  logic [PTR_W-1:0] look_q;
  logic             look_gclk;

  tsu_clock_gate u_look_gate (
    .clk     (clk),
    .enable  (look_en),
    .test_en (test_en),
    .gclk    (look_gclk)
  );

  always_ff @(posedge look_gclk) begin
    look_q <= look_d;
  end

  // first free or dead word met on the way down the chain
  logic             spot_en;
  logic             spot_free_d;
  logic [PTR_W-1:0] spot_addr_d;
  logic [PTR_W-1:0] spot_chain_d;
  logic             spot_free_q;
  logic [PTR_W-1:0] spot_addr_q;
  logic [PTR_W-1:0] spot_chain_q;
  logic             spot_gclk;

  tsu_clock_gate u_spot_gate (
    .clk     (clk),
    .enable  (spot_en),
    .test_en (test_en),
    .gclk    (spot_gclk)
  );

  always_ff @(posedge spot_gclk) begin
    spot_free_q  <= spot_free_d;
    spot_addr_q  <= spot_addr_d;
    spot_chain_q <= spot_chain_d;
  end

  // reader node to write and its successor
  logic             node_en;
  logic [OVF_W-1:0] node_idx_d;
  logic [OVF_W-1:0] node_idx_q;
  logic [PTR_W-1:0] node_next_d;
  logic [PTR_W-1:0] node_next_q;
  logic [REF_W-1:0] node_floor_d;
  logic [REF_W-1:0] node_floor_q;
  logic             node_gclk;

  tsu_clock_gate u_node_gate (
    .clk     (clk),
    .enable  (node_en),
    .test_en (test_en),
    .gclk    (node_gclk)
  );

  always_ff @(posedge node_gclk) begin
    node_idx_q   <= node_idx_d;
    node_next_q  <= node_next_d;
    node_floor_q <= node_floor_d;
  end

  logic             new_en;
  logic [OVF_W-1:0] new_idx_q;

  always_ff @(posedge clk) begin
    if (new_en) begin
      new_idx_q <= first_free;
    end
  end

  // --------------------------------------------------------------------------
  // Sweeper registers
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] sw_index_q;
  logic signed [8:0]  sw_credit_q;
  logic [3:0]         sw_run_q;
  logic               sw_hold_q;
  logic               sw_touch_q;
  logic               sw_paid_q;
  logic               sw_redo_q;
  logic               sw_drop;
  logic               sw_keep;
  logic               sw_list_phase;
  logic               flush_list_q;
  logic               low_turn_q;
  logic               sw_done;
  logic               sw_start;
  logic               sw_next;
  logic               sw_clean_end;
  logic               sw_force;

  // last sweeper read address
  logic             sw_addr_en;
  logic [PTR_W-1:0] sw_addr_d;
  logic [PTR_W-1:0] sw_addr_q;
  logic             sw_addr_gclk;

  tsu_clock_gate u_sw_addr_gate (
    .clk     (clk),
    .enable  (sw_addr_en),
    .test_en (test_en),
    .gclk    (sw_addr_gclk)
  );

  always_ff @(posedge sw_addr_gclk) begin
    sw_addr_q <= sw_addr_d;
  end

  // captured word and the liveness of its reference
  logic        cur_en;
  logic [63:0] cur_q;
  logic        cur_live_q;
  logic        cur_gclk;
  logic        cap_live;

  tsu_clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (cur_en),
    .test_en (test_en),
    .gclk    (cur_gclk)
  );

  always_ff @(posedge cur_gclk) begin
    cur_q      <= mem_rdata;
    cur_live_q <= cap_live;
  end

  // entry being cleaned
  logic             ent_en;
  logic [63:0]      ent_d;
  logic [PTR_W-1:0] ent_addr_d;
  logic [63:0]      ent_q;
  logic [PTR_W-1:0] ent_addr_q;
  logic             ent_gclk;

  tsu_clock_gate u_ent_gate (
    .clk     (clk),
    .enable  (ent_en),
    .test_en (test_en),
    .gclk    (ent_gclk)
  );

  always_ff @(posedge ent_gclk) begin
    ent_q      <= ent_d;
    ent_addr_q <= ent_addr_d;
  end

  // chain predecessor of that entry
  logic             prv_en;
  logic [63:0]      prv_d;
  logic [PTR_W-1:0] prv_addr_d;
  logic [63:0]      prv_q;
  logic [PTR_W-1:0] prv_addr_q;
  logic             prv_gclk;

  tsu_clock_gate u_prv_gate (
    .clk     (clk),
    .enable  (prv_en),
    .test_en (test_en),
    .gclk    (prv_gclk)
  );

  always_ff @(posedge prv_gclk) begin
    prv_q      <= prv_d;
    prv_addr_q <= prv_addr_d;
  end

  // last live reader node of that entry
  logic             nod_en;
  logic [63:0]      nod_d;
  logic [PTR_W-1:0] nod_addr_d;
  logic [63:0]      nod_q;
  logic [PTR_W-1:0] nod_addr_q;
  logic             nod_gclk;

  tsu_clock_gate u_nod_gate (
    .clk     (clk),
    .enable  (nod_en),
    .test_en (test_en),
    .gclk    (nod_gclk)
  );

  always_ff @(posedge nod_gclk) begin
    nod_q      <= nod_d;
    nod_addr_q <= nod_addr_d;
  end

  // The sweeper reads the next reader node while it decides the current
  // one, so a list costs one cycle per node.
  logic pre_q;
  logic pre_d;

  logic ent_dirty_q;
  logic ent_dirty_d;
  logic prv_valid_q;
  logic prv_valid_d;
  logic nod_dirty_q;
  logic nod_dirty_d;
  logic nod_valid_q;
  logic nod_valid_d;

  // --------------------------------------------------------------------------
  // Reference liveness
  // --------------------------------------------------------------------------

  // A reference is live while its task has not started its walk and the
  // generation is the one the identifier holds now.
  logic              read_node;
  logic [REF_W-1:0]  cap_ref;
  logic [TASK_W-1:0] cap_id;
  logic [GEN_W-1:0]  cap_gen;
  logic              cap_lo;
  logic [GEN_W-1:0]  cap_cur_gen;
  logic              ref_live;

  assign read_node   = state_q inside {S_SW_CAP_NODE, S_SW_NODE, S_SW_ENT, S_TAKE_DATA, S_HEAD, S_PEEK};
  assign cap_ref     = read_node ? mem_rdata[N_REF +: REF_W] : mem_rdata[E_REF +: REF_W];
  assign cap_id      = cap_ref[REF_W-1:GEN_W];
  assign cap_gen     = cap_ref[GEN_W-1:0];
  assign cap_lo      = cap_id < alloc_ptr;
  assign cap_cur_gen = cap_lo ? alloc_epoch : alloc_epoch - 1'b1;
  assign ref_live    = task_active[cap_id] && cap_gen == cap_cur_gen;
  assign cap_live    = ref_live && (read_node || mem_rdata[E_REFV]);

  // Reader nodes lie in allocation order, newest first, and each holds the
  // oldest reader that the list had below it when it was written. A node
  // whose range of ranks holds no active task with a lookup of mode in has
  // only dead readers behind it. Every such task below the scan position is
  // one of the old ones.
  // Ranks count from alloc_ptr, so an identifier at or above it comes first.
  function automatic logic ahead(input logic x_hi, input logic [TASK_W-1:0] x,
                                  input logic y_hi, input logic [TASK_W-1:0] y);
    return (x_hi != y_hi) ? x_hi : x < y;
  endfunction

  logic [TASK_W-1:0]   floor_id;
  logic [GEN_W-1:0]    floor_gen;
  logic                floor_lo;
  logic                floor_stale;
  logic                below_scan;
  logic [OLD_LIVE-1:0] old_inside;
  logic                cap_quiet;

  assign floor_id    = mem_rdata[N_OLD + GEN_W +: TASK_W];
  assign floor_gen   = mem_rdata[N_OLD +: GEN_W];
  assign floor_lo    = floor_id < alloc_ptr;
  assign floor_stale = floor_gen != (floor_lo ? alloc_epoch : alloc_epoch - 1'b1);
  assign below_scan  = scan_all || ahead(!cap_lo, cap_id, scan_hi, scan_pos);

  // a stale floor stands for rank 0
  for (genvar i = 0; i < OLD_LIVE; i++) begin : gen_inside
    assign old_inside[i] = old_valid[i]
                        && (floor_stale || !ahead(old_hi[i], old_id[i], !floor_lo, floor_id))
                        && !ahead(!cap_lo, cap_id, old_hi[i], old_id[i]);
  end

  assign cap_quiet = cap_gen != cap_cur_gen || below_scan && !(|old_inside);

  // The oldest reader below a new node. Behind a live writer every listed
  // reader came after the writer. A floor that has left the window is
  // replaced by the window's oldest identifier.
  logic [REF_W-1:0] head_floor;

  assign head_floor = floor_stale ? {alloc_ptr, alloc_epoch - 1'b1} : {floor_id, floor_gen};

  // Every reader listed ahead of a writer is older than the writer, so the
  // list is dead when no task with a lookup of mode in is active below it.
  logic lk_hi;
  logic lk_quiet;

  assign lk_hi    = lk_id >= alloc_ptr;
  assign lk_quiet = old_valid[0] ? !ahead(old_hi[0], old_id[0], lk_hi, lk_id)
                                 : scan_all || !ahead(scan_hi, scan_pos, lk_hi, lk_id);

  // A dead reference leaves the bank without a predecessor, or not at all
  // unless it closes the lookup. A closing record still goes the ordered way
  // once an earlier record of the lookup went there, so the link engine
  // cannot count the lookup finished ahead of that append.
  logic sent_q;

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      sent_q <= 1'b0;
    end
    else if (rec_push && rec_d.pred_valid) begin
      sent_q <= 1'b1;
    end
  end

  // A writer closes its lookup at the first node with only dead readers
  // behind it, and frees the rest of the list without records.
  logic closed_q;
  logic take_close;

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      closed_q <= 1'b0;
    end
    else if (take_close) begin
      closed_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic sw_state;
  logic sw_clean;
  logic can_launch;

  assign sw_state   = state_q inside {S_SW_CAP_ENT, S_SW_ENT, S_SW_RD_ENT, S_SW_CAP_NODE,
                                      S_SW_NODE, S_SW_RD_NODE, S_SW_ENT_DONE, S_SW_FLUSH};
  assign sw_clean   = !ent_dirty_q && !nod_dirty_q;
  assign sw_force   = sw_credit_q >= 0 || (free_count_q < 8'(FREE_LOW) && low_turn_q) || sw_redo_q;
  assign can_launch = req_valid && !sw_force && free_count_q >= 8'(FREE_LAUNCH);

  // A visit in idle time gives way to a waiting lookup once its changed
  // word is written. A low-words turn gives way as soon as enough words are
  // free, and a credit-forced visit never does.
  logic sw_flush;

  assign launch    = can_launch && (state_q == S_IDLE || (sw_state && sw_clean));
  assign sw_flush  = !sw_clean && (state_q == S_SW_FLUSH || can_launch && sw_state);

  assign req_ready = launch;
  assign sw_start  = state_q == S_IDLE && !launch;

  logic sw_busy;

  assign sw_busy = !launch && (sw_start || sw_state);

  // Credit candidates from registers only, so the late visit-done decision
  // selects among them. A completed visit pays SWEEP_SHARE - 1 units for
  // each cycle of its last attempt, with or without the cycle that ends it.
  logic        [4:0] sw_run_busy;
  logic signed [9:0] sw_paid_busy;
  logic signed [9:0] sw_paid_free;
  logic signed [8:0] sw_credit_done_busy;
  logic signed [8:0] sw_credit_done_free;
  logic signed [8:0] sw_credit_gain;

  assign sw_run_busy         = 5'(sw_run_q) + 5'd1;
  assign sw_paid_busy        = 10'(sw_credit_q) - 10'(SWEEP_SHARE - 1) * 10'(sw_run_busy);
  assign sw_paid_free        = 10'(sw_credit_q) + 10'sd1 - 10'(SWEEP_SHARE - 1) * 10'(sw_run_q);
  assign sw_credit_done_busy = (sw_paid_busy < 10'(CREDIT_MIN)) ? 9'(CREDIT_MIN) : 9'(sw_paid_busy);
  assign sw_credit_done_free = (sw_paid_free < 10'(CREDIT_MIN)) ? 9'(CREDIT_MIN)
                             : (sw_paid_free > 10'(CREDIT_MAX)) ? 9'(CREDIT_MAX) : 9'(sw_paid_free);
  assign sw_credit_gain      = (sw_credit_q < 9'(CREDIT_MAX)) ? sw_credit_q + 9'sd1 : sw_credit_q;

  // --------------------------------------------------------------------------
  // Lookup compare
  // --------------------------------------------------------------------------

  logic in_use;
  logic hit;
  logic chain_more;
  logic reusable;
  logic terminal;

  // An entry is in use while it holds a reference or a reader list. One
  // with no live reference and no readers holds nothing that a later
  // lookup could match, so a new entry may take its word.
  assign in_use      = mem_rdata[E_REFV] || mem_rdata[E_RD + OVF_W];
  assign hit         = in_use && mem_rdata[E_TAG +: TAG_W] == lk_tag;
  assign chain_more  = mem_rdata[E_CHAIN + OVF_W];
  assign reusable    = !cap_live && !mem_rdata[E_RD + OVF_W];
  assign terminal    = hit || !chain_more;

  // new entry fields, a reader held inline
  logic [REF_W:0]   self_ref;
  logic [PTR_W-1:0] self_reader;
  logic [63:0]      fresh_entry;

  assign self_ref    = {1'b1, lk_id, lk_gen};
  assign self_reader = {1'b1, first_free};
  assign fresh_entry = {!lk_is_write, lk_tag, self_ref, PTR_W'(0), PTR_W'(0)};

  // --------------------------------------------------------------------------
  // Sweeper decisions
  // --------------------------------------------------------------------------

  logic [63:0]      eff;
  logic [PTR_W-1:0] eff_addr;
  logic             eff_dirty;
  logic             eff_live;
  logic [63:0]      home_word;
  logic             home_dirty;
  logic [63:0]      cleaned;

  assign cleaned = {cur_q[E_INL] && cur_live_q, cur_q[E_INL-1:E_REFV+1], cur_live_q, cur_q[E_REFV-1:0]};

  assign eff       = (state_q == S_SW_ENT) ? cleaned : ent_q;
  assign eff_addr  = (state_q == S_SW_ENT) ? sw_addr_q : ent_addr_q;
  assign eff_dirty = (state_q == S_SW_ENT) ? (cur_q[E_REFV] && !cur_live_q) : ent_dirty_q;
  assign eff_live  = eff[E_REFV] || eff[E_RD + OVF_W];

  // A visit paused inside a reader list resumes at the node it was on,
  // unless a lookup of its home index has changed the chain meanwhile.
  assign sw_list_phase = state_q inside {S_SW_CAP_NODE, S_SW_NODE, S_SW_RD_NODE}
                      || state_q == S_SW_FLUSH && flush_list_q
                      || state_q == S_SW_ENT && cur_q[E_RD + OVF_W] && !eff_dirty;

  assign home_word  = eff_live ? eff : {56'd0, eff[E_CHAIN +: PTR_W]};
  assign home_dirty = eff_dirty;

  // A visit that ends in this cycle without a write counts as done even if
  // a lookup takes the bank at the same edge, and a home word that is not
  // in use ends its visit as soon as it is read.
  assign sw_clean_end = (state_q == S_SW_CAP_ENT && !sw_addr_q[OVF_W] && !in_use && !mem_rdata[E_CHAIN + OVF_W])
                     || ((state_q == S_SW_ENT && !cur_q[E_RD + OVF_W] || state_q == S_SW_ENT_DONE)
                         && !eff[E_CHAIN + OVF_W]
                         && (prv_valid_q ? eff_live && !eff_dirty : !home_dirty));

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] init_idx_q;

  always_comb begin
    state_d      = state_q;
    mem_ce       = 1'b0;
    mem_we       = 1'b0;
    mem_addr     = '0;
    mem_wdata    = '0;
    rec_push     = 1'b0;
    rec_d        = '0;
    take_word    = 1'b0;
    free_word    = 1'b0;
    free_idx     = '0;
    look_en      = 1'b0;
    look_d       = look_q;
    spot_en      = 1'b0;
    spot_free_d  = 1'b0;
    spot_addr_d  = spot_addr_q;
    spot_chain_d = spot_chain_q;
    node_en      = 1'b0;
    node_idx_d   = first_free;
    node_next_d  = '0;
    node_floor_d = mem_rdata[E_INL] ? {lk_id, lk_gen} : mem_rdata[E_REF +: REF_W];
    new_en       = 1'b0;
    sw_addr_en   = 1'b0;
    sw_addr_d    = sw_addr_q;
    cur_en       = 1'b0;
    ent_en       = 1'b0;
    ent_d        = ent_q;
    ent_addr_d   = ent_addr_q;
    sw_drop      = 1'b0;
    sw_keep      = 1'b0;
    prv_en       = 1'b0;
    prv_d        = prv_q;
    prv_addr_d   = prv_addr_q;
    nod_en       = 1'b0;
    nod_d        = nod_q;
    nod_addr_d   = nod_addr_q;
    ent_dirty_d  = ent_dirty_q;
    prv_valid_d  = prv_valid_q;
    nod_dirty_d  = nod_dirty_q;
    nod_valid_d  = nod_valid_q;
    sw_done      = 1'b0;
    sw_next      = 1'b0;
    pre_d        = 1'b0;
    take_close   = 1'b0;

    rec_d.succ_id  = lk_id;
    rec_d.succ_gen = lk_gen;

    if (launch) begin
      // home read of a new lookup
      mem_ce       = 1'b1;
      mem_addr     = {1'b0, req_index};
      look_en      = 1'b1;
      look_d       = {1'b0, req_index};
      spot_en      = 1'b1;
      spot_free_d  = 1'b0;
      state_d      = S_CMP;
      sw_done      = sw_clean_end;

      // Decisions that need no write are kept, so the visit resumes past
      // them: an entry with an unchanged reader list, and a live node.
      if (state_q == S_SW_ENT && cur_q[E_RD + OVF_W] && !eff_dirty) begin
        ent_en      = 1'b1;
        ent_d       = cur_q;
        ent_addr_d  = sw_addr_q;
        nod_valid_d = 1'b0;
        sw_addr_en  = 1'b1;
        sw_addr_d   = cur_q[E_RD +: PTR_W];
      end
      if (state_q == S_SW_NODE && cur_live_q && cur_q[N_NEXT + OVF_W]) begin
        nod_en      = 1'b1;
        nod_d       = cur_q;
        nod_addr_d  = sw_addr_q;
        nod_valid_d = 1'b1;
        sw_addr_en  = 1'b1;
        sw_addr_d   = cur_q[N_NEXT +: PTR_W];
      end
    end
    else if (sw_flush) begin
      mem_ce   = 1'b1;
      mem_we   = 1'b1;
      state_d  = S_SW_FLUSH;
      if (nod_dirty_q) begin
        mem_addr    = nod_addr_q;
        mem_wdata   = nod_q;
        nod_dirty_d = 1'b0;
      end
      else begin
        mem_addr    = ent_addr_q;
        mem_wdata   = ent_q;
        ent_dirty_d = 1'b0;
        if (!ent_addr_q[OVF_W] && !ent_q[E_REFV] && !ent_q[E_RD + OVF_W]) begin
          mem_wdata = {56'd0, ent_q[E_CHAIN +: PTR_W]};
        end
      end
    end
    else begin
      case (state_q)

        // clear home entries
        S_INIT: begin
          mem_ce   = 1'b1;
          mem_we   = 1'b1;
          mem_addr = {1'b0, init_idx_q};
          if (init_idx_q == INDEX_W'(127)) begin
            state_d = S_IDLE;
          end
        end

        // sweeper visit of the next home entry
        S_IDLE: begin
          if (sw_start && sw_hold_q && !sw_touch_q) begin
            mem_ce   = 1'b1;
            mem_addr = sw_addr_q;
            state_d  = S_SW_CAP_NODE;
          end
          else if (sw_start) begin
            mem_ce      = 1'b1;
            mem_addr    = {1'b0, sw_index_q};
            sw_addr_en  = 1'b1;
            sw_addr_d   = {1'b0, sw_index_q};
            ent_dirty_d = 1'b0;
            prv_valid_d = 1'b0;
            nod_dirty_d = 1'b0;
            nod_valid_d = 1'b0;
            state_d     = S_SW_CAP_ENT;
          end
        end

        // read data against the tag, write back at once
        S_CMP: begin
          rec_d.pred_valid = 1'b0;
          rec_d.last       = 1'b1;
          if (terminal && !rec_room) begin
            state_d = S_CMP;
          end
          else if (hit) begin
            mem_ce    = 1'b1;
            mem_we    = 1'b1;
            mem_addr  = look_q;
            mem_wdata = mem_rdata;
            if (lk_is_write) begin
              mem_wdata[E_INL]         = 1'b0;
              mem_wdata[E_REFV:E_REF]  = self_ref;
              mem_wdata[E_RD +: PTR_W] = '0;
              take_close       = mem_rdata[E_RD + OVF_W] && !cap_live && lk_quiet;
              rec_push         = cap_live || !mem_rdata[E_RD + OVF_W] || take_close;
              rec_d.pred_valid = cap_live;
              rec_d.pred_id    = mem_rdata[E_REF + GEN_W +: TASK_W];
              rec_d.pred_gen   = mem_rdata[E_REF +: GEN_W];
              rec_d.last       = !mem_rdata[E_RD + OVF_W] || take_close;
              state_d          = S_IDLE;

              // The entry goes back with the last reader node, so the
              // first node is read now instead.
              if (mem_rdata[E_RD + OVF_W]) begin
                ent_en        = 1'b1;
                ent_d         = mem_wdata;
                ent_addr_d    = look_q;
                sw_drop       = 1'b1;
                look_en       = 1'b1;
                look_d        = mem_rdata[E_RD +: PTR_W];
                mem_we        = 1'b0;
                mem_addr      = mem_rdata[E_RD +: PTR_W];
                state_d       = S_TAKE_DATA;
                if (!rec_room2) begin
                  mem_ce  = 1'b0;
                  state_d = S_TAKE_ISSUE;
                end
              end
            end
            else begin
              mem_wdata[E_RD +: PTR_W] = self_reader;
              take_word        = 1'b1;
              node_en          = 1'b1;
              node_next_d      = mem_rdata[E_RD +: PTR_W];
              rec_push         = 1'b1;
              rec_d.pred_valid = cap_live && !mem_rdata[E_INL];
              rec_d.pred_id    = mem_rdata[E_REF + GEN_W +: TASK_W];
              rec_d.pred_gen   = mem_rdata[E_REF +: GEN_W];
              state_d          = S_NODE;
              look_en          = 1'b1;
              look_d           = mem_rdata[E_RD +: PTR_W];

              // With no live reference in the entry the reader takes its
              // place inline, and the list is kept. Readers that follow a
              // live writer are live as well. Behind a live inline reader
              // the head node is read first, and a dead one is overwritten
              // in place.
              if (!cap_live) begin
                mem_wdata               = mem_rdata;
                mem_wdata[E_INL]        = 1'b1;
                mem_wdata[E_REFV:E_REF] = self_ref;
                take_word               = 1'b0;
                node_en                 = 1'b0;
                state_d                 = S_IDLE;
              end
              else if (mem_rdata[E_INL] && mem_rdata[E_RD + OVF_W]) begin
                mem_we     = 1'b0;
                mem_addr   = mem_rdata[E_RD +: PTR_W];
                take_word  = 1'b0;
                state_d    = S_HEAD;
                ent_en     = 1'b1;
                ent_d      = mem_rdata;
                ent_addr_d = look_q;
                sw_drop    = 1'b1;
              end

              // A reader pushed onto another entry of a paused visit's
              // chain leaves the visit's words alone. One pushed onto the
              // visit's own entry becomes the kept node ahead of its place.
              else if (sw_hold_q && sw_touch_q) begin
                sw_keep = !(prv_valid_q && look_q == prv_addr_q);
                if (look_q == ent_addr_q) begin
                  ent_en = 1'b1;
                  ent_d[E_RD +: PTR_W] = self_reader;
                  if (!nod_valid_q) begin
                    nod_en      = 1'b1;
                    nod_d       = {lk_id, lk_gen, mem_rdata[E_RD +: PTR_W], node_floor_d, 18'd0};
                    nod_addr_d  = self_reader;
                    nod_valid_d = 1'b1;
                  end
                end
              end
            end
          end
          else if (chain_more) begin
            mem_ce   = 1'b1;
            mem_addr = {1'b1, mem_rdata[E_CHAIN +: OVF_W]};
            look_en  = 1'b1;
            look_d   = {1'b1, mem_rdata[E_CHAIN +: OVF_W]};
            if (!spot_free_q) begin
              spot_en      = 1'b1;
              spot_free_d  = reusable;
              spot_addr_d  = look_q;
              spot_chain_d = mem_rdata[E_CHAIN +: PTR_W];
            end
            state_d = S_CMP;
          end
          else begin
            mem_ce   = 1'b1;
            mem_we   = 1'b1;
            mem_addr = look_q;
            rec_push = 1'b1;
            look_en  = 1'b1;
            look_d   = mem_rdata[E_RD +: PTR_W];

            // new entry in a free or dead word, else appended to the chain
            if (spot_free_q) begin
              mem_addr  = spot_addr_q;
              mem_wdata = fresh_entry;
              mem_wdata[E_CHAIN +: PTR_W] = spot_chain_q;
              state_d   = S_IDLE;
            end
            else if (reusable) begin
              mem_wdata = fresh_entry;
              state_d   = S_IDLE;
            end
            else if (!cap_live) begin
              mem_we     = 1'b0;
              mem_addr   = mem_rdata[E_RD +: PTR_W];
              state_d    = S_PEEK;
              ent_en     = 1'b1;
              ent_d      = mem_rdata;
              ent_addr_d = look_q;
              sw_drop    = 1'b1;
            end
            else begin
              mem_wdata = mem_rdata;
              mem_wdata[E_CHAIN +: PTR_W] = {1'b1, first_free};
              take_word = 1'b1;
              new_en    = 1'b1;
              state_d   = S_NEW;
            end
          end
        end

        // new overflow entry at the end of the chain
        S_NEW: begin
          mem_ce    = 1'b1;
          mem_we    = 1'b1;
          mem_addr  = {1'b1, new_idx_q};
          mem_wdata = fresh_entry;
          state_d   = S_IDLE;
        end

        // head node behind a live inline reader, reused in place if dead
        S_HEAD: begin
          mem_ce       = 1'b1;
          mem_we       = 1'b1;
          node_en      = 1'b1;
          node_next_d  = look_q;
          node_floor_d = head_floor;
          if (cap_live) begin
            mem_addr  = ent_addr_q;
            mem_wdata = ent_q;
            mem_wdata[E_RD +: PTR_W] = self_reader;
            take_word = 1'b1;
            state_d   = S_NODE;
          end
          else begin
            mem_addr  = look_q;
            mem_wdata = {lk_id, lk_gen, mem_rdata[N_NEXT +: PTR_W], head_floor, 18'd0};
            state_d   = S_IDLE;
          end
        end

        // Last word of the chain has no live reference and a reader list.
        // If the list is one dead node, the new entry is written over that
        // last entry and the node is freed, else it is appended behind.
        S_PEEK: begin
          mem_ce   = 1'b1;
          mem_we   = 1'b1;
          mem_addr = ent_addr_q;
          if (!cap_live && !mem_rdata[N_NEXT + OVF_W]) begin
            mem_wdata = fresh_entry;
            mem_wdata[E_CHAIN +: PTR_W] = ent_q[E_CHAIN +: PTR_W];
            free_word = 1'b1;
            free_idx  = look_q[OVF_W-1:0];
            state_d   = S_IDLE;
          end
          else begin
            mem_wdata = ent_q;
            mem_wdata[E_CHAIN +: PTR_W] = {1'b1, first_free};
            take_word = 1'b1;
            new_en    = 1'b1;
            state_d   = S_NEW;
          end
        end

        // reader node
        S_NODE: begin
          mem_ce    = 1'b1;
          mem_we    = 1'b1;
          mem_addr  = {1'b1, node_idx_q};
          mem_wdata = {lk_id, lk_gen, node_next_q, node_floor_q, 18'd0};
          state_d   = S_IDLE;
        end

        // writer takes the reader list
        S_TAKE_ISSUE: begin
          if (rec_room) begin
            mem_ce   = 1'b1;
            mem_addr = look_q;
            state_d  = S_TAKE_DATA;
          end
        end

        S_TAKE_DATA: begin
          take_close       = !closed_q && mem_rdata[N_NEXT + OVF_W] && !cap_live && cap_quiet;
          rec_push         = !closed_q && (cap_live || !mem_rdata[N_NEXT + OVF_W]) || take_close;
          rec_d.pred_valid = cap_live || sent_q;
          rec_d.pred_id    = mem_rdata[N_REF + GEN_W +: TASK_W];
          rec_d.pred_gen   = mem_rdata[N_REF +: GEN_W];
          rec_d.last       = !mem_rdata[N_NEXT + OVF_W] || take_close;
          free_word        = 1'b1;
          free_idx         = look_q[OVF_W-1:0];
          look_en          = 1'b1;
          look_d           = mem_rdata[N_NEXT +: PTR_W];
          if (!mem_rdata[N_NEXT + OVF_W]) begin
            mem_ce    = 1'b1;
            mem_we    = 1'b1;
            mem_addr  = ent_addr_q;
            mem_wdata = ent_q;
            state_d   = S_IDLE;
          end
          else if (rec_room2) begin
            mem_ce   = 1'b1;
            mem_addr = mem_rdata[N_NEXT +: PTR_W];
            state_d  = S_TAKE_DATA;
          end
          else begin
            state_d = S_TAKE_ISSUE;
          end
        end

        // capture a word and the liveness of its reference
        S_SW_CAP_ENT: begin
          cur_en  = 1'b1;
          state_d = S_SW_ENT;
          if (sw_clean_end) begin
            sw_done = 1'b1;
          end
          else if (mem_rdata[E_RD + OVF_W]) begin
            mem_ce   = 1'b1;
            mem_addr = mem_rdata[E_RD +: PTR_W];
            pre_d    = 1'b1;
          end
        end

        S_SW_CAP_NODE: begin
          cur_en  = 1'b1;
          state_d = S_SW_NODE;
          if (mem_rdata[N_NEXT + OVF_W]) begin
            mem_ce   = 1'b1;
            mem_addr = mem_rdata[N_NEXT +: PTR_W];
            pre_d    = 1'b1;
          end
        end

        S_SW_RD_ENT: begin
          mem_ce   = 1'b1;
          mem_addr = sw_addr_q;
          state_d  = S_SW_CAP_ENT;
        end

        S_SW_RD_NODE: begin
          mem_ce   = 1'b1;
          mem_addr = sw_addr_q;
          state_d  = S_SW_CAP_NODE;
        end

        // reader list of an entry
        S_SW_NODE: begin
          if (!cur_live_q) begin
            free_word = 1'b1;
            free_idx  = sw_addr_q[OVF_W-1:0];
            if (nod_valid_q) begin
              nod_en      = 1'b1;
              nod_d       = nod_q;
              nod_d[N_NEXT +: PTR_W] = cur_q[N_NEXT +: PTR_W];
              nod_dirty_d = 1'b1;
            end
            else begin
              ent_en      = 1'b1;
              ent_d       = ent_q;
              ent_d[E_RD +: PTR_W] = cur_q[N_NEXT +: PTR_W];
              ent_dirty_d = 1'b1;
            end
            if (cur_q[N_NEXT + OVF_W] && pre_q) begin
              cur_en     = 1'b1;
              sw_addr_en = 1'b1;
              sw_addr_d  = cur_q[N_NEXT +: PTR_W];
              if (mem_rdata[N_NEXT + OVF_W]) begin
                mem_ce   = 1'b1;
                mem_addr = mem_rdata[N_NEXT +: PTR_W];
                pre_d    = 1'b1;
              end
            end
            else if (cur_q[N_NEXT + OVF_W]) begin
              mem_ce     = 1'b1;
              mem_addr   = cur_q[N_NEXT +: PTR_W];
              sw_addr_en = 1'b1;
              sw_addr_d  = cur_q[N_NEXT +: PTR_W];
              state_d    = S_SW_CAP_NODE;
            end
            else if (nod_valid_q) begin
              mem_ce      = 1'b1;
              mem_we      = 1'b1;
              mem_addr    = nod_addr_q;
              mem_wdata   = nod_d;
              nod_dirty_d = 1'b0;
              state_d     = S_SW_ENT_DONE;
            end
            else if (!prv_valid_q && !ent_q[E_CHAIN + OVF_W]) begin
              // home entry without a chain whose list is now empty, written
              // back at once
              mem_ce    = 1'b1;
              mem_we    = 1'b1;
              mem_addr  = ent_addr_q;
              mem_wdata = ent_q[E_REFV] ? ent_d : {56'd0, ent_q[E_CHAIN +: PTR_W]};
              sw_done   = 1'b1;
            end
            else begin
              state_d = S_SW_ENT_DONE;
            end
          end
          else begin
            // A changed kept node, or the entry at the first live node, is
            // written now, so a visit holds one changed word at most.
            if (nod_valid_q && nod_dirty_q) begin
              mem_ce    = 1'b1;
              mem_we    = 1'b1;
              mem_addr  = nod_addr_q;
              mem_wdata = nod_q;
            end
            else if (!nod_valid_q && ent_dirty_q) begin
              mem_ce      = 1'b1;
              mem_we      = 1'b1;
              mem_addr    = ent_addr_q;
              mem_wdata   = ent_q;
              ent_dirty_d = 1'b0;
            end
            nod_en      = 1'b1;
            nod_d       = cur_q;
            nod_addr_d  = sw_addr_q;
            nod_valid_d = 1'b1;
            nod_dirty_d = 1'b0;
            if (!cur_q[N_NEXT + OVF_W]) begin
              state_d = S_SW_ENT_DONE;
            end
            else if (pre_q) begin
              cur_en     = 1'b1;
              sw_addr_en = 1'b1;
              sw_addr_d  = cur_q[N_NEXT +: PTR_W];
              if (!mem_we && mem_rdata[N_NEXT + OVF_W]) begin
                mem_ce   = 1'b1;
                mem_addr = mem_rdata[N_NEXT +: PTR_W];
                pre_d    = 1'b1;
              end
            end
            else if (mem_we) begin
              sw_addr_en = 1'b1;
              sw_addr_d  = cur_q[N_NEXT +: PTR_W];
              state_d    = S_SW_RD_NODE;
            end
            else begin
              mem_ce     = 1'b1;
              mem_addr   = cur_q[N_NEXT +: PTR_W];
              sw_addr_en = 1'b1;
              sw_addr_d  = cur_q[N_NEXT +: PTR_W];
              state_d    = S_SW_CAP_NODE;
            end
          end
        end

        // entry with its readers known, then its chain successor
        S_SW_ENT, S_SW_ENT_DONE: begin
          if (state_q == S_SW_ENT && cur_q[E_RD + OVF_W]) begin
            ent_en      = 1'b1;
            ent_d       = cleaned;
            ent_addr_d  = sw_addr_q;
            ent_dirty_d = eff_dirty;
            nod_valid_d = 1'b0;
            nod_dirty_d = 1'b0;
            sw_addr_en  = 1'b1;
            sw_addr_d   = cur_q[E_RD +: PTR_W];
            if (pre_q) begin
              cur_en  = 1'b1;
              state_d = S_SW_NODE;
              if (mem_rdata[N_NEXT + OVF_W]) begin
                mem_ce   = 1'b1;
                mem_addr = mem_rdata[N_NEXT +: PTR_W];
                pre_d    = 1'b1;
              end
            end
            else begin
              mem_ce   = 1'b1;
              mem_addr = cur_q[E_RD +: PTR_W];
              state_d  = S_SW_CAP_NODE;
            end
          end
          // A changed word is written before the visit moves down the
          // chain, so the visit holds one changed word at most.
          else if (!prv_valid_q) begin
            ent_dirty_d = 1'b0;
            if (eff[E_CHAIN + OVF_W]) begin
              prv_en      = 1'b1;
              prv_d       = home_word;
              prv_addr_d  = eff_addr;
              prv_valid_d = 1'b1;
              sw_addr_en  = 1'b1;
              sw_addr_d   = eff[E_CHAIN +: PTR_W];
              mem_ce      = 1'b1;
              if (home_dirty) begin
                mem_we    = 1'b1;
                mem_addr  = eff_addr;
                mem_wdata = home_word;
                state_d   = S_SW_RD_ENT;
              end
              else begin
                mem_addr = eff[E_CHAIN +: PTR_W];
                state_d  = S_SW_CAP_ENT;
              end
            end
            else begin
              if (home_dirty) begin
                mem_ce    = 1'b1;
                mem_we    = 1'b1;
                mem_addr  = eff_addr;
                mem_wdata = home_word;
              end
              sw_done = 1'b1;
            end
          end
          else if (!eff_live) begin
            ent_dirty_d = 1'b0;
            free_word   = 1'b1;
            free_idx    = eff_addr[OVF_W-1:0];
            prv_en      = 1'b1;
            prv_d       = prv_q;
            prv_d[E_CHAIN +: PTR_W] = eff[E_CHAIN +: PTR_W];
            mem_ce      = 1'b1;
            mem_we      = 1'b1;
            mem_addr    = prv_addr_q;
            mem_wdata   = prv_d;
            if (eff[E_CHAIN + OVF_W]) begin
              sw_addr_en = 1'b1;
              sw_addr_d  = eff[E_CHAIN +: PTR_W];
              state_d    = S_SW_RD_ENT;
            end
            else begin
              sw_done = 1'b1;
            end
          end
          else begin
            ent_dirty_d = 1'b0;
            prv_en      = 1'b1;
            prv_d       = eff;
            prv_addr_d  = eff_addr;
            if (eff_dirty) begin
              mem_ce    = 1'b1;
              mem_we    = 1'b1;
              mem_addr  = eff_addr;
              mem_wdata = eff;
            end
            if (eff[E_CHAIN + OVF_W]) begin
              sw_addr_en = 1'b1;
              sw_addr_d  = eff[E_CHAIN +: PTR_W];
              if (eff_dirty) begin
                state_d = S_SW_RD_ENT;
              end
              else begin
                mem_ce   = 1'b1;
                mem_addr = eff[E_CHAIN +: PTR_W];
                state_d  = S_SW_CAP_ENT;
              end
            end
            else begin
              sw_done = 1'b1;
            end
          end
        end

        // changed word written with no lookup left waiting
        S_SW_FLUSH: begin
          state_d = S_IDLE;
        end

        default: begin
          state_d = S_IDLE;
        end
      endcase

      if (sw_done) begin
        ent_dirty_d = 1'b0;
        prv_valid_d = 1'b0;
        nod_dirty_d = 1'b0;
        nod_valid_d = 1'b0;
        state_d     = S_IDLE;
      end

      // next home entry read at once while the port is free
      if (sw_clean_end && !sw_force && !sw_flush) begin
        sw_next    = 1'b1;
        mem_ce     = 1'b1;
        mem_we     = 1'b0;
        mem_addr   = {1'b0, sw_index_q + 1'b1};
        sw_addr_en = 1'b1;
        sw_addr_d  = {1'b0, sw_index_q + 1'b1};
        state_d    = S_SW_CAP_ENT;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State and sweeper bookkeeping
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= S_INIT;
      init_idx_q  <= '0;
      init_done   <= 1'b0;
      sw_index_q  <= '0;
      sw_credit_q <= 9'(CREDIT_MIN);
      sw_run_q    <= '0;
      sw_hold_q   <= 1'b0;
      sw_touch_q  <= 1'b0;
      sw_paid_q   <= 1'b0;
      sw_redo_q   <= 1'b0;
      flush_list_q <= 1'b0;
      low_turn_q  <= 1'b0;
      ent_dirty_q <= 1'b0;
      prv_valid_q <= 1'b0;
      nod_dirty_q <= 1'b0;
      nod_valid_q <= 1'b0;
      pre_q       <= 1'b0;
    end
    else begin
      state_q     <= state_d;
      pre_q       <= pre_d;
      ent_dirty_q <= ent_dirty_d;
      prv_valid_q <= prv_valid_d;
      nod_dirty_q <= nod_dirty_d;
      nod_valid_q <= nod_valid_d;

      if (state_q == S_INIT) begin
        init_idx_q <= init_idx_q + 1'b1;
        if (init_idx_q == INDEX_W'(127)) begin
          init_done <= 1'b1;
        end
      end

      if (sw_done) begin
        sw_index_q <= sw_index_q + 1'b1;
      end

      // A lookup cycle earns one unit. A visit pays when it completes or
      // pauses to resume later, and attempts that start again from the home
      // entry are not paid, so a visit that keeps starting again is forced
      // once the lookups have earned the credit back.
      if (state_q != S_INIT) begin
        if (sw_done || launch && sw_state && sw_list_phase) begin
          sw_credit_q <= sw_busy ? sw_credit_done_busy : sw_credit_done_free;
        end
        else if (!sw_busy) begin
          sw_credit_q <= sw_credit_gain;
        end
      end

      // sweeper cycles of the attempt in progress, saturated
      if (sw_done || launch) begin
        sw_run_q <= '0;
      end
      else if (sw_busy && sw_run_q != 4'(RUN_MAX)) begin
        sw_run_q <= sw_run_q + 1'b1;
      end

      if (sw_flush && state_q != S_SW_FLUSH) begin
        flush_list_q <= sw_list_phase;
      end

      // A visit that must start again after a paid pause is forced, so
      // paid work that it throws away cannot keep the credit down.
      if (sw_done) begin
        sw_paid_q <= 1'b0;
        sw_redo_q <= 1'b0;
      end
      else begin
        if (launch && sw_state && sw_list_phase) begin
          sw_paid_q <= 1'b1;
        end
        if (sw_start && !(sw_hold_q && !sw_touch_q) && sw_paid_q) begin
          sw_redo_q <= 1'b1;
        end
      end

      if (launch && sw_state) begin
        sw_hold_q  <= sw_list_phase;
        sw_touch_q <= req_index == sw_index_q;
      end
      else if (launch) begin
        sw_hold_q  <= sw_hold_q && !sw_touch_q;
        sw_touch_q <= req_index == sw_index_q;
      end
      else if (sw_start) begin
        sw_hold_q  <= 1'b0;
        sw_touch_q <= 1'b0;
      end
      else begin
        if (sw_drop) begin
          sw_hold_q <= 1'b0;
        end
        if (sw_keep) begin
          sw_touch_q <= 1'b0;
        end
      end

      if (launch) begin
        low_turn_q <= 1'b1;
      end
      else if (sw_done) begin
        low_turn_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  take_has_word : assert property (
    @(posedge clk) (rst !== 1'b0) || !take_word || free_count_q != 8'd0 && !free_word
  );

  free_was_taken : assert property (
    @(posedge clk) (rst !== 1'b0) || !free_word || !free_map_q[free_idx]
  );

  rec_no_overflow : assert property (
    @(posedge clk) (rst !== 1'b0) || !rec_push || rec_room
  );

  reused_node_taken : assert property (
    @(posedge clk) (rst !== 1'b0) || !(state_q == S_HEAD && !cap_live) || look_q[OVF_W] && !free_map_q[look_q[OVF_W-1:0]]
  );

  reused_entry_taken : assert property (
    @(posedge clk) (rst !== 1'b0) || !(state_q == S_CMP && spot_free_q && spot_addr_q[OVF_W]) || !free_map_q[spot_addr_q[OVF_W-1:0]]
  );

  inline_has_ref : assert property (
    @(posedge clk) (rst !== 1'b0) || !(state_q inside {S_CMP, S_SW_CAP_ENT}) || !mem_rdata[E_INL] || mem_rdata[E_REFV]
  );

  closed_list_dead : assert property (
    @(posedge clk) (rst !== 1'b0) || !(state_q == S_TAKE_DATA && closed_q) || !cap_live
  );

  one_changed_word : assert property (
    @(posedge clk) (rst !== 1'b0) || !(ent_dirty_q && nod_dirty_q)
  );

  resumed_node_taken : assert property (
    @(posedge clk) (rst !== 1'b0) || !(state_q == S_IDLE && sw_start && sw_hold_q && !sw_touch_q)
                   || sw_addr_q[OVF_W] && !free_map_q[sw_addr_q[OVF_W-1:0]]
  );

  rec_push_loads : assert property (
    @(posedge clk) (rst !== 1'b0) || !rec_push || rec_load
  );

endmodule

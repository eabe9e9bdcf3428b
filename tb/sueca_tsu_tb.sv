// ----------------------------------------------------------------------------
// sueca_tsu_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sueca_tsu_tb;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  // bank count of the address mapping, kept here so that netlists run too
  localparam int NUM_BANKS      = 8;
  localparam int NUM_IDS        = 512;
  localparam int MAX_TASKS      = 16384;
  localparam int MAX_LINES      = 32768;
  localparam int CASE_WORDS     = 32768;
  localparam int CREDIT_MAX     = 127;
  localparam int DISPATCH_DELAY = 3;
  localparam int READY_BOUND    = 9;
  localparam int DISPATCH_BOUND = 10;
  localparam int READY_EDGES    = 7;
  localparam int RELEASE_EDGES  = 8;
  localparam int WALK_WAIT_BOUND = 25;
  localparam int INIT_CYCLES    = 128;
  localparam int NUM_EPOCHS     = 128;
  localparam int NUM_GENS       = 1024;
  localparam int LIVE_BOUND     = 2500;
  localparam int STALL_BOUND    = 5000;

  localparam logic [63:0] CASE_MAGIC = 64'h5355_4543_4153_4531;
  localparam logic [63:0] CASE_END   = 64'h454E_444F_4643_4153;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_DESC_COUNT  = 12'h010;
  localparam logic [11:0] REG_DISP_COUNT  = 12'h014;
  localparam logic [11:0] REG_CMPL_COUNT  = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h01C;
  localparam logic [11:0] REG_CREDITS     = 12'h020;
  localparam logic [31:0] ID_VALUE        = 32'h5453_0001;

  localparam logic [1:0] MODE_NONE  = 2'b00;
  localparam logic [1:0] MODE_IN    = 2'b01;
  localparam logic [1:0] MODE_OUT   = 2'b10;
  localparam logic [1:0] MODE_INOUT = 2'b11;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Loops over the banks that call long tasks take this variable as their
  // bound, since a constant bound lets the simulator unroll them, which
  // multiplies the compiled size of the bench.
  int bank_count = NUM_BANKS;

  // random streams
  localparam int STIM = 0;
  localparam int CORE = 1;
  localparam int AUX  = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         desc_valid  = 1'b0;
  logic [255:0] desc_data   = '0;
  logic         desc_ready;

  logic         cmpl_valid  = 1'b0;
  logic [15:0]  cmpl_data   = '0;
  logic         cmpl_ready;

  logic         disp_valid;
  logic [95:0]  disp_data;
  logic         disp_credit = 1'b0;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  // The cores' side of the links is shared with the zero-delay scheduler of
  // the core model run, which the design does not see meanwhile.
  bit           ideal_run          = 1'b0;
  logic         ideal_desc_ready   = 1'b0;
  logic         ideal_cmpl_ready   = 1'b0;
  logic         ideal_disp_valid   = 1'b0;
  logic [95:0]  ideal_disp_data    = '0;
  logic         design_desc_ready;
  logic         design_cmpl_ready;
  logic         design_disp_valid;
  logic [95:0]  design_disp_data;

  sueca_tsu dut (
    .*,
    .desc_valid  (desc_valid && !ideal_run),
    .desc_ready  (design_desc_ready),
    .cmpl_valid  (cmpl_valid && !ideal_run),
    .cmpl_ready  (design_cmpl_ready),
    .disp_valid  (design_disp_valid),
    .disp_data   (design_disp_data),
    .disp_credit (disp_credit && !ideal_run)
  );

  assign desc_ready = ideal_run ? ideal_desc_ready : design_desc_ready;
  assign cmpl_ready = ideal_run ? ideal_cmpl_ready : design_cmpl_ready;
  assign disp_valid = ideal_run ? ideal_disp_valid : design_disp_valid;
  assign disp_data  = ideal_run ? ideal_disp_data : design_disp_data;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts off phase, since the two clocks are unrelated.
  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string  test_name = "deps";
  int     seed      = 1;
  int     errors    = 0;
  longint cycle     = 0;
  longint watchdog_limit = 400000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, text);
    $error("%s", text);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Random source (same generator as the reference model)
  // ==========================================================================

  int unsigned rng_state [3];

  function automatic void rng_seed(int which, int unsigned value);
    rng_state[which] = value * 32'd2654435761 + 32'd1;
    if (rng_state[which] == 0)
      rng_state[which] = 1;
  endfunction

  function automatic int unsigned rand_next(int which);
    int unsigned x;
    x = rng_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[which] = x;
    return x;
  endfunction

  function automatic int rand_below(int which, int bound);
    return int'(rand_next(which) % bound);
  endfunction

  function automatic logic [63:0] rand_word(int which);
    logic [31:0] high;
    logic [31:0] low;
    high = rand_next(which);
    low  = rand_next(which);
    return {high, low};
  endfunction

  // ==========================================================================
  // Lines and descriptors
  // ==========================================================================

  function automatic int line_bank(logic [33:0] a);
    logic [5:0] fold;
    fold = a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ {2'b00, a[33:30]};
    return int'(fold) % NUM_BANKS;
  endfunction

  function automatic int line_index(logic [33:0] a);
    return int'(a[6:0] ^ a[13:7] ^ a[20:14] ^ a[27:21]);
  endfunction

  bit fresh_used [logic [33:0]];

  // A line never used before in this run, optionally on a given bank and
  // index. Wide lines draw all 34 address bits, so that every tag bit of an
  // address entry takes both values.
  function automatic logic [33:0] fresh_line(int bank = -1, int index = -1, bit wide = 1'b0);
    logic [33:0] a;
    logic [31:0] draw;
    logic [31:0] high;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      draw = rand_next(AUX);
      high = wide ? rand_next(AUX) : 32'h7;
      a = {high[2:0], draw[30:0]};
      if (index >= 0)
        a[6:0] = 7'(index) ^ a[13:7] ^ a[20:14] ^ a[27:21];
      if (bank >= 0 && line_bank(a) != bank)
        continue;
      if (fresh_used.exists(a))
        continue;
      fresh_used[a] = 1'b1;
      return a;
    end
    fail("no fresh line found");
    return '0;
  endfunction

  function automatic logic [255:0] make_desc(logic [63:0] payload,
                                             logic [33:0] a0, logic [1:0] m0,
                                             logic [33:0] a1, logic [1:0] m1,
                                             logic [33:0] a2, logic [1:0] m2,
                                             logic [33:0] a3, logic [1:0] m3);
    logic [255:0] d;
    logic [63:0]  reserved;
    reserved = rand_word(AUX);
    d = '0;
    d[63:0]    = payload;
    d[99:64]   = {m0, a0};
    d[135:100] = {m1, a1};
    d[171:136] = {m2, a2};
    d[207:172] = {m3, a3};
    d[255:208] = reserved[47:0];
    return d;
  endfunction

  // unused slots carry a random address with mode none
  function automatic logic [33:0] junk_line();
    return {2'b01, rand_next(AUX)};
  endfunction

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    int           file_task;
    int           file_case;
    int           latency;
    int           gap;
    longint       not_before;
    bit           manual;
    int           tag;
  } desc_item_t;

  desc_item_t desc_q [$];
  desc_item_t desc_cur;
  bit         desc_busy    = 1'b0;
  int         desc_gap     = 0;
  int         desc_gap_pct = 0;
  int         next_tag     = 1;

  function automatic int push_desc(logic [255:0] data, bit manual = 1'b0,
                                   longint not_before = 0, int latency = 0);
    desc_item_t item;
    item.data       = data;
    item.file_task  = -1;
    item.file_case  = -1;
    item.latency    = latency;
    item.gap        = 0;
    item.not_before = not_before;
    item.manual     = manual;
    item.tag        = next_tag;
    next_tag++;
    desc_q.push_back(item);
    return item.tag;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Per task, numbered by acceptance since the last core reset. The
  // arrays hold the latest MAX_TASKS tasks, so long runs wrap around them.
  int          task_count = 0;
  logic [63:0] sb_payload    [MAX_TASKS];
  longint      sb_accepted   [MAX_TASKS];
  longint      sb_dispatched [MAX_TASKS];
  longint      sb_completed  [MAX_TASKS];
  longint      sb_avail_acc  [MAX_TASKS];
  longint      sb_avail_cmp  [MAX_TASKS];
  int          sb_case       [MAX_TASKS];
  int          sb_latency    [MAX_TASKS];
  bit          sb_manual     [MAX_TASKS];
  int          sb_preds      [MAX_TASKS][$];
  logic [6:0]  sb_epoch      [MAX_TASKS];
  int          sb_live       [MAX_TASKS];

  int          id_owner   [NUM_IDS];
  int          id_waiting [NUM_IDS][$];
  int          tag_task   [int];

  // per line, readers since the last writer
  int          line_slot    [logic [33:0]];
  int          slot_writer  [MAX_LINES];
  int          slot_readers [MAX_LINES][$];
  int          slot_count = 0;

  // case file predecessors, by task number within the file
  int          file_preds [MAX_TASKS][$];
  int          file_base = -1;

  // counters since the last core reset
  int          dispatched_total = 0;
  int          completed_total  = 0;
  int          cmpl_total       = 0;
  int          expected_drops   = 0;
  bit          dropped_flag     = 1'b0;
  int          credits          = 16;
  longint      avail_cycles     = 0;
  longint      last_dispatch    = 0;
  int          first_open       = 0;
  int          done_open        = 0;
  longint      max_wait         = 0;

  // configuration as written over APB
  int          apb_credit_init  = 16;

  // reset epochs: the one dispatched since initialization, and the one the
  // core domain holds
  int          epoch_now        = 0;
  int          epoch_next       = 0;
  bit          epoch_reported   = 1'b0;
  int          epoch_mismatches = 0;
  int          highest_gen      = 0;

  function automatic int at(int n);
    return n % MAX_TASKS;
  endfunction

  // A task older than the arrays has completed, because its identifier has
  // been given out again since.
  function automatic bit in_window(int n);
    return n >= task_count - MAX_TASKS;
  endfunction

  function automatic bit completed_before(int n, longint edge_cycle);
    if (!in_window(n))
      return 1'b1;
    return sb_completed[at(n)] >= 0 && sb_completed[at(n)] < edge_cycle;
  endfunction

  // oldest task not yet dispatched and completed
  function automatic void advance_done();
    while (done_open < task_count && sb_dispatched[at(done_open)] >= 0 && sb_completed[at(done_open)] >= 0)
      done_open++;
  endfunction

  function automatic void scoreboard_clear();
    for (int n = 0; n < task_count && n < MAX_TASKS; n++)
      sb_preds[at(n)].delete();
    for (int s = 0; s < slot_count; s++)
      slot_readers[s].delete();
    line_slot.delete();
    tag_task.delete();
    slot_count       = 0;
    task_count       = 0;
    file_base        = -1;
    dispatched_total = 0;
    completed_total  = 0;
    cmpl_total       = 0;
    expected_drops   = 0;
    dropped_flag     = 1'b0;
    credits          = apb_credit_init;
    first_open       = 0;
    done_open        = 0;
    last_dispatch    = cycle;
    for (int i = 0; i < NUM_IDS; i++) begin
      id_owner[i] = -1;
      id_waiting[i].delete();
    end
  endfunction

  function automatic int slot_of(logic [33:0] addr);
    if (line_slot.exists(addr))
      return line_slot[addr];
    if (slot_count >= MAX_LINES) begin
      fail("scoreboard line table full");
      return 0;
    end
    line_slot[addr] = slot_count;
    slot_writer[slot_count] = -1;
    slot_count++;
    return slot_count - 1;
  endfunction

  function automatic string list_text(int values [$]);
    string text;
    text = "{";
    foreach (values[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return {text, "}"};
  endfunction

  function automatic bit same_list(int first [$], int second [$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] != second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // accepted descriptor
  function automatic void on_accept(desc_item_t item);
    int          n;
    int          id;
    logic [1:0]  merged [logic [33:0]];
    bit          found  [int];
    int          preds  [$];
    int          wanted [$];
    logic [33:0] addr;
    logic [1:0]  mode;

    n = task_count;
    advance_done();
    if (n - done_open >= MAX_TASKS) begin
      fail("scoreboard task table full");
      return;
    end
    task_count++;
    id = n % NUM_IDS;
    id_waiting[id].push_back(n);

    sb_payload[at(n)]    = item.data[63:0];
    sb_accepted[at(n)]   = cycle;
    sb_dispatched[at(n)] = -1;
    sb_completed[at(n)]  = -1;
    sb_avail_acc[at(n)]  = avail_cycles;
    sb_avail_cmp[at(n)]  = 0;
    sb_case[at(n)]       = item.file_case;
    sb_latency[at(n)]    = item.latency;
    sb_manual[at(n)]     = item.manual;
    sb_epoch[at(n)]      = '0;
    tag_task[item.tag] = n;

    // operand merge
    for (int k = 0; k < 4; k++) begin
      addr = item.data[64 + 36 * k +: 34];
      mode = item.data[98 + 36 * k +: 2];
      if (mode == MODE_NONE)
        continue;
      if (merged.exists(addr))
        merged[addr] = merged[addr] | mode;
      else
        merged[addr] = mode;
    end

    // last writer, and readers since it for a write
    foreach (merged[a]) begin
      int slot;
      slot = slot_of(a);
      if (slot_writer[slot] >= 0)
        found[slot_writer[slot]] = 1'b1;
      if (merged[a][1])
        for (int r = 0; r < slot_readers[slot].size(); r++)
          found[slot_readers[slot][r]] = 1'b1;
    end
    foreach (found[p])
      preds.push_back(p);
    foreach (merged[a]) begin
      int slot;
      slot = slot_of(a);
      if (merged[a][1]) begin
        slot_writer[slot] = n;
        slot_readers[slot].delete();
      end else begin
        slot_readers[slot].push_back(n);
      end
    end
    sb_preds[at(n)] = preds;

    // Predecessors still running or waiting at this edge. A completion at
    // the same edge is not yet recorded, so it counts as live, as it does
    // for the order check.
    sb_live[at(n)] = 0;
    foreach (preds[i])
      if (!completed_before(preds[i], cycle))
        sb_live[at(n)]++;

    // agreement with the reference model
    if (item.file_task >= 0) begin
      if (item.file_task == 0)
        file_base = n;
      for (int i = 0; i < file_preds[item.file_task].size(); i++)
        wanted.push_back(file_preds[item.file_task][i] + file_base);
      if (!same_list(wanted, preds))
        fail($sformatf("case %0d task %0d: model predecessors %s, bench %s",
                       item.file_case, item.file_task, list_text(wanted), list_text(preds)));
    end
  endfunction

  // dispatched word
  function automatic void on_dispatch(logic [95:0] word);
    int          id;
    int          n;
    logic [9:0]  gen;
    longint      start;

    if ($isunknown(word)) begin
      fail($sformatf("dispatch word has unknown bits: %h", word));
      return;
    end
    id  = int'(word[72:64]);
    gen = word[82:73];
    if (word[95:90] != '0)
      fail($sformatf("dispatch word bits [95:90] are %h, not zero", word[95:90]));
    if (int'(gen) > highest_gen)
      highest_gen = int'(gen);

    // One failure per initialization, since every later word repeats it.
    if (int'(word[89:83]) != epoch_now) begin
      epoch_mismatches++;
      if (!epoch_reported)
        fail($sformatf("dispatch word carries reset epoch %0d, expected %0d", word[89:83], epoch_now));
      epoch_reported = 1'b1;
    end

    if (credits == 0)
      fail("dispatch without a credit");
    else
      credits--;

    // the oldest accepted task of the identifier that is not yet dispatched
    if (id_waiting[id].size() == 0) begin
      fail($sformatf("dispatch of identifier %0d generation %0d, which no waiting task holds", id, gen));
      return;
    end
    n = id_waiting[id].pop_front();
    if (int'(gen) != (n / NUM_IDS) % NUM_GENS)
      fail($sformatf("task %0d dispatched with generation %0d, expected %0d", n, gen, (n / NUM_IDS) % NUM_GENS));
    if (sb_dispatched[at(n)] >= 0) begin
      fail($sformatf("task %0d (identifier %0d) dispatched a second time", n, id));
      return;
    end
    if (n >= NUM_IDS && !completed_before(n - NUM_IDS, cycle))
      fail($sformatf("task %0d dispatched while identifier %0d still belongs to task %0d",
                     n, id, n - NUM_IDS));
    if (word[63:0] != sb_payload[at(n)])
      fail($sformatf("task %0d dispatched with payload %h, expected %h",
                     n, word[63:0], sb_payload[at(n)]));

    start = sb_avail_acc[at(n)];
    for (int i = 0; i < sb_preds[at(n)].size(); i++) begin
      int p;
      p = sb_preds[at(n)][i];
      if (!completed_before(p, cycle))
        fail($sformatf("task %0d (case %0d) dispatched before its predecessor %0d completed",
                       n, sb_case[at(n)], p));
      else if (in_window(p) && sb_avail_cmp[at(p)] > start)
        start = sb_avail_cmp[at(p)];
    end
    if (avail_cycles - start > max_wait)
      max_wait = avail_cycles - start;
    if (avail_cycles - start > LIVE_BOUND)
      fail($sformatf("task %0d waited %0d cycles with credits after it could run",
                     n, avail_cycles - start));

    sb_dispatched[at(n)] = cycle;
    sb_epoch[at(n)]      = word[89:83];
    id_owner[id]     = n;
    dispatched_total++;
    last_dispatch = cycle;
    core_accept(n);
  endfunction

  // accepted completion, valid for a running task of the current epoch
  function automatic void on_complete(logic [15:0] word);
    int id;
    int n;
    if ($isunknown(word)) begin
      fail("completion with unknown bits");
      return;
    end
    id = int'(word[8:0]);
    cmpl_total++;
    n = id_owner[id];
    if (n >= 0 && int'(word[15:9]) == epoch_now) begin
      sb_completed[at(n)] = cycle;
      sb_avail_cmp[at(n)] = avail_cycles;
      id_owner[id]    = -1;
      completed_total++;
    end else begin
      expected_drops++;
      dropped_flag = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Core model: cores, credits and completions
  // ==========================================================================

  int     core_limit       = 16;
  int     core_lat_min     = 8;
  int     core_lat_max     = 40;
  bit     core_hold        = 1'b0;
  bit     credit_return_en = 1'b1;
  int     credit_gap_pct   = 0;
  int     cmpl_gap_pct     = 0;
  int     core_queue [$];
  int     run_task   [$];
  longint run_done   [$];
  int     pending_credits  = 0;
  int     extra_credits    = 0;
  logic [15:0] cmpl_q [$];

  typedef struct {
    logic [15:0] word;
    longint      not_before;
    int          handle;
  } forced_t;

  forced_t     forced_q [$];
  bit          cmpl_busy   = 1'b0;
  bit          cmpl_forced = 1'b0;
  int          cmpl_handle = 0;
  longint      forced_at [int];

  // A core returns the reset epoch of the task's dispatch word.
  function automatic logic [15:0] cmpl_word(int n);
    return {sb_epoch[at(n)], 9'(n % NUM_IDS)};
  endfunction

  function automatic void core_accept(int n);
    core_queue.push_back(n);
  endfunction

  function automatic void core_clear();
    core_queue.delete();
    run_task.delete();
    run_done.delete();
    cmpl_q.delete();
    forced_q.delete();
    pending_credits = 0;
    extra_credits   = 0;
  endfunction

  function automatic void core_step();
    int i;
    int n;
    int latency;

    if (!core_hold) begin
      i = 0;
      while (i < run_task.size()) begin
        if (run_done[i] <= cycle) begin
          cmpl_q.push_back(cmpl_word(run_task[i]));
          run_task.delete(i);
          run_done.delete(i);
        end else begin
          i++;
        end
      end
    end

    while (run_task.size() < core_limit && core_queue.size() > 0) begin
      n = core_queue.pop_front();
      latency = sb_latency[at(n)];
      if (latency <= 0)
        latency = core_lat_min + rand_below(CORE, core_lat_max - core_lat_min + 1);
      run_task.push_back(n);
      run_done.push_back(sb_manual[at(n)] ? NEVER : cycle + latency);
      pending_credits++;
    end
  endfunction

  // completion of a held task, accepted at or after edge not_before
  function automatic int force_complete(int n, longint not_before);
    forced_t item;
    for (int i = 0; i < run_task.size(); i++)
      if (run_task[i] == n) begin
        run_task.delete(i);
        run_done.delete(i);
        break;
      end
    item.word       = cmpl_word(n);
    item.not_before = not_before;
    item.handle     = next_tag;
    next_tag++;
    forced_q.push_back(item);
    return item.handle;
  endfunction

  // completion word with any identifier and epoch, as a stale core would send it
  function automatic int force_stale(int id, longint not_before, int epoch = -1);
    forced_t item;
    item.word       = {7'((epoch < 0) ? epoch_now : epoch), 9'(id)};
    item.not_before = not_before;
    item.handle     = next_tag;
    next_tag++;
    forced_q.push_back(item);
    return item.handle;
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int  rst_edges      = 0;
  bit  reset_acted    = 1'b0;
  bit  core_in_reset  = 1'b1;
  int  since_release  = 0;
  int  init_cycles    = 0;
  int  resets_seen    = 0;
  longint first_desc_edge = -1;
  longint first_cmpl_edge = -1;

  // ==========================================================================
  // Edge process: monitor, scoreboard, drivers
  // ==========================================================================

  always @(posedge core_clk) begin : edge_process
    bit desc_fire;
    bit cmpl_fire;
    bit window;

    // reset window: pin low, synchronizer not yet through
    if (!core_rst_n)
      rst_edges++;
    else if (rst_edges > 0) begin
      rst_edges = 0;
      since_release = 0;
    end
    window = (rst_edges >= 1 && rst_edges <= 3);

    if (rst_edges == 1)
      core_clear();

    // A core reset after initialization advances the epoch, and one that
    // overlaps an APB reset clears it.
    if (rst_edges == 1 && !core_in_reset)
      epoch_next = (epoch_now + 1) % NUM_EPOCHS;
    if (rst_edges >= 1 && !apb_presetn)
      epoch_next = 0;
    if (rst_edges == 4) begin
      scoreboard_clear();
      first_desc_edge = -1;
      first_cmpl_edge = -1;
      core_in_reset = 1'b1;
      reset_acted   = 1'b1;
      resets_seen++;
    end

    desc_fire = 1'b0;
    cmpl_fire = 1'b0;
    if (reset_acted) begin
      if ($isunknown({desc_ready, cmpl_ready, disp_valid}))
        fail($sformatf("control output unknown: desc_ready %b cmpl_ready %b disp_valid %b",
                       desc_ready, cmpl_ready, disp_valid));
      desc_fire = desc_valid && (desc_ready === 1'b1);
      cmpl_fire = cmpl_valid && (cmpl_ready === 1'b1);

      if (rst_edges >= 4 && (desc_ready !== 1'b0 || cmpl_ready !== 1'b0 || disp_valid !== 1'b0))
        fail("ready or disp_valid high while the core domain is in reset");

      if (rst_edges == 0 && first_desc_edge < 0 && desc_ready === 1'b1)
        first_desc_edge = cycle;
      if (rst_edges == 0 && first_cmpl_edge < 0 && cmpl_ready === 1'b1)
        first_cmpl_edge = cycle;

      if (core_in_reset && rst_edges == 0) begin
        since_release++;
        if (disp_valid === 1'b1)
          fail("disp_valid high during core initialization");
        if (desc_ready === 1'b1 || cmpl_ready === 1'b1) begin
          core_in_reset  = 1'b0;
          init_cycles    = since_release;
          epoch_now      = epoch_next;
          epoch_reported = 1'b0;
          if (since_release < INIT_CYCLES)
            fail($sformatf("core initialization ended after %0d cycles, fewer than %0d",
                           since_release, INIT_CYCLES));
        end
      end
    end

    // transfers at this edge
    if (reset_acted && !window) begin
      if (desc_fire)
        on_accept(desc_cur);
      if (disp_valid === 1'b1)
        on_dispatch(disp_data);
      if (cmpl_fire) begin
        on_complete(cmpl_data);
        if (cmpl_forced)
          forced_at[cmpl_handle] = cycle;
      end
      if (disp_credit)
        credits = (credits < CREDIT_MAX) ? credits + 1 : CREDIT_MAX;
      if (credits > 0)
        avail_cycles++;
      progress_check();
      core_step();
    end

    // descriptor driver
    if (desc_fire)
      desc_busy = 1'b0;
    if (!desc_busy) begin
      if (desc_gap > 0) begin
        desc_gap--;
        desc_valid <= 1'b0;
      end else if (desc_q.size() > 0 && desc_q[0].not_before <= cycle + 1
                   && (desc_gap_pct == 0 || rand_below(STIM, 100) >= desc_gap_pct)) begin
        desc_cur   = desc_q.pop_front();
        desc_busy  = 1'b1;
        desc_valid <= 1'b1;
        desc_data  <= desc_cur.data;
        if (desc_q.size() > 0)
          desc_gap = desc_q[0].gap;
      end else begin
        desc_valid <= 1'b0;
      end
    end

    // completion driver
    if (cmpl_fire)
      cmpl_busy = 1'b0;
    if (window && !cmpl_forced)
      cmpl_busy = 1'b0;
    if (!cmpl_busy) begin
      if (forced_q.size() > 0 && forced_q[0].not_before <= cycle + 1) begin
        forced_t item;
        item        = forced_q.pop_front();
        cmpl_busy   = 1'b1;
        cmpl_forced = 1'b1;
        cmpl_handle = item.handle;
        cmpl_valid  <= 1'b1;
        cmpl_data   <= item.word;
      end else if (cmpl_q.size() > 0 && forced_q.size() == 0
                   && (cmpl_gap_pct == 0 || rand_below(CORE, 100) >= cmpl_gap_pct)) begin
        cmpl_busy   = 1'b1;
        cmpl_forced = 1'b0;
        cmpl_valid  <= 1'b1;
        cmpl_data   <= cmpl_q.pop_front();
      end else begin
        cmpl_forced = 1'b0;
        cmpl_valid  <= 1'b0;
      end
    end

    // credit driver
    if (extra_credits > 0) begin
      disp_credit <= 1'b1;
      extra_credits--;
    end else if (credit_return_en && pending_credits > 0
                 && (credit_gap_pct == 0 || rand_below(CORE, 100) >= credit_gap_pct)) begin
      disp_credit <= 1'b1;
      pending_credits--;
    end else begin
      disp_credit <= 1'b0;
    end

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    cycle++;
  end

  // Dispatch must go on while a task could run and credits remain.
  function automatic void progress_check();
    if (cycle - last_dispatch < STALL_BOUND || credits == 0)
      return;
    while (first_open < task_count && sb_dispatched[at(first_open)] >= 0)
      first_open++;
    for (int n = first_open; n < task_count; n++) begin
      bit ready;
      if (sb_dispatched[at(n)] >= 0)
        continue;
      ready = 1'b1;
      for (int i = 0; i < sb_preds[at(n)].size(); i++)
        if (!completed_before(sb_preds[at(n)][i], cycle + 1))
          ready = 1'b0;
      if (ready) begin
        fail($sformatf("no dispatch for %0d cycles while task %0d could run", STALL_BOUND, n));
        last_dispatch = cycle;
        return;
      end
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // A clocked process drives the bus, as the core side does, because a test
  // thread resumed at a clock edge writes its non-blocking updates in a
  // different order in each simulator.
  bit          apb_request  = 1'b0;
  bit          apb_release  = 1'b0;
  bit          apb_done     = 1'b0;
  bit          apb_write_rq = 1'b0;
  logic [11:0] apb_addr_rq  = '0;
  logic [31:0] apb_data_rq  = '0;
  logic [31:0] apb_rdata_rs = '0;
  logic        apb_error_rs = 1'b0;
  int          apb_waits_rs = 0;
  int          apb_phase    = 0;

  always @(posedge apb_pclk) begin : apb_master
    case (apb_phase)
      0: if (apb_request) begin
        if (apb_release) begin
          apb_presetn <= 1'b1;
          apb_release = 1'b0;
        end
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= apb_write_rq;
        apb_paddr   <= apb_addr_rq;
        apb_pwdata  <= apb_data_rq;
        apb_phase   = 1;
      end
      1: begin
        apb_penable <= 1'b1;
        apb_waits_rs = 0;
        apb_phase    = 2;
      end
      default: begin
        if ($isunknown(apb_pready)) begin
          fail($sformatf("apb_pready unknown in a transfer to %h", apb_addr_rq));
          apb_waits_rs = 1000;
        end
        if (apb_pready === 1'b1 || apb_waits_rs >= 400) begin
          if (apb_pready !== 1'b1)
            fail($sformatf("APB transfer to %h never completes", apb_addr_rq));
          apb_rdata_rs = apb_prdata;
          apb_error_rs = apb_pslverr;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite  <= 1'b0;
          apb_request = 1'b0;
          apb_done    = 1'b1;
          apb_phase   = 0;
        end else begin
          apb_waits_rs++;
        end
      end
    endcase
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    apb_write_rq = write;
    apb_addr_rq  = addr;
    apb_data_rq  = wdata;
    apb_done     = 1'b0;
    apb_request  = 1'b1;
    while (!apb_done)
      @(negedge apb_pclk);
    rdata = apb_rdata_rs;
    error = apb_error_rs;
    waits = apb_waits_rs;
    if (write && !error && addr == REG_CREDIT_INIT)
      apb_credit_init = int'(wdata[6:0]);
  endtask

  // transfer whose setup phase is the first cycle after apb_presetn rises
  task automatic apb_access_at_release(input logic [11:0] addr, output logic [31:0] rdata,
                                       output logic error);
    int waits;
    @(negedge apb_pclk);
    apb_release = 1'b1;
    apb_access(1'b0, addr, '0, rdata, error, waits);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    int   waits;
    apb_access(1'b0, addr, '0, data, error, waits);
    if (error !== 1'b0)
      fail($sformatf("read of %h ends with PSLVERR %b", addr, error));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] returned;
    logic        error;
    int          waits;
    apb_access(1'b1, addr, data, returned, error, waits);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ends with PSLVERR %b", data, addr, error));
    if (returned !== '0)
      fail($sformatf("write to %h returns %h on apb_prdata, not zero", addr, returned));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input bit no_wait,
                                  input string what);
    logic [31:0] data;
    logic        error;
    int          waits;
    apb_access(write, addr, 32'hFFFF_FFFF, data, error, waits);
    if (error !== 1'b1)
      fail($sformatf("%s: %s of %h ends without PSLVERR", what, write ? "write" : "read", addr));
    if (data !== '0)
      fail($sformatf("%s: %s of %h with PSLVERR returns %h on apb_prdata, not zero",
                     what, write ? "write" : "read", addr, data));
    if (no_wait && waits != 0)
      fail($sformatf("%s: access to %h took %0d wait states, expected none", what, addr, waits));
  endtask

  // ==========================================================================
  // Sequencing helpers (test thread works between edges)
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int task_of(int tag);
    return tag_task.exists(tag) ? tag_task[tag] : -1;
  endfunction

  task automatic wait_accepted(int tag, int limit, output int n);
    int waited;
    waited = 0;
    n = task_of(tag);
    while (n < 0) begin
      @(negedge core_clk);
      n = task_of(tag);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor %0d not accepted within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_dispatched(int tag, int limit, output int n);
    int waited;
    wait_accepted(tag, limit, n);
    if (n < 0)
      return;
    waited = 0;
    while (sb_dispatched[at(n)] < 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("task %0d not dispatched within %0d cycles", n, limit));
        return;
      end
    end
  endtask

  function automatic bit all_done();
    if (desc_q.size() > 0 || desc_busy || forced_q.size() > 0 || cmpl_q.size() > 0 || cmpl_busy)
      return 1'b0;
    if (run_task.size() > 0 || core_queue.size() > 0)
      return 1'b0;
    advance_done();
    return done_open >= task_count;
  endfunction

  // every accepted task dispatched once and completed
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (!all_done()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int n = done_open; n < task_count; n++)
          if (sb_dispatched[at(n)] < 0) begin
            fail($sformatf("liveness: task %0d (identifier %0d, case %0d) never dispatched",
                           n, n % NUM_IDS, sb_case[at(n)]));
            break;
          end
        if (desc_q.size() > 0 || desc_busy)
          fail($sformatf("liveness: %0d descriptors never accepted", desc_q.size() + desc_busy));
        return;
      end
    end
  endtask

  task automatic wait_init(int limit);
    int waited;
    waited = 0;
    while (core_in_reset || rst_edges != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("core initialization does not end");
        return;
      end
    end
  endtask

  // core reset pin, driven between edges as an unsynchronized pin would be
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(period_ns * 0.35);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_assert();
    repeat (low_cycles) @(posedge core_clk);
    core_reset_release();
  endtask

  // register state against the scoreboard, on a quiet link
  task automatic check_registers(string what);
    cycles(40);
    apb_expect(REG_DESC_COUNT, task_count, 32'hFFFF_FFFF, {what, " DESC_COUNT"});
    apb_expect(REG_DISP_COUNT, dispatched_total, 32'hFFFF_FFFF, {what, " DISP_COUNT"});
    apb_expect(REG_CMPL_COUNT, cmpl_total, 32'hFFFF_FFFF, {what, " CMPL_COUNT"});
    apb_expect(REG_DROP_COUNT, expected_drops, 32'hFFFF_FFFF, {what, " DROP_COUNT"});
    apb_expect(REG_STATUS, {6'd0, 10'd0, 14'd0, 1'b1, dropped_flag}, 32'h03FF_0003, {what, " STATUS"});
    apb_expect(REG_CREDITS, credits, 32'h0000_00FF, {what, " CREDITS"});
  endtask

  task automatic finish_run();
    note($sformatf("tasks %0d, dispatched %0d, completions %0d, dropped %0d, longest wait %0d cycles, highest generation %0d",
                   task_count, dispatched_total, cmpl_total, expected_drops, max_wait, highest_gen));
    if (epoch_mismatches > 0)
      note($sformatf("%0d dispatch words carried a wrong reset epoch", epoch_mismatches));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Case files from the reference model
  // ==========================================================================

  logic [63:0] case_words [CASE_WORDS];

  task automatic load_cases(string path);
    int pos;
    int count;
    int preds;
    logic [63:0] control;
    desc_item_t item;

    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      fail($sformatf("case file %s is missing or unreadable", path));
      return;
    end
    count = int'(case_words[1]);
    pos = 2;
    for (int t = 0; t < count; t++) begin
      if (pos + 5 >= CASE_WORDS) begin
        fail($sformatf("case file %s ends inside task %0d", path, t));
        return;
      end
      item.data       = {case_words[pos + 3], case_words[pos + 2], case_words[pos + 1], case_words[pos]};
      control         = case_words[pos + 4];
      preds           = int'(control[15:0]);
      item.latency    = int'(control[31:16]);
      item.gap        = int'(control[47:32]);
      item.file_case  = int'(control[63:48]);
      item.file_task  = t;
      item.not_before = 0;
      item.manual     = 1'b0;
      item.tag        = next_tag;
      next_tag++;
      pos += 5;
      file_preds[t].delete();
      for (int p = 0; p < preds; p++)
        file_preds[t].push_back(int'(case_words[pos + p]));
      pos += preds;
      desc_q.push_back(item);
    end
    if (case_words[pos] !== CASE_END)
      fail($sformatf("case file %s: end word missing after %0d tasks", path, count));
    note($sformatf("%s: %0d tasks", path, count));
  endtask

  // ==========================================================================
  // Stimulus generators
  // ==========================================================================

  // sustained workload of the first measurements, drawn exactly as the
  // reference model draws it
  function automatic logic [255:0] workload_desc(int number);
    int          distance;
    int          shared;
    logic [33:0] first_in;
    logic [63:0] payload;
    distance = 16 + rand_below(STIM, 33);
    shared   = rand_below(STIM, 1024);
    if (number >= distance)
      first_in = (34'd1 << 30) | 34'(number - distance);
    else
      first_in = (34'd2 << 30) | 34'(shared);
    payload = rand_word(STIM);
    return make_desc(payload,
                     first_in, MODE_IN,
                     (34'd2 << 30) | (34'd1 << 20) | 34'(shared), MODE_IN,
                     (34'd1 << 30) | 34'(number), MODE_OUT,
                     (34'd3 << 30) | 34'(number % 32), MODE_INOUT);
  endfunction

  // Linked workload lines
  localparam logic [33:0] PRODUCER_LINES  = 34'd4 << 30;
  localparam logic [33:0] UNWRITTEN_LINES = (34'd4 << 30) | (34'd1 << 20);
  localparam logic [33:0] RESULT_LINES    = 34'd5 << 30;
  localparam logic [33:0] JOIN_LINES      = (34'd5 << 30) | (34'd1 << 20);
  localparam logic [33:0] PRIVATE_LINES   = (34'd5 << 30) | (34'd2 << 20);
  localparam logic [33:0] HANDOFF_LINES   = 34'd6 << 30;
  localparam logic [33:0] INOUT_LINES     = 34'd7 << 30;

  // Linked workload, in groups of four or five tasks. The first task of a
  // group produces a line that the rest of the group reads. The second and
  // third tasks also update the two lines that the previous group's producer
  // read, and the later tasks read the line that the previous group's third
  // task updated. The last task updates a line that the second and third
  // read. A producer has no live predecessor, the last task has four and the
  // others two. A link to a producer spans at most seven descriptors, since
  // a short producer can complete before a task nine descriptors later is
  // accepted. No task waits for the last task, so no chain of links
  // grows across groups. The group size is drawn so that producers fall on
  // every task-table macro. A producer's inout line was last written 32
  // groups earlier.
  task automatic push_linked(int total);
    int          number;
    int          group;
    int          size;
    logic [33:0] a [4];
    logic [33:0] third_line;
    logic [33:0] third_next;

    number     = 0;
    group      = 0;
    third_line = UNWRITTEN_LINES | 34'(total);
    third_next = third_line;
    while (number < total) begin
      size = 4 + rand_below(STIM, 2);
      for (int role = 0; role < size && number < total; role++) begin
        a[0] = PRODUCER_LINES | 34'(group);
        a[2] = RESULT_LINES | 34'(number);
        if (role == 0) begin
          a[0] = HANDOFF_LINES | 34'(2 * group);
          a[1] = HANDOFF_LINES | 34'(2 * group + 1);
          a[2] = PRODUCER_LINES | 34'(group);
          a[3] = INOUT_LINES | 34'(group % 32);
        end else if (role < 3) begin
          a[1] = JOIN_LINES | 34'(group);
          a[3] = (group > 0) ? HANDOFF_LINES | 34'(2 * group + role - 3) : UNWRITTEN_LINES | 34'(number);
          if (role == 2)
            third_next = a[3];
        end else if (role < size - 1) begin
          a[1] = third_line;
          a[3] = PRIVATE_LINES | 34'(number);
        end else begin
          a[1] = third_line;
          a[3] = JOIN_LINES | 34'(group);
        end
        void'(push_desc(make_desc(rand_word(STIM), a[0], MODE_IN, a[1], MODE_IN,
                                  a[2], MODE_OUT, a[3], MODE_INOUT)));
        number++;
      end
      third_line = third_next;
      group++;
    end
  endtask

  logic [33:0] stream_lines [16];

  function automatic void stream_setup();
    int bank;
    int index;
    bank  = rand_below(AUX, NUM_BANKS);
    index = rand_below(AUX, 128);
    for (int i = 0; i < 12; i++)
      stream_lines[i] = fresh_line();
    for (int i = 12; i < 16; i++)
      stream_lines[i] = fresh_line(bank, index);
  endfunction

  // heavy-conflict descriptor on the stream's sixteen lines
  function automatic logic [255:0] stream_desc();
    logic [33:0] a [4];
    logic [1:0]  m [4];
    for (int k = 0; k < 4; k++) begin
      a[k] = stream_lines[rand_below(STIM, 16)];
      m[k] = 2'(rand_below(STIM, 4));
      if (m[k] == MODE_NONE && rand_below(STIM, 2) == 0)
        a[k] = junk_line();
    end
    return make_desc(rand_word(STIM), a[0], m[0], a[1], m[1], a[2], m[2], a[3], m[3]);
  endfunction

  function automatic logic [255:0] empty_desc();
    return make_desc(rand_word(STIM), junk_line(), MODE_NONE, junk_line(), MODE_NONE,
                     junk_line(), MODE_NONE, junk_line(), MODE_NONE);
  endfunction

  function automatic logic [255:0] one_desc(logic [33:0] a, logic [1:0] m);
    return make_desc(rand_word(STIM), a, m, junk_line(), MODE_NONE,
                     junk_line(), MODE_NONE, junk_line(), MODE_NONE);
  endfunction

  function automatic logic [255:0] two_desc(logic [33:0] a, logic [1:0] ma,
                                            logic [33:0] b, logic [1:0] mb);
    return make_desc(rand_word(STIM), a, ma, b, mb, junk_line(), MODE_NONE, junk_line(), MODE_NONE);
  endfunction

  function automatic logic [255:0] four_desc(logic [33:0] a, logic [33:0] b, logic [33:0] c,
                                             logic [33:0] d, logic [1:0] m);
    return make_desc(rand_word(STIM), a, m, b, m, c, m, d, m);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // dependence cases and random streams from the reference model
  task automatic run_file(string path, bit with_exactness);
    load_cases(path);
    drain(60000);
    if (with_exactness)
      exactness();
    check_registers("after the cases");
  endtask

  // tasks that do not conflict with a held task must not wait for it
  task automatic exactness();
    int          held_tag;
    int          held;
    int          tags [$];
    int          n;
    int          waited;
    logic [33:0] r;
    logic [33:0] w;
    logic [33:0] chained_w;
    logic [33:0] chained_r;

    r = fresh_line();
    w = fresh_line();
    chained_w = fresh_line(line_bank(w), line_index(w));
    chained_r = fresh_line(line_bank(r), line_index(r));
    held_tag = push_desc(two_desc(r, MODE_IN, w, MODE_OUT), 1'b1);
    wait_dispatched(held_tag, 2000, held);

    tags.push_back(push_desc(one_desc(r, MODE_IN)));
    tags.push_back(push_desc(one_desc(chained_w, MODE_OUT)));
    tags.push_back(push_desc(one_desc(chained_r, MODE_INOUT)));
    tags.push_back(push_desc(empty_desc()));
    tags.push_back(push_desc(make_desc(rand_word(STIM), r, MODE_IN, chained_w, MODE_IN,
                                       fresh_line(line_bank(w)), MODE_OUT, r, MODE_IN)));
    tags.push_back(push_desc(two_desc(chained_r, MODE_IN, fresh_line(line_bank(r)), MODE_INOUT)));

    foreach (tags[i]) begin
      wait_accepted(tags[i], 400, n);
      waited = 0;
      while (n >= 0 && sb_dispatched[at(n)] < 0 && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      if (n >= 0 && sb_dispatched[at(n)] < 0)
        fail($sformatf("exactness: task %0d waits for held task %0d, which it does not conflict with",
                       n, held));
    end

    // a writer of the held task's read line waits, and its readers after it
    tags.delete();
    tags.push_back(push_desc(one_desc(r, MODE_OUT)));
    tags.push_back(push_desc(one_desc(w, MODE_IN)));
    cycles(100);
    foreach (tags[i])
      if (task_of(tags[i]) >= 0 && sb_dispatched[at(task_of(tags[i]))] >= 0)
        fail($sformatf("exactness: task %0d ran while the task it conflicts with was held",
                       task_of(tags[i])));
    void'(force_complete(held, cycle + 2));
    drain(4000);
  endtask

  // random heavy-conflict stream with back-pressure on every link
  task automatic run_stream();
    stream_setup();
    core_limit     = 4;
    core_lat_min   = 1;
    core_lat_max   = 60;
    desc_gap_pct   = 20;
    cmpl_gap_pct   = 30;
    credit_gap_pct = 30;
    for (int i = 0; i < 700; i++)
      void'(push_desc((rand_below(STIM, 10) == 0) ? empty_desc() : stream_desc()));
    drain(80000);
    check_registers("after the stream");
  endtask

  // completion of a writer around the edge of a dependent reader's acceptance
  task automatic race_sweep();
    int          a_tag;
    int          b_tag;
    int          a;
    int          b;
    int          handle;
    longint      base;
    logic [33:0] x;

    for (int offset = -3; offset <= 6; offset++) begin
      x = fresh_line();
      a_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      wait_dispatched(a_tag, 2000, a);
      cycles(30);
      base = cycle + 4;
      b_tag = push_desc(one_desc(x, MODE_IN), 1'b0, (offset >= 0) ? base : base - offset);
      void'(push_desc(one_desc(x, MODE_OUT), 1'b0, base + 8));
      handle = force_complete(a, (offset >= 0) ? base + offset : base);
      wait_accepted(b_tag, 2000, b);
      drain(4000);
      if (b >= 0 && forced_at.exists(handle))
        note($sformatf("completion sweep offset %0d: reader accepted at %0d, writer completed at %0d (offset %0d)",
                       offset, sb_accepted[at(b)], forced_at[handle], forced_at[handle] - sb_accepted[at(b)]));
    end
  endtask

  // the same sweep with the writer's identifier reused right after its completion
  task automatic race_reuse();
    int          a_tag;
    int          b_tag;
    int          a;
    int          b;
    int          handle;
    longint      base;
    logic [33:0] x;

    for (int offset = 0; offset <= 3; offset++) begin
      x = fresh_line();
      a_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      wait_dispatched(a_tag, 2000, a);
      core_lat_min = 1;
      core_lat_max = 4;
      for (int i = 0; i < NUM_IDS - 2; i++)
        void'(push_desc(empty_desc()));
      drain_all_but_held(20000);
      base = cycle + 4;
      b_tag = push_desc(one_desc(x, MODE_IN), 1'b0, base);
      void'(push_desc(one_desc(x, MODE_OUT), 1'b0, base));
      handle = force_complete(a, base + offset);
      wait_accepted(b_tag, 2000, b);
      drain(6000);
      if (b >= 0 && forced_at.exists(handle))
        note($sformatf("completion sweep with reuse, offset %0d: reader %0d accepted at %0d, writer completed at %0d",
                       offset, b, sb_accepted[at(b)], forced_at[handle]));
    end
    core_lat_min = 8;
    core_lat_max = 40;
  endtask

  // wait until only held tasks remain
  task automatic drain_all_but_held(int limit);
    int waited;
    bit open;
    waited = 0;
    forever begin
      open = (desc_q.size() > 0 || desc_busy || cmpl_q.size() > 0 || cmpl_busy || core_queue.size() > 0);
      advance_done();
      for (int n = done_open; n < task_count && !open; n++)
        if (!sb_manual[at(n)] && (sb_dispatched[at(n)] < 0 || sb_completed[at(n)] < 0))
          open = 1'b1;
      if (!open)
        return;
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("tasks did not finish while one task was held");
        return;
      end
    end
  endtask

  // seven lookups in one bank, accepted just ahead of a task with a line there
  function automatic void queue_bank(int bank, longint not_before);
    void'(push_desc(make_desc(rand_word(STIM), fresh_line(bank), MODE_IN, fresh_line(bank), MODE_IN,
                              fresh_line(bank), MODE_IN, fresh_line(bank), MODE_OUT), 1'b0, not_before - 2));
    void'(push_desc(make_desc(rand_word(STIM), fresh_line(bank), MODE_IN, fresh_line(bank), MODE_IN,
                              fresh_line(bank), MODE_IN, junk_line(), MODE_NONE), 1'b0, not_before - 1));
  endfunction

  // Task N reads x, last written by P, and y, last written by Q, where y's
  // lookup waits behind a queued bank. One writer completes at swept edges
  // around N's acceptance, and N must still wait for the other one.
  task automatic race_early_release();
    int          p_tag;
    int          q_tag;
    int          n_tag;
    int          p;
    int          q;
    int          n;
    int          early;
    int          late;
    int          handle;
    int          pending;
    int          offset_low;
    int          offset_high;
    int          in_phase;
    int          value;
    longint      base;
    logic [33:0] x;
    logic [33:0] y;
    int          bank;

    // time to ready of N with both lines free
    x = fresh_line();
    bank = (line_bank(x) + 1 + rand_below(AUX, NUM_BANKS - 1)) % NUM_BANKS;
    base = cycle + 6;
    queue_bank(bank, base);
    n_tag = push_desc(two_desc(x, MODE_IN, fresh_line(bank), MODE_IN), 1'b0, base);
    wait_dispatched(n_tag, 2000, n);
    pending = (n >= 0) ? int'(sb_dispatched[at(n)] - sb_accepted[at(n)]) - DISPATCH_DELAY : 0;
    note($sformatf("early release: task behind seven lookups in its second bank is ready after %0d cycles",
                   pending));
    drain(4000);
    if (pending > 40)
      pending = 40;

    offset_low  = 1000;
    offset_high = -1000;
    in_phase    = 0;
    for (int order = 0; order < 2; order++)
      for (int offset = -4; offset <= pending + 2; offset++) begin
        x = fresh_line();
        bank = (line_bank(x) + 1 + rand_below(AUX, NUM_BANKS - 1)) % NUM_BANKS;
        y = fresh_line(bank);
        p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
        q_tag = push_desc(one_desc(y, MODE_OUT), 1'b1);
        wait_dispatched(p_tag, 2000, p);
        wait_dispatched(q_tag, 2000, q);
        cycles(30);
        base = cycle + 4;
        queue_bank(bank, (offset >= 0) ? base : base - offset);
        n_tag = push_desc(two_desc(x, MODE_IN, y, MODE_IN), 1'b0, (offset >= 0) ? base : base - offset);
        early = (order == 0) ? p : q;
        late  = (order == 0) ? q : p;
        handle = force_complete(early, (offset >= 0) ? base + offset : base);
        wait_accepted(n_tag, 2000, n);
        cycles(pending + 60);
        if (n >= 0 && sb_dispatched[at(n)] >= 0)
          fail($sformatf("early release: task %0d dispatched while writer %0d is held (%0s completed first, offset %0d)",
                         n, late, (order == 0) ? "first operand's writer" : "second operand's writer", offset));
        if (n >= 0 && forced_at.exists(handle)) begin
          value = int'(forced_at[handle] - sb_accepted[at(n)]);
          offset_low  = (value < offset_low) ? value : offset_low;
          offset_high = (value > offset_high) ? value : offset_high;
          if (value >= 0 && value <= pending)
            in_phase++;
        end
        void'(force_complete(late, cycle + 2));
        wait_dispatched(n_tag, 400, n);
        drain(4000);
      end
    note($sformatf("early release: completions from %0d to %0d edges after acceptance, %0d of them within the lookup phase",
                   offset_low, offset_high, in_phase));
    if (offset_low > -4 || offset_high < pending)
      fail($sformatf("early release: completions only from %0d to %0d edges, not -4 to %0d", offset_low, offset_high, pending));
  endtask

  // one task reading several lines written by one task
  task automatic race_double_link();
    int          w_tag;
    int          w;
    logic [33:0] x [4];

    for (int lines = 2; lines <= 4; lines++) begin
      for (int k = 0; k < 4; k++)
        x[k] = fresh_line();
      w_tag = push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_OUT), 1'b1);
      wait_dispatched(w_tag, 2000, w);
      void'(push_desc(make_desc(rand_word(STIM), x[0], MODE_IN, x[1], MODE_IN,
                                x[2], (lines > 2) ? MODE_IN : MODE_NONE,
                                x[3], (lines > 3) ? MODE_IN : MODE_NONE)));
      void'(push_desc(two_desc(x[1], MODE_INOUT, x[0], MODE_IN)));
      void'(push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_IN)));
      cycles(60);
      void'(force_complete(w, cycle + 2));
      drain(4000);
    end
  endtask

  // Completions of a writer P whose list holds one node, swept so that the
  // walk start is granted in the cycles around the grant of a second
  // successor's append. That append rewrites the node's next pointer, and
  // a walk that reads the node before the rewrite loses the second
  // successor. Each successor must be released within the bound that
  // queued appends allow.
  task automatic race_walk_after_append();
    int          p_tag;
    int          s_tag;
    int          p;
    int          s;
    int          handle;
    int          value;
    int          tags [$];
    bit          seen [int];
    longint      base;
    logic [33:0] x;

    for (int offset = 2; offset <= 10; offset++) begin
      x = fresh_line();
      p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      wait_dispatched(p_tag, 2000, p);
      tags.delete();
      tags.push_back(push_desc(one_desc(x, MODE_IN)));
      cycles(40);
      base = cycle + 4;
      s_tag = push_desc(one_desc(x, MODE_IN), 1'b0, base);
      tags.push_back(s_tag);
      handle = force_complete(p, base + offset);
      dispatched_by(tags, WALK_WAIT_BOUND + 40, "successor of a list during an append");
      wait_accepted(s_tag, 10, s);
      if (s >= 0 && forced_at.exists(handle)) begin
        seen[int'(forced_at[handle] - sb_accepted[at(s)])] = 1'b1;
        value = int'(sb_dispatched[at(s)] - forced_at[handle]);
        if (value > WALK_WAIT_BOUND)
          fail($sformatf("walk after append: successor dispatched %0d cycles after the completion, bound %0d",
                         value, WALK_WAIT_BOUND));
      end
      drain(4000);
    end
    for (int offset = 4; offset <= 8; offset++)
      if (!seen.exists(offset))
        fail($sformatf("walk after append: no completion %0d edges after the successor's acceptance", offset));
  endtask

  // A writer P on identifier macro m is accepted while a walk decrements
  // only tasks of macro m, so its init waits behind the decrements. A
  // reader of P's line is accepted next, and its append to P must wait for
  // P's init rather than find the word of P's identifier's last task.
  task automatic race_held_init();
    int          h_tag;
    int          h;
    int          p_tag;
    int          p;
    int          r_tag;
    int          r;
    int          handle;
    int          count;
    int          macro;
    logic [33:0] line_h;
    logic [33:0] x;

    for (int delay = 0; delay < 6; delay++) begin
      line_h = fresh_line();
      h_tag = push_desc(one_desc(line_h, MODE_OUT), 1'b1);
      wait_dispatched(h_tag, 2000, h);
      wait_intake(100);
      cycles(20);

      // readers of H on every fourth identifier, the rest empty
      macro = (task_count + 2) % 4;
      count = 0;
      while (count < 16) begin
        if (task_count_queued() % 4 == macro) begin
          void'(push_desc(one_desc(line_h, MODE_IN)));
          count++;
        end else begin
          void'(push_desc(empty_desc()));
        end
      end
      wait_intake(400);
      cycles(40);

      // P on macro m, accepted while H's walk decrements its successors
      while (task_count_queued() % 4 != macro)
        void'(push_desc(empty_desc()));
      handle = force_complete(h, cycle + 2);
      x = fresh_line();
      p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1, cycle + 4 + delay);
      r_tag = push_desc(one_desc(x, MODE_IN));
      wait_accepted(p_tag, 400, p);
      wait_accepted(r_tag, 400, r);
      cycles(100);
      if (r >= 0 && sb_dispatched[at(r)] >= 0)
        fail($sformatf("held init: reader %0d dispatched while its writer is held (delay %0d)", r, delay));
      if (p >= 0 && forced_at.exists(handle))
        note($sformatf("held init: writer accepted %0d edges after the completion of the walked task",
                       sb_accepted[at(p)] - forced_at[handle]));
      complete_all('{p_tag}, 1);
      drain(4000);
    end
  endtask

  // Reader A is held, and writer B of its line follows. A completes at
  // edges around the arrival of B's record for A at the link engine, so
  // that A's walk start and B's append meet in the stage in both orders.
  // B must wait for A's completion and be dispatched once.
  task automatic mutB_append_behind_walk();
    int          a_tag;
    int          b_tag;
    int          a;
    int          b;
    int          handle;
    bit          seen [int];
    longint      base;
    logic [33:0] x;

    for (int offset = 0; offset <= 10; offset++) begin
      x = fresh_line();
      a_tag = push_desc(one_desc(x, MODE_IN), 1'b1);
      wait_dispatched(a_tag, 2000, a);
      cycles(30);
      base = cycle + 4;
      b_tag = push_desc(one_desc(x, MODE_OUT), 1'b0, base);
      handle = force_complete(a, base + offset);
      wait_dispatched(b_tag, 400, b);
      if (b >= 0 && forced_at.exists(handle))
        seen[int'(forced_at[handle] - sb_accepted[at(b)])] = 1'b1;
      drain(4000);
    end
    for (int offset = 3; offset <= 7; offset++)
      if (!seen.exists(offset))
        fail($sformatf("append behind a walk: no completion %0d edges after the writer's acceptance", offset));
  endtask

  // Writer A and reader B of its line are accepted on consecutive edges or
  // a few edges apart, so that A's token and B's append to A pass the
  // stage back to back. B must not run before A completes.
  task automatic mutB_token_then_append();
    int          a_tag;
    int          b_tag;
    int          a;
    int          b;
    longint      base;
    logic [33:0] x;

    for (int gap = 0; gap <= 4; gap++) begin
      x = fresh_line();
      base = cycle + 4;
      a_tag = push_desc(one_desc(x, MODE_OUT), 1'b1, base);
      b_tag = push_desc(one_desc(x, MODE_IN), 1'b0, base + gap);
      wait_dispatched(a_tag, 400, a);
      wait_accepted(b_tag, 400, b);
      if (a >= 0 && b >= 0 && sb_accepted[at(b)] - sb_accepted[at(a)] > gap + 1)
        fail($sformatf("token and append: reader accepted %0d edges after its writer, expected %0d",
                       sb_accepted[at(b)] - sb_accepted[at(a)], (gap == 0) ? 1 : gap));
      cycles(60);
      if (b >= 0 && sb_dispatched[at(b)] >= 0)
        fail($sformatf("token and append: reader %0d dispatched while writer %0d is held", b, a));
      if (a >= 0)
        void'(force_complete(a, cycle + 2));
      drain(4000);
    end
  endtask

  // Readers D and L of a line are held, D in the entry and L in a node, on
  // different append lanes. Writer W of the line arrives while readers of
  // held writer H keep D's lane busy, so W's last record, the one for L,
  // resolves before the one for D. W must wait for both readers.
  task automatic mutB_last_record_first();
    int          h_tag;
    int          d_tag;
    int          l_tag;
    int          w_tag;
    int          h;
    int          d;
    int          l;
    int          w;
    logic [33:0] line_h [NUM_BANKS];
    logic [33:0] x;

    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < bank_count; b++)
        line_h[b] = fresh_line(b);
      x = fresh_line(0);
      h_tag = mutB_on_lane(lane, half_desc(line_h, 1, MODE_OUT), 1'b1);
      d_tag = mutB_on_lane(lane, one_desc(x, MODE_IN), 1'b1);
      l_tag = mutB_on_lane(1 - lane, one_desc(x, MODE_IN), 1'b1);
      wait_dispatched(h_tag, 2000, h);
      wait_dispatched(d_tag, 2000, d);
      wait_dispatched(l_tag, 2000, l);
      cycles(20);

      for (int i = 0; i < 12; i++) begin
        if (i == 3)
          w_tag = push_desc(one_desc(x, MODE_OUT));
        void'(push_desc(half_desc(line_h, 1, MODE_IN)));
      end
      wait_intake(2000);
      cycles(60);
      wait_accepted(w_tag, 10, w);
      if (w >= 0 && sb_dispatched[at(w)] >= 0)
        fail($sformatf("last record first: writer %0d dispatched while both readers are held (lane %0d)", w, lane));
      complete_all('{d_tag}, 1);
      cycles(60);
      if (w >= 0 && sb_dispatched[at(w)] >= 0)
        fail($sformatf("last record first: writer %0d dispatched while reader %0d is held (lane %0d)", w, l, lane));
      complete_all('{l_tag}, 1);
      wait_dispatched(w_tag, 400, w);
      complete_all('{h_tag}, 1);
      drain(4000);
    end
  endtask

  // A chain of 256 writers of four lines behind held writer A takes all
  // 1,024 pool nodes. S reads the line of held writer P, and its append
  // goes without a node and is sent back while P is live. Once P completes,
  // S has no predecessor left and must be dispatched while A is still held.
  task automatic mutB_sent_back_record(int wait_edges);
    int          a_tag;
    int          p_tag;
    int          s_tag;
    int          a;
    int          p;
    int          s;
    int          handle;
    int          value;
    logic [33:0] line_a [4];
    logic [33:0] line_p;

    for (int k = 0; k < 4; k++)
      line_a[k] = fresh_line(2 * k);
    line_p = fresh_line(1);
    a_tag = push_desc(four_desc(line_a[0], line_a[1], line_a[2], line_a[3], MODE_OUT), 1'b1);
    p_tag = push_desc(one_desc(line_p, MODE_OUT), 1'b1);
    wait_dispatched(a_tag, 2000, a);
    wait_dispatched(p_tag, 2000, p);
    for (int i = 0; i < 256; i++)
      void'(push_desc(four_desc(line_a[0], line_a[1], line_a[2], line_a[3], MODE_OUT)));
    wait_intake(20000);
    cycles(100);

    s_tag = push_desc(one_desc(line_p, MODE_IN));
    wait_accepted(s_tag, 2000, s);
    cycles(wait_edges);
    if (s >= 0 && sb_dispatched[at(s)] >= 0)
      fail($sformatf("sent-back record: task %0d dispatched while its writer %0d is held", s, p));
    handle = force_complete(p, cycle + 2);
    wait_dispatched(s_tag, 400, s);
    if (s >= 0 && forced_at.exists(handle) && sb_dispatched[at(s)] >= 0) begin
      value = int'(sb_dispatched[at(s)] - forced_at[handle]);
      note($sformatf("sent-back record: task %0d dispatched %0d cycles after its writer's completion, with the pool empty",
                     s, value));
    end
    void'(force_complete(a, cycle + 2));
    drain(40000);
  endtask

  task automatic run_races();
    race_sweep();
    race_early_release();
    race_double_link();
    race_walk_after_append();
    race_held_init();
    race_reuse();
    mutB_append_behind_walk();
    mutB_token_then_append();
    mutB_last_record_first();
    mutB_sent_back_record(20);
    mutB_sent_back_record(60);
    check_registers("after the races");
  endtask

  // Exact edges of the intake path on a block whose tables hold only live
  // references, so the sweeper has no change to write and gives way to
  // every lookup. Each bank has a held writer with a long reader list, and
  // single lookups to other home entries arrive at every point of the
  // sweeper's visits, its visit of that list included.
  task automatic latency_exact(inout int worst_ready);
    localparam int ROUNDS  = 32;
    localparam int READERS = 24;
    logic [33:0] line_w [NUM_BANKS];
    int          held [$];
    int          tag;
    int          n;
    int          value;
    int          index;
    int          late;

    core_limit = 1024;
    for (int b = 0; b < bank_count; b++) begin
      line_w[b] = fresh_line(b, -1, 1'b1);
      held.push_back(push_desc(one_desc(line_w[b], MODE_OUT), 1'b1));
    end
    for (int i = 0; i < READERS; i++)
      for (int half = 0; half < 2; half++)
        void'(push_desc(half_desc(line_w, half, MODE_IN)));
    wait_intake(4000);
    cycles(200);

    late = 0;
    for (int round = 0; round < ROUNDS; round++)
      for (int b = 0; b < bank_count; b++) begin
        cycles(rand_below(AUX, 7));
        index = (line_index(line_w[b]) + 1 + round) % 128;
        tag = push_desc(one_desc(fresh_line(b, index, 1'b1), 2'(1 + (round + b) % 3)), 1'b1, cycle + 3);
        held.push_back(tag);
        wait_dispatched(tag, 2000, n);
        if (n >= 0) begin
          value = int'(sb_dispatched[at(n)] - sb_accepted[at(n)]) - DISPATCH_DELAY;
          if (value > worst_ready)
            worst_ready = value;
          if (value != READY_EDGES) begin
            late++;
            fail($sformatf("task %0d with one operand in idle bank %0d took %0d cycles to ready, expected %0d",
                           n, b, value, READY_EDGES));
          end
        end
      end
    note($sformatf("exact intake path: %0d of %0d single lookups off %0d cycles",
                   late, ROUNDS * NUM_BANKS, READY_EDGES));

    foreach (held[i]) begin
      wait_accepted(held[i], 10, n);
      if (n >= 0)
        void'(force_complete(n, cycle + 2));
    end
    drain(20000);
    core_limit = 16;
    cycles(1500);
  endtask

  // Completion to dispatch of a single successor, exact, while a task of
  // another list appends its link at every offset around the walk's start.
  // Walks never wait for intake, so the other append costs no edge.
  task automatic release_exact(inout int worst_cmpl);
    int          p_tag;
    int          h_tag;
    int          s_tag;
    int          u_tag;
    int          p;
    int          h;
    int          s;
    int          u;
    int          handle;
    int          value;
    int          offset_seen;
    bit          seen [int];
    longint      base;
    logic [33:0] x;
    logic [33:0] y;

    for (int offset = -4; offset <= 12; offset++) begin
      x = fresh_line();
      y = fresh_line();
      p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      h_tag = push_desc(one_desc(y, MODE_OUT), 1'b1);
      wait_dispatched(p_tag, 2000, p);
      wait_dispatched(h_tag, 2000, h);
      s_tag = push_desc(one_desc(x, MODE_IN));
      cycles(40);
      base = cycle + 4;
      u_tag = push_desc(two_desc(y, MODE_IN, fresh_line(), MODE_OUT), 1'b0,
                        (offset >= 0) ? base : base - offset);
      handle = force_complete(p, (offset >= 0) ? base + offset : base);
      wait_dispatched(s_tag, 2000, s);
      wait_accepted(u_tag, 10, u);
      if (s >= 0 && u >= 0 && forced_at.exists(handle)) begin
        offset_seen = int'(forced_at[handle] - sb_accepted[at(u)]);
        seen[offset_seen] = 1'b1;
        value = int'(sb_dispatched[at(s)] - forced_at[handle]);
        if (value > worst_cmpl)
          worst_cmpl = value;
        if (value != RELEASE_EDGES)
          fail($sformatf("successor dispatched %0d cycles after the completion, with an append to another task %0d edges earlier, expected %0d",
                         value, offset_seen, RELEASE_EDGES));
      end else begin
        fail("exact release: successor, other task or completion not seen");
      end
      void'(force_complete(h, cycle + 2));
      drain(4000);
    end
    for (int offset = -4; offset <= 12; offset++)
      if (!seen.exists(offset))
        fail($sformatf("exact release: no completion %0d edges after the other task's acceptance", offset));
  endtask

  // Readers of one held writer are released one per cycle and are all read
  // from the payload macro of one identifier parity. Two tasks without
  // operands, accepted back to back with the first of that parity, then
  // find their payload writes held in the write buffer until their own
  // dispatch reads, the first task's in the older slot and the second's in
  // the younger one. The offset of their acceptance from the completion
  // goes from ahead of the last reader's release to past it.
  task automatic cov_payload_bypass();
    localparam int READERS    = 6;
    localparam int EMPTY_READY = 5;
    localparam int NOMINAL    = READERS + 1;
    logic [33:0] line_x;
    logic [33:0] line_y;
    int          p_tag;
    int          h_tag;
    int          first_tag;
    int          second_tag;
    int          reader_tags [$];
    int          p;
    int          h;
    int          first;
    int          second;
    int          reader;
    int          handle;
    int          offset_seen;
    longint      base;
    longint      accepted;
    bit          seen [int];

    for (int offset = READERS - 1; offset <= READERS + 3; offset++) begin
      line_x = fresh_line();
      line_y = fresh_line();
      h_tag = push_desc(one_desc(line_y, MODE_OUT), 1'b1);
      p_tag = push_desc(one_desc(line_x, MODE_OUT), 1'b1);

      // readers of x, with a task held behind y after each
      reader_tags.delete();
      for (int k = 0; k < READERS; k++) begin
        reader_tags.push_back(push_desc(one_desc(line_x, MODE_IN)));
        void'(push_desc(one_desc(line_y, MODE_IN)));
      end
      wait_dispatched(h_tag, 2000, h);
      wait_dispatched(p_tag, 2000, p);
      wait_intake(2000);
      cycles(40);

      base = cycle + 4;
      handle = force_complete(p, base);
      first_tag  = push_desc(empty_desc(), 1'b0, base + offset - 1);
      second_tag = push_desc(empty_desc(), 1'b0, base + offset);
      wait_dispatched(second_tag, 2000, second);
      wait_dispatched(first_tag, 10, first);
      if (first < 0 || second < 0 || !forced_at.exists(handle)) begin
        fail("payload bypass: tasks or completion not seen");
        continue;
      end
      accepted = sb_accepted[at(second)];
      offset_seen = int'(accepted - forced_at[handle]);
      seen[offset_seen] = 1'b1;
      if (sb_accepted[at(first)] != accepted - 1)
        fail($sformatf("payload bypass: tasks %0d and %0d accepted at %0d and %0d, not back to back",
                       first, second, sb_accepted[at(first)], accepted));

      // Each task enters a queue that is empty by then, so both keep the
      // fixed delay.
      if (offset_seen >= NOMINAL
          && (sb_dispatched[at(first)] != accepted - 1 + EMPTY_READY + DISPATCH_DELAY
              || sb_dispatched[at(second)] != accepted + EMPTY_READY + DISPATCH_DELAY))
        fail($sformatf("payload bypass: tasks without operands ready %0d and %0d edges after acceptance, %0d edges after the completion, expected %0d",
                       sb_dispatched[at(first)] - sb_accepted[at(first)] - DISPATCH_DELAY,
                       sb_dispatched[at(second)] - accepted - DISPATCH_DELAY, offset_seen, EMPTY_READY));

      // The readers' words take every edge before the first task's, so the
      // macro of its parity is read at every edge from its payload write on.
      if (offset_seen == NOMINAL)
        for (int k = 0; k < READERS; k++) begin
          wait_dispatched(reader_tags[k], 10, reader);
          if (reader < 0)
            continue;
          if (reader % 2 != first % 2)
            fail($sformatf("payload bypass: reader %0d and task %0d differ in identifier parity", reader, first));
          if (sb_dispatched[at(reader)] != accepted + 1 + k)
            fail($sformatf("payload bypass: reader %0d dispatched %0d edges after the second task's acceptance, expected %0d",
                           reader, sb_dispatched[at(reader)] - accepted, 1 + k));
        end

      void'(force_complete(h, cycle + 2));
      drain(4000);
    end
    if (!seen.exists(NOMINAL))
      fail($sformatf("payload bypass: no round with the second task accepted %0d edges after the completion", NOMINAL));
    note($sformatf("payload bypass: %0d rounds, offsets %0d to %0d", seen.size(), READERS - 1, READERS + 3));
  endtask

  // ports to ports latency, one task at a time on an idle block
  task automatic run_latency();
    int          tag;
    int          n;
    int          held;
    int          handle;
    int          worst_ready;
    int          worst_cmpl;
    int          value;
    longint      first;
    logic [33:0] a [4];
    logic [33:0] x;

    worst_ready = 0;
    latency_exact(worst_ready);
    for (int pass = 0; pass < 3; pass++)
      for (int count = 0; count <= 4; count++) begin
        for (int k = 0; k < 4; k++)
          a[k] = fresh_line((k * NUM_BANKS / 4 + pass) % NUM_BANKS, 16 * pass + 4 * count + k);
        tag = push_desc(make_desc(rand_word(STIM),
                                  a[0], (count > 0) ? ((pass == 1) ? MODE_OUT : MODE_IN) : MODE_NONE,
                                  a[1], (count > 1) ? ((pass == 2) ? MODE_INOUT : MODE_IN) : MODE_NONE,
                                  a[2], (count > 2) ? MODE_OUT : MODE_NONE,
                                  a[3], (count > 3) ? MODE_IN : MODE_NONE), 1'b0, cycle + 3);
        wait_dispatched(tag, 2000, n);
        if (n >= 0) begin
          value = int'(sb_dispatched[at(n)] - sb_accepted[at(n)]) - DISPATCH_DELAY;
          note($sformatf("descriptor with %0d operands: accepted %0d, dispatched %0d, to ready %0d",
                         count, sb_accepted[at(n)], sb_dispatched[at(n)], value));
          if (value > worst_ready)
            worst_ready = value;
          if (value > READY_BOUND)
            fail($sformatf("task %0d with %0d operands took %0d cycles to ready, bound %0d",
                           n, count, value, READY_BOUND));
        end
        drain(2000);
      end

    // The sweeper runs in every idle bank, so single lookups arrive at
    // random points of its visits. Each bank gets its own home indices.
    for (int round = 0; round < 6; round++)
      for (int bank = 0; bank < bank_count; bank++) begin
        cycles(rand_below(AUX, 40));
        tag = push_desc(one_desc(fresh_line(bank, 64 + round, 1'b1), 2'(1 + rand_below(AUX, 3))),
                        1'b0, cycle + 3);
        wait_dispatched(tag, 2000, n);
        if (n >= 0) begin
          value = int'(sb_dispatched[at(n)] - sb_accepted[at(n)]) - DISPATCH_DELAY;
          if (value > worst_ready)
            worst_ready = value;
          if (value > READY_BOUND)
            fail($sformatf("task %0d with one operand in bank %0d took %0d cycles to ready, bound %0d",
                           n, bank, value, READY_BOUND));
        end
        drain(2000);
      end

    worst_cmpl = 0;
    for (int successors = 1; successors <= 3; successors++) begin
      x = fresh_line();
      tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      wait_dispatched(tag, 2000, held);
      for (int s = 0; s < successors; s++)
        void'(push_desc(make_desc(rand_word(STIM), fresh_line(), MODE_IN, x, MODE_IN,
                                  fresh_line(), MODE_OUT, junk_line(), MODE_NONE)));
      cycles(80);
      handle = force_complete(held, cycle + 3);
      cycles(60);
      first = NEVER;
      for (int s = 1; s <= successors && held + s < task_count; s++)
        if (sb_dispatched[at(held + s)] >= 0 && sb_dispatched[at(held + s)] < first)
          first = sb_dispatched[at(held + s)];
      if (forced_at.exists(handle) && first != NEVER) begin
        value = int'(first - forced_at[handle]);
        note($sformatf("%0d successors: completion at %0d, first successor dispatched %0d, %0d cycles",
                       successors, forced_at[handle], first, value));
        if (value > worst_cmpl)
          worst_cmpl = value;
        if (value > DISPATCH_BOUND)
          fail($sformatf("first successor dispatched %0d cycles after the completion, bound %0d",
                         value, DISPATCH_BOUND));
      end else begin
        fail("latency run: no released successor seen");
      end
      drain(2000);
    end
    release_exact(worst_cmpl);
    cov_payload_bypass();
    $display("FIGURE desc_to_ready_cycles %0d", worst_ready);
    $display("FIGURE cmpl_to_disp_cycles %0d", worst_cmpl);
    check_registers("after the latency run");
  endtask

  // task lengths in cycles, of the workload's cores and of the earlier model
  localparam int TASK_MIN      = 8;
  localparam int TASK_MAX      = 24;
  localparam int LONG_TASK_MIN = 8;
  localparam int LONG_TASK_MAX = 40;

  // warm-up and window of each stream, in descriptors
  localparam int LINKED_WARMUP   = 200;
  localparam int LINKED_WINDOW   = 1000;
  localparam int UNLINKED_WARMUP = 600;
  localparam int UNLINKED_WINDOW = 2000;
  localparam int WORKLOAD_TAIL   = 200;

  // core model run, in completions, and its bound of 1.5 times the goal rate
  localparam int  IDEAL_WARMUP = 1000;
  localparam int  IDEAL_WINDOW = 2000;
  localparam real IDEAL_BOUND  = 1.33;

  int task_min = TASK_MIN;
  int task_max = TASK_MAX;

  function automatic string stream_name(bit linked);
    return linked ? "linked" : "unlinked";
  endfunction

  task automatic push_stream(bit linked, int total);
    if (linked)
      push_linked(total);
    else
      for (int i = 0; i < total; i++)
        void'(push_desc(workload_desc(i)));
  endtask

  // Cycles per descriptor from the acceptance of task warmup to that of task
  // warmup + window of a stream started on an idle block.
  task automatic workload_phase(bit linked, int lat_min, int lat_max, int warmup, int window,
                                output real rate, output real live);
    int     base;
    int     stalled;
    int     cycles_in;
    int     live_total;
    int     pred_total;
    longint start;
    longint in_flight;
    string  name;

    core_reset(4);
    wait_init(2000);
    base      = task_count;
    start     = cycle;
    stalled   = 0;
    cycles_in = 0;
    in_flight = 0;
    rate      = -1.0;
    live      = -1.0;
    rng_seed(STIM, seed);
    rng_seed(CORE, seed + 1000);
    core_lat_min = lat_min;
    core_lat_max = lat_max;
    push_stream(linked, warmup + window + WORKLOAD_TAIL);

    while (task_count <= base + warmup + window) begin
      @(negedge core_clk);
      if (task_count > base + warmup) begin
        cycles_in++;
        in_flight += task_count - completed_total;
        if (!desc_ready)
          stalled++;
      end
      if (cycle - start > 60000) begin
        fail("workload: intake did not reach the end of the window");
        break;
      end
    end

    name = $sformatf("%s stream, tasks of %0d to %0d cycles", stream_name(linked), lat_min, lat_max);
    if (task_count > base + warmup + window) begin
      rate = real'(sb_accepted[at(base + warmup + window)] - sb_accepted[at(base + warmup)])
             / real'(window);
      live_total = 0;
      pred_total = 0;
      for (int n = base + warmup + 1; n <= base + warmup + window; n++) begin
        live_total += sb_live[at(n)];
        pred_total += sb_preds[at(n)].size();
      end
      live = real'(live_total) / real'(window);
      note($sformatf("%s: %0.3f cycles per descriptor, desc_ready low in %0d of %0d cycles, %0.1f tasks in flight, %0.3f direct and %0.3f live predecessors per task",
                     name, rate, stalled, cycles_in, real'(in_flight) / real'(cycles_in),
                     real'(pred_total) / real'(window), live));
    end
    drain(60000);
    check_registers({"after the ", name});
  endtask

  // Both streams on the workload's cores give the figures, and both on the
  // earlier cores give notes. +workload=linked or +workload=unlinked runs
  // one stream alone, as the access probe needs.
  task automatic run_workload();
    string only;
    real   rate;
    real   live;

    only = "";
    void'($value$plusargs("workload=%s", only));
    if (only != "" && only != "linked" && only != "unlinked") begin
      fail($sformatf("unknown stream %s", only));
      return;
    end

    if (only != "unlinked") begin
      workload_phase(1'b1, task_min, task_max, LINKED_WARMUP, LINKED_WINDOW, rate, live);
      if (rate >= 0.0)
        $display("FIGURE cycles_per_desc %0.3f", rate);
    end
    if (only != "linked") begin
      workload_phase(1'b0, task_min, task_max, UNLINKED_WARMUP, UNLINKED_WINDOW, rate, live);
      if (rate >= 0.0)
        $display("FIGURE cycles_per_desc_unlinked %0.3f", rate);
    end
    if (only != "")
      return;

    workload_phase(1'b1, LONG_TASK_MIN, LONG_TASK_MAX, LINKED_WARMUP, LINKED_WINDOW, rate, live);
    workload_phase(1'b0, LONG_TASK_MIN, LONG_TASK_MAX, UNLINKED_WARMUP, UNLINKED_WINDOW, rate, live);
  endtask

  // Zero-delay scheduler on the cores' side of the links, set up between
  // edges for the next edge. It accepts a descriptor whenever the task that
  // last held its identifier has completed, dispatches the oldest task whose
  // predecessors have all completed while a credit is left, and takes every
  // completion.
  int ideal_open = 0;

  always @(negedge core_clk) begin : ideal_scheduler
    int pick;
    int next;

    if (ideal_run) begin
      next = task_count;
      ideal_desc_ready = (next < NUM_IDS) || completed_before(next - NUM_IDS, cycle);
      ideal_cmpl_ready = 1'b1;

      while (ideal_open < task_count && sb_dispatched[at(ideal_open)] >= 0)
        ideal_open++;
      pick = -1;
      if (credits > 0)
        for (int n = ideal_open; n < task_count && pick < 0; n++) begin
          bit ready;
          if (sb_dispatched[at(n)] >= 0)
            continue;
          ready = 1'b1;
          for (int i = 0; i < sb_preds[at(n)].size(); i++)
            if (!completed_before(sb_preds[at(n)][i], cycle))
              ready = 1'b0;
          if (ready)
            pick = n;
        end

      ideal_disp_valid = (pick >= 0);
      if (pick >= 0)
        ideal_disp_data = {6'd0, 7'(epoch_now), 10'((pick / NUM_IDS) % NUM_GENS), 9'(pick % NUM_IDS),
                           sb_payload[at(pick)]};
    end
  end

  // Cycles per task of the cores under the zero-delay scheduler, from
  // completion IDEAL_WARMUP to completion IDEAL_WARMUP + IDEAL_WINDOW.
  // Intake runs up to 512 tasks ahead of the completions and is still
  // filling that span during the warm-up, so acceptances would overstate the
  // rate.
  task automatic ideal_phase(bit linked, int lat_min, int lat_max, output real rate);
    int     base;
    longint start;
    longint first;
    longint last;

    ideal_run = 1'b0;
    core_reset(4);
    wait_init(2000);
    ideal_open = 0;
    ideal_run  = 1'b1;
    base  = completed_total;
    start = cycle;
    first = -1;
    last  = -1;
    rate  = -1.0;
    rng_seed(STIM, seed);
    rng_seed(CORE, seed + 1000);
    core_lat_min = lat_min;
    core_lat_max = lat_max;
    push_stream(linked, IDEAL_WARMUP + IDEAL_WINDOW + WORKLOAD_TAIL);

    while (last < 0) begin
      @(negedge core_clk);
      if (first < 0 && completed_total - base >= IDEAL_WARMUP)
        first = cycle;
      if (completed_total - base >= IDEAL_WARMUP + IDEAL_WINDOW)
        last = cycle;
      if (cycle - start > 60000) begin
        fail("core model run: the window did not end");
        break;
      end
    end
    if (last >= 0)
      rate = real'(last - first) / real'(IDEAL_WINDOW);
    drain(60000);
    note($sformatf("%s stream, tasks of %0d to %0d cycles, zero-delay scheduler: %0.3f cycles per task",
                   stream_name(linked), lat_min, lat_max, rate));
  endtask

  // The workload's cores must sustain IDEAL_BOUND cycles per task or less
  // on both streams. The design sits idle behind its gated inputs.
  task automatic run_cores();
    real rate;

    for (int linked = 1; linked >= 0; linked--) begin
      ideal_phase(linked, task_min, task_max, rate);
      if (rate < 0.0 || rate > IDEAL_BOUND)
        fail($sformatf("cores of %0d to %0d cycles sustain %0.3f cycles per task, above %0.2f",
                       task_min, task_max, rate, IDEAL_BOUND));
    end
    ideal_phase(1'b1, LONG_TASK_MIN, LONG_TASK_MAX, rate);
    ideal_phase(1'b0, LONG_TASK_MIN, LONG_TASK_MAX, rate);
    ideal_run = 1'b0;
  endtask

  // read-only stream over more distinct lines than the overflow words hold
  // ==========================================================================
  // Bank timing and sweeper cases
  // ==========================================================================

  // cycles from acceptance to ready of a task, or -1 if it was not dispatched
  task automatic mutA_ready_cycles(int tag, output int value);
    int n;
    value = -1;
    wait_dispatched(tag, 2000, n);
    if (n >= 0 && sb_dispatched[at(n)] >= 0)
      value = int'(sb_dispatched[at(n)] - sb_accepted[at(n)]) - DISPATCH_DELAY;
  endtask

  // Two operands in one idle bank, each a new entry in a free home word of
  // two bank cycles. The second lookup starts when the first one ends, so
  // the task is ready two edges after a task with one operand.
  task automatic mutA_bank_pair();
    localparam int ROUNDS = 4;
    logic [33:0] first;
    logic [33:0] second;
    int          tag;
    int          value;

    for (int round = 0; round < ROUNDS; round++)
      for (int b = 0; b < bank_count; b++) begin
        cycles(rand_below(AUX, 11));
        first  = fresh_line(b, 2 * round, 1'b1);
        second = fresh_line(b, 2 * round + 1, 1'b1);
        tag = push_desc(two_desc(first, (round % 2 == 0) ? MODE_OUT : MODE_IN,
                                 second, (round < 2) ? MODE_IN : MODE_INOUT), 1'b0, cycle + 3);
        mutA_ready_cycles(tag, value);
        if (value != READY_EDGES + 2)
          fail($sformatf("two lookups in idle bank %0d: ready after %0d cycles, expected %0d",
                         b, value, READY_EDGES + 2));
      end
    drain(4000);
  endtask

  // A home word with no live entry heads a chain to a held writer. A new
  // line on that index reads the chained entry and is then written into the
  // home word, three bank cycles in all, so a second lookup in the same
  // task is ready one edge later than behind a free home word.
  task automatic mutA_home_reuse();
    localparam int INDEX = 40;
    logic [33:0] home_line [NUM_BANKS];
    logic [33:0] chained [NUM_BANKS];
    int          home_tag [$];
    int          held [$];
    int          tag;
    int          value;
    int          n;

    core_limit = 1024;
    for (int b = 0; b < bank_count; b++) begin
      home_line[b] = fresh_line(b, INDEX, 1'b1);
      chained[b]   = fresh_line(b, INDEX, 1'b1);
      home_tag.push_back(push_desc(one_desc(home_line[b], MODE_OUT), 1'b1));
      held.push_back(push_desc(one_desc(chained[b], MODE_OUT), 1'b1));
    end
    dispatched_by(held, 2000, "home reuse, chained writer");
    complete_all(home_tag, 2);
    cycles(600);

    for (int b = 0; b < bank_count; b++) begin
      tag = push_desc(two_desc(fresh_line(b, INDEX, 1'b1), (b % 2 == 0) ? MODE_OUT : MODE_IN,
                               fresh_line(b, INDEX + 1, 1'b1), MODE_OUT), 1'b0, cycle + 3);
      mutA_ready_cycles(tag, value);
      if (value != READY_EDGES + 3)
        fail($sformatf("new line on a free home word ahead of a chain in bank %0d: second lookup ready after %0d cycles, expected %0d",
                       b, value, READY_EDGES + 3));
      cycles(rand_below(AUX, 11));
    end
    foreach (held[i]) begin
      wait_accepted(held[i], 10, n);
      if (n >= 0)
        void'(force_complete(n, cycle + 2));
    end
    drain(4000);
    core_limit = 16;
  endtask

  // A bank kept busy by single two-cycle writer lookups runs its sweeper
  // only when forced. Each forced visit pays 15 units of credit per cycle and
  // each lookup cycle earns one, and the credit stays within -256 and 15, so
  // the sweeper takes at most (lookup cycles + 271) / 15 cycles. The window
  // allows 16 more for the intake buffer and bank queue at its two ends.
  task automatic mutA_busy_share();
    localparam int LINES  = 128;
    localparam int WARMUP = 160;
    localparam int WINDOW = 384;
    logic [33:0] lines [LINES];
    int          first_tag;
    int          last_tag;
    int          first;
    int          last;
    int          tag;
    int          limit;
    longint      span;

    for (int b = 0; b < bank_count; b++) begin
      for (int i = 0; i < LINES; i++)
        lines[i] = fresh_line(b, i, 1'b1);
      for (int k = 0; k < WARMUP + WINDOW; k++) begin
        tag = push_desc(one_desc(lines[k % LINES], MODE_OUT));
        if (k == WARMUP)
          first_tag = tag;
        if (k == WARMUP + WINDOW - 1)
          last_tag = tag;
      end
      wait_intake(8 * (WARMUP + WINDOW));
      wait_accepted(first_tag, 10, first);
      wait_accepted(last_tag, 10, last);
      limit = 2 * (WINDOW - 1) + (2 * (WINDOW - 1) + 271) / 15 + 16;
      if (first >= 0 && last >= 0) begin
        span = sb_accepted[at(last)] - sb_accepted[at(first)];
        note($sformatf("busy bank %0d: %0d writer lookups in %0d cycles, limit %0d",
                       b, WINDOW - 1, span, limit));
        if (span > limit)
          fail($sformatf("busy bank %0d: %0d two-cycle lookups took %0d cycles, more than %0d with the sweeper's share",
                         b, WINDOW - 1, span, limit));
      end
      drain(4000);
    end
  endtask

  // A line of one bank gets a live inline reader and a list of readers that
  // all complete, which leaves their nodes to the sweeper. After a full
  // pass of the idle bank, at most 1,024 cycles, a second line behind a live
  // inline reader takes a live reader node per lookup, more than the bank
  // had free, and must go through at four bank cycles per lookup.
  task automatic mutA_node_reclaim();
    localparam int READERS = 100;
    localparam int PASS    = 1024;
    logic [33:0] dead_line;
    logic [33:0] live_line;
    int          held [$];
    int          readers [$];
    int          batch [$];
    int          n;
    longint      start;

    for (int b = 0; b < bank_count; b++) begin
      dead_line = fresh_line(b, -1, 1'b1);
      live_line = fresh_line(b, (line_index(dead_line) + 64) % 128, 1'b1);
      held.delete();
      readers.delete();
      batch.delete();
      held.push_back(push_desc(one_desc(dead_line, MODE_IN), 1'b1));
      held.push_back(push_desc(one_desc(live_line, MODE_IN), 1'b1));
      for (int i = 0; i < READERS; i++)
        readers.push_back(push_desc(one_desc(dead_line, MODE_IN), 1'b1));
      dispatched_by(readers, 4000, "node reclaim, first list");
      complete_all(readers, 1);
      cycles(PASS + 100);

      start = cycle;
      for (int i = 0; i < READERS; i++)
        batch.push_back(push_desc(one_desc(live_line, MODE_IN), 1'b1));
      wait_intake(4 * READERS + 200);
      note($sformatf("node reclaim in bank %0d: %0d readers taking nodes accepted in %0d cycles",
                     b, READERS, cycle - start));
      complete_all(batch, 1);
      complete_all(held, 1);
      drain(20000);
    end
  endtask

  // A home line in every bank has a live inline reader and a list of a
  // completed reader ahead of a live one. The sweeper frees the completed
  // reader's node and must write the new list head back to the entry, since
  // the freed word is then taken by a node of another line. The writer of
  // the home line waits for its own live readers, and only for them.
  task automatic mutA_head_removal();
    localparam int OTHERS = 6;
    logic [33:0] home_line [NUM_BANKS];
    logic [33:0] other_line [NUM_BANKS];
    int          inline_readers [$];
    int          live_nodes [$];
    int          others [$];
    int          writers [$];
    int          n;

    cycles(1200);
    for (int b = 0; b < bank_count; b++) begin
      home_line[b]  = fresh_line(b, -1, 1'b1);
      other_line[b] = fresh_line(b, (line_index(home_line[b]) + 64) % 128, 1'b1);
      inline_readers.push_back(push_desc(one_desc(home_line[b], MODE_IN), 1'b1));
      live_nodes.push_back(push_desc(one_desc(home_line[b], MODE_IN), 1'b1));
      void'(push_desc(one_desc(home_line[b], MODE_IN)));
    end
    dispatched_by(live_nodes, 2000, "head removal, live reader");
    cycles(1200);

    for (int b = 0; b < bank_count; b++)
      for (int i = 0; i <= OTHERS; i++)
        others.push_back(push_desc(one_desc(other_line[b], MODE_IN), 1'b1));
    for (int b = 0; b < bank_count; b++)
      writers.push_back(push_desc(one_desc(home_line[b], MODE_OUT)));
    wait_intake(2000);
    cycles(100);

    complete_all(inline_readers, 2);
    cycles(100);
    foreach (writers[i]) begin
      n = task_of(writers[i]);
      if (n < 0 || sb_dispatched[at(n)] >= 0)
        fail($sformatf("head removal: writer %0d of the home line in bank %0d did not wait for its live reader",
                       n, i));
    end
    complete_all(live_nodes, 2);
    foreach (writers[i]) begin
      wait_dispatched(writers[i], 400, n);
      if (n < 0 || sb_dispatched[at(n)] < 0)
        fail($sformatf("head removal: writer of the home line in bank %0d waits for a reader of another line", i));
    end
    complete_all(others, 1);
    drain(20000);
  endtask

  // In every bank a home line holds a live inline reader and a live reader
  // node, and a line chained behind it holds a live inline reader and a
  // list of a completed reader ahead of a live one. The sweeper removes the
  // completed reader from the chained line's list only. Once the home
  // line's readers complete, its writer must not wait for the chained
  // line's live reader.
  task automatic mutA_chained_lists();
    logic [33:0] home_line [NUM_BANKS];
    logic [33:0] chained [NUM_BANKS];
    int          home_readers [$];
    int          chained_held [$];
    int          writers [$];
    int          n;

    for (int b = 0; b < bank_count; b++) begin
      home_line[b] = fresh_line(b, -1, 1'b1);
      chained[b]   = fresh_line(b, line_index(home_line[b]), 1'b1);
    end
    for (int b = 0; b < bank_count; b++) begin
      home_readers.push_back(push_desc(one_desc(home_line[b], MODE_IN), 1'b1));
      home_readers.push_back(push_desc(one_desc(home_line[b], MODE_IN), 1'b1));
      chained_held.push_back(push_desc(one_desc(chained[b], MODE_IN), 1'b1));
      chained_held.push_back(push_desc(one_desc(chained[b], MODE_IN), 1'b1));
      void'(push_desc(one_desc(chained[b], MODE_IN)));
    end
    dispatched_by(chained_held, 2000, "chained lists, live reader");
    cycles(1500);

    complete_all(home_readers, 2);
    cycles(20);
    for (int b = 0; b < bank_count; b++)
      writers.push_back(push_desc(one_desc(home_line[b], MODE_OUT)));
    foreach (writers[i]) begin
      wait_dispatched(writers[i], 400, n);
      if (n < 0 || sb_dispatched[at(n)] < 0)
        fail($sformatf("chained lists: writer of the home line in bank %0d waits for a reader of the chained line",
                       i));
    end
    for (int b = 0; b < bank_count; b++)
      writers.push_back(push_desc(one_desc(chained[b], MODE_OUT)));
    cycles(200);
    complete_all(chained_held, 2);
    drain(20000);
  endtask

  // Every bank gets a two-cycle writer lookup every sixth cycle, so the
  // sweeper has four idle cycles between lookups. Two home entries of each
  // bank head a chain of two live writers, whose visit takes five cycles and
  // ends without a write in the cycle in which the next lookup starts. That
  // visit counts as done, so every visit completes within one gap and pays
  // more credit than the lookup earned. No visit is forced, and every task
  // is ready exactly READY_EDGES cycles after its acceptance.
  //
  // The run starts with this case, so the held writers keep identifiers
  // that the stream does not reach again.
  //
  // Each task completes 45 edges after its acceptance. The walk start then
  // falls 10 edges after a token of its task-table macro, which takes a
  // token every 12 edges 6 edges after the acceptance and an init 2 edges
  // after it, so the walker never delays a token.
  task automatic mutA_gap_stream();
    localparam int LINES  = 24;
    localparam int CHAINS = 2;
    localparam int COUNT  = 400;
    localparam int SPACE  = 3;
    localparam int RUN    = 45;
    logic [33:0] lines [NUM_BANKS][LINES];
    logic [33:0] half_lines [NUM_BANKS];
    int          held [$];
    int          tags [$];
    int          number;
    int          value;
    int          late;
    int          worst;
    longint      start;

    core_lat_min = 4;
    core_lat_max = 20;
    for (int b = 0; b < bank_count; b++) begin
      for (int i = 0; i < LINES; i++)
        lines[b][i] = fresh_line(b, i, 1'b1);
      for (int k = 0; k < CHAINS; k++) begin
        held.push_back(push_desc(one_desc(fresh_line(b, 100 + k, 1'b1), MODE_OUT), 1'b1));
        held.push_back(push_desc(one_desc(fresh_line(b, 100 + k, 1'b1), MODE_OUT), 1'b1));
      end
    end
    dispatched_by(held, 2000, "gap stream, chained writer");
    cycles(600);

    start  = cycle + 10;
    number = 0;
    late   = 0;
    worst  = 0;
    while (number < COUNT || tags.size() > 0) begin
      while (desc_q.size() < 8 && number < COUNT) begin
        for (int b = 0; b < bank_count; b++)
          half_lines[b] = lines[b][(number / 2) % LINES];
        tags.push_back(push_desc(half_desc(half_lines, number % 2, MODE_OUT), 1'b1,
                                 start + SPACE * number));
        number++;
      end
      @(negedge core_clk);
      while (tags.size() > 0 && task_of(tags[0]) >= 0 && sb_dispatched[at(task_of(tags[0]))] >= 0) begin
        value = int'(sb_dispatched[at(task_of(tags[0]))] - sb_accepted[at(task_of(tags[0]))]) - DISPATCH_DELAY;
        worst = (value > worst) ? value : worst;
        if (value != READY_EDGES) begin
          late++;
          fail($sformatf("gap stream: task %0d ready after %0d cycles, expected %0d",
                         task_of(tags[0]), value, READY_EDGES));
        end
        void'(force_complete(task_of(tags[0]), sb_accepted[at(task_of(tags[0]))] + RUN));
        void'(tags.pop_front());
      end
      if (cycle - start > SPACE * COUNT + 4000) begin
        fail($sformatf("gap stream: %0d tasks not dispatched", tags.size()));
        break;
      end
    end
    note($sformatf("gap stream: %0d tasks, one lookup per bank every %0d cycles, %0d late, worst %0d",
                   COUNT, 2 * SPACE, late, worst));
    foreach (held[i])
      void'(force_complete(task_of(held[i]), cycle + 2));
    drain(20000);
    core_lat_min = 8;
    core_lat_max = 40;
  endtask

  task automatic run_readonly();
    int          count;
    logic [33:0] recent [$];
    logic [33:0] a [4];

    mutA_bank_pair();
    mutA_home_reuse();
    mutA_busy_share();

    count = 128 * NUM_BANKS / 2 + 1;
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < 4; k++) begin
        a[k] = fresh_line();
        recent.push_back(a[k]);
      end
      void'(push_desc(four_desc(a[0], a[1], a[2], a[3], MODE_IN)));
    end
    for (int i = 0; i < 24; i++)
      void'(push_desc(two_desc(recent[rand_below(AUX, recent.size())], MODE_OUT,
                               recent[recent.size() - 1 - rand_below(AUX, 64)], MODE_INOUT)));
    for (int i = 0; i < 24; i++)
      void'(push_desc(one_desc(recent[recent.size() - 1 - rand_below(AUX, 64)], MODE_IN)));
    note($sformatf("read-only stream: %0d readers of %0d distinct lines", count, 4 * count));
    drain(80000);
    check_registers("after the read-only stream");

    // bank 0 busy, then also short of overflow words
    core_lat_min = 4;
    core_lat_max = 20;
    busy_setup();
    for (int phase = 0; phase < 2; phase++)
      busy_stream((phase == 0) ? 8000 : 4000, (phase == 0) ? 0 : 8, 1'b0);
    check_registers("after the busy bank");
  endtask

  // ==========================================================================
  // Busy bank
  // ==========================================================================

  localparam int HOT_LINES   = 100;
  localparam int SIDE_LINES  = 64;
  localparam int COLD_LINES  = 1024;
  localparam int PROBES      = 8;
  localparam int PROBE_HOLD  = 800;

  logic [33:0] hot_lines   [HOT_LINES];
  logic [33:0] side_lines  [SIDE_LINES];
  logic [33:0] cold_lines  [COLD_LINES];
  logic [33:0] probe_lines [PROBES];

  // Hot and probe lines of bank 0 each have a home index of their own.
  // Cold lines of bank 0 are only read, and chain behind them.
  function automatic void busy_setup();
    for (int i = 0; i < HOT_LINES; i++)
      hot_lines[i] = fresh_line(0, i, 1'b1);
    for (int i = 0; i < PROBES; i++)
      probe_lines[i] = fresh_line(0, HOT_LINES + i, 1'b1);
    for (int i = 0; i < SIDE_LINES; i++)
      side_lines[i] = fresh_line(1 + i % (NUM_BANKS - 1), -1, 1'b1);
    for (int i = 0; i < COLD_LINES; i++)
      cold_lines[i] = fresh_line(0, -1, 1'b1);
  endfunction

  // A writer in bank 0, a line of another bank, and one more operand. Each
  // other bank sees a seventh of the lookups of bank 0, so that bank 0 sets
  // the pace and never idles.
  function automatic logic [255:0] busy_desc(logic [33:0] last, logic [1:0] last_mode);
    logic [31:0] draw;
    draw = rand_next(STIM);
    return make_desc(rand_word(STIM),
                     hot_lines[draw[15:0] % HOT_LINES], MODE_OUT,
                     side_lines[draw[23:16] % SIDE_LINES], draw[24] ? MODE_IN : MODE_OUT,
                     junk_line(), MODE_NONE,
                     last, last_mode);
  endfunction

  // Bank 0 gets a lookup from every descriptor and is never idle, so its
  // sweeper lives on its guaranteed share. One descriptor in cold_share
  // also reads a cold line, whose reader nodes only the sweeper frees.
  //
  // With probes, every other descriptor writes a second line of bank 0, so
  // that a gap in intake cannot leave the bank idle. Each probe line is
  // written once near the start, and the task that has the writer's
  // identifier and generation one full wrap later is held while a reader
  // of the probe line passes it. A writer reference that the sweeper
  // missed would hold that reader.
  task automatic busy_stream(int total, int cold_share, bit probes);
    int     first;
    int     number;
    int     task_number;
    int     written [PROBES];
    int     held_tag [PROBES];
    int     reader_tag [PROBES];
    bit     released [PROBES];
    int     cleared;
    int     passed;
    int     held;
    int     reader;
    bit     cold;
    longint first_cycle;
    longint since;

    first = task_count;
    first_cycle = cycle;
    for (int j = 0; j < PROBES; j++) begin
      written[j]    = first + 600 + 53 * j;
      held_tag[j]   = -1;
      reader_tag[j] = -1;
      released[j]   = 1'b0;
    end
    cleared = 0;
    passed  = 0;

    number = 0;
    while (number < total || (probes && cleared < PROBES)) begin
      while (desc_q.size() < 16 && number < total) begin
        task_number = first + number;
        cold = cold_share > 0 && rand_below(STIM, cold_share) == 0;
        if (!probes) begin
          void'(push_desc(busy_desc(cold ? cold_lines[rand_below(STIM, COLD_LINES)] : junk_line(),
                                    cold ? MODE_IN : MODE_NONE)));
        end else begin
          int j;
          j = -1;
          for (int k = 0; k < PROBES; k++)
            if (task_number == written[k] || task_number == written[k] + NUM_IDS * NUM_GENS
                || task_number == written[k] + NUM_IDS * NUM_GENS + 1)
              j = k;
          if (j < 0)
            void'(push_desc(busy_desc(hot_lines[rand_below(STIM, HOT_LINES)],
                                      (number % 2 == 1) ? MODE_OUT : MODE_NONE)));
          else if (task_number == written[j])
            void'(push_desc(busy_desc(probe_lines[j], MODE_OUT)));
          else if (task_number == written[j] + NUM_IDS * NUM_GENS)
            held_tag[j] = push_desc(empty_desc(), 1'b1);
          else
            reader_tag[j] = push_desc(one_desc(probe_lines[j], MODE_IN));
        end
        number++;
      end
      @(negedge core_clk);

      // probe readers must not wait for the held tasks
      for (int j = 0; j < PROBES && probes; j++) begin
        if (released[j] || reader_tag[j] < 0)
          continue;
        held   = task_of(held_tag[j]);
        reader = task_of(reader_tag[j]);
        if (held < 0 || reader < 0 || sb_dispatched[at(held)] < 0)
          continue;
        since = cycle - ((sb_dispatched[at(held)] > sb_accepted[at(reader)])
                         ? sb_dispatched[at(held)] : sb_accepted[at(reader)]);
        if (sb_dispatched[at(reader)] < 0 && since < PROBE_HOLD)
          continue;
        if (sb_dispatched[at(reader)] >= 0)
          passed++;
        else
          fail($sformatf("busy bank: reader %0d of probe line %0d waits for task %0d (identifier %0d generation %0d), which has the identifier and generation of the line's old writer %0d",
                         reader, j, held, held % NUM_IDS, (held / NUM_IDS) % NUM_GENS, written[j]));
        void'(force_complete(held, cycle + 2));
        released[j] = 1'b1;
        cleared++;
      end

      if (cycle - first_cycle > 64 * longint'(total) + 100000) begin
        fail($sformatf("busy bank: %0d of %0d descriptors accepted", task_count - first, total));
        break;
      end
    end
    drain(40000);
    note($sformatf("busy bank: %0d descriptors in %0d cycles, %0.3f cycles per descriptor",
                   task_count - first, cycle - first_cycle, real'(cycle - first_cycle) / real'(task_count - first)));
    if (probes)
      note($sformatf("busy bank: %0d of %0d probe readers passed the tasks that reuse their old writers' identifiers and generations",
                     passed, PROBES));
  endtask

  task automatic run_wrap();
    watchdog_limit = 8000000;
    core_lat_min = 4;
    core_lat_max = 20;
    busy_setup();
    busy_stream(NUM_IDS * NUM_GENS + 4 * NUM_IDS, 0, 1'b1);
    note($sformatf("generation wrap: %0d allocations, highest generation %0d, generation of task %0d is %0d again",
                   task_count, highest_gen, task_count - 1, ((task_count - 1) / NUM_IDS) % NUM_GENS));
    check_registers("after the generation wrap");
  endtask

  // a stall of intake: desc_valid high with desc_ready low for a while
  task automatic expect_stall(string what, int start, int accepted_limit);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 300) begin
      int earlier;
      earlier = task_count;
      @(negedge core_clk);
      quiet = (task_count == earlier && desc_valid) ? quiet + 1 : 0;
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: intake never stalled", what));
        return;
      end
    end
    note($sformatf("%s: intake stalled after %0d tasks", what, task_count - start));
    if (task_count - start > accepted_limit)
      fail($sformatf("%s: %0d tasks accepted, at most %0d fit", what, task_count - start, accepted_limit));
  endtask

  task automatic run_exhaust();
    int          tag;
    int          held;
    int          start;
    logic [31:0] data;
    logic [33:0] x [4];

    // identifiers: every task stays on the cores
    core_limit = 1024;
    core_hold  = 1'b1;
    for (int i = 0; i < NUM_IDS + 20; i++)
      void'(push_desc(empty_desc()));
    // intake may hold three accepted descriptors without identifiers
    expect_stall("identifiers", 0, NUM_IDS + 3);
    if (task_count < NUM_IDS)
      fail($sformatf("identifiers: intake stalled at %0d tasks, before all %0d identifiers were used",
                     task_count, NUM_IDS));
    apb_read(REG_STATUS, data);
    if (data[25:16] != 10'(NUM_IDS) || data[1] != 1'b0)
      fail($sformatf("identifiers: STATUS %h, expected %0d tasks in flight and not idle", data, NUM_IDS));
    core_hold = 1'b0;
    core_lat_min = 1;
    core_lat_max = 8;
    drain(20000);
    core_limit = 16;

    // pool nodes: a chain of writers of four lines behind one held task
    for (int k = 0; k < 4; k++)
      x[k] = fresh_line(k * 2 % NUM_BANKS);
    tag = push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_OUT), 1'b1);
    wait_dispatched(tag, 2000, held);
    start = task_count;
    for (int i = 0; i < 300; i++)
      void'(push_desc(four_desc(x[0], x[1], x[2], x[3], (i % 3 == 0) ? MODE_INOUT : MODE_OUT)));
    expect_stall("pool nodes", start, 1024 / 4 + 16);
    void'(force_complete(held, cycle + 2));
    drain(40000);

    // overflow words: readers of four lines held on the cores
    core_lat_min = 8;
    core_lat_max = 40;
    for (int k = 0; k < 4; k++)
      x[k] = fresh_line(k * 2 % NUM_BANKS);
    core_limit = 1024;
    core_hold  = 1'b1;
    start = task_count;
    for (int i = 0; i < 300; i++)
      void'(push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_IN)));
    void'(push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_OUT)));
    for (int i = 0; i < 20; i++)
      void'(push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_IN)));
    expect_stall("overflow words", start, 256 + 16);
    core_hold = 1'b0;
    drain(40000);
    core_limit = 16;

    // many successors of one held writer
    for (int k = 0; k < 4; k++)
      x[k] = fresh_line(k * 2 % NUM_BANKS);
    tag = push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_OUT), 1'b1);
    wait_dispatched(tag, 2000, held);
    start = task_count;
    for (int i = 0; i < 300; i++)
      void'(push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_IN)));
    void'(push_desc(four_desc(x[0], x[1], x[2], x[3], MODE_OUT)));
    expect_stall("successors", start, 256 + 16);
    void'(force_complete(held, cycle + 2));
    drain(40000);
    check_registers("after exhaustion");

    // credits: none at reset, then returned one by one
    apb_write(REG_CREDIT_INIT, 32'h0000_0000);
    cycles(100);
    core_reset(4);
    wait_init(2000);
    apb_expect(REG_CREDITS, 0, 32'h0000_00FF, "credit starvation CREDITS");
    credit_return_en = 1'b0;
    for (int i = 0; i < 10; i++)
      void'(push_desc(empty_desc()));
    cycles(300);
    if (dispatched_total != 0)
      fail($sformatf("credit starvation: %0d tasks dispatched without credits", dispatched_total));
    extra_credits = 3;
    cycles(300);
    if (dispatched_total != 3)
      fail($sformatf("credit starvation: %0d tasks dispatched for 3 credits", dispatched_total));
    credit_return_en = 1'b1;
    extra_credits = 7;
    drain(4000);
    cycles(20);

    // credit ceiling
    extra_credits = CREDIT_MAX + 20;
    cycles(CREDIT_MAX + 60);
    apb_expect(REG_CREDITS, CREDIT_MAX, 32'h0000_00FF, "credit ceiling CREDITS");
    credit_return_en = 1'b0;
    for (int i = 0; i < CREDIT_MAX + 5; i++)
      void'(push_desc(empty_desc()));
    cycles(600);
    if (dispatched_total != 10 + CREDIT_MAX)
      fail($sformatf("credit ceiling: %0d tasks dispatched, expected %0d",
                     dispatched_total - 10, CREDIT_MAX));
    credit_return_en = 1'b1;
    drain(8000);
    check_registers("after credit starvation");

    apb_write(REG_CREDIT_INIT, 32'd16);
    cycles(100);
    core_reset(3);
    wait_init(2000);
    apb_expect(REG_CREDITS, 16, 32'h0000_00FF, "credits after restore");
  endtask

  // identifiers up to the start of the next generation, on fast cores
  task automatic advance_generation();
    int target;
    core_lat_min = 1;
    core_lat_max = 4;
    target = (task_count / NUM_IDS + 1) * NUM_IDS;
    for (int n = task_count; n < target; n++)
      void'(push_desc(empty_desc()));
    drain(20000);
    core_lat_min = 8;
    core_lat_max = 40;
  endtask

  // one line in each bank of a half, all with one mode
  function automatic logic [255:0] half_desc(logic [33:0] lines [NUM_BANKS], int half, logic [1:0] mode);
    return four_desc(lines[4 * half], lines[4 * half + 1], lines[4 * half + 2], lines[4 * half + 3], mode);
  endfunction

  task automatic wait_intake(int limit);
    int waited;
    waited = 0;
    while (desc_q.size() > 0 || desc_busy) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d descriptors not accepted within %0d cycles", desc_q.size() + desc_busy, limit));
        return;
      end
    end
  endtask

  // task number that the next descriptor pushed will get
  function automatic int task_count_queued();
    return task_count + int'(desc_busy) + desc_q.size();
  endfunction

  task automatic dispatched_by(int tags [$], int limit, string what);
    int n;
    foreach (tags[i]) begin
      wait_dispatched(tags[i], limit, n);
      if (n < 0 || sb_dispatched[at(n)] < 0)
        fail($sformatf("%s: task %0d not dispatched", what, n));
    end
  endtask

  // completions in the given order, a gap of cycles apart
  task automatic complete_all(int tags [$], int gap);
    int n;
    foreach (tags[i]) begin
      wait_dispatched(tags[i], 2000, n);
      if (n >= 0)
        void'(force_complete(n, cycle + 2));
      cycles(gap);
    end
  endtask

  // Reader lists of live and completed readers in every bank, on a home
  // entry and on an entry chained behind it, left to the sweeper before
  // writers take them. Every task names one line, so a link lost in one
  // bank is not covered by another. A reader behind a held writer checks
  // the stored generation.
  task automatic sweep_pass();
    logic [33:0] x [NUM_BANKS];
    logic [33:0] y [NUM_BANKS];
    logic [33:0] v [NUM_BANKS];
    int          live_x [$];
    int          live_y [$];
    int          held_v [$];
    int          writer_x [$];
    int          writer_y [$];

    for (int b = 0; b < bank_count; b++) begin
      x[b] = fresh_line(b, -1, 1'b1);
      y[b] = fresh_line(b, line_index(x[b]), 1'b1);
      v[b] = fresh_line(b, -1, 1'b1);
    end

    // held writers, and readers behind them
    for (int b = 0; b < bank_count; b++)
      held_v.push_back(push_desc(one_desc(v[b], MODE_OUT), 1'b1));
    for (int b = 0; b < bank_count; b++)
      void'(push_desc(one_desc(v[b], MODE_IN)));

    // readers of x, held and completing in turn, the oldest held
    for (int i = 0; i < 13; i++)
      for (int b = 0; b < bank_count; b++)
        if (i % 2 == 0)
          live_x.push_back(push_desc(one_desc(x[b], MODE_IN), 1'b1));
        else
          void'(push_desc(one_desc(x[b], MODE_IN)));

    // readers of the chained line, a held one behind a completing one
    for (int b = 0; b < bank_count; b++)
      live_y.push_back(push_desc(one_desc(y[b], MODE_IN), 1'b1));
    for (int b = 0; b < bank_count; b++)
      void'(push_desc(one_desc(y[b], MODE_IN)));

    // time for the sweeper, then readers of other lines reuse the freed words
    cycles(1500);
    for (int round = 0; round < 3; round++)
      for (int b = 0; b < bank_count; b++)
        void'(push_desc(two_desc(fresh_line(b, -1, 1'b1), MODE_IN, fresh_line(b, -1, 1'b1), MODE_IN)));
    cycles(300);

    for (int b = 0; b < bank_count; b++) begin
      writer_x.push_back(push_desc(one_desc(x[b], MODE_OUT)));
      writer_y.push_back(push_desc(one_desc(y[b], (b % 2 == 0) ? MODE_OUT : MODE_INOUT)));
    end
    cycles(400);

    // Readers complete one at a time, the oldest first, so a writer that
    // lost the link to a later reader is dispatched ahead of it. Writers of x
    // wait for their own readers only.
    complete_all(live_x, 4);
    dispatched_by(writer_x, 600, "writer of a line whose readers completed");
    complete_all(live_y, 4);
    dispatched_by(writer_y, 600, "writer of a chained line whose readers completed");
    complete_all(held_v, 4);
    drain(20000);
  endtask

  // Writers of lines whose earlier users have all completed, so that the
  // sweeper is due to clean each line when its writer arrives. The writers
  // arrive over more than one sweeper pass of an idle bank, at least 512
  // cycles, so some lookups meet the sweeper on their entry. Each line
  // holds a dead writer, or two dead reader nodes and a live one. A reader
  // follows every writer at once and another one a sweeper pass later, and
  // both must wait for it.
  task automatic sweep_race(bit readers, int round);
    localparam int LINES = 12;
    localparam int COUNT = NUM_BANKS * LINES;
    localparam int STEP  = 7;
    logic [33:0] x [COUNT];
    int          dead [$];
    int          live [$];
    int          writers [$];
    int          handles [COUNT];
    longint      death [COUNT];
    longint      keys [$];
    longint      start;
    longint      when;
    int          line;
    int          n;
    int          value;
    int          offset_low;
    int          offset_high;

    for (int l = 0; l < COUNT; l++)
      x[l] = fresh_line(l / LINES, (l % LINES * 10 + round * 3) % 128, 1'b1);

    // Users of every line, held on the cores. The live readers come last,
    // so that the late readers reuse identifiers of completed tasks only.
    for (int l = 0; l < COUNT; l++)
      if (readers) begin
        dead.push_back(push_desc(one_desc(x[l], MODE_IN), 1'b1));
        dead.push_back(push_desc(one_desc(x[l], MODE_IN), 1'b1));
      end else begin
        dead.push_back(push_desc(one_desc(x[l], MODE_OUT), 1'b1));
      end
    for (int l = 0; l < COUNT && readers; l++)
      live.push_back(push_desc(one_desc(x[l], MODE_IN), 1'b1));
    dispatched_by(dead, 2000, "sweeper race, earlier users");
    dispatched_by(live, 2000, "sweeper race, live readers");
    cycles(20);

    // dead users complete one per cycle
    start = cycle + 4;
    foreach (dead[i]) begin
      wait_accepted(dead[i], 10, n);
      handles[readers ? i / 2 : i] = force_complete(n, start + i);
      death[readers ? i / 2 : i] = start + i;
    end

    // writers and their readers in time order, each line at its own offset
    for (int l = 0; l < COUNT; l++)
      keys.push_back((death[l] + ((l * 37) % COUNT) * STEP + round % STEP) * 1024 + l);
    keys.sort();
    foreach (keys[k]) begin
      when = keys[k] / 1024;
      line = int'(keys[k] % 1024);
      writers.push_back(push_desc(one_desc(x[line], MODE_OUT), 1'b1, when));
      void'(push_desc(one_desc(x[line], MODE_IN), 1'b0, when));
    end
    wait_intake(COUNT * STEP + 4000);

    // offsets as they took place
    offset_low  = 1 << 30;
    offset_high = -(1 << 30);
    foreach (keys[k]) begin
      line = int'(keys[k] % 1024);
      n = task_of(writers[k]);
      if (n >= 0 && forced_at.exists(handles[line])) begin
        value = int'(sb_accepted[at(n)] - forced_at[handles[line]]);
        offset_low  = (value < offset_low) ? value : offset_low;
        offset_high = (value > offset_high) ? value : offset_high;
      end
    end
    note($sformatf("sweeper race with %0s: %0d writers, %0d to %0d cycles after the line's last user completed",
                   readers ? "reader nodes" : "a writer", COUNT, offset_low, offset_high));
    if (offset_high - offset_low < 512)
      fail($sformatf("sweeper race: writers spread over %0d cycles only", offset_high - offset_low));

    cycles(COUNT * STEP);
    for (int l = 0; l < COUNT; l++)
      void'(push_desc(one_desc(x[l], MODE_IN)));
    wait_intake(4000);

    // Live readers go first, so every writer waits for its own. The
    // readers behind the held writers must wait in turn.
    cycles(100);
    complete_all(live, 1);
    dispatched_by(writers, 2000, "sweeper race, writer");
    cycles(100);
    complete_all(writers, 1);
    drain(20000);
  endtask

  // Chains of three entries on one home index in every bank, whose last
  // entry loses its writer while the two ahead of it stay live. The sweeper
  // unlinks and frees the last entry. New reader nodes then take the freed
  // words, and readers of all three lines must still find their entries.
  task automatic sweep_chain_tail();
    logic [33:0] line_a [NUM_BANKS];
    logic [33:0] line_b [NUM_BANKS];
    logic [33:0] line_c [NUM_BANKS];
    int          held [$];
    int          dead [$];
    int          readers [$];
    int          n;

    for (int b = 0; b < bank_count; b++) begin
      line_a[b] = fresh_line(b, -1, 1'b1);
      line_b[b] = fresh_line(b, line_index(line_a[b]), 1'b1);
      line_c[b] = fresh_line(b, line_index(line_a[b]), 1'b1);
    end
    for (int b = 0; b < bank_count; b++) begin
      held.push_back(push_desc(one_desc(line_a[b], MODE_OUT), 1'b1));
      held.push_back(push_desc(one_desc(line_b[b], MODE_OUT), 1'b1));
      dead.push_back(push_desc(one_desc(line_c[b], MODE_OUT), 1'b1));
    end
    dispatched_by(held, 2000, "live writer of a chain");
    complete_all(dead, 2);
    cycles(2000);

    for (int round = 0; round < 4; round++)
      for (int b = 0; b < bank_count; b++)
        void'(push_desc(one_desc(fresh_line(b, -1, 1'b1), MODE_IN)));
    wait_intake(4000);
    cycles(100);
    for (int b = 0; b < bank_count; b++) begin
      readers.push_back(push_desc(one_desc(line_a[b], MODE_IN)));
      readers.push_back(push_desc(one_desc(line_b[b], MODE_IN)));
      void'(push_desc(one_desc(line_c[b], MODE_IN)));
    end
    wait_intake(4000);
    cycles(300);
    foreach (readers[i]) begin
      n = task_of(readers[i]);
      if (n >= 0 && sb_dispatched[at(n)] >= 0)
        fail($sformatf("chain tail: reader %0d of a live chained line dispatched before its writer completed", n));
    end
    complete_all(held, 2);
    drain(20000);
  endtask

  // Each step ends in a pass that checks reader lists in every bank, so a
  // node freed twice in a race shows up in the lists that reuse it.
  task automatic run_sweep();
    core_limit = 1024;
    mutA_gap_stream();
    mutA_chained_lists();
    mutA_node_reclaim();
    mutA_head_removal();
    sweep_chain_tail();
    for (int step = 0; step < 3; step++) begin
      for (int round = 2 * step; round < 2 * step + 2; round++)
        sweep_race(round % 2 == 1, round);
      sweep_pass();
      for (int i = step; i < 2; i++)
        advance_generation();
    end
    reuse_head();
    reuse_entry();
    reuse_sweep();
    inline_reader();
    inline_sweep();
    inline_identifier();
    sweep_give_way();
    case10_inline_and_nodes();
    core_limit = 16;
    check_registers("after the sweeper passes");
  endtask

  // Bank 0 gets a two-cycle reader lookup every third cycle, so each sweeper
  // visit of more than one cycle is cut off by the next lookup. Home word 3
  // is not in use and heads a chain to a held writer, home word 17 holds a
  // completed writer, and the read lines hold completed inline readers, so
  // every visit past the clean home words needs a second read or a write.
  // The visiting interval of this run is measured by the sweeper-interval
  // build. A reader of the chained line must still wait for its writer.
  task automatic sweep_give_way();
    localparam int HOT   = 64;
    localparam int SPACE = 3;
    logic [33:0] hot [HOT];
    logic [33:0] head_line;
    logic [33:0] chained_line;
    logic [33:0] dead_line;
    int          total;
    int          held;
    int          reader;
    int          readers [$];
    int          number;
    int          n;
    longint      start;

    total = 2000;
    void'($value$plusargs("give_way_descs=%d", total));
    if (total < 600)
      total = 600;
    head_line    = fresh_line(0, 3, 1'b1);
    chained_line = fresh_line(0, 3, 1'b1);
    dead_line    = fresh_line(0, 17, 1'b1);
    for (int i = 0; i < HOT; i++)
      hot[i] = fresh_line(0, 32 + i, 1'b1);

    // chain on index 3 behind a completed writer, dead writer on index 17
    void'(push_desc(one_desc(head_line, MODE_OUT)));
    held = push_desc(one_desc(chained_line, MODE_OUT), 1'b1);
    void'(push_desc(one_desc(dead_line, MODE_OUT)));
    for (int i = 0; i < HOT; i++)
      void'(push_desc(one_desc(hot[i], MODE_IN)));
    wait_intake(2000);
    cycles(600);

    // The chained line's writer is released before its identifier comes
    // round again, and its reader is the only lookup of index 3.
    start  = cycle + 20;
    reader = -1;
    number = 0;
    while (number < total) begin
      while (desc_q.size() < 16 && number < total) begin
        if (number == 200)
          reader = push_desc(one_desc(chained_line, MODE_IN), 1'b0, start + SPACE * number);
        else
          void'(push_desc(one_desc(hot[number % HOT], MODE_IN), 1'b0, start + SPACE * number));
        number++;
      end
      @(negedge core_clk);
      if (number >= 400 && held >= 0) begin
        n = task_of(reader);
        if (n < 0 || sb_dispatched[at(n)] >= 0)
          fail($sformatf("give-way: reader %0d of the chained line on index 3 not held by its writer", n));
        wait_accepted(held, 10, n);
        void'(force_complete(n, cycle + 2));
        held = -1;
      end
    end
    wait_intake(4000);
    note($sformatf("give-way: %0d reader lookups in bank 0, one every %0d cycles, in %0d cycles",
                   total, SPACE, cycle - start));
    readers.push_back(reader);
    dispatched_by(readers, 2000, "give-way, reader of the chained line");
    drain(20000);
  endtask

  // Two held writers with many single successors are released while the
  // cores keep their credits, so the ready queue grows into its list while
  // decrements and new tasks keep arriving.
  task automatic burst_release();
    int          tags [2];
    int          held [2];
    logic [33:0] x [NUM_BANKS];

    // each writer covers four banks, so no bank runs out of reader nodes
    for (int b = 0; b < bank_count; b++)
      x[b] = fresh_line(b);
    for (int k = 0; k < 2; k++) begin
      tags[k] = push_desc(half_desc(x, k, MODE_OUT), 1'b1);
      wait_dispatched(tags[k], 2000, held[k]);
    end
    for (int i = 0; i < 180; i++)
      for (int k = 0; k < 2; k++)
        void'(push_desc(two_desc(x[4 * k + i % 4], MODE_IN, fresh_line(), MODE_OUT)));
    wait_intake(20000);
    cycles(100);

    credit_return_en = 1'b0;
    for (int i = 0; i < 16; i++)
      void'(push_desc(empty_desc()));
    cycles(200);
    for (int k = 0; k < 2; k++)
      void'(force_complete(held[k], cycle + 2 + k));
    for (int i = 0; i < 100; i++)
      void'(push_desc(empty_desc()));
    cycles(1500);
    credit_return_en = 1'b1;
    drain(20000);
  endtask

  // Completions of a writer P around the acceptance of a successor S2,
  // whose link rewrites the tail node of P's list. P already has one to
  // three successors, and links to another held writer come between them,
  // so that the nodes of P's list lie in different pool macros.
  task automatic append_race();
    int          p_tag;
    int          h_tag;
    int          s_tag;
    int          p;
    int          h;
    int          s;
    int          handle;
    int          value;
    int          tags [$];
    bit          seen [int];
    longint      base;
    logic [33:0] x;
    logic [33:0] other;

    for (int linked = 1; linked <= 3; linked++)
      for (int offset = -4; offset <= 10; offset++) begin
        x = fresh_line();
        other = fresh_line();
        tags.delete();
        p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
        h_tag = push_desc(one_desc(other, MODE_OUT), 1'b1);
        wait_dispatched(p_tag, 2000, p);
        wait_dispatched(h_tag, 2000, h);
        for (int i = 0; i < linked; i++) begin
          tags.push_back(push_desc(two_desc(x, MODE_IN, fresh_line(), MODE_OUT)));
          for (int k = 0; k < (offset + linked + i + 4) % 4; k++)
            void'(push_desc(two_desc(other, MODE_IN, fresh_line(), MODE_OUT)));
        end
        cycles(40);
        base = cycle + 4;
        s_tag = push_desc(two_desc(fresh_line(), MODE_OUT, x, MODE_IN), 1'b0,
                          (offset >= 0) ? base : base - offset);
        tags.push_back(s_tag);
        handle = force_complete(p, (offset >= 0) ? base + offset : base);
        dispatched_by(tags, 600, "successor of a list during an append");
        wait_accepted(s_tag, 10, s);
        if (s >= 0 && forced_at.exists(handle)) begin
          value = int'(forced_at[handle] - sb_accepted[at(s)]);
          seen[value] = 1'b1;
        end
        void'(force_complete(h, cycle + 2));
        drain(4000);
      end

    for (int offset = -4; offset <= 10; offset++)
      if (!seen.exists(offset))
        fail($sformatf("append race: no completion %0d edges after the successor's acceptance", offset));
  endtask

  // Completion to dispatch while other tasks append links to a held writer.
  // The walker goes ahead of those appends in the pool and the task table.
  task automatic dispatch_under_appends();
    int          h_tag;
    int          h;
    int          p_tag;
    int          p;
    int          s_tag;
    int          s;
    int          handle;
    int          value;
    logic [33:0] line_h [NUM_BANKS];
    logic [33:0] x;

    for (int b = 0; b < bank_count; b++)
      line_h[b] = fresh_line(b);
    h_tag = push_desc(half_desc(line_h, 0, MODE_OUT), 1'b1);
    wait_dispatched(h_tag, 2000, h);
    for (int round = 0; round < 8; round++) begin
      x = fresh_line();
      p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      wait_dispatched(p_tag, 2000, p);
      s_tag = push_desc(one_desc(x, MODE_IN));
      wait_accepted(s_tag, 2000, s);
      cycles(40);
      for (int i = 0; i < 16; i++)
        void'(push_desc(two_desc(line_h[i % 4], MODE_IN, fresh_line(), MODE_OUT)));
      cycles(20 + round);
      handle = force_complete(p, cycle + 2);
      wait_dispatched(s_tag, 2000, s);
      if (s >= 0 && forced_at.exists(handle)) begin
        value = int'(sb_dispatched[at(s)] - forced_at[handle]);
        if (value > DISPATCH_BOUND)
          fail($sformatf("successor dispatched %0d cycles after the completion, with appends to another task, bound %0d",
                         value, DISPATCH_BOUND));
      end
      wait_intake(4000);
    end
    void'(force_complete(h, cycle + 2));
    drain(20000);
  endtask

  // Completion to dispatch of a single successor while appends to two other
  // held writers, one on each append lane, keep several entries in the
  // link engine's write queue. A walk waits only for the pool writes of its
  // own task's appends, so every offset takes exactly the uncontended edges.
  task automatic release_beside_appends();
    int          h_tag [2];
    int          h;
    int          p_tag;
    int          p;
    int          s_tag;
    int          s;
    int          handle;
    int          value;
    int          late;
    logic [33:0] line_h [NUM_BANKS];
    logic [33:0] x;

    late = 0;
    for (int offset = 0; offset < 30; offset += 2) begin
      for (int b = 0; b < bank_count; b++)
        line_h[b] = fresh_line(b);
      for (int k = 0; k < 2; k++) begin
        while (((task_count_queued() >> 1) & 1) != k)
          void'(push_desc(empty_desc()));
        h_tag[k] = push_desc(half_desc(line_h, k, MODE_OUT), 1'b1);
      end
      for (int k = 0; k < 2; k++)
        wait_dispatched(h_tag[k], 2000, h);
      x = fresh_line();
      p_tag = push_desc(one_desc(x, MODE_OUT), 1'b1);
      wait_dispatched(p_tag, 2000, p);
      s_tag = push_desc(one_desc(x, MODE_IN));
      wait_accepted(s_tag, 2000, s);
      cycles(40);
      for (int i = 0; i < 16; i++)
        void'(push_desc(make_desc(rand_word(STIM),
                                  line_h[2 * (i % 2)], MODE_IN, line_h[2 * (i % 2) + 1], MODE_IN,
                                  line_h[4 + 2 * (i % 2)], MODE_IN, line_h[5 + 2 * (i % 2)], MODE_IN)));
      handle = force_complete(p, cycle + 6 + offset);
      wait_dispatched(s_tag, 2000, s);
      if (s >= 0 && forced_at.exists(handle)) begin
        value = int'(sb_dispatched[at(s)] - forced_at[handle]);
        if (value != RELEASE_EDGES) begin
          late++;
          fail($sformatf("successor dispatched %0d cycles after the completion, beside appends to other tasks, expected %0d",
                         value, RELEASE_EDGES));
        end
      end
      wait_intake(4000);
      complete_all('{h_tag[0], h_tag[1]}, 1);
      drain(4000);
    end
    note($sformatf("release beside appends: %0d of 15 releases off %0d edges", late, RELEASE_EDGES));
  endtask

  // Four ready tasks fill the front of the ready queue while no credit is
  // left, and one credit comes back around the edge at which a fifth task
  // becomes ready, so the pop and the arrival meet in every order. Each
  // task is dispatched exactly once.
  task automatic credit_at_full_front();
    int tags [$];
    int n;
    int count;

    cycles(100);
    credit_return_en = 1'b0;
    count = credits;
    for (int i = 0; i < count; i++)
      tags.push_back(push_desc(empty_desc()));
    dispatched_by(tags, 2000, "task using up the credits");
    cycles(20);
    if (credits != 0)
      fail($sformatf("full front: %0d credits left after the cores kept them all", credits));

    for (int offset = 0; offset <= 10; offset++) begin
      tags.delete();
      for (int i = 0; i < 4; i++)
        tags.push_back(push_desc(empty_desc()));
      wait_intake(2000);
      cycles(30);
      tags.push_back(push_desc(empty_desc()));
      wait_accepted(tags[4], 2000, n);
      cycles(offset);
      extra_credits = 1;
      cycles(30);
      extra_credits = 4;
      dispatched_by(tags, 200, "task behind a full ready queue front");
      cycles(10);
    end
    credit_return_en = 1'b1;
    drain(4000);
  endtask

  // Readers of two held writers, one on each append lane, arrive back to
  // back while a walk decrements other tasks and tokens take task-table
  // macros, so the pool often offers a single node while both lanes hold
  // a record. Every reader must count both writers exactly once.
  task automatic burst_single_offer();
    int          w_tag [2];
    int          w;
    int          g_tag;
    int          g;
    int          readers [$];
    logic [33:0] x [NUM_BANKS];
    logic [33:0] line_g;

    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < bank_count; b++)
        x[b] = fresh_line(b);

      // the first writer on identifier bit 1 clear, the second on bit 1 set
      for (int k = 0; k < 2; k++) begin
        while (((task_count_queued() >> 1) & 1) != k)
          void'(push_desc(empty_desc()));
        w_tag[k] = push_desc(half_desc(x, k, MODE_OUT), 1'b1);
      end
      line_g = fresh_line();
      g_tag = push_desc(one_desc(line_g, MODE_OUT), 1'b1);
      for (int k = 0; k < 2; k++)
        wait_dispatched(w_tag[k], 2000, w);
      wait_dispatched(g_tag, 2000, g);
      for (int i = 0; i < 12; i++)
        void'(push_desc(one_desc(line_g, MODE_IN)));
      wait_intake(400);
      cycles(40);

      if (g >= 0)
        void'(force_complete(g, cycle + 6 + 5 * round));
      readers.delete();
      for (int i = 0; i < 40; i++)
        readers.push_back(push_desc(make_desc(rand_word(STIM),
                                              x[2 * (i % 2)], MODE_IN, x[2 * (i % 2) + 1], MODE_IN,
                                              x[4 + 2 * (i % 2)], MODE_IN, x[5 + 2 * (i % 2)], MODE_IN)));
      wait_intake(2000);
      cycles(80);
      foreach (readers[i]) begin
        w = task_of(readers[i]);
        if (w >= 0 && sb_dispatched[at(w)] >= 0)
          fail($sformatf("single offer: reader %0d dispatched while both writers are held", w));
      end
      complete_all('{w_tag[0], w_tag[1]}, 1);
      dispatched_by(readers, 400, "single offer, reader of two writers");
      drain(4000);
    end
  endtask

  // descriptor whose task gets an identifier of the given append lane
  function automatic int mutB_on_lane(int lane, logic [255:0] data, bit manual = 1'b0,
                                      longint not_before = 0);
    while (((task_count_queued() >> 1) & 1) != lane)
      void'(push_desc(empty_desc()));
    return push_desc(data, manual, not_before);
  endfunction

  // Writer Q has 64 successors, the last of them T alone on Q's line, and
  // held writer H has readers that arrive while Q's walk runs. Appends of
  // one lane that come six edges apart all take the same pool macro (the
  // lowest offer for lane 0, the highest for lane 1), so Q's list and H's
  // nodes share one macro, which Q's walk reads in every cycle. H's pool
  // writes therefore fill the front of the write queue, and S's appends to
  // writer P, on the other lane, queue behind them with writes to other
  // macros, which must leave at once. P completes during Q's walk, so its
  // walk reads its first node as Q's tail node arrives, and S must be
  // dispatched exactly one edge per link after T.
  task automatic mutB_walk_behind_queue(int lane, int stuck, int links, int delay);
    int          g_tag;
    int          q_tag;
    int          h_tag;
    int          p_tag;
    int          s_tag;
    int          t_tag;
    int          g;
    int          q;
    int          h;
    int          p;
    int          s;
    int          t;
    int          value;
    longint      base;
    logic [33:0] line_g;
    logic [33:0] line_q;
    logic [33:0] line_h;
    logic [33:0] line_p [3];

    line_q = fresh_line(0);
    line_g = fresh_line(1);
    line_h = fresh_line(2);
    for (int k = 0; k < 3; k++)
      line_p[k] = fresh_line(4 + k);
    g_tag = mutB_on_lane(lane, one_desc(line_g, MODE_OUT), 1'b1);
    q_tag = mutB_on_lane(1 - lane, one_desc(line_q, MODE_OUT), 1'b1);
    h_tag = mutB_on_lane(1 - lane, one_desc(line_h, MODE_OUT), 1'b1);
    p_tag = mutB_on_lane(lane, make_desc(rand_word(STIM), line_p[0], MODE_OUT, line_p[1], MODE_OUT,
                                         line_p[2], MODE_OUT, junk_line(), MODE_NONE), 1'b1);
    wait_dispatched(g_tag, 2000, g);
    wait_dispatched(q_tag, 2000, q);
    wait_dispatched(h_tag, 2000, h);
    wait_dispatched(p_tag, 2000, p);

    // Q's list, held back by G
    base = cycle + 4;
    for (int i = 0; i < 64; i++)
      void'(push_desc(two_desc(line_q, MODE_IN, line_g, MODE_IN), 1'b0, base + 6 * i));
    t_tag = push_desc(one_desc(line_q, MODE_IN));
    wait_intake(2000);
    cycles(60);

    // Q's walk, H's queued writes, then S and P's completion
    base = cycle + 4;
    void'(force_complete(q, base));
    for (int i = 0; i < stuck; i++)
      void'(push_desc(one_desc(line_h, MODE_IN), 1'b0, base + 6 * i));
    s_tag = push_desc(make_desc(rand_word(STIM), line_p[0], MODE_IN, line_p[1], (links > 1) ? MODE_IN : MODE_NONE,
                                line_p[2], (links > 2) ? MODE_IN : MODE_NONE, junk_line(), MODE_NONE),
                      1'b0, base + 6 * stuck + delay);
    wait_accepted(s_tag, 2000, s);
    if (s >= 0)
      void'(force_complete(p, sb_accepted[at(s)] + 14));
    wait_dispatched(t_tag, 2000, t);
    wait_dispatched(s_tag, 2000, s);
    if (s >= 0 && t >= 0) begin
      value = int'(sb_dispatched[at(s)] - sb_dispatched[at(t)]);
      if (value != links)
        fail($sformatf("walk behind queued writes: task %0d with %0d links dispatched %0d edges after task %0d, expected %0d (lane %0d, %0d writes queued ahead, delay %0d)",
                       s, links, value, t, links, lane, stuck, delay));
    end
    wait_intake(4000);
    complete_all('{h_tag, g_tag}, 1);
    drain(4000);
  endtask

  // S's entries take places 2 to 7 of the write queue, while room is kept
  // for every append in flight and two more
  task automatic mutB_queued_writes();
    for (int lane = 0; lane < 2; lane++)
      for (int stuck = 2; stuck <= 6; stuck++)
        for (int delay = 0; delay < 3; delay++)
          mutB_walk_behind_queue(lane, stuck, (stuck < 4) ? 3 : 7 - stuck, delay);
  endtask

  // A chain of writers on lane 0 fills pool macros 0 to 2, since lane 0
  // takes the lowest offer and never reaches macro 3 alone. The pool then
  // offers one node at a time. Readers of held writer V keep lane 1 busy
  // while T, a reader of U, waits on lane 0 and must get every other offer.
  // U completes well after T's acceptance, so T must be released in the
  // uncontended edges.
  task automatic mutB_single_offer_round(int wait_edges);
    int          w_tag;
    int          v_tag;
    int          u_tag;
    int          t_tag;
    int          w;
    int          v;
    int          u;
    int          t;
    int          handle;
    int          value;
    logic [33:0] line_w [NUM_BANKS];
    logic [33:0] line_v [NUM_BANKS];
    logic [33:0] line_u;

    for (int b = 0; b < bank_count; b++) begin
      line_w[b] = fresh_line(b);
      line_v[b] = fresh_line(b);
    end
    line_u = fresh_line(4);
    u_tag = mutB_on_lane(0, one_desc(line_u, MODE_OUT), 1'b1);
    v_tag = mutB_on_lane(1, half_desc(line_v, 1, MODE_OUT), 1'b1);
    w_tag = mutB_on_lane(0, half_desc(line_w, 0, MODE_OUT), 1'b1);
    wait_dispatched(u_tag, 2000, u);
    wait_dispatched(v_tag, 2000, v);
    wait_dispatched(w_tag, 2000, w);

    // 192 writers of four links each, 768 nodes
    for (int i = 0; i < 192; i++)
      void'(mutB_on_lane(0, half_desc(line_w, 0, MODE_OUT)));
    wait_intake(20000);
    cycles(100);

    for (int i = 0; i < 16; i++) begin
      if (i == 4)
        t_tag = push_desc(one_desc(line_u, MODE_IN));
      void'(push_desc(half_desc(line_v, 1, MODE_IN)));
    end
    wait_accepted(t_tag, 2000, t);
    if (t >= 0) begin
      handle = force_complete(u, sb_accepted[at(t)] + wait_edges);
      wait_dispatched(t_tag, 400, t);
    end
    if (t >= 0 && forced_at.exists(handle) && sb_dispatched[at(t)] >= 0) begin
      value = int'(sb_dispatched[at(t)] - forced_at[handle]);
      if (value != RELEASE_EDGES)
        fail($sformatf("single offers: task %0d dispatched %0d cycles after the completion of its writer, %0d edges after its acceptance, expected %0d",
                       t, value, wait_edges, RELEASE_EDGES));
    end
    wait_intake(4000);
    complete_all('{v_tag, w_tag}, 1);
    drain(40000);
  endtask

  task automatic run_burst();
    core_limit = 1024;
    burst_release();
    burst_single_offer();
    append_race();
    dispatch_under_appends();
    release_beside_appends();
    credit_at_full_front();
    mutB_queued_writes();
    mutB_single_offer_round(30);
    mutB_single_offer_round(40);
    core_limit = 16;
    check_registers("after the bursts");
  endtask

  // configuration registers
  task automatic run_apb();
    logic [31:0] data;
    int          tag;
    int          n;
    int          earlier;
    logic [11:0] unmapped [7];

    // values after reset
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset");
    apb_expect(REG_CREDIT_INIT, 32'd16, 32'hFFFF_FFFF, "CREDIT_INIT reset");
    apb_expect(REG_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS reset");
    apb_expect(REG_DESC_COUNT, 0, 32'hFFFF_FFFF, "DESC_COUNT reset");
    apb_expect(REG_DISP_COUNT, 0, 32'hFFFF_FFFF, "DISP_COUNT reset");
    apb_expect(REG_CMPL_COUNT, 0, 32'hFFFF_FFFF, "CMPL_COUNT reset");
    apb_expect(REG_DROP_COUNT, 0, 32'hFFFF_FFFF, "DROP_COUNT reset");
    apb_expect(REG_CREDITS, 16, 32'hFFFF_FFFF, "CREDITS reset");

    // read-write fields and their unused bits
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL unused bits");
    apb_write(REG_CREDIT_INIT, 32'hFFFF_FF85);
    apb_expect(REG_CREDIT_INIT, 32'h05, 32'hFFFF_FFFF, "CREDIT_INIT field");

    // writes of read-only registers
    apb_expect_error(1'b1, REG_ID, 1'b1, "read-only");
    apb_expect_error(1'b1, REG_DESC_COUNT, 1'b1, "read-only");
    apb_expect_error(1'b1, REG_DISP_COUNT, 1'b1, "read-only");
    apb_expect_error(1'b1, REG_CMPL_COUNT, 1'b1, "read-only");
    apb_expect_error(1'b1, REG_DROP_COUNT, 1'b1, "read-only");
    apb_expect_error(1'b1, REG_CREDITS, 1'b1, "read-only");
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(REG_CREDITS, 16, 32'hFFFF_FFFF, "CREDITS after a write");

    // unmapped and unaligned offsets
    unmapped = '{12'h024, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h00E};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 1'b1, "unmapped");
      apb_expect_error(1'b1, unmapped[i], 1'b1, "unmapped");
    end

    // intake enable
    apb_write(REG_CTRL, 32'h0);
    cycles(100);
    earlier = task_count;
    for (int i = 0; i < 4; i++)
      void'(push_desc(empty_desc()));
    cycles(300);
    if (task_count != earlier)
      fail("CTRL.INTAKE_EN low: descriptors were accepted");
    apb_write(REG_CTRL, 32'h1);
    drain(2000);

    // dropped completions and the sticky flag
    tag = push_desc(empty_desc(), 1'b1);
    wait_dispatched(tag, 2000, n);
    void'(force_stale((n + 7) % NUM_IDS, cycle + 2));
    cycles(20);
    apb_expect(REG_STATUS, 32'h1, 32'h0000_0001, "STATUS.DROPPED set");
    apb_expect(REG_DROP_COUNT, 1, 32'hFFFF_FFFF, "DROP_COUNT after a stale completion");
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h1, 32'h0000_0001, "STATUS.DROPPED after writing 0");
    apb_write(REG_STATUS, 32'h1);
    dropped_flag = 1'b0;
    apb_expect(REG_STATUS, 32'h0, 32'h0000_0001, "STATUS.DROPPED after writing 1");
    apb_read(REG_STATUS, data);
    if (data[25:16] != 10'd1)
      fail($sformatf("STATUS.TASKS_IN_FLIGHT %0d with one task on a core", data[25:16]));
    void'(force_complete(n, cycle + 2));
    cycles(20);
    void'(force_stale(n % NUM_IDS, cycle + 2));
    drain(2000);
    check_registers("after dropped completions");

    // CREDIT_INIT takes effect at the next core reset only
    apb_expect(REG_CREDITS, credits, 32'h0000_00FF, "CREDITS before the core reset");
    cycles(100);
    core_reset_assert();

    // core-domain registers during core reset
    repeat (4) @(posedge apb_pclk);
    apb_expect_error(1'b0, REG_STATUS, 1'b1, "core in reset");
    apb_expect_error(1'b0, REG_DESC_COUNT, 1'b1, "core in reset");
    apb_expect_error(1'b0, REG_DISP_COUNT, 1'b1, "core in reset");
    apb_expect_error(1'b0, REG_CMPL_COUNT, 1'b1, "core in reset");
    apb_expect_error(1'b0, REG_DROP_COUNT, 1'b1, "core in reset");
    apb_expect_error(1'b0, REG_CREDITS, 1'b1, "core in reset");
    apb_expect_error(1'b1, REG_STATUS, 1'b1, "core in reset");
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
    apb_expect(REG_CREDIT_INIT, 32'h05, 32'hFFFF_FFFF, "CREDIT_INIT during core reset");
    core_reset_release();
    apb_expect_error(1'b0, REG_STATUS, 1'b1, "core initialization");
    wait_init(2000);
    cycles(10);
    apb_expect(REG_CREDITS, 5, 32'h0000_00FF, "CREDITS after the core reset");
    apb_expect(REG_DESC_COUNT, 0, 32'hFFFF_FFFF, "DESC_COUNT after the core reset");

    // five credits, cores that keep them
    credit_return_en = 1'b0;
    for (int i = 0; i < 9; i++)
      void'(push_desc(empty_desc()));
    cycles(300);
    if (dispatched_total != 5)
      fail($sformatf("CREDIT_INIT 5: %0d tasks dispatched without returned credits", dispatched_total));
    credit_return_en = 1'b1;
    drain(2000);
    apb_write(REG_CREDIT_INIT, 32'd16);
    cycles(100);
    check_registers("after the register run");
  endtask

  // A task dispatched before a core reset completes after it, while a new
  // task with its identifier runs. The old completion carries the old
  // epoch and must be dropped.
  task automatic late_completion();
    localparam int LATE_ID = 5;
    int          tag;
    int          s_tag;
    int          old_task;
    int          n;
    int          s;
    int          handle;
    logic [15:0] old_word;
    logic [33:0] z;

    // old task 5, held on a core
    for (int i = (LATE_ID - task_count % NUM_IDS + NUM_IDS) % NUM_IDS; i > 0; i--)
      void'(push_desc(empty_desc()));
    tag = push_desc(one_desc(fresh_line(), MODE_OUT), 1'b1);
    wait_dispatched(tag, 4000, old_task);
    if (old_task % NUM_IDS != LATE_ID)
      fail($sformatf("late completion: held task %0d has identifier %0d, not %0d",
                     old_task, old_task % NUM_IDS, LATE_ID));
    old_word = cmpl_word(old_task);
    drain_all_but_held(4000);

    // new task 5 after the core reset, with a reader of its line
    core_reset(5);
    wait_init(2000);
    z = fresh_line();
    for (int i = 0; i < LATE_ID; i++)
      void'(push_desc(empty_desc()));
    tag   = push_desc(one_desc(z, MODE_OUT), 1'b1);
    s_tag = push_desc(one_desc(z, MODE_IN));
    wait_dispatched(tag, 2000, n);
    wait_accepted(s_tag, 2000, s);
    if (n != LATE_ID)
      fail($sformatf("late completion: new task %0d is not task %0d", n, LATE_ID));
    cycles(40);
    note($sformatf("late completion: old word %h, new task dispatched with epoch %0d",
                   old_word, (n >= 0) ? sb_epoch[at(n)] : 0));

    // old completion, dropped
    void'(force_stale(int'(old_word[8:0]), cycle + 2, int'(old_word[15:9])));
    cycles(60);
    if (s >= 0 && sb_dispatched[at(s)] >= 0)
      fail($sformatf("late completion: task %0d dispatched after the old task's completion, before its own writer's",
                     s));
    apb_expect(REG_DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "late completion DROP_COUNT");
    apb_expect(REG_STATUS, 32'h1, 32'h0000_0001, "late completion STATUS.DROPPED");

    // wrong epoch for the running task, dropped and the task keeps running
    void'(force_stale(LATE_ID, cycle + 2, (epoch_now + NUM_EPOCHS / 2) % NUM_EPOCHS));
    cycles(60);
    if (s >= 0 && sb_dispatched[at(s)] >= 0)
      fail($sformatf("late completion: task %0d dispatched after a completion with a wrong epoch", s));
    apb_expect(REG_DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "wrong epoch DROP_COUNT");

    // the task's own completion releases the reader
    handle = force_complete(n, cycle + 2);
    wait_dispatched(s_tag, 200, s);
    if (s >= 0 && forced_at.exists(handle))
      note($sformatf("late completion: reader dispatched %0d cycles after the new task's own completion",
                     sb_dispatched[at(s)] - forced_at[handle]));
    drain(2000);
    check_registers("after the late completion");
  endtask

  // APB reset pin, driven between APB edges
  task automatic apb_reset(int low_cycles);
    @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b0;
    repeat (low_cycles) @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b1;
  endtask

  // A task dispatched after a reset of both domains is held on its core
  // through an APB reset alone and then a core reset alone. Its completion
  // must still be dropped when a new task holds its identifier. A further
  // core reset, with an APB reset during its configuration load, must
  // advance the epoch by exactly one.
  task automatic epoch_across_apb_reset();
    localparam int HELD_ID = 3;
    int          tag;
    int          s_tag;
    int          old_task;
    int          n;
    int          s;
    int          epoch_before;
    real         load_delays [2] = '{0.5, 20.0};
    logic [15:0] old_word;
    logic [33:0] z;

    // reset of both domains
    core_reset_assert();
    #1.0;
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b1;
    apb_credit_init = 16;
    core_reset_release();
    wait_init(2000);

    // old task 3, held on a core
    for (int i = HELD_ID; i > 0; i--)
      void'(push_desc(empty_desc()));
    tag = push_desc(one_desc(fresh_line(), MODE_OUT), 1'b1);
    wait_dispatched(tag, 4000, old_task);
    if (old_task != HELD_ID)
      fail($sformatf("epoch across an APB reset: held task %0d is not task %0d", old_task, HELD_ID));
    old_word = cmpl_word(old_task);
    if (old_word[15:9] != 7'd0)
      fail($sformatf("epoch across an APB reset: first task after a reset of both domains carries epoch %0d, not 0",
                     old_word[15:9]));
    drain_all_but_held(4000);

    // APB reset alone, then core reset alone
    apb_reset(4);
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "epoch across an APB reset CTRL");
    cycles(40);
    core_reset(5);
    wait_init(2000);

    // new task 3 with a reader of its line
    z = fresh_line();
    for (int i = HELD_ID; i > 0; i--)
      void'(push_desc(empty_desc()));
    tag   = push_desc(one_desc(z, MODE_OUT), 1'b1);
    s_tag = push_desc(one_desc(z, MODE_IN));
    wait_dispatched(tag, 2000, n);
    wait_accepted(s_tag, 2000, s);
    if (n != HELD_ID)
      fail($sformatf("epoch across an APB reset: new task %0d is not task %0d", n, HELD_ID));
    if (n >= 0 && sb_epoch[at(n)] == old_word[15:9])
      fail($sformatf("epoch across an APB reset: new task dispatched with the old task's epoch %0d",
                     old_word[15:9]));
    cycles(40);
    note($sformatf("epoch across an APB reset: old task dispatched with epoch %0d, new task with epoch %0d",
                   old_word[15:9], (n >= 0) ? sb_epoch[at(n)] : 0));

    // old completion, dropped
    void'(force_stale(int'(old_word[8:0]), cycle + 2, int'(old_word[15:9])));
    cycles(60);
    if (s >= 0 && sb_dispatched[at(s)] >= 0)
      fail($sformatf("epoch across an APB reset: task %0d dispatched after the old task's completion", s));
    apb_expect(REG_DROP_COUNT, expected_drops, 32'hFFFF_FFFF, "epoch across an APB reset DROP_COUNT");
    void'(force_complete(n, cycle + 2));
    wait_dispatched(s_tag, 200, s);
    drain(2000);

    // Core resets with an APB reset during the configuration load. The first
    // APB reset starts just after the core reset pin rises, so the APB
    // domain is in reset before it can answer. The second meets the answer.
    foreach (load_delays[k]) begin
      epoch_before = (n >= 0) ? int'(sb_epoch[at(n)]) : 0;
      core_reset_assert();
      repeat (5) @(posedge core_clk);
      core_reset_release();
      #(load_delays[k]);
      apb_presetn = 1'b0;
      repeat (4) @(posedge apb_pclk);
      #2.1;
      apb_presetn = 1'b1;
      wait_init(2000);
      tag = push_desc(one_desc(fresh_line(), MODE_OUT));
      wait_dispatched(tag, 2000, n);
      if (n >= 0 && int'(sb_epoch[at(n)]) != (epoch_before + 1) % NUM_EPOCHS)
        fail($sformatf("epoch across an APB reset: epoch %0d after a core reset from epoch %0d with an APB reset in its load",
                       sb_epoch[at(n)], epoch_before));
      note($sformatf("epoch across an APB reset: epoch %0d after a core reset from epoch %0d, APB reset %0.1f ns after the core pin rose, initialization %0d cycles",
                     (n >= 0) ? sb_epoch[at(n)] : 0, epoch_before, load_delays[k], init_cycles));
      drain(2000);
    end
    check_registers("after the epoch across an APB reset");
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic        error;
    int          stale;
    int          stale_epoch;
    int          earlier;
    int          tag;
    int          n;

    stream_setup();
    for (int i = 0; i < 400; i++)
      void'(push_desc(stream_desc()));

    // core reset alone, tasks on the cores
    while (run_task.size() < 4 && cycle < 20000)
      @(negedge core_clk);
    stale = (run_task.size() > 0) ? run_task[0] % NUM_IDS : 0;
    stale_epoch = epoch_now;
    note($sformatf("core reset with %0d tasks on the cores, %0d accepted", run_task.size(), task_count));
    core_reset(6);
    void'(force_stale(stale, 0, stale_epoch));
    void'(force_stale((stale + 1) % NUM_IDS, 0, stale_epoch));
    wait_init(2000);
    cycles(2);
    if (task_count == 0 || sb_accepted[at(0)] != first_desc_edge)
      fail("descriptor held through the core reset was not taken in the first cycle desc_ready allows");
    if (cmpl_total == 0)
      fail("stale completion held through the core reset was not taken in the first cycle cmpl_ready allows");
    note($sformatf("core initialization took %0d cycles, desc_ready at %0d, cmpl_ready at %0d",
                   init_cycles, first_desc_edge, first_cmpl_edge));
    drain(40000);
    if (expected_drops < 1)
      fail("stale completion after the core reset was not dropped");
    check_registers("after the core reset");

    // APB reset alone, traffic continuing
    apb_write(REG_CREDIT_INIT, 32'd12);
    for (int i = 0; i < 400; i++)
      void'(push_desc(stream_desc()));
    cycles(150);
    earlier = dispatched_total;
    @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    if (dispatched_total == earlier)
      fail("no dispatch while the APB domain was in reset");
    earlier = dispatched_total;

    // transfer in the first APB cycle after the reset
    apb_access_at_release(REG_ID, data, error);
    apb_credit_init = 16;
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("first APB read after the APB reset: data %h, PSLVERR %b", data, error));
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the APB reset");
    apb_expect(REG_CREDIT_INIT, 32'd16, 32'hFFFF_FFFF, "CREDIT_INIT after the APB reset");
    cycles(100);
    if (dispatched_total == earlier)
      fail("no dispatch after the APB reset");

    // core-domain read in the first APB cycle after a second APB reset
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    apb_access_at_release(REG_CREDITS, data, error);
    if (error !== 1'b0)
      fail("first APB read of a core register after the APB reset ends with PSLVERR");
    drain(40000);
    check_registers("after the APB reset");

    // APB reset with intake disabled: the register returns to its reset
    // value, and the core keeps the copy it holds until the next write
    apb_write(REG_CTRL, 32'h0);
    cycles(100);
    earlier = task_count;
    for (int i = 0; i < 4; i++)
      void'(push_desc(empty_desc()));
    cycles(200);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_access_at_release(REG_CTRL, data, error);
    if (error !== 1'b0 || data !== 32'h1)
      fail($sformatf("first APB read of CTRL after the APB reset: data %h, PSLVERR %b", data, error));
    cycles(300);
    if (task_count != earlier)
      fail($sformatf("%0d descriptors accepted with intake disabled across an APB reset",
                     task_count - earlier));
    apb_write(REG_CTRL, 32'h1);
    drain(4000);
    check_registers("after the APB reset with intake disabled");

    // descriptor in the first cycle after a quiet core reset
    tag = push_desc(one_desc(fresh_line(), MODE_OUT), 1'b0, cycle + 12);
    core_reset(4);
    wait_init(2000);
    wait_dispatched(tag, 2000, n);
    if (n != 0 || sb_accepted[at(0)] != first_desc_edge)
      fail("descriptor held through a quiet core reset is not task 0 in the first cycle desc_ready allows");
    drain(2000);
    check_registers("after the quiet core reset");

    late_completion();
    epoch_across_apb_reset();
  endtask

  // ==========================================================================
  // Reuse of dead reader nodes and entries
  // ==========================================================================

  // A completed reader heads the list of a line whose writer has completed.
  // A new reader, held on its core, can overwrite that node while a writer
  // queued right behind it in the same bank takes the list. The old reader
  // completes at edges around the new reader's acceptance, or only after
  // the new reader (offset 7), and the writer must wait for both.
  task automatic reuse_head();
    int          r0_tag;
    int          r1_tag;
    int          w2_tag;
    int          r0;
    int          r1;
    int          w2;
    longint      base;
    longint      when;
    logic [33:0] x;

    for (int b = 0; b < bank_count; b++)
      for (int offset = -3; offset <= 7; offset++) begin
        x = fresh_line(b, -1, 1'b1);
        void'(push_desc(one_desc(x, MODE_OUT)));
        r0_tag = push_desc(one_desc(x, MODE_IN), 1'b1);
        wait_dispatched(r0_tag, 2000, r0);
        cycles(10);
        base = cycle + 4;
        when = (offset >= 0) ? base : base - offset;
        r1_tag = push_desc(one_desc(x, MODE_IN), 1'b1, when);
        w2_tag = push_desc(one_desc(x, MODE_OUT), 1'b0, when);
        if (r0 >= 0 && offset < 7)
          void'(force_complete(r0, (offset >= 0) ? base + offset : base));
        wait_dispatched(r1_tag, 2000, r1);
        wait_accepted(w2_tag, 2000, w2);
        cycles(60);
        if (w2 >= 0 && sb_dispatched[at(w2)] >= 0)
          fail($sformatf("head reuse: writer %0d dispatched while reader %0d is held (bank %0d, offset %0d)",
                         w2, r1, b, offset));
        if (r1 >= 0)
          void'(force_complete(r1, cycle + 2));
        if (offset == 7) begin
          cycles(60);
          if (w2 >= 0 && sb_dispatched[at(w2)] >= 0)
            fail($sformatf("head reuse: writer %0d dispatched while reader %0d is held (bank %0d)", w2, r0, b));
          if (r0 >= 0)
            void'(force_complete(r0, cycle + 2));
        end
        wait_dispatched(w2_tag, 400, w2);
        drain(4000);
      end
  endtask

  // A new line meets, on its home index, an entry whose last user completes
  // at edges around the new line's acceptance: at home, at the end of a
  // chain behind a held writer, and between two held writers. The last user
  // is the entry's writer, its only reader behind a completed writer, its
  // only reader, or the newer of two readers of which the older one is held.
  // Later users of every line on the index must still find their own
  // entries.
  task automatic reuse_entry();
    logic [33:0] h;
    logic [33:0] d;
    logic [33:0] e;
    logic [33:0] z;
    int          held [$];
    int          later [$];
    int          d_tag;
    int          z_tag;
    int          d_task;
    int          z_task;
    int          n;
    int          b;
    longint      base;
    longint      when;

    for (int kind = 0; kind < 4; kind++)
      for (int place = 0; place < 3; place++)
        for (int offset = -3; offset <= 6; offset++) begin
          b = (offset + 3 + place * 3 + kind) % bank_count;
          h = fresh_line(b, -1, 1'b1);
          d = fresh_line(b, line_index(h), 1'b1);
          e = fresh_line(b, line_index(h), 1'b1);
          z = fresh_line(b, line_index(h), 1'b1);
          held.delete();
          later.delete();

          // home, then the dead-to-be entry, then a held one behind it
          if (place > 0)
            held.push_back(push_desc(one_desc(h, MODE_OUT), 1'b1));
          if (kind == 1)
            void'(push_desc(one_desc(d, MODE_OUT)));
          if (kind == 3)
            held.push_back(push_desc(one_desc(d, MODE_IN), 1'b1));
          d_tag = push_desc(one_desc(d, (kind == 0) ? MODE_OUT : MODE_IN), 1'b1);
          if (place > 1)
            held.push_back(push_desc(one_desc(e, MODE_OUT), 1'b1));
          wait_dispatched(d_tag, 2000, d_task);
          dispatched_by(held, 2000, "entry reuse, held writer");
          cycles(10);

          base = cycle + 4;
          when = (offset >= 0) ? base : base - offset;
          z_tag = push_desc(one_desc(z, (offset % 2 == 0) ? MODE_OUT : MODE_IN), 1'b1, when);
          void'(push_desc(one_desc(d, MODE_IN), 1'b0, when));
          if (d_task >= 0)
            void'(force_complete(d_task, (offset >= 0) ? base + offset : base));
          wait_dispatched(z_tag, 2000, z_task);
          held.push_back(z_tag);
          cycles(30);

          // users that must wait for the held tasks
          later.push_back(push_desc(one_desc(z, MODE_OUT)));
          if (place > 0)
            later.push_back(push_desc(one_desc(h, MODE_IN)));
          if (place > 1)
            later.push_back(push_desc(one_desc(e, MODE_IN)));
          if (kind == 3)
            later.push_back(push_desc(one_desc(d, MODE_OUT)));
          else
            void'(push_desc(one_desc(d, MODE_OUT)));
          wait_intake(2000);
          cycles(80);
          foreach (later[i]) begin
            n = task_of(later[i]);
            if (n >= 0 && sb_dispatched[at(n)] >= 0)
              fail($sformatf("entry reuse: task %0d dispatched ahead of a held task (kind %0d, place %0d, offset %0d)",
                             n, kind, place, offset));
          end
          complete_all(held, 2);
          drain(4000);
        end
  endtask

  // In every bank a home entry holds a list of held readers, so the
  // sweeper spends many clean cycles on its visit, and a line chained
  // behind it loses its last user. A new line on the index, or a new
  // reader of the chained line, arrives at a delay swept over a whole
  // sweeper pass, and some of them take the dead word while the sweeper
  // is on that index. Each is followed by a user that must wait for it.
  // The held readers are renewed every few rounds, before the identifiers
  // given out since reach theirs.
  task automatic reuse_sweep();
    localparam int READERS = 10;
    localparam int ROUNDS  = 40;
    localparam int RENEW   = 8;
    logic [33:0] h [NUM_BANKS];
    logic [33:0] d [NUM_BANKS];
    logic [33:0] z [NUM_BANKS];
    int          held [$];
    int          dead [$];
    int          fresh [$];
    int          waiting [$];
    int          n;
    int          delay;

    for (int round = 0; round < ROUNDS; round++) begin
      if (round % RENEW == 0) begin
        complete_all(held, 1);
        drain(20000);
        held.delete();
        for (int b = 0; b < bank_count; b++)
          h[b] = fresh_line(b, -1, 1'b1);
        for (int i = 0; i < READERS; i++)
          for (int b = 0; b < bank_count; b++)
            held.push_back(push_desc(one_desc(h[b], MODE_IN), 1'b1));
        dispatched_by(held, 4000, "sweeper reuse, held reader");
      end

      dead.delete();
      fresh.delete();
      waiting.delete();
      for (int b = 0; b < bank_count; b++) begin
        d[b] = fresh_line(b, line_index(h[b]), 1'b1);
        z[b] = fresh_line(b, line_index(h[b]), 1'b1);
        if (round % 2 == 1) begin
          void'(push_desc(one_desc(d[b], MODE_OUT)));
          dead.push_back(push_desc(one_desc(d[b], MODE_IN), 1'b1));
        end else begin
          dead.push_back(push_desc(one_desc(d[b], MODE_OUT), 1'b1));
        end
      end
      dispatched_by(dead, 2000, "sweeper reuse, earlier user");
      complete_all(dead, 1);

      delay = (round * 11) % 400;
      cycles(delay);
      for (int b = 0; b < bank_count; b++)
        if (round % 2 == 1) begin
          fresh.push_back(push_desc(one_desc(d[b], MODE_IN), 1'b1));
          waiting.push_back(push_desc(one_desc(d[b], MODE_OUT)));
        end else begin
          fresh.push_back(push_desc(one_desc(z[b], MODE_OUT), 1'b1));
          waiting.push_back(push_desc(one_desc(z[b], MODE_IN)));
        end
      dispatched_by(fresh, 2000, "sweeper reuse, new user");
      cycles(60);
      foreach (waiting[i]) begin
        n = task_of(waiting[i]);
        if (n >= 0 && sb_dispatched[at(n)] >= 0)
          fail($sformatf("sweeper reuse: task %0d dispatched ahead of the held task it follows (round %0d)",
                         n, round));
      end
      complete_all(fresh, 1);
      drain_all_but_held(4000);
    end

    complete_all(held, 1);
    drain(20000);
  endtask

  // ==========================================================================
  // Readers held in the entry
  // ==========================================================================

  // A held reader is the only user of a new line, or follows a writer that
  // has completed, so the entry holds it inline. In the second case a
  // reader that completes at once follows it, and its node heads the list.
  // A second held reader and a writer arrive together while the first
  // reader completes at edges around their acceptance, or only after them
  // (offset 7). The second reader must run while the first is held, and
  // the writer must wait for both.
  task automatic inline_reader();
    int          r1_tag;
    int          r2_tag;
    int          w3_tag;
    int          r1;
    int          r2;
    int          w3;
    longint      base;
    longint      when;
    logic [33:0] x;

    for (int b = 0; b < bank_count; b++)
      for (int offset = -3; offset <= 7; offset++) begin
        x = fresh_line(b, -1, 1'b1);
        if ((offset + b) % 2 == 0) begin
          void'(push_desc(one_desc(x, MODE_OUT)));
          drain(4000);
        end
        r1_tag = push_desc(one_desc(x, MODE_IN), 1'b1);
        wait_dispatched(r1_tag, 2000, r1);
        if ((offset + b) % 2 == 0) begin
          void'(push_desc(one_desc(x, MODE_IN)));
          drain_all_but_held(2000);
        end
        cycles(10);

        base = cycle + 4;
        when = (offset >= 0) ? base : base - offset;
        r2_tag = push_desc(one_desc(x, MODE_IN), 1'b1, when);
        w3_tag = push_desc(one_desc(x, MODE_OUT), 1'b0, when);
        if (r1 >= 0 && offset < 7)
          void'(force_complete(r1, (offset >= 0) ? base + offset : base));
        wait_dispatched(r2_tag, 400, r2);
        wait_accepted(w3_tag, 2000, w3);
        cycles(60);
        if (w3 >= 0 && sb_dispatched[at(w3)] >= 0)
          fail($sformatf("inline reader: writer %0d dispatched while reader %0d is held (bank %0d, offset %0d)",
                         w3, r2, b, offset));
        if (r2 >= 0)
          void'(force_complete(r2, cycle + 2));
        if (offset == 7) begin
          cycles(60);
          if (w3 >= 0 && sb_dispatched[at(w3)] >= 0)
            fail($sformatf("inline reader: writer %0d dispatched while inline reader %0d is held (bank %0d)",
                           w3, r1, b));
          if (r1 >= 0)
            void'(force_complete(r1, cycle + 2));
        end
        wait_dispatched(w3_tag, 400, w3);
        drain(4000);
      end
  endtask

  // In every bank an entry holds a completed inline reader in front of a
  // list of held and completed readers, so the sweeper has writes to make
  // and nodes to free on a visit of several cycles. A new reader and a
  // writer of the line arrive at a delay swept over a whole sweeper pass,
  // some of them while that visit is on the entry. The new reader must run,
  // and the writer must wait for it after the held readers have completed.
  task automatic inline_sweep();
    localparam int LISTED = 6;
    localparam int ROUNDS = 40;
    logic [33:0] x [NUM_BANKS];
    int          first [$];
    int          listed [$];
    int          fresh [$];
    int          writers [$];
    int          n;

    for (int round = 0; round < ROUNDS; round++) begin
      first.delete();
      listed.delete();
      fresh.delete();
      writers.delete();
      for (int b = 0; b < bank_count; b++) begin
        x[b] = fresh_line(b, -1, 1'b1);
        first.push_back(push_desc(one_desc(x[b], MODE_IN), 1'b1));
      end
      for (int i = 0; i < LISTED; i++)
        for (int b = 0; b < bank_count; b++)
          if (i % 2 == 0)
            listed.push_back(push_desc(one_desc(x[b], MODE_IN), 1'b1));
          else
            void'(push_desc(one_desc(x[b], MODE_IN)));
      dispatched_by(first, 2000, "inline sweep, first reader");
      dispatched_by(listed, 2000, "inline sweep, listed reader");
      complete_all(first, 1);

      cycles((round * 7) % 280);
      for (int b = 0; b < bank_count; b++) begin
        fresh.push_back(push_desc(one_desc(x[b], MODE_IN), 1'b1));
        writers.push_back(push_desc(one_desc(x[b], MODE_OUT)));
      end
      dispatched_by(fresh, 400, "inline sweep, new reader");
      complete_all(listed, 1);
      cycles(60);
      foreach (writers[i]) begin
        n = task_of(writers[i]);
        if (n >= 0 && sb_dispatched[at(n)] >= 0)
          fail($sformatf("inline sweep: writer %0d dispatched while the new reader is held (round %0d)", n, round));
      end
      complete_all(fresh, 1);
      dispatched_by(writers, 400, "inline sweep, writer");
      drain(4000);
    end
  endtask

  // Inline readers complete, and their identifiers come round again as new
  // readers of the same lines, held on the cores, one generation later. In
  // between, every bank is kept busy with readers that overwrite completed
  // inline readers of other lines, so the sweeper gets few cycles and some
  // old references are still in their entries when the new readers arrive.
  // A writer of each line must wait for the new reader.
  task automatic inline_identifier();
    localparam int HOT = 48;
    logic [33:0] x [NUM_BANKS];
    logic [33:0] hot [HOT][NUM_BANKS];
    int          old_readers [$];
    int          new_readers [$];
    int          writers [$];
    int          first_id;
    int          n;

    core_lat_min = 1;
    core_lat_max = 4;
    for (int b = 0; b < bank_count; b++)
      x[b] = fresh_line(b, -1, 1'b1);
    for (int k = 0; k < HOT; k++)
      for (int b = 0; b < bank_count; b++)
        hot[k][b] = fresh_line(b, -1, 1'b1);
    for (int k = 0; k < HOT; k++)
      for (int h = 0; h < bank_count / 4; h++)
        void'(push_desc(half_desc(hot[k], h, MODE_IN)));
    drain(20000);

    // old readers, then the busy stream up to the first old identifier
    for (int b = 0; b < bank_count; b++)
      old_readers.push_back(push_desc(one_desc(x[b], MODE_IN)));
    wait_accepted(old_readers[0], 2000, n);
    first_id = n % NUM_IDS;
    for (int m = task_count + desc_q.size() + desc_busy, j = 0; m % NUM_IDS != first_id; m++, j++)
      void'(push_desc(half_desc(hot[(j / (bank_count / 4)) % HOT], j % (bank_count / 4), MODE_IN)));

    for (int b = 0; b < bank_count; b++)
      new_readers.push_back(push_desc(one_desc(x[b], MODE_IN), 1'b1));
    for (int b = 0; b < bank_count; b++)
      writers.push_back(push_desc(one_desc(x[b], MODE_OUT)));
    dispatched_by(new_readers, 2000, "inline identifier, new reader");
    foreach (new_readers[b]) begin
      wait_accepted(new_readers[b], 10, n);
      if (n >= 0 && (n - task_of(old_readers[b])) != NUM_IDS)
        fail($sformatf("inline identifier: new reader %0d is not %0d tasks after old reader %0d",
                       n, NUM_IDS, task_of(old_readers[b])));
    end
    wait_intake(2000);
    core_lat_min = 8;
    core_lat_max = 40;
    cycles(60);
    foreach (writers[i]) begin
      n = task_of(writers[i]);
      if (n >= 0 && sb_dispatched[at(n)] >= 0)
        fail($sformatf("inline identifier: writer %0d dispatched while the reader with the old reader's identifier is held", n));
    end
    complete_all(new_readers, 1);
    dispatched_by(writers, 400, "inline identifier, writer");
    drain(4000);
  endtask

  // In every bank a held reader R1 of a new line sits inline, a held R2
  // takes the head node and a held R3 arrives while both are live, so it
  // must push a node of its own. R1 completes before the writer arrives,
  // at once or after more than a pass of the idle bank's sweeper. The
  // writer must wait for R2 and R3, whichever completes first.
  task automatic case10_inline_and_nodes();
    int          r1_tag;
    int          r2_tag;
    int          r3_tag;
    int          w_tag;
    int          r1;
    int          r2;
    int          r3;
    int          w;
    int          first;
    int          second;
    int          waited;
    logic [33:0] x;

    for (int b = 0; b < bank_count; b++)
      for (int variant = 0; variant < 4; variant++) begin
        x = fresh_line(b, -1, 1'b1);
        r1_tag = push_desc(one_desc(x, MODE_IN), 1'b1);
        wait_dispatched(r1_tag, 2000, r1);
        r2_tag = push_desc(one_desc(x, MODE_IN), 1'b1);
        wait_dispatched(r2_tag, 2000, r2);
        r3_tag = push_desc(one_desc(x, MODE_IN), 1'b1);
        wait_dispatched(r3_tag, 2000, r3);
        if (r1 < 0 || r2 < 0 || r3 < 0)
          continue;

        // inline reader completes
        cycles(10);
        void'(force_complete(r1, cycle + 2));
        waited = 0;
        while (sb_completed[at(r1)] < 0 && waited <= 400) begin
          @(negedge core_clk);
          waited++;
        end
        if (sb_completed[at(r1)] < 0)
          fail($sformatf("case 10: completion of inline reader %0d not accepted (bank %0d)", r1, b));
        if (variant >= 2)
          cycles(1200);

        w_tag = push_desc(one_desc(x, MODE_OUT));
        wait_accepted(w_tag, 2000, w);
        if (w < 0)
          continue;
        cycles(60);
        if (sb_dispatched[at(w)] >= 0)
          fail($sformatf("case 10: writer %0d dispatched while readers %0d and %0d are held (bank %0d, variant %0d)",
                         w, r2, r3, b, variant));

        // listed readers complete one at a time
        first  = (variant % 2 == 0) ? r2 : r3;
        second = (variant % 2 == 0) ? r3 : r2;
        void'(force_complete(first, cycle + 2));
        cycles(60);
        if (sb_dispatched[at(w)] >= 0)
          fail($sformatf("case 10: writer %0d dispatched while reader %0d is held (bank %0d, variant %0d)",
                         w, second, b, variant));
        void'(force_complete(second, cycle + 2));
        wait_dispatched(w_tag, 400, w);
        if (sb_dispatched[at(w)] >= 0 && !completed_before(second, sb_dispatched[at(w)]))
          fail($sformatf("case 10: writer %0d dispatched before the completion of reader %0d (bank %0d, variant %0d)",
                         w, second, b, variant));
        drain(4000);
      end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Each run has a process of its own, so that no compiled process holds
  // the code of every run.
  string run_names [] = '{"deps", "random", "stream", "races", "latency", "workload", "cores",
                          "readonly", "exhaust", "apb", "sweep", "burst", "resets", "wrap"};
  bit    run_started  = 1'b0;

  initial begin : main
    bit known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("task_min=%d", task_min));
    void'($value$plusargs("task_max=%d", task_max));
    rng_seed(STIM, seed);
    rng_seed(CORE, seed + 1000);
    rng_seed(AUX, seed + 2000);
    for (int i = 0; i < NUM_IDS; i++)
      id_owner[i] = -1;
    $display("NOTE test %s seed %0d core_clk %0.3f ns", test_name, seed, period_ns);

    // both domains in reset from the start
    repeat (8) @(posedge core_clk);
    repeat (3) @(posedge apb_pclk);
    #1.1;
    apb_presetn = 1'b1;
    #0.7;
    core_rst_n = 1'b1;
    wait_init(4000);
    if (apb_pready === 1'bx || apb_pslverr === 1'bx)
      fail("APB outputs unknown after reset");

    known = 1'b0;
    foreach (run_names[i])
      if (test_name == run_names[i])
        known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
  end

  initial begin : file_run
    wait (run_started);
    if (test_name == "deps" || test_name == "random") begin
      run_file({"tests/cases/", test_name, ".hex"}, test_name == "deps");
      finish_run();
    end
  end

  initial begin : stream_run
    wait (run_started);
    if (test_name == "stream") begin
      run_stream();
      finish_run();
    end
  end

  initial begin : races_run
    wait (run_started);
    if (test_name == "races") begin
      run_races();
      finish_run();
    end
  end

  initial begin : latency_run
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : cores_run
    wait (run_started);
    if (test_name == "cores") begin
      run_cores();
      finish_run();
    end
  end

  initial begin : readonly_run
    wait (run_started);
    if (test_name == "readonly") begin
      run_readonly();
      finish_run();
    end
  end

  initial begin : exhaust_run
    wait (run_started);
    if (test_name == "exhaust") begin
      run_exhaust();
      finish_run();
    end
  end

  initial begin : apb_run
    wait (run_started);
    if (test_name == "apb") begin
      run_apb();
      finish_run();
    end
  end

  initial begin : sweep_run
    wait (run_started);
    if (test_name == "sweep") begin
      run_sweep();
      finish_run();
    end
  end

  initial begin : burst_run
    wait (run_started);
    if (test_name == "burst") begin
      run_burst();
      finish_run();
    end
  end

  initial begin : resets_run
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin : wrap_run
    wait (run_started);
    if (test_name == "wrap") begin
      run_wrap();
      finish_run();
    end
  end

endmodule

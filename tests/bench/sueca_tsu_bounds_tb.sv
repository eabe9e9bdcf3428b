// ----------------------------------------------------------------------------
// sueca_tsu_bounds_tb.sv : completion rate and intake latency testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sueca_tsu_bounds_tb;

  // ==========================================================================
  // Sizes and bounds
  // ==========================================================================

  localparam int NUM_BANKS      = 8;
  localparam int NUM_INDEXES    = 128;
  localparam int NUM_HOMES      = NUM_BANKS * NUM_INDEXES;
  localparam int NUM_IDS        = 512;
  localparam int NUM_GENS       = 1024;
  localparam int CREDIT_INIT    = 127;
  localparam int DISPATCH_DELAY = 3;
  localparam int LATENCY_BOUND  = 9;

  localparam logic [1:0] MODE_NONE = 2'b00;
  localparam logic [1:0] MODE_IN   = 2'b01;
  localparam logic [1:0] MODE_OUT  = 2'b10;

  localparam logic [11:0] REG_CREDIT_INIT = 12'h008;
  localparam logic [11:0] REG_CREDITS     = 12'h020;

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

  sueca_tsu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name   = "cmpl_rate_3";
  string  first_error = "";
  int     errors      = 0;
  longint cycle       = 0;
  longint watchdog    = 60000;
  bit     running     = 1'b0;
  int     core_delay  = 12;

  function automatic void fail(string text);
    if (errors == 0)
      first_error = text;
    errors++;
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE test %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // ==========================================================================
  // Lines
  // ==========================================================================

  function automatic int line_bank(logic [33:0] a);
    logic [5:0] fold;
    fold = a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ {2'b00, a[33:30]};
    return int'(fold) % NUM_BANKS;
  endfunction

  function automatic int line_index(logic [33:0] a);
    return int'(a[6:0] ^ a[13:7] ^ a[20:14] ^ a[27:21]);
  endfunction

  int unsigned tag_seed  = 32'h0002_4681;
  int          home_next = 0;

  // A stride of 153 visits every home word once in 1,024 lines, moving one
  // bank and 19 indexes each time, so every line of a run sits alone in its
  // home word with no chain.
  function automatic logic [33:0] fresh_line();
    logic [33:0] a;
    int          home;
    int          bank;
    int          index;
    if (home_next >= NUM_HOMES)
      fail("bench: every home word has been used");
    home  = (home_next * 153) % NUM_HOMES;
    bank  = home % NUM_BANKS;
    index = home / NUM_BANKS;
    home_next++;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      tag_seed = tag_seed * 32'd1664525 + 32'd1013904223;
      a[33:7] = 27'(tag_seed[31:5]) ^ 27'(attempt);
      a[6:0]  = 7'(index) ^ a[13:7] ^ a[20:14] ^ a[27:21];
      if (line_bank(a) == bank && line_index(a) == index)
        return a;
    end
    fail($sformatf("bench: no line found for bank %0d index %0d", bank, index));
    return '0;
  endfunction

  // ==========================================================================
  // Tasks and scoreboard
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    longint       not_before;
    int           tag;
  } item_t;

  item_t  desc_q [$];
  item_t  desc_cur;
  bit     desc_busy = 1'b0;
  int     next_tag  = 0;

  // per tag
  logic [33:0] tag_line [int];
  logic [1:0]  tag_mode [int];
  bit          tag_held [int];
  int          tag_task [int];

  // per task, numbered by acceptance
  int          task_count = 0;
  int          task_tag   [int];
  longint      accepted   [int];
  longint      dispatched [int];
  longint      completed  [int];
  logic [6:0]  task_epoch [int];
  int          task_preds [int][$];
  int          id_owner   [NUM_IDS];

  // per line, the last writer and the readers behind it
  int          line_writer  [logic [33:0]];
  int          line_readers [logic [33:0]][$];

  // not_before is the first edge at which the descriptor may be sampled
  function automatic int push_task(logic [33:0] line, logic [1:0] mode, bit held,
                                   longint not_before = 0);
    item_t item;
    item.data       = '0;
    item.data[63:0] = {32'h424E_4453, 32'(next_tag)};
    if (mode != MODE_NONE)
      item.data[99:64] = {mode, line};
    item.not_before    = not_before;
    item.tag           = next_tag;
    tag_line[next_tag] = line;
    tag_mode[next_tag] = mode;
    tag_held[next_tag] = held;
    desc_q.push_back(item);
    next_tag++;
    return item.tag;
  endfunction

  function automatic void on_accept(item_t item);
    int          n;
    int          readers [$];
    logic [33:0] line;
    n    = task_count;
    line = tag_line[item.tag];
    task_count++;
    task_tag[n]        = item.tag;
    tag_task[item.tag] = n;
    accepted[n]        = cycle;
    dispatched[n]      = -1;
    completed[n]       = -1;
    task_preds[n]      = {};
    // The cases dispatch every task long before its identifier comes round.
    if (id_owner[n % NUM_IDS] >= 0)
      fail($sformatf("bench: task %0d accepted while task %0d, identifier %0d, waits for dispatch",
                     n, id_owner[n % NUM_IDS], n % NUM_IDS));
    id_owner[n % NUM_IDS] = n;
    if (tag_mode[item.tag] == MODE_NONE)
      return;
    if (line_writer.exists(line) && line_writer[line] >= 0)
      task_preds[n].push_back(line_writer[line]);
    if (tag_mode[item.tag] == MODE_OUT) begin
      if (line_readers.exists(line))
        readers = line_readers[line];
      foreach (readers[i])
        task_preds[n].push_back(readers[i]);
      line_writer[line]  = n;
      line_readers[line] = {};
    end else begin
      line_readers[line].push_back(n);
    end
  endfunction

  // completions: word, task and first edge at which it may be sampled
  logic [15:0] cmpl_q     [$];
  longint      cmpl_when  [$];
  int          cmpl_task  [$];
  int          cmpl_cur   = -1;
  longint      offered    [int];
  int          refused    = 0;
  longint      first_refused = -1;
  bit          credit_due = 1'b0;

  function automatic void complete_at(int n, longint when);
    cmpl_q.push_back({task_epoch[n], 9'(n % NUM_IDS)});
    cmpl_when.push_back(when);
    cmpl_task.push_back(n);
  endfunction

  function automatic void on_dispatch(logic [95:0] word);
    int n;
    int id;
    int preds [$];
    id = int'(word[72:64]);
    n  = id_owner[id];
    if (n < 0) begin
      fail($sformatf("dispatch of identifier %0d, which no waiting task holds", id));
      return;
    end
    if (dispatched[n] >= 0) begin
      fail($sformatf("task %0d dispatched a second time", n));
      return;
    end
    if (int'(word[82:73]) != (n / NUM_IDS) % NUM_GENS)
      fail($sformatf("task %0d dispatched with generation %0d", n, word[82:73]));
    if (word[63:0] != {32'h424E_4453, 32'(task_tag[n])})
      fail($sformatf("task %0d dispatched with payload %h", n, word[63:0]));
    if (word[95:90] != '0)
      fail($sformatf("task %0d dispatched with reserved bits %b", n, word[95:90]));
    preds = task_preds[n];
    foreach (preds[i])
      if (completed[preds[i]] < 0 || completed[preds[i]] >= cycle)
        fail($sformatf("task %0d dispatched before its predecessor %0d completed", n, preds[i]));
    dispatched[n] = cycle;
    task_epoch[n] = word[89:83];
    id_owner[id]  = -1;
    if (!tag_held[task_tag[n]])
      complete_at(n, cycle + core_delay);
  endfunction

  // A held task completes once it has been dispatched and released.
  function automatic void release_task(int tag, longint when);
    int n;
    tag_held[tag] = 1'b0;
    if (!tag_task.exists(tag))
      return;
    n = tag_task[tag];
    if (dispatched[n] >= 0 && completed[n] < 0)
      complete_at(n, when);
  endfunction

  // ==========================================================================
  // Link drivers
  // ==========================================================================

  // Handshakes are sampled at the edge and inputs change after it. The
  // sequence below looks at the records only between edges.
  always @(posedge core_clk) begin
    cycle++;

    if (desc_valid && desc_ready) begin
      on_accept(desc_cur);
      desc_busy = 1'b0;
    end
    if (!desc_busy && desc_q.size() > 0 && desc_q[0].not_before <= cycle + 1) begin
      desc_cur  = desc_q.pop_front();
      desc_busy = 1'b1;
    end
    desc_valid <= desc_busy;
    desc_data  <= desc_busy ? desc_cur.data : '0;

    // outputs are judged once initialization has ended
    if (running && disp_valid === 1'b1)
      on_dispatch(disp_data);
    else if (running && $isunknown(disp_valid))
      fail("disp_valid unknown");

    // each credit comes back one edge after its dispatch
    credit_due   = running && disp_valid === 1'b1;
    disp_credit <= credit_due;

    if (cmpl_valid && cmpl_ready) begin
      completed[cmpl_cur] = cycle;
      cmpl_cur = -1;
    end else if (cmpl_valid) begin
      refused++;
      if (first_refused < 0)
        first_refused = cycle;
    end
    if (cmpl_cur < 0 && cmpl_q.size() > 0 && cmpl_when[0] <= cycle + 1) begin
      cmpl_cur = cmpl_task.pop_front();
      offered[cmpl_cur] = cycle + 1;
      cmpl_data <= cmpl_q.pop_front();
      void'(cmpl_when.pop_front());
    end
    cmpl_valid <= cmpl_cur >= 0;

    if (cycle > watchdog) begin
      $display("BENCH FAIL test %s watchdog: run still going after %0d cycles", test_name, watchdog);
      $finish;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit done;
    @(negedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(negedge apb_pclk);
    apb_penable <= 1'b1;
    done = 1'b0;
    for (int waits = 0; waits < 200 && !done; waits++) begin
      @(posedge apb_pclk);
      done = apb_pready === 1'b1;
    end
    rdata = apb_prdata;
    if (!done)
      fail($sformatf("APB access to %h never completes", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %h ends with PSLVERR", address));
    @(negedge apb_pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit all_accepted(int tags [$]);
    foreach (tags[i])
      if (!tag_task.exists(tags[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_dispatched(int tags [$]);
    foreach (tags[i])
      if (!tag_task.exists(tags[i]) || dispatched[tag_task[tags[i]]] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_completed(int tags [$]);
    foreach (tags[i])
      if (!tag_task.exists(tags[i]) || completed[tag_task[tags[i]]] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_accepted(int tags [$], int limit, string what);
    for (int waited = 0; !all_accepted(tags); waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s not all accepted within %0d cycles", what, limit));
        return;
      end
      edges(1);
    end
  endtask

  task automatic wait_dispatched(int tags [$], int limit, string what);
    for (int waited = 0; !all_dispatched(tags); waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s not all dispatched within %0d cycles", what, limit));
        return;
      end
      edges(1);
    end
  endtask

  task automatic wait_completed(int tags [$], int limit, string what);
    for (int waited = 0; !all_completed(tags); waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s not all completed within %0d cycles", what, limit));
        return;
      end
      edges(1);
    end
  endtask

  // every accepted task dispatched and completed
  task automatic drain(int limit);
    bit done;
    for (int waited = 0; waited <= limit; waited++) begin
      done = desc_q.size() == 0 && !desc_busy && cmpl_q.size() == 0 && cmpl_cur < 0;
      for (int n = 0; n < task_count && done; n++)
        done = completed[n] >= 0;
      if (done)
        return;
      edges(1);
    end
    for (int n = 0; n < task_count; n++)
      if (completed[n] < 0) begin
        fail($sformatf("task %0d (descriptor %0d) not done after %0d cycles, dispatched at %0d",
                       n, task_tag[n], limit, dispatched[n]));
        break;
      end
  endtask

  function automatic longint last_completion(int tags [$]);
    longint last;
    last = -1;
    foreach (tags[i])
      if (completed[tag_task[tags[i]]] > last)
        last = completed[tag_task[tags[i]]];
    return last;
  endfunction

  // The ready-queue edge is not seen at the ports. The dispatch delay of 3
  // edges from it is fixed when the queue is empty and a credit is free,
  // which every latency case here sets up, so the figure is d - a - 3.
  function automatic int desc_to_ready(int tag);
    int n;
    n = tag_task[tag];
    return int'(dispatched[n] - accepted[n]) - DISPATCH_DELAY;
  endfunction

  // ==========================================================================
  // Completion rate
  // ==========================================================================

  // Writers W0 to W119 of lines of their own are dispatched and held. Then
  // come fill tasks without operands and a reader Ri of each writer's line,
  // so that Ri's identifier is Wi's plus 120 + fill, and the writers'
  // completions are offered on 120 consecutive edges from c0. With fill
  // below 0 no readers follow, so the walks release nothing.
  task automatic cmpl_rate(int fill);
    localparam int WRITERS = 120;
    logic [33:0] lines [WRITERS];
    int          writers [$];
    int          readers [$];
    int          fillers [$];
    int          late;
    int          count;
    int          n;
    longint      c0;
    longint      last;
    longint      spread;

    for (int i = 0; i < WRITERS; i++) begin
      lines[i] = fresh_line();
      writers.push_back(push_task(lines[i], MODE_OUT, 1'b1));
    end
    wait_dispatched(writers, 4000, "writers");

    count = (fill < 0) ? 3 : fill;
    for (int i = 0; i < count; i++)
      fillers.push_back(push_task('0, MODE_NONE, 1'b0));
    if (fill >= 0)
      for (int i = 0; i < WRITERS; i++)
        readers.push_back(push_task(lines[i], MODE_IN, 1'b1));
    wait_accepted(fillers, 2000, "fill tasks");
    wait_accepted(readers, 4000, "readers");
    wait_completed(fillers, 2000, "fill tasks");
    edges(100);

    for (int i = 0; i < readers.size(); i++) begin
      if (dispatched[tag_task[readers[i]]] >= 0)
        fail($sformatf("reader %0d dispatched before its writer completed", i));
      if (tag_task[readers[i]] % NUM_IDS != (tag_task[writers[i]] + WRITERS + count) % NUM_IDS)
        fail($sformatf("bench: reader %0d is task %0d, writer %0d is task %0d",
                       i, tag_task[readers[i]], i, tag_task[writers[i]]));
    end
    if (cmpl_q.size() > 0 || cmpl_cur >= 0)
      fail("bench: completion link busy before the stream");

    // completion stream
    c0 = cycle + 3;
    refused       = 0;
    first_refused = -1;
    foreach (writers[i])
      release_task(writers[i], c0);
    wait_completed(writers, 4000, "writer completions");
    last = last_completion(writers);
    note($sformatf("%0d completions offered from edge c0 = %0d, accepted by c0 + %0d, %0d edges, cmpl_ready low at %0d of them%s",
                   WRITERS, c0, last - c0, last - c0 + 1, refused,
                   (first_refused < 0) ? "" : $sformatf(", first at c0 + %0d", first_refused - c0)));
    late = 0;
    for (int i = 0; i < WRITERS; i++) begin
      n = tag_task[writers[i]];
      if (!offered.exists(n) || completed[n] < 0) begin
        if (late == 0)
          fail($sformatf("completion of writer %0d not accepted", i));
        late++;
      end else if (offered[n] != c0 + i || completed[n] != c0 + i) begin
        if (late == 0)
          fail($sformatf("completion of writer %0d offered at c0 + %0d and accepted at c0 + %0d, not at c0 + %0d",
                         i, offered[n] - c0, completed[n] - c0, i));
        late++;
      end
    end
    if (late > 0)
      fail($sformatf("%0d of %0d completions not accepted at the edge of their offer, %0d edges for %0d completions",
                     late, WRITERS, last - c0 + 1, WRITERS));

    wait_dispatched(readers, 2000, "readers");
    if (readers.size() > 0 && all_dispatched(readers)) begin
      spread = 0;
      foreach (readers[i])
        if (dispatched[tag_task[readers[i]]] - completed[tag_task[writers[i]]] > spread)
          spread = dispatched[tag_task[readers[i]]] - completed[tag_task[writers[i]]];
      note($sformatf("%0d readers dispatched, the last at c0 + %0d, at most %0d edges after its writer's completion",
                     readers.size(), last_dispatch(readers) - c0, spread));
    end
    foreach (readers[i])
      release_task(readers[i], cycle + core_delay);
    drain(4000);
  endtask

  function automatic longint last_dispatch(int tags [$]);
    longint last;
    last = -1;
    foreach (tags[i])
      if (dispatched[tag_task[tags[i]]] > last)
        last = dispatched[tag_task[tags[i]]];
    return last;
  endfunction

  // ==========================================================================
  // Latency behind completed readers
  // ==========================================================================

  // Readers of a fresh line are dispatched and completed, each a fixed
  // number of edges after its dispatch. The final task, a writer or a
  // reader of the line, is offered a number of edges after the last
  // completion, with nothing else on the links, and has no predecessor.
  task automatic dead_readers_round(input int round, input int count, input int delay,
                                    input logic [1:0] mode, input int wait_edges,
                                    output int figure, input int running = 0,
                                    input bit among = 1'b0,
                                    input logic [1:0] others_mode = MODE_OUT);
    logic [33:0] line;
    int          others [$];
    int          readers [$];
    int          final_tag;
    int          final_only [$];
    int          preds [$];
    longint      last;
    string       kind;

    core_delay = delay;
    line = fresh_line();
    for (int i = 0; i < running && !among; i++)
      others.push_back(push_task(fresh_line(), others_mode, 1'b1));
    for (int i = 0; i < count; i++) begin
      readers.push_back(push_task(line, MODE_IN, 1'b0));
      if (among && i == count / 2)
        for (int k = 0; k < running; k++)
          others.push_back(push_task(fresh_line(), others_mode, 1'b1));
    end
    wait_completed(readers, 40 * count + 2000, "readers");
    last = last_completion(readers);

    final_tag = push_task(line, mode, 1'b0, last + wait_edges);
    final_only.push_back(final_tag);
    wait_dispatched(final_only, 2000, "final task");
    figure = desc_to_ready(final_tag);
    kind   = (mode == MODE_OUT) ? "writer" : "reader";
    note($sformatf("round %0d: bank %0d index %0d, %0d readers of %0d edges completed by %0d, %s offered %0d edges later, accepted at +%0d, desc_to_ready_cycles %0d",
                   round, line_bank(line), line_index(line), count, delay, last, kind, wait_edges,
                   accepted[tag_task[final_tag]] - last, figure));
    preds = task_preds[tag_task[final_tag]];
    foreach (preds[i])
      if (completed[preds[i]] >= accepted[tag_task[final_tag]])
        fail($sformatf("bench: round %0d: the %s has a predecessor, task %0d", round, kind, preds[i]));
    if (figure > LATENCY_BOUND)
      fail($sformatf("round %0d: %s behind %0d completed readers, desc_to_ready_cycles %0d, bound %0d",
                     round, kind, count, figure, LATENCY_BOUND));
    foreach (others[i])
      release_task(others[i], cycle + 1);
    drain(2000);
    edges(20);
  endtask

  // Six rounds each of 40, 44 and 53 readers, for each core delay, with the
  // writer offered 5 edges after the last completion.
  task automatic writer_dead_readers();
    localparam int ROUNDS = 6;
    int    sizes  [3] = '{40, 44, 53};
    int    delays [2] = '{16, 12};
    int    figure;
    int    round;
    string line;
    round = 0;
    foreach (delays[d])
      foreach (sizes[s]) begin
        line = "";
        for (int r = 0; r < ROUNDS; r++) begin
          dead_readers_round(round, sizes[s], delays[d], MODE_OUT, 5, figure);
          line = {line, $sformatf(" %0d", figure)};
          round++;
        end
        note($sformatf("writer behind %0d completed readers of %0d edges, desc_to_ready_cycles by round:%s",
                       sizes[s], delays[d], line));
      end
  endtask

  // Writer rounds of 40 readers with tasks of other lines that are still
  // running when the writer arrives, accepted ahead of the readers or in
  // the middle of them. The running tasks write their lines, or read them.
  task automatic writer_running(int running, bit among, logic [1:0] others_mode = MODE_OUT);
    localparam int ROUNDS = 6;
    int    delays [2] = '{16, 12};
    int    figure;
    int    round;
    string line;
    round = 0;
    foreach (delays[d]) begin
      line = "";
      for (int r = 0; r < ROUNDS; r++) begin
        dead_readers_round(round, 40, delays[d], MODE_OUT, 5, figure, running, among, others_mode);
        line = {line, $sformatf(" %0d", figure)};
        round++;
      end
      note($sformatf("writer behind 40 completed readers of %0d edges, %0d running %s %s them, desc_to_ready_cycles by round:%s",
                     delays[d], running, others_mode == MODE_IN ? "readers" : "writers",
                     among ? "among" : "ahead of", line));
    end
  endtask

  // Waits of 40 to 60 edges for each core delay, on lines spread over the
  // banks and home indexes, so that the sweeper is on the line at the
  // reader's arrival in some rounds and elsewhere in the others.
  task automatic reader_dead_readers();
    localparam int READERS = 40;
    int    delays [3] = '{12, 14, 16};
    int    figure;
    int    round;
    int    above;
    string line;
    round = 0;
    foreach (delays[d]) begin
      above = 0;
      line  = "";
      for (int wait_edges = 40; wait_edges <= 60; wait_edges++) begin
        dead_readers_round(round, READERS, delays[d], MODE_IN, wait_edges, figure);
        line = {line, $sformatf(" %0d", figure)};
        if (figure > LATENCY_BOUND)
          above++;
        round++;
      end
      note($sformatf("reader behind %0d completed readers of %0d edges, waits 40 to 60, %0d of 21 rounds above %0d, desc_to_ready_cycles:%s",
                     READERS, delays[d], above, LATENCY_BOUND, line));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;

    void'($value$plusargs("test=%s", test_name));
    foreach (id_owner[i])
      id_owner[i] = -1;

    // Both domains reset, APB released first. CREDIT_INIT is written while
    // the core domain is still in reset, so initialization loads it.
    repeat (20) @(posedge core_clk);
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    apb_access(1'b1, REG_CREDIT_INIT, 32'(CREDIT_INIT), data);
    @(posedge core_clk);
    #(period_ns * 0.35);
    core_rst_n = 1'b1;
    for (int waited = 0; desc_ready !== 1'b1; waited++) begin
      @(posedge core_clk);
      if (waited > 1000) begin
        $display("BENCH FAIL test %s initialization does not end", test_name);
        $finish;
      end
    end
    running = 1'b1;
    repeat (4) @(posedge apb_pclk);
    apb_access(1'b0, REG_CREDITS, '0, data);
    if (data != CREDIT_INIT)
      fail($sformatf("bench: CREDITS reads %0d after initialization, not %0d", data, CREDIT_INIT));
    edges(4);

    if (test_name == "cmpl_rate_0")
      cmpl_rate(0);
    else if (test_name == "cmpl_rate_1")
      cmpl_rate(1);
    else if (test_name == "cmpl_rate_2")
      cmpl_rate(2);
    else if (test_name == "cmpl_rate_3")
      cmpl_rate(3);
    else if (test_name == "cmpl_rate_none")
      cmpl_rate(-1);
    else if (test_name == "writer_dead_readers")
      writer_dead_readers();
    else if (test_name == "reader_dead_readers")
      reader_dead_readers();
    else if (test_name == "writer_running_1")
      writer_running(1, 1'b0);
    else if (test_name == "writer_running_2")
      writer_running(2, 1'b0);
    else if (test_name == "writer_running_among")
      writer_running(1, 1'b1);
    else if (test_name == "writer_reading_2")
      writer_running(2, 1'b0, MODE_IN);
    else if (test_name == "writer_reading_among")
      writer_running(1, 1'b1, MODE_IN);
    else
      fail($sformatf("unknown test %s", test_name));

    note($sformatf("%0d tasks accepted", task_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d checks failed, first: %s", test_name, errors, first_error);
    $finish;
  end

endmodule

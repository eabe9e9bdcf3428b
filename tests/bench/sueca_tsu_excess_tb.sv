// ----------------------------------------------------------------------------
// sueca_tsu_excess_tb.sv : credit excess flag testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sueca_tsu_excess_tb;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int  CREDIT_MAX  = 127;
  localparam int  INIT_EDGES  = 132;
  localparam int  HISTORY     = 4096;
  localparam int  SWEEP_MAX   = 64;
  localparam int  DROP_ID     = 511;
  localparam real APB_HALF    = 5.0;
  localparam real APB_PERIOD  = 10.0;

  // a flag or excess value that the specification leaves free
  localparam int  EITHER      = 2;

  // effect of a STATUS write on the flag
  localparam int  EFFECT_CLEAR = 0;
  localparam int  EFFECT_NONE  = 1;
  localparam int  EFFECT_FREE  = 2;

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_CREDITS     = 12'h020;

  localparam logic [31:0] STATUS_UNUSED   = 32'hFC00_FFF8;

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

  // Core edges fall on even picoseconds at 1.176 ns, and the APB clock
  // starts on an odd one, so that no APB edge meets a core edge and every
  // core edge lies clearly before or after each APB edge of a window rule.
  initial begin
    #3.301;
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name = "excess";
  int     errors    = 0;
  longint cycle     = 0;
  longint watchdog  = 400000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE test %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // ==========================================================================
  // Edge history
  // ==========================================================================

  longint last_edge      = 0;
  real    last_edge_time = 0.0;

  real    edge_stamps [HISTORY];
  bit     credit_seen [HISTORY];
  bit     valid_seen  [HISTORY];
  int     count_after [HISTORY];
  int     flag_after  [HISTORY];
  int     excess_at   [HISTORY];

  // first core edge after time t
  function automatic longint edge_after(real t);
    real steps;
    steps = $floor((t - last_edge_time) / period_ns);
    return last_edge + longint'(steps) + 1;
  endfunction

  function automatic real edge_time(longint k);
    return last_edge_time + real'(k - last_edge) * period_ns;
  endfunction

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  longint e0      = -1;
  longint e1      = -1;
  longint r_edge  = -1;
  bit     pin_low  = 1'b0;
  bit     booted   = 1'b0;
  bit     model_on = 1'b0;

  function automatic bit in_reset(longint k);
    return e0 >= 0 && k >= e0 + 2 && (r_edge < 0 || k < r_edge - 1);
  endfunction

  // ==========================================================================
  // APB-side and core-side copies of CREDIT_INIT
  // ==========================================================================

  int     apb_credit_init = 16;
  int     copy_load       = 16;
  int     copy_now        = 16;
  int     copy_next       = 16;
  bit     copy_pending    = 1'b0;
  real    copy_edge_time  = 0.0;
  longint copy_first      = -1;
  longint config_write_end = -100;

  // ==========================================================================
  // Credit model
  // ==========================================================================

  // A STATUS write with bit 2 set clears the flag at one core edge after
  // t_setup and before t_end.
  typedef struct {
    real t_setup;
    real t_end;
    bit  done;
    int  effect;
  } clear_t;

  clear_t clear_q [$];

  int     model_count  = 0;
  int     model_flag   = 0;
  longint model_edge   = 0;
  int     excess_total = 0;
  int     same_edge_total = 0;

  bit     window_open  = 1'b0;
  int     window_plain = 0;
  bit     window_any   = 1'b0;
  int     window_last  = 0;

  function automatic int merge(int flag, int excess);
    if (excess == 1)
      return 1;
    if (excess == EITHER && flag != 1)
      return EITHER;
    return flag;
  endfunction

  // C(k), the excess of a credit counted at k and the flag after edge k
  function automatic void model_step(longint k);
    int  slot;
    int  count;
    int  flag;
    int  excess;
    int  added;
    int  result;
    int  cleared;
    int  old_excess;
    int  new_excess;
    bit  credit;
    bit  take;
    real edge_at;

    slot    = int'(k % HISTORY);
    edge_at = edge_stamps[slot];
    credit  = credit_seen[int'((k - 1) % HISTORY)];
    take    = valid_seen[int'((k + 2) % HISTORY)];
    excess  = -1;

    if (in_reset(k)) begin
      count        = 0;
      flag         = 0;
      window_plain = 0;
      window_any   = 1'b0;
      window_last  = 0;
    end else if (k == r_edge - 1) begin
      count        = copy_load;
      copy_now     = copy_load;
      copy_pending = 1'b0;
      flag         = 0;
    end else begin
      // copy of CREDIT_INIT in force just before this edge
      old_excess = (model_count >= copy_now) ? 1 : 0;
      new_excess = old_excess;
      if (copy_pending && edge_at > copy_edge_time) begin
        if (copy_first < 0)
          copy_first = k;
        new_excess = (model_count >= copy_next) ? 1 : 0;
        if (k - copy_first >= 4) begin
          copy_now     = copy_next;
          copy_pending = 1'b0;
          old_excess   = new_excess;
        end
      end

      if (take && model_count < 1)
        fail($sformatf("a word took a credit at edge %0d with the count at %0d", k, model_count));
      added = (credit && (model_count < CREDIT_MAX || take)) ? 1 : 0;
      count = model_count + added - (take ? 1 : 0);

      if (credit) begin
        excess = (old_excess == new_excess) ? old_excess : EITHER;
        if (excess != 0)
          excess_total++;
        if (take)
          same_edge_total++;
      end
      flag = merge(model_flag, (excess < 0) ? 0 : excess);

      // clearing write
      if (clear_q.size() > 0 && clear_q[0].t_setup < edge_at) begin
        if (clear_q[0].done && clear_q[0].t_end < edge_at) begin
          if (!window_open) begin
            window_plain = model_flag;
            window_any   = 1'b0;
            window_last  = 0;
          end
          cleared = (window_last == 1) ? 1 : (window_any ? EITHER : 0);
          if (clear_q[0].effect == EFFECT_CLEAR)
            result = cleared;
          else if (clear_q[0].effect == EFFECT_NONE)
            result = window_plain;
          else
            result = (cleared == window_plain) ? cleared : EITHER;
          flag = merge(result, (excess < 0) ? 0 : excess);
          void'(clear_q.pop_front());
          window_open = 1'b0;
        end else begin
          if (!window_open) begin
            window_open  = 1'b1;
            window_plain = model_flag;
            window_any   = 1'b0;
          end
          window_plain = merge(window_plain, (excess < 0) ? 0 : excess);
          window_any   = window_any || excess == 1 || excess == EITHER;
          window_last  = (excess < 0) ? 0 : excess;
          flag = (window_plain == 0 && !window_any) ? 0 : EITHER;
        end
      end
    end

    count_after[slot] = count;
    flag_after[slot]  = flag;
    excess_at[slot]   = excess;
    model_count       = count;
    model_flag        = flag;
    model_edge        = k;
  endfunction

  // Flag values that an access may see: the flag after the last core edge
  // before its setup phase was sampled, or after any later edge before it
  // completed.
  function automatic void allowed_flags(real t_setup, real t_end, output bit may_zero,
                                        output bit may_one);
    int slot;
    may_zero = 1'b0;
    may_one  = 1'b0;
    for (longint k = model_edge; k > model_edge - HISTORY + 8 && k > 0; k--) begin
      slot = int'(k % HISTORY);
      if (edge_stamps[slot] > t_end)
        continue;
      if (flag_after[slot] != 1)
        may_zero = 1'b1;
      if (flag_after[slot] != 0)
        may_one = 1'b1;
      if (edge_stamps[slot] < t_setup)
        break;
    end
  endfunction

  function automatic bit count_allowed(real t_setup, real t_end, int value, output int lowest,
                                       output int highest);
    int slot;
    bit found;
    found   = 1'b0;
    lowest  = 1000;
    highest = -1;
    for (longint k = model_edge; k > model_edge - HISTORY + 8 && k > 0; k--) begin
      slot = int'(k % HISTORY);
      if (edge_stamps[slot] > t_end)
        continue;
      if (count_after[slot] == value)
        found = 1'b1;
      if (count_after[slot] < lowest)
        lowest = count_after[slot];
      if (count_after[slot] > highest)
        highest = count_after[slot];
      if (edge_stamps[slot] < t_setup)
        break;
    end
    return found;
  endfunction

  // ==========================================================================
  // Cores: descriptors, dispatch words, credits and completions
  // ==========================================================================

  // an empty descriptor, and the credit that the cores return a fixed
  // number of edges after its acceptance, if any
  typedef struct {
    int credit_after;
    int tag;
  } desc_t;

  desc_t       desc_queue [$];
  desc_t       desc_now;
  bit          desc_busy      = 1'b0;
  int          next_tag       = 0;
  longint      accept_edge [int];

  bit          cores_hold     = 1'b0;
  int          core_delay     = 12;
  int          core_spread    = 0;
  logic [15:0] held_words [$];
  int          dispatch_total = 0;
  longint      last_dispatch  = -1;
  int          random_state   = 32'h2545_F491;

  bit          credit_plan [longint];
  logic [15:0] cmpl_queue  [$];
  logic [15:0] cmpl_plan   [longint];
  bit          cmpl_taken  [longint];
  bit          cmpl_busy      = 1'b0;
  bit          cmpl_planned   = 1'b0;

  function automatic int random_below(int bound);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h00FF_FFFF) % bound;
  endfunction

  function automatic logic [255:0] empty_descriptor(int tag);
    logic [255:0] data;
    data        = '0;
    data[63:0]  = {32'h4558_4353, 32'(tag)};
    return data;
  endfunction

  function automatic int push_desc(int credit_after = -1);
    desc_t item;
    item.credit_after = credit_after;
    item.tag          = next_tag;
    desc_queue.push_back(item);
    next_tag++;
    return item.tag;
  endfunction

  function automatic void plan_credit(longint edge_number);
    if (edge_number < cycle + 2)
      fail($sformatf("bench: credit planned for edge %0d, too late", edge_number));
    else if (credit_plan.exists(edge_number))
      fail($sformatf("bench: two credits planned for edge %0d", edge_number));
    else
      credit_plan[edge_number] = 1'b1;
  endfunction

  function automatic longint plan_credit_free(longint edge_number);
    longint k;
    k = (edge_number < cycle + 2) ? cycle + 2 : edge_number;
    while (credit_plan.exists(k))
      k++;
    credit_plan[k] = 1'b1;
    return k;
  endfunction

  function automatic void plan_completion(longint edge_number, logic [15:0] word);
    if (edge_number < cycle + 2 || cmpl_plan.exists(edge_number))
      fail($sformatf("bench: completion cannot be planned for edge %0d", edge_number));
    else
      cmpl_plan[edge_number] = word;
  endfunction

  function automatic bit plan_near();
    longint first;
    if (cmpl_plan.first(first))
      return first <= cycle + 5;
    return 1'b0;
  endfunction

  function automatic void on_dispatch(logic [95:0] word);
    logic [15:0] completion;
    dispatch_total++;
    last_dispatch = cycle;
    completion = {word[89:83], word[72:64]};
    if (cores_hold) begin
      held_words.push_back(completion);
    end else begin
      void'(plan_credit_free(cycle + core_delay + ((core_spread > 0) ? random_below(core_spread) : 0)));
      cmpl_queue.push_back(completion);
    end
  endfunction

  // held words return their credits from edge start on, spacing edges apart
  function automatic void release_held(int count, longint start, int spacing);
    logic [15:0] completion;
    for (int i = 0; i < count; i++) begin
      if (held_words.size() == 0) begin
        fail("bench: no held word left to release");
        return;
      end
      completion = held_words.pop_front();
      void'(plan_credit_free(start + i * spacing));
      cmpl_queue.push_back(completion);
    end
  endfunction

  // a held word whose credit returns at exactly this edge
  function automatic void release_at(longint edge_number);
    logic [15:0] completion;
    if (held_words.size() == 0) begin
      fail("bench: no held word left to release");
      return;
    end
    completion = held_words.pop_front();
    plan_credit(edge_number);
    cmpl_queue.push_back(completion);
  endfunction

  // ==========================================================================
  // Edge process: monitor, model and drivers
  // ==========================================================================

  always @(posedge core_clk) begin : edge_process
    int  slot;
    bit  desc_fire;
    bit  cmpl_fire;

    cycle++;
    last_edge         = cycle;
    last_edge_time    = $realtime;
    slot              = int'(cycle % HISTORY);
    edge_stamps[slot] = $realtime;
    credit_seen[slot] = (disp_credit === 1'b1);
    valid_seen[slot]  = booted && (disp_valid === 1'b1);

    // core reset edges
    if (core_rst_n === 1'b0 && !pin_low) begin
      pin_low = 1'b1;
      e0      = cycle;
      e1      = -1;
      r_edge  = -1;
    end else if (core_rst_n === 1'b1 && pin_low) begin
      pin_low = 1'b0;
      e1      = cycle;
    end
    if (e0 >= 0 && r_edge < 0 && cycle >= e0 + 3 && cmpl_ready === 1'b1) begin
      r_edge    = cycle;
      copy_load = apb_credit_init;
      booted    = 1'b1;
    end

    // transfers at this edge
    desc_fire = desc_busy && desc_ready === 1'b1;
    cmpl_fire = cmpl_busy && cmpl_ready === 1'b1;
    if (desc_fire) begin
      accept_edge[desc_now.tag] = cycle;
      if (desc_now.credit_after >= 0)
        plan_credit(cycle + desc_now.credit_after);
    end
    if (cmpl_fire && cmpl_planned)
      cmpl_taken[cycle] = 1'b1;
    if (cmpl_busy && cmpl_planned && !cmpl_fire)
      fail($sformatf("bench: planned completion not accepted at edge %0d", cycle));
    if (valid_seen[slot])
      on_dispatch(disp_data);

    // judged from the first reset on
    if (e0 >= 0 && cycle >= e0 + 4)
      model_on = 1'b1;
    if (model_on)
      model_step(cycle - 2);

    // descriptor driver
    if (desc_fire)
      desc_busy = 1'b0;
    if (!desc_busy && desc_queue.size() > 0) begin
      desc_now  = desc_queue.pop_front();
      desc_busy = 1'b1;
    end
    desc_valid <= desc_busy;
    desc_data  <= desc_busy ? empty_descriptor(desc_now.tag) : '0;

    // completion driver: a planned word is offered at its edge only
    if (cmpl_fire || cmpl_planned)
      cmpl_busy = 1'b0;
    if (!cmpl_busy) begin
      cmpl_planned = 1'b0;
      if (cmpl_plan.exists(cycle + 1)) begin
        cmpl_data   <= cmpl_plan[cycle + 1];
        cmpl_plan.delete(cycle + 1);
        cmpl_busy    = 1'b1;
        cmpl_planned = 1'b1;
      end else if (cmpl_queue.size() > 0 && !plan_near()) begin
        cmpl_data <= cmpl_queue.pop_front();
        cmpl_busy  = 1'b1;
      end
    end
    cmpl_valid <= cmpl_busy;

    // credit driver
    disp_credit <= credit_plan.exists(cycle + 1);
    if (credit_plan.exists(cycle))
      credit_plan.delete(cycle);

    if (cycle > watchdog) begin
      $display("BENCH FAIL watchdog: run still going after %0d cycles", watchdog);
      $finish;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_request       = 1'b0;
  bit          apb_done          = 1'b0;
  bit          apb_release       = 1'b0;
  int          apb_phase         = 0;
  longint      apb_edge          = 0;
  bit          apb_pin_low       = 1'b0;
  longint      a0                = -1;
  real         a0_time           = 0.0;
  longint      core_access_end   = -100;

  bit          access_write      = 1'b0;
  logic [11:0] access_addr       = '0;
  logic [31:0] access_wdata      = '0;
  bit          access_clears     = 1'b0;
  logic [31:0] access_rdata      = '0;
  logic        access_error      = 1'b0;
  bit          access_abandoned  = 1'b0;
  int          access_waits      = 0;
  real         access_setup_time = 0.0;
  real         access_end_time   = 0.0;
  longint      access_setup_edge = 0;
  longint      access_end_edge   = 0;

  function automatic bit core_register(logic [11:0] addr);
    return addr >= REG_STATUS && addr <= REG_CREDITS && addr[1:0] == 2'b00;
  endfunction

  // The write abandoned by an APB reset clears the flag by the table of the
  // APB reset rules, which the model reads from the record's effect.
  task automatic abandon();
    int last;
    if (apb_phase == 1) begin
      access_setup_edge = apb_edge;
      access_setup_time = $realtime;
    end
    access_abandoned = 1'b1;
    access_end_time  = $realtime;
    access_end_edge  = apb_edge;
    if (access_clears && apb_phase == 2) begin
      last = clear_q.size() - 1;
      clear_q[last].done = 1'b1;
      if (access_setup_edge > a0) begin
        clear_q[last].effect = EFFECT_NONE;
        clear_q[last].t_end  = $realtime;
      end else if (access_setup_edge - core_access_end >= 3) begin
        clear_q[last].effect = EFFECT_CLEAR;
        clear_q[last].t_end  = a0_time + 2.0 * APB_PERIOD;
      end else begin
        clear_q[last].effect = EFFECT_FREE;
        clear_q[last].t_end  = a0_time + 3.0 * APB_PERIOD;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_request = 1'b0;
    apb_done    = 1'b1;
    apb_phase   = 0;
  endtask

  always @(posedge apb_pclk) begin : apb_master
    clear_t record;

    apb_edge++;
    if (apb_presetn === 1'b0 && !apb_pin_low) begin
      apb_pin_low = 1'b1;
      a0          = apb_edge;
      a0_time     = $realtime;
    end else if (apb_presetn === 1'b1 && apb_pin_low) begin
      apb_pin_low = 1'b0;
    end

    // A master under the same reset drops its transfer one edge after it
    // samples the reset, so a setup phase sampled at a0 still counts.
    if (apb_pin_low && apb_edge >= a0 + 1 && apb_phase != 0) begin
      abandon();
    end else begin
      case (apb_phase)
        0: if (apb_request) begin
          if (apb_release) begin
            apb_presetn <= 1'b1;
            apb_release = 1'b0;
          end
          apb_psel         <= 1'b1;
          apb_penable      <= 1'b0;
          apb_pwrite       <= access_write;
          apb_paddr        <= access_addr;
          apb_pwdata       <= access_wdata;
          access_abandoned = 1'b0;
          apb_phase        = 1;
        end
        1: begin
          access_setup_time = $realtime;
          access_setup_edge = apb_edge;
          access_clears     = access_write && access_addr == REG_STATUS && access_wdata[2];
          if (access_clears) begin
            record.t_setup = $realtime;
            record.t_end   = 0.0;
            record.done    = 1'b0;
            record.effect  = EFFECT_CLEAR;
            clear_q.push_back(record);
          end
          apb_penable  <= 1'b1;
          access_waits = 0;
          apb_phase    = 2;
        end
        default: begin
          if (apb_pready === 1'b1) begin
            access_rdata    = apb_prdata;
            access_error    = apb_pslverr;
            access_end_time = $realtime;
            access_end_edge = apb_edge;
            if (core_register(access_addr))
              core_access_end = apb_edge;
            if (access_clears) begin
              clear_q[clear_q.size() - 1].done   = 1'b1;
              clear_q[clear_q.size() - 1].t_end  = $realtime;
              clear_q[clear_q.size() - 1].effect = (apb_pslverr === 1'b1) ? EFFECT_NONE : EFFECT_CLEAR;
            end
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite  <= 1'b0;
            apb_request = 1'b0;
            apb_done    = 1'b1;
            apb_phase   = 0;
          end else if (access_waits >= 400) begin
            fail($sformatf("APB transfer to %h never completes", access_addr));
            abandon();
          end else begin
            access_waits++;
          end
        end
      endcase
    end
  end

  // Starts at the next APB edge; returns once the transfer has completed or
  // been abandoned.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    access_write = write;
    access_addr  = addr;
    access_wdata = wdata;
    apb_done     = 1'b0;
    apb_request  = 1'b1;
    while (!apb_done)
      @(negedge apb_pclk);
    rdata = access_rdata;
    error = access_error;
    // A write of CTRL sends CREDIT_INIT as well, so it updates the core
    // domain's copy like a write of CREDIT_INIT.
    if (write && (addr == REG_CREDIT_INIT || addr == REG_CTRL) && !access_abandoned && error === 1'b0) begin
      if (addr == REG_CREDIT_INIT)
        apb_credit_init = int'(wdata[6:0]);
      if (access_end_edge - config_write_end <= 8)
        fail($sformatf("bench: %h written within 8 APB cycles of another configuration write", addr));
      if (access_waits != 0)
        fail($sformatf("write of %h took %0d wait states, expected none", addr, access_waits));
      config_write_end = access_end_edge;
      if (booted && r_edge >= 0) begin
        copy_next      = apb_credit_init;
        copy_edge_time = access_end_time + APB_PERIOD;
        copy_first     = -1;
        copy_pending   = 1'b1;
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] returned;
    logic        error;
    apb_access(1'b1, addr, data, returned, error);
    if (access_abandoned)
      fail($sformatf("write of %h to %h abandoned", data, addr));
    else if (error !== 1'b0)
      fail($sformatf("write of %h to %h ends with PSLVERR", data, addr));
    else if (returned !== '0)
      fail($sformatf("write to %h returns %h on apb_prdata", addr, returned));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, '0, data, error);
    if (access_abandoned)
      fail($sformatf("read of %h abandoned", addr));
    else if (error !== 1'b0)
      fail($sformatf("read of %h ends with PSLVERR", addr));
  endtask

  task automatic write_config(input logic [11:0] addr, input int value);
    while (apb_edge - config_write_end <= 9)
      @(negedge apb_pclk);
    write_reg(addr, 32'(value));
  endtask

  task automatic write_credit_init(int value);
    write_config(REG_CREDIT_INIT, value);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  // The model judges an edge two edges late, once its dispatch is known.
  task automatic settle();
    edges(3);
    if (edge_stamps[int'(model_edge % HISTORY)] < access_end_time)
      fail("bench: the model has not reached the end of the access");
  endtask

  // STATUS as read against the model: CREDIT_EXCESS must be a value that
  // the flag held at an edge of the access
  task automatic check_status_access(input logic [31:0] data, input string what, output bit fits);
    bit may_zero;
    bit may_one;
    allowed_flags(access_setup_time, access_end_time, may_zero, may_one);
    if ((data & STATUS_UNUSED) != '0)
      fail($sformatf("%s: STATUS reads %h, unused bits set", what, data));
    fits = !((data[2] && !may_one) || (!data[2] && !may_zero));
    if (!fits)
      fail($sformatf("%s: CREDIT_EXCESS reads %0d, the model allows only %0d", what, data[2], may_one));
  endtask

  task automatic read_status(output logic [31:0] data, input string what, output bit fits);
    fits = 1'b1;
    read_reg(REG_STATUS, data);
    settle();
    if (!access_abandoned && access_error === 1'b0)
      check_status_access(data, what, fits);
  endtask

  // excess and dropped: expected bit values, or -1 for no expectation
  task automatic check_status(input string what, input int excess, input int dropped = -1);
    logic [31:0] data;
    bit          may_zero;
    bit          may_one;
    bit          fits;
    read_status(data, what, fits);
    if (excess >= 0) begin
      allowed_flags(access_setup_time, access_end_time, may_zero, may_one);
      if (may_zero && may_one)
        fail($sformatf("bench: %s: the model leaves CREDIT_EXCESS free during the read", what));
      else if (fits && data[2] != excess[0])
        fail($sformatf("%s: CREDIT_EXCESS reads %0d, expected %0d", what, data[2], excess));
    end
    if (dropped >= 0 && data[0] != dropped[0])
      fail($sformatf("%s: DROPPED reads %0d, expected %0d", what, data[0], dropped));
  endtask

  task automatic check_credits(input string what, input int value);
    logic [31:0] data;
    int          lowest;
    int          highest;
    read_reg(REG_CREDITS, data);
    settle();
    if (!count_allowed(access_setup_time, access_end_time, int'(data), lowest, highest))
      fail($sformatf("%s: CREDITS reads %0d, the count was %0d to %0d during the read",
                     what, data, lowest, highest));
    else if (value >= 0 && (lowest != value || highest != value))
      fail($sformatf("bench: %s: count %0d to %0d, the case expects %0d", what, lowest, highest, value));
    if (value >= 0 && data != value)
      fail($sformatf("%s: CREDITS reads %0d, expected %0d", what, data, value));
  endtask

  task automatic clear_excess(input string what);
    write_reg(REG_STATUS, 32'h4);
    check_status({what, ", cleared"}, 0);
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_dispatches(int total, int limit);
    for (int waited = 0; dispatch_total < total; waited++) begin
      if (waited > limit) begin
        fail($sformatf("%0d words dispatched, %0d expected within %0d cycles",
                       dispatch_total, total, limit));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet(int limit);
    for (int waited = 0; credit_plan.size() > 0 || cmpl_queue.size() > 0 || cmpl_busy
                         || desc_queue.size() > 0 || desc_busy; waited++) begin
      if (waited > limit) begin
        fail($sformatf("links not quiet within %0d cycles", limit));
        return;
      end
      @(negedge core_clk);
    end
    edges(8);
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

  task automatic wait_up(int limit);
    for (int waited = 0; r_edge < 0 || cycle < r_edge + 3; waited++) begin
      if (waited > limit) begin
        $display("BENCH FAIL test %s: core initialization does not end", test_name);
        $finish;
      end
      @(negedge core_clk);
    end
    if (r_edge != e1 + INIT_EDGES)
      fail($sformatf("first ready edge %0d is %0d edges after the reset pin was sampled high, not %0d",
                     r_edge, r_edge - e1, INIT_EDGES));
  endtask

  // A core reset of a quiet block with a new CREDIT_INIT. The cores are
  // reset with the block, so they keep no words.
  task automatic restart(int init);
    wait_quiet(4000);
    held_words.delete();
    cores_hold = 1'b0;
    if (apb_credit_init != init)
      write_credit_init(init);
    core_reset_assert();
    repeat (4) @(posedge core_clk);
    core_reset_release();
    wait_up(1000);
    edges(4);
  endtask

  // The next APB edge P after which the first core edge lies offset ns
  // later, so that every access started at P meets the core clock alike.
  task automatic align_apb(input real offset, output real start);
    real gap;
    for (int tries = 0; tries < 400; tries++) begin
      @(negedge apb_pclk);
      start = $realtime + APB_HALF;
      gap   = edge_time(edge_after(start)) - start - offset;
      if (gap < 0.0005 && gap > -0.0005)
        return;
    end
    fail("bench: no APB edge with the core clock's phase found");
  endtask

  // ==========================================================================
  // excess: the flag set by a credit above the loaded CREDIT_INIT
  // ==========================================================================

  task automatic case_excess();
    restart(4);
    check_credits("after loading 4", 4);
    check_status("after loading 4", 0);

    // three words out, their credits back
    cores_hold = 1'b1;
    repeat (3)
      void'(push_desc());
    wait_dispatches(dispatch_total + 3, 200);
    edges(10);
    check_credits("three words out", 1);
    release_held(3, cycle + 4, 3);
    edges(30);
    check_credits("three credits back", 4);
    check_status("three credits back", 0);

    // one more, at a count of CREDIT_INIT
    plan_credit(cycle + 3);
    edges(10);
    check_credits("one credit above", 5);
    check_status("one credit above", 1);

    // sticky over time and over reads
    edges(300);
    check_status("300 cycles later", 1);
    check_status("read again", 1);

    // a further word and its credit: the count was raised, so its credit is
    // excess as well
    clear_excess("before a further word");
    void'(push_desc());
    wait_dispatches(dispatch_total + 1, 200);
    edges(10);
    check_credits("a further word out", 4);
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("its credit back", 5);
    check_status("its credit back at a count of CREDIT_INIT", 1);
  endtask

  // ==========================================================================
  // ignored: a credit ignored at the ceiling of 127
  // ==========================================================================

  task automatic case_ignored();
    restart(127);
    check_credits("after loading 127", 127);
    cores_hold = 1'b1;
    repeat (2)
      void'(push_desc());
    wait_dispatches(dispatch_total + 2, 200);
    edges(10);
    check_credits("two words out", 125);
    release_held(2, cycle + 4, 2);
    edges(20);
    check_credits("back at the ceiling", 127);
    check_status("back at the ceiling", 0);

    plan_credit(cycle + 3);
    edges(10);
    check_credits("credit at the ceiling", 127);
    check_status("credit ignored at the ceiling", 1);
    clear_excess("after the first ignored credit");
    plan_credit(cycle + 3);
    edges(10);
    check_status("second ignored credit", 1);

    // With CREDIT_INIT 120, seven excess credits raise the count to the
    // ceiling and the eighth is ignored.
    restart(120);
    for (int i = 0; i < 7; i++)
      plan_credit(cycle + 3 + 2 * i);
    edges(30);
    check_credits("seven excess credits", 127);
    check_status("seven excess credits", 1);
    clear_excess("at the ceiling");
    plan_credit(cycle + 3);
    edges(10);
    check_credits("eighth credit", 127);
    check_status("eighth credit ignored at the ceiling", 1);
  endtask

  // ==========================================================================
  // no_excess: returns up to the loaded value, with words taking credits
  // ==========================================================================

  task automatic case_no_excess();
    int earlier;

    restart(8);
    core_delay  = 6;
    core_spread = 24;
    for (int i = 0; i < 60; i++)
      void'(push_desc());
    for (int i = 0; i < 4; i++) begin
      edges(25);
      check_status($sformatf("traffic read %0d", i), 0);
    end
    wait_quiet(4000);
    check_credits("after the traffic", 8);
    check_status("after the traffic", 0);

    // All eight credits held, then returned on consecutive edges while
    // more words wait, so that returns meet takes.
    cores_hold = 1'b1;
    earlier = dispatch_total;
    for (int i = 0; i < 16; i++)
      void'(push_desc());
    wait_dispatches(earlier + 8, 400);
    edges(40);
    check_credits("all credits out", 0);
    release_held(8, cycle + 4, 1);
    wait_dispatches(earlier + 16, 400);
    edges(20);
    check_credits("eight more words out", 0);
    release_held(8, cycle + 4, 1);
    edges(40);
    check_credits("all credits back", 8);
    check_status("all credits back", 0);
    note($sformatf("%0d credits counted at an edge where a word took one", same_edge_total));
    if (same_edge_total == 0)
      fail("no credit met a word taking one");

    plan_credit(cycle + 3);
    edges(10);
    check_status("one credit above the loaded value", 1);
  endtask

  // ==========================================================================
  // w1c: write one to clear, independent of DROPPED
  // ==========================================================================

  // completion for an identifier that no word has carried since the reset
  task automatic drop_completion();
    plan_completion(cycle + 3, {7'd0, 9'(DROP_ID)});
    edges(30);
  endtask

  task automatic case_w1c();
    restart(16);
    plan_credit(cycle + 3);
    edges(10);
    drop_completion();
    check_status("excess and dropped", 1, 1);

    write_reg(REG_STATUS, 32'h0);
    check_status("write of 0", 1, 1);
    write_reg(REG_STATUS, 32'hFFFF_FFFA);
    check_status("write of FFFF_FFFA", 1, 1);
    write_reg(REG_STATUS, 32'h1);
    check_status("write of 1", 1, 0);
    write_reg(REG_STATUS, 32'h4);
    check_status("write of 4", 0, 0);

    plan_credit(cycle + 3);
    edges(10);
    drop_completion();
    write_reg(REG_STATUS, 32'hFFFF_FFFB);
    check_status("write of FFFF_FFFB", 1, 0);
    drop_completion();
    write_reg(REG_STATUS, 32'h5);
    check_status("write of 5", 0, 0);

    plan_credit(cycle + 3);
    edges(10);
    check_status("set again", 1, 0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    check_status("write of FFFF_FFFF", 0, 0);
    plan_credit(cycle + 3);
    edges(10);
    check_status("set after a write of all ones", 1, 0);
  endtask

  // ==========================================================================
  // set_clear: an excess credit at the clearing edge of a STATUS write
  // ==========================================================================

  // Edge T of a write is only bounded by APB edges, so it is found through
  // DROPPED, which the same write clears at T and which keeps a completion
  // dropped at T. Each trial of a sweep starts its access at an APB edge of
  // one phase, so T or the read's sampling edge stays put, and places an
  // excess credit and a dropped completion at offset i from the first core
  // edge B after that APB edge. The read sweep gives the distance from
  // acceptance to the setting of DROPPED, and the write sweep must give the
  // same distance from the first surviving DROPPED to the first surviving
  // CREDIT_EXCESS. The phases repeat every 147 APB cycles at 1.176 ns, and
  // the two sweeps take turns on phases half a repeat apart. With drop at
  // 0 a trial places the excess credit alone.
  task automatic sweep_trial(input bit write, input int offset_edges, input real phase,
                             input bit drop, output bit excess, output bit dropped);
    real         start;
    longint      base;
    logic [31:0] data;
    logic        error;
    bit          fits;

    align_apb(phase, start);
    base = edge_after(start);
    plan_credit(base + offset_edges - 1);
    if (drop)
      plan_completion(base + offset_edges, {7'd0, 9'(DROP_ID)});
    apb_access(write, REG_STATUS, write ? 32'h5 : 32'h0, data, error);
    if (error !== 1'b0 || access_abandoned)
      fail($sformatf("sweep access at offset %0d ends with PSLVERR", offset_edges));
    settle();
    if (!write)
      check_status_access(data, $sformatf("read sweep offset %0d", offset_edges), fits);
    if (drop && !cmpl_taken.exists(base + offset_edges))
      fail($sformatf("sweep completion not accepted at edge %0d", base + offset_edges));
    if (write) begin
      edges(20);
      read_status(data, $sformatf("write sweep offset %0d", offset_edges), fits);
    end
    excess  = data[2];
    dropped = data[0];

    edges(20);
    write_reg(REG_STATUS, 32'h5);
    check_status("between trials", 0, 0);
  endtask

  // last index holding first_value before the values turn, -1 if they
  // never hold it or turn back
  function automatic int turn(bit values [SWEEP_MAX], int last, bit first_value, string what);
    int edge_index;
    edge_index = -1;
    for (int i = 0; i <= last; i++)
      if (values[i] == first_value) begin
        if (i != edge_index + 1) begin
          fail($sformatf("%s turns back at offset %0d", what, i));
          return -1;
        end
        edge_index = i;
      end
    if (edge_index < 0 || edge_index == last)
      fail($sformatf("%s does not turn within offsets 0 to %0d", what, last));
    return edge_index;
  endfunction

  task automatic case_set_clear();
    real         start;
    real         read_phase;
    real         write_phase;
    longint      base;
    logic [31:0] data;
    logic        error;
    int          last;
    int          read_span;
    int          write_span;
    int          read_excess;
    int          read_dropped;
    int          write_excess;
    int          write_dropped;
    int          burst;
    int          clearing;
    bit          excess_alone;
    bit          dropped_alone;
    bit          excess_seen [SWEEP_MAX];
    bit          dropped_seen [SWEEP_MAX];
    bit          excess_kept [SWEEP_MAX];
    bit          dropped_kept [SWEEP_MAX];

    restart(16);

    // round trips, each at the phase of its sweep
    @(negedge apb_pclk);
    start      = $realtime + APB_HALF;
    base       = edge_after(start);
    read_phase = edge_time(base) - start;
    apb_access(1'b0, REG_STATUS, '0, data, error);
    read_span = int'(edge_after(access_end_time) - base);
    apb_cycles(70);
    start       = $realtime + APB_HALF;
    base        = edge_after(start);
    write_phase = edge_time(base) - start;
    apb_access(1'b1, REG_STATUS, 32'h5, data, error);
    write_span = int'(edge_after(access_end_time) - base);
    last = ((read_span > write_span) ? read_span : write_span) + 2;
    if (last >= SWEEP_MAX)
      last = SWEEP_MAX - 1;
    note($sformatf("read at phase %0.3f ns spans %0d core edges, write at %0.3f ns %0d, offsets 0 to %0d",
                   read_phase, read_span, write_phase, write_span, last));

    for (int i = 0; i <= last; i++) begin
      sweep_trial(1'b0, i, read_phase, 1'b1, excess_seen[i], dropped_seen[i]);
      sweep_trial(1'b1, i, write_phase, 1'b1, excess_kept[i], dropped_kept[i]);
    end

    read_excess   = turn(excess_seen, last, 1'b1, "CREDIT_EXCESS seen by the read");
    read_dropped  = turn(dropped_seen, last, 1'b1, "DROPPED seen by the read");
    write_excess  = turn(excess_kept, last, 1'b0, "CREDIT_EXCESS kept by the write") + 1;
    write_dropped = turn(dropped_kept, last, 1'b0, "DROPPED kept by the write") + 1;
    note($sformatf("read sees CREDIT_EXCESS up to offset %0d and DROPPED up to %0d", read_excess, read_dropped));
    note($sformatf("write keeps CREDIT_EXCESS from offset %0d and DROPPED from %0d", write_excess, write_dropped));
    if (read_excess >= 0 && read_dropped >= 0 && write_excess > 0 && write_dropped > 0) begin
      if (write_excess - write_dropped != read_excess - read_dropped)
        fail($sformatf("the write keeps CREDIT_EXCESS from offset %0d, but a credit at its clearing edge is offset %0d",
                       write_excess, write_dropped + read_excess - read_dropped));
      else
        note($sformatf("clearing edge at offset %0d: an excess credit counted there kept the flag",
                       write_excess));
    end

    // Edge T as DROPPED gives it, tried with an excess credit alone at T
    // and at T - 1 in writes timed like the sweep's. A design whose clear
    // wins for both flags acts like one whose T is an edge later, which
    // the APB edges allow, so no trial at the ports can tell it apart.
    if (read_excess >= 0 && read_dropped >= 0 && write_dropped > 0) begin
      clearing = write_dropped + read_excess - read_dropped;
      if (clearing < 1 || clearing > last) begin
        fail($sformatf("clearing edge at offset %0d, outside the sweep", clearing));
      end else begin
        sweep_trial(1'b1, clearing - 1, write_phase, 1'b0, excess_alone, dropped_alone);
        if (excess_alone || dropped_alone)
          fail($sformatf("credit alone at offset %0d, before the clearing edge: STATUS keeps CREDIT_EXCESS %0d, DROPPED %0d",
                         clearing - 1, excess_alone, dropped_alone));
        sweep_trial(1'b1, clearing, write_phase, 1'b0, excess_alone, dropped_alone);
        if (!excess_alone || dropped_alone)
          fail($sformatf("credit alone at the clearing edge, offset %0d: STATUS keeps CREDIT_EXCESS %0d, DROPPED %0d",
                         clearing, excess_alone, dropped_alone));
        else
          note($sformatf("an excess credit alone at offset %0d kept the flag, one at %0d was cleared",
                         clearing, clearing - 1));
      end
    end

    // A write of 1 among credits that are not excess clears the flag. The
    // count is held below CREDIT_INIT by words on the cores.
    restart(100);
    cores_hold = 1'b1;
    repeat (80)
      void'(push_desc());
    wait_dispatches(dispatch_total + 80, 1000);
    edges(20);
    check_credits("80 words out", 20);
    write_credit_init(10);
    edges(20);
    release_at(cycle + 3);
    edges(10);
    check_status("credit above a lowered CREDIT_INIT", 1);
    write_credit_init(100);
    edges(20);
    @(negedge apb_pclk);
    start = $realtime + APB_HALF;
    base  = edge_after(start);
    burst = write_span + 12;
    for (int i = 0; i < burst; i++)
      release_at(base - 2 + i);
    write_reg(REG_STATUS, 32'h4);
    edges(60);
    check_credits("credits through the write", 21 + burst);
    check_status("write of 1 among credits that are not excess", 0);
  endtask

  // ==========================================================================
  // dispatch_edge: a credit at the edge at which a word takes one
  // ==========================================================================

  // An empty task accepted at edge a on an idle block is dispatched at a + 8
  // and takes its credit at a + 6, where a credit sampled at a + 5 counts.
  task automatic take_with_credit(string what, int expected_count, int expected_flag);
    int tag;
    int earlier;
    earlier = dispatch_total;
    tag = push_desc(5);
    wait_dispatches(earlier + 1, 200);
    if (!accept_edge.exists(tag) || last_dispatch != accept_edge[tag] + 8)
      fail($sformatf("%s: word dispatched at edge %0d, not 8 edges after its acceptance", what, last_dispatch));
    edges(10);
    check_credits(what, expected_count);
    check_status(what, expected_flag);
  endtask

  task automatic case_dispatch_edge();
    longint credit_edge;
    int     earlier;

    // below CREDIT_INIT
    restart(16);
    cores_hold = 1'b1;
    void'(push_desc());
    wait_dispatches(dispatch_total + 1, 200);
    edges(20);
    take_with_credit("credit and take at a count of 15", 15, 0);

    // at CREDIT_INIT
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("credit back to 16", 16);
    check_status("credit back to 16", 0);
    take_with_credit("credit and take at a count of 16", 16, 1);

    // at the ceiling the credit is counted, and excess
    restart(127);
    cores_hold = 1'b1;
    take_with_credit("credit and take at the ceiling", 127, 1);

    // A task waiting with the count at 0 takes the credit sampled at e at
    // edge e + 2, where a credit sampled at e + 1 counts at a count of 1.
    restart(1);
    cores_hold = 1'b1;
    earlier = dispatch_total;
    void'(push_desc());
    wait_dispatches(earlier + 1, 200);
    void'(push_desc());
    edges(40);
    if (dispatch_total != earlier + 1)
      fail("a word was dispatched with the count at 0");
    credit_edge = cycle + 3;
    release_at(credit_edge);
    plan_credit(credit_edge + 1);
    wait_dispatches(earlier + 2, 200);
    if (last_dispatch != credit_edge + 4)
      fail($sformatf("waiting word dispatched at edge %0d, not 4 edges after the credit at %0d",
                     last_dispatch, credit_edge));
    edges(10);
    check_credits("second credit at the waiting word's take", 1);
    check_status("second credit at the waiting word's take", 1);
  endtask

  // ==========================================================================
  // core_reset: a core reset alone in mid-traffic
  // ==========================================================================

  // Setup phase of an access started at the first APB edge after t.
  task automatic wait_apb_after(real t);
    @(negedge apb_pclk);
    if ($realtime + APB_HALF > t + APB_PERIOD)
      fail("bench: the APB edge after the given time has passed");
    while ($realtime + APB_HALF < t)
      @(negedge apb_pclk);
  endtask

  // Reads STATUS until a read completes normally, and returns that one.
  task automatic first_normal_status(output logic [31:0] data, output int errors_before);
    logic error;
    errors_before = 0;
    for (int tries = 0; tries < 20; tries++) begin
      apb_access(1'b0, REG_STATUS, '0, data, error);
      if (error !== 1'b1)
        return;
      if (data !== '0)
        fail($sformatf("STATUS read with PSLVERR returns %h", data));
      errors_before++;
    end
    fail("STATUS reads end with PSLVERR 20 times after the core reset");
  endtask

  // Core reset in which software stops offering descriptors. With dense
  // set, a credit is sampled at every edge from e0 to R - 2, on top of the
  // credits that the cores are returning.
  task automatic reset_with_credits(input bit dense, output longint load_edge);
    @(negedge core_clk);
    if (dense)
      for (longint k = cycle + 2; k < cycle + 14; k++)
        if (!credit_plan.exists(k))
          credit_plan[k] = 1'b1;
    core_reset_assert();
    desc_queue.delete();
    desc_busy = 1'b0;
    repeat (6) @(posedge core_clk);
    core_reset_release();
    @(posedge core_clk);
    @(negedge core_clk);
    if (e1 != cycle)
      fail("bench: the reset pin was not sampled high at the edge after its release");
    load_edge = e1 + INIT_EDGES - 1;
    if (dense)
      for (longint k = cycle + 2; k <= load_edge - 1; k++)
        if (!credit_plan.exists(k))
          credit_plan[k] = 1'b1;
  endtask

  task automatic case_core_reset();
    logic [31:0] data;
    logic        error;
    int          errors_before;
    int          earlier;
    bit          fits;
    longint      load_edge;
    real         load_time;

    restart(8);
    plan_credit(cycle + 3);
    edges(10);
    check_status("before the traffic", 1);

    // traffic, with some words kept on the cores through the reset
    core_delay  = 20;
    core_spread = 30;
    earlier = dispatch_total;
    for (int i = 0; i < 60; i++)
      void'(push_desc());
    wait_dispatches(earlier + 20, 1000);
    cores_hold = 1'b1;
    wait_dispatches(earlier + 24, 1000);
    check_status("in the traffic", 1);

    // First reset: credits at every edge from e0 to R - 2 are discarded.
    reset_with_credits(1'b1, load_edge);
    foreach (credit_plan[k])
      if (k >= load_edge)
        fail($sformatf("bench: a returning credit is planned for edge %0d, after R - 2", k));
    note($sformatf("core reset: e0 %0d, e1 %0d, %0d words on the cores, credits to edge %0d",
                   e0, e1, held_words.size(), load_edge - 1));

    // core domain down
    apb_cycles(4);
    apb_access(1'b0, REG_STATUS, '0, data, error);
    if (error !== 1'b1 || data !== '0 || access_waits != 0)
      fail($sformatf("STATUS read during initialization: PSLVERR %b, data %h, %0d waits", error, data, access_waits));
    apb_access(1'b1, REG_STATUS, 32'h4, data, error);
    if (error !== 1'b1)
      fail("STATUS write during initialization ends without PSLVERR");

    // access in the first APB cycle after initialization ends
    load_time = edge_time(load_edge);
    wait_apb_after(load_time);
    first_normal_status(data, errors_before);
    settle();
    check_status_access(data, "first normal read after the core reset", fits);
    if (fits && data[2] !== 1'b0)
      fail("first normal read after the core reset: CREDIT_EXCESS set by discarded credits");
    if (r_edge != load_edge + 1)
      fail($sformatf("first ready edge %0d, the credits were planned for a load at %0d", r_edge, load_edge));
    note($sformatf("first access after initialization: %0d ended with PSLVERR", errors_before));
    check_credits("after the core reset", 8);
    check_status("after the core reset", 0);

    // the words kept on the cores return credits that the count already holds
    release_held(3, cycle + 4, 2);
    edges(20);
    check_credits("three old credits", 11);
    check_status("three old credits", 1);
    cores_hold = 1'b0;
    held_words.delete();
    wait_quiet(4000);

    // Second reset: the flag is clear, and a credit sampled at e0 is excess
    // at e0 + 1 before the reset clears it.
    clear_excess("before the second reset");
    reset_with_credits(1'b1, load_edge);
    edges(8);
    if (excess_at[int'((e0 + 1) % HISTORY)] != 1)
      fail("bench: the credit sampled at e0 was not excess");
    wait_up(1000);
    check_credits("after the second reset", 8);
    check_status("after the second reset", 0);

    // Third reset: a credit sampled at R - 1 counts at R, and is excess.
    reset_with_credits(1'b0, load_edge);
    for (longint k = load_edge - 3; k <= load_edge; k++)
      plan_credit(k);

    // an access whose setup phase is sampled at the first APB edge after
    // initialization ends, which still sees the core domain down
    load_time = edge_time(load_edge);
    wait_apb_after(load_time - APB_PERIOD);
    apb_access(1'b0, REG_STATUS, '0, data, error);
    if (!(access_setup_time > load_time && access_setup_time < load_time + APB_PERIOD))
      fail("bench: access not set up in the first APB cycle after initialization");
    if (error !== 1'b1)
      fail("STATUS read set up at the first APB edge after initialization ends without PSLVERR");
    first_normal_status(data, errors_before);
    settle();
    check_status_access(data, "first normal read after the third reset", fits);
    if (fits && data[2] !== 1'b1)
      fail("first normal read after the third reset: the credit sampled at R - 1 was not excess");
    if (r_edge != load_edge + 1)
      fail($sformatf("first ready edge %0d, the credits were planned for a load at %0d", r_edge, load_edge));
    check_credits("after the third reset", 9);
    check_status("after the third reset", 1);
  endtask

  // ==========================================================================
  // apb_reset: an APB reset alone in mid-traffic
  // ==========================================================================

  // APB reset pin, driven between APB edges
  task automatic apb_reset_assert();
    @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b0;
  endtask

  // access whose setup phase is the first APB cycle after the pin rises
  task automatic apb_access_at_release(input bit write, input logic [11:0] addr,
                                       input logic [31:0] wdata, output logic [31:0] rdata,
                                       output logic error);
    @(negedge apb_pclk);
    apb_release = 1'b1;
    apb_access(write, addr, wdata, rdata, error);
    apb_credit_init = 16;
  endtask

  task automatic mid_traffic_apb_reset(string what, int expected_flag);
    logic [31:0] data;
    logic        error;
    int          earlier;
    bit          fits;

    core_delay  = 8;
    core_spread = 20;
    for (int i = 0; i < 60; i++)
      void'(push_desc());
    wait_dispatches(dispatch_total + 15, 1000);
    earlier = dispatch_total;
    apb_reset_assert();
    apb_cycles(6);
    if (dispatch_total == earlier)
      fail($sformatf("%s: no dispatch while the APB domain was in reset", what));
    apb_access_at_release(1'b0, REG_STATUS, '0, data, error);
    if (error !== 1'b0 || access_abandoned)
      fail($sformatf("%s: STATUS read in the first cycle after the APB reset ends with PSLVERR", what));
    settle();
    check_status_access(data, what, fits);
    if (fits && data[2] != expected_flag[0])
      fail($sformatf("%s: CREDIT_EXCESS reads %0d, expected %0d", what, data[2], expected_flag));
    read_reg(REG_CREDIT_INIT, data);
    if (data != 32'd16)
      fail($sformatf("%s: CREDIT_INIT reads %0d after the APB reset, not 16", what, data));
    read_reg(REG_CTRL, data);
    if (data != 32'd1)
      fail($sformatf("%s: CTRL reads %0d after the APB reset, not 1", what, data));
    wait_quiet(4000);
  endtask

  task automatic case_apb_reset();
    logic [31:0] data;
    logic        error;

    restart(4);
    mid_traffic_apb_reset("APB reset with the flag clear", 0);
    check_credits("after the first APB reset", 4);
    check_status("after the first APB reset", 0);

    // The APB register reads 16 now, but the core domain keeps 4.
    plan_credit(cycle + 3);
    edges(10);
    check_status("credit above the core domain's CREDIT_INIT", 1);

    mid_traffic_apb_reset("APB reset with the flag set", 1);
    check_status("after the second APB reset", 1);

    // write of 1 in the first cycle after an APB reset
    apb_reset_assert();
    apb_cycles(4);
    apb_access_at_release(1'b1, REG_STATUS, 32'h4, data, error);
    if (error !== 1'b0 || access_abandoned)
      fail("STATUS write in the first cycle after the APB reset ends with PSLVERR");
    edges(20);
    check_status("write of 1 at the APB release", 0);

    // write set up after a0: the flag stays
    plan_credit(cycle + 3);
    edges(10);
    check_status("before the late write", 1);
    apb_cycles(5);
    @(posedge apb_pclk);
    #2.1;
    apb_presetn = 1'b0;
    @(negedge apb_pclk);
    apb_access(1'b1, REG_STATUS, 32'h4, data, error);
    if (!access_abandoned || access_setup_edge != a0 + 1)
      fail($sformatf("bench: late write not abandoned with its setup at a0 + 1 (setup %0d, a0 %0d)",
                     access_setup_edge, a0));
    apb_cycles(4);
    apb_presetn = 1'b1;
    apb_credit_init = 16;
    apb_cycles(4);
    check_status("write set up after a0", 1);

    // write set up at a0, well after the previous access: the flag clears
    apb_cycles(5);
    @(negedge apb_pclk);
    fork
      apb_access(1'b1, REG_STATUS, 32'h4, data, error);
      begin
        @(posedge apb_pclk);
        #2.1;
        apb_presetn = 1'b0;
      end
    join
    if (!access_abandoned || access_setup_edge != a0)
      fail($sformatf("bench: write not abandoned with its setup at a0 (setup %0d, a0 %0d)",
                     access_setup_edge, a0));
    apb_cycles(4);
    apb_presetn = 1'b1;
    apb_credit_init = 16;
    apb_cycles(4);
    check_status("write set up at a0", 0);
  endtask

  // ==========================================================================
  // apb_reset_ctrl: CTRL written after an APB reset alone
  // ==========================================================================

  task automatic apb_reset_alone();
    logic [31:0] data;
    apb_reset_assert();
    apb_cycles(4);
    apb_presetn = 1'b1;
    apb_credit_init = 16;
    apb_cycles(4);
    read_reg(REG_CREDIT_INIT, data);
    if (data != 32'd16)
      fail($sformatf("CREDIT_INIT reads %0d after the APB reset, not 16", data));
  endtask

  task automatic hold_words(int count);
    int earlier;
    cores_hold = 1'b1;
    earlier = dispatch_total;
    repeat (count)
      void'(push_desc());
    wait_dispatches(earlier + count, 1000);
    edges(20);
  endtask

  task automatic case_apb_reset_ctrl();
    // Loaded 64, CTRL written first: credits of words still out are
    // judged against 16.
    restart(64);
    hold_words(60);
    check_credits("60 words out", 4);
    apb_reset_alone();
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("one credit back before the CTRL write", 5);
    check_status("one credit back before the CTRL write", 0);
    write_config(REG_CTRL, 1);
    edges(20);
    release_held(11, cycle + 4, 2);
    edges(40);
    check_credits("credits back to 16 after the CTRL write", 16);
    check_status("credits back to 16 after the CTRL write", 0);
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("credit at 16 with 47 words out", 17);
    check_status("credit at 16 with 47 words out", 1);

    // recovery after CTRL came first: the loaded value, then a clear
    write_credit_init(64);
    edges(20);
    clear_excess("CREDIT_INIT written back to 64");
    release_held(47, cycle + 4, 2);
    edges(120);
    check_credits("every word home", 64);
    check_status("every word home", 0);
    plan_credit(cycle + 3);
    edges(10);
    check_credits("credit above 64", 65);
    check_status("credit above 64", 1);

    // Loaded 4, CTRL written first: excess credits go unseen up to 16.
    restart(4);
    check_credits("after loading 4", 4);
    apb_reset_alone();
    write_config(REG_CTRL, 1);
    edges(20);
    for (int i = 0; i < 12; i++)
      plan_credit(cycle + 3 + 2 * i);
    edges(40);
    check_credits("twelve excess credits", 16);
    check_status("twelve excess credits below 16", 0);
    plan_credit(cycle + 3);
    edges(10);
    check_credits("excess credit at 16", 17);
    check_status("excess credit at 16", 1);

    // CREDIT_INIT written with the loaded value before CTRL
    restart(64);
    hold_words(60);
    apb_reset_alone();
    write_credit_init(64);
    write_config(REG_CTRL, 1);
    edges(20);
    release_held(60, cycle + 4, 2);
    edges(140);
    check_credits("CREDIT_INIT first, every word home", 64);
    check_status("CREDIT_INIT first, every word home", 0);
    plan_credit(cycle + 3);
    edges(10);
    check_status("CREDIT_INIT first, credit above 64", 1);

    restart(4);
    apb_reset_alone();
    write_credit_init(4);
    write_config(REG_CTRL, 1);
    edges(20);
    plan_credit(cycle + 3);
    edges(10);
    check_credits("CREDIT_INIT first, credit above 4", 5);
    check_status("CREDIT_INIT first, credit above 4", 1);
  endtask

  // ==========================================================================
  // init_write: CREDIT_INIT written between initializations
  // ==========================================================================

  // A CREDIT_INIT write that completes in its first access cycle, with a
  // held word's credit counted at the last core edge before the APB edge F
  // after that completion, or at the fifth core edge after F.
  task automatic init_write_trial(int old_value, int new_value, bit after, int expected_flag);
    real         start;
    real         late;
    longint      counting;
    logic [31:0] data;
    logic        error;

    if (copy_now != old_value)
      fail($sformatf("bench: core copy %0d, trial expects %0d", copy_now, old_value));
    @(negedge apb_pclk);
    while (apb_edge - config_write_end <= 9)
      @(negedge apb_pclk);
    start    = $realtime + APB_HALF;
    late     = start + 3.0 * APB_PERIOD;
    counting = after ? edge_after(late) + 4 : edge_after(late) - 1;
    release_at(counting - 1);
    apb_access(1'b1, REG_CREDIT_INIT, 32'(new_value), data, error);
    if (error !== 1'b0 || access_abandoned)
      fail("CREDIT_INIT write ends with PSLVERR");
    if (access_end_time > start + 2.0 * APB_PERIOD + 0.001 || access_end_time < start + 2.0 * APB_PERIOD - 0.001)
      fail($sformatf("CREDIT_INIT write completed %0.3f ns after its start, not in its first access cycle",
                     access_end_time - start));
    edges(20);
    check_status($sformatf("CREDIT_INIT %0d to %0d, credit %s", old_value, new_value,
                           after ? "at the fifth edge after F" : "before F"), expected_flag);
    if (expected_flag == 1)
      clear_excess("after the trial");
  endtask

  task automatic case_init_write();
    restart(16);
    cores_hold = 1'b1;
    repeat (12)
      void'(push_desc());
    wait_dispatches(dispatch_total + 12, 400);
    edges(10);
    check_credits("twelve words out", 4);

    // a lower value makes credits of words still out excess
    write_credit_init(2);
    edges(10);
    check_credits("after writing 2", 4);
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("one credit back", 5);
    check_status("credit at 4 above a new CREDIT_INIT of 2", 1);
    clear_excess("after the lower value");

    // a higher value hides excess credits until the count reaches it
    write_credit_init(8);
    edges(10);
    release_held(3, cycle + 4, 2);
    edges(20);
    check_credits("three more back", 8);
    check_status("credits below a new CREDIT_INIT of 8", 0);
    release_held(1, cycle + 4, 1);
    edges(10);
    check_status("credit at the new CREDIT_INIT of 8", 1);
    clear_excess("after the higher value");

    // edges of the update, at counts of 9 to 12
    init_write_trial(8, 12, 1'b0, 1);
    init_write_trial(12, 8, 1'b1, 1);
    init_write_trial(8, 14, 1'b1, 0);
    init_write_trial(14, 8, 1'b0, 0);
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("after the trials", 14);
    check_status("credit after the last update", 1);
  endtask

  // ==========================================================================
  // init_zero: every counted credit is excess with CREDIT_INIT 0
  // ==========================================================================

  task automatic case_init_zero();
    int earlier;

    restart(0);
    check_credits("after loading 0", 0);
    check_status("after loading 0", 0);
    cores_hold = 1'b1;
    earlier = dispatch_total;
    void'(push_desc());
    edges(40);
    if (dispatch_total != earlier)
      fail("word dispatched with the count at 0");

    // the credit that lets the word go
    plan_credit(cycle + 3);
    wait_dispatches(earlier + 1, 100);
    edges(10);
    check_credits("word took the credit", 0);
    check_status("credit at a count of 0", 1);
    clear_excess("after the first credit");

    // the word's own credit
    release_held(1, cycle + 4, 1);
    edges(10);
    check_credits("word's credit back", 1);
    check_status("word's own credit with CREDIT_INIT 0", 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // both domains reset, APB released first
    repeat (20) @(posedge core_clk);
    apb_presetn = 1'b1;
    repeat (10) @(posedge core_clk);
    #(period_ns * 0.35);
    core_rst_n = 1'b1;
    wait_up(1000);

    if (test_name == "excess")
      case_excess();
    else if (test_name == "ignored")
      case_ignored();
    else if (test_name == "no_excess")
      case_no_excess();
    else if (test_name == "w1c")
      case_w1c();
    else if (test_name == "set_clear")
      case_set_clear();
    else if (test_name == "dispatch_edge")
      case_dispatch_edge();
    else if (test_name == "core_reset")
      case_core_reset();
    else if (test_name == "apb_reset")
      case_apb_reset();
    else if (test_name == "apb_reset_ctrl")
      case_apb_reset_ctrl();
    else if (test_name == "init_write")
      case_init_write();
    else if (test_name == "init_zero")
      case_init_zero();
    else
      fail($sformatf("unknown test %s", test_name));

    note($sformatf("%0d words dispatched, %0d credits judged excess or free", dispatch_total, excess_total));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

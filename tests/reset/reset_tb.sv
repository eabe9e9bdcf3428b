// ----------------------------------------------------------------------------
// reset_tb.sv : four-state check of the outputs around each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int SYNC_EDGES      = 3;
  localparam int READY_EDGE      = 132;
  localparam int POWER_UP_CYCLES = 8;
  localparam int CORE_RESET_LOW  = 6;
  localparam int APB_RESET_LOW   = 4;
  localparam int TRAFFIC_CYCLES  = 400;
  localparam int APB_TIMEOUT     = 200;
  localparam int NUM_LINES       = 12;
  localparam int REPORT_LIMIT    = 8;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_DESC_COUNT  = 12'h010;
  localparam logic [11:0] REG_DISP_COUNT  = 12'h014;
  localparam logic [11:0] REG_CREDITS     = 12'h020;
  localparam logic [11:0] REG_UNMAPPED    = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h5453_0001;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  // Data inputs are driven unknown whenever their valid or select is low, so
  // an unknown can reach an output only through a missing reset or a bad
  // qualifier. With +idle_known they carry random known values instead, which
  // separates the two causes.
  logic         core_clk    = 1'b1;
  logic         core_rst_n  = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         desc_valid  = 1'b0;
  logic [255:0] desc_data   = 'x;
  logic         desc_ready;

  logic         cmpl_valid  = 1'b0;
  logic [15:0]  cmpl_data   = 'x;
  logic         cmpl_ready;

  logic         disp_valid;
  logic [95:0]  disp_data;
  logic         disp_credit = 1'b0;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'bx;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = 'x;
  logic [7:0]   scan_out;

  sueca_tsu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.588 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Random numbers and reporting
  // ==========================================================================

  bit          idle_known = 1'b0;
  int unsigned seed       = 1;
  int unsigned state      = 32'h2545_F491;
  int          errors     = 0;
  int          x_seen [string];

  // xorshift32, so the stimulus does not depend on the simulator's generator
  function automatic int unsigned draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [255:0] idle_value();
    logic [255:0] word;

    word = 'x;
    if (idle_known) begin
      for (int i = 0; i < 8; i++) begin
        word[32 * i +: 32] = draw();
      end
    end
    return word;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("RESET FAIL at %0t: %s", $realtime, text);
    $error("%s", text);
  endfunction

  // One line per signal for the first few unknown samples, then a count.
  function automatic void unknown(string name, string clock, longint number);
    if (!x_seen.exists(name)) begin
      x_seen[name] = 0;
    end
    x_seen[name]++;
    if (x_seen[name] <= REPORT_LIMIT) begin
      fail($sformatf("%s unknown at %s edge %0d", name, clock, number));
    end
    else begin
      errors++;
    end
  endfunction

  // ==========================================================================
  // Core domain checks
  // ==========================================================================

  // Outputs change after the rising edge, so the values seen at the falling
  // edge are the ones sampled at the next rising edge. Inputs are driven by
  // nonblocking assignment at the rising edge, for the same reason.
  longint core_edge      = 0;
  longint core_low_start = -1;
  longint core_high_edge = -1;
  bit     core_armed     = 1'b0;
  bit     core_pin_high  = 1'b1;
  bit     cores_down     = 1'b1;
  bit     desc_fire      = 1'b0;
  bit     cmpl_fire      = 1'b0;
  bit     disp_fire      = 1'b0;
  longint core_checked   = 0;

  int desc_accepted = 0;
  int disp_seen     = 0;
  int cmpl_accepted = 0;
  int ready_rises   = 0;

  always @(posedge core_clk) begin
    core_edge++;
  end

  always @(negedge core_clk) begin
    longint next_edge;

    next_edge = core_edge + 1;

    // reset pin as the synchronizer samples it
    if (core_rst_n === 1'b0 && core_pin_high) begin
      core_low_start = next_edge;
      core_high_edge = -1;
      cores_down     = 1'b1;
      $display("core reset sampled low at core edge %0d", next_edge);
    end
    if (core_rst_n === 1'b1 && !core_pin_high) begin
      core_high_edge = next_edge;
    end
    core_pin_high = core_rst_n === 1'b1;

    if (core_low_start >= 0 && next_edge >= core_low_start + SYNC_EDGES) begin
      core_armed = 1'b1;
    end

    // No control output may be unknown once the reset has acted. The data
    // word only has a meaning, and is only checked, while disp_valid is high.
    if (core_armed) begin
      core_checked++;
      if ($isunknown(desc_ready)) unknown("desc_ready", "core", next_edge);
      if ($isunknown(cmpl_ready)) unknown("cmpl_ready", "core", next_edge);
      if ($isunknown(disp_valid)) unknown("disp_valid", "core", next_edge);
      if (disp_valid === 1'b1 && $isunknown(disp_data)) begin
        unknown("disp_data", "core", next_edge);
      end
    end

    // ports closed from the reset until initialization ends
    if (cores_down && next_edge >= core_low_start + SYNC_EDGES) begin
      if (core_high_edge < 0 || next_edge < core_high_edge + READY_EDGE) begin
        if (desc_ready === 1'b1) fail($sformatf("desc_ready high in reset at core edge %0d", next_edge));
        if (cmpl_ready === 1'b1) fail($sformatf("cmpl_ready high in reset at core edge %0d", next_edge));
        if (disp_valid === 1'b1) fail($sformatf("disp_valid high in reset at core edge %0d", next_edge));
      end
      else if (next_edge == core_high_edge + READY_EDGE) begin
        if (desc_ready !== 1'b1) begin
          fail($sformatf("desc_ready not high at core edge %0d, %0d edges after the reset pin rose",
                         next_edge, READY_EDGE));
        end
        else begin
          $display("desc_ready first high at core edge %0d (e1 + %0d)", next_edge, READY_EDGE);
          ready_rises++;
        end
        cores_down = 1'b0;
      end
    end

    // transfers at the coming edge
    desc_fire = desc_valid === 1'b1 && desc_ready === 1'b1;
    cmpl_fire = cmpl_valid === 1'b1 && cmpl_ready === 1'b1;
    disp_fire = disp_valid === 1'b1 && !cores_down;
  end

  // ==========================================================================
  // Core domain traffic
  // ==========================================================================

  // The router keeps offering descriptors through a core reset. The cores are
  // reset with the block, so their pending completions and credits are lost.
  bit          traffic_on = 1'b0;
  logic [33:0] lines [NUM_LINES];
  longint      due_edge [$];
  logic [15:0] due_id [$];

  function automatic logic [255:0] new_descriptor();
    logic [255:0] word;

    word[63:0] = {draw(), draw()};
    for (int k = 0; k < 4; k++) begin
      word[64 + 36 * k +: 34] = lines[draw() % NUM_LINES];
      word[64 + 36 * k + 34 +: 2] = 2'(draw());
    end
    word[255:208] = {draw(), draw()};
    return word;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    idle_known = $test$plusargs("idle_known");
    state = state ^ (seed * 32'h9E37_79B9);
    if (state == 0) begin
      state = 1;
    end
    for (int i = 0; i < NUM_LINES; i++) begin
      lines[i] = {draw(), draw()};
    end
  end

  always @(posedge core_clk) begin
    disp_credit <= 1'b0;

    // descriptors
    if (desc_fire) begin
      desc_accepted++;
    end
    if (traffic_on && (desc_fire || desc_valid !== 1'b1) && draw() % 4 != 0) begin
      desc_valid <= 1'b1;
      desc_data  <= new_descriptor();
    end
    else if (desc_fire || !traffic_on) begin
      desc_valid <= 1'b0;
      desc_data  <= 256'(idle_value());
    end

    // dispatches, completed after a random delay
    if (disp_fire) begin
      disp_seen++;
      due_edge.push_back(core_edge + 4 + draw() % 24);
      due_id.push_back({disp_data[89:83], disp_data[72:64]});
    end

    // completions, each returning its credit
    if (cmpl_fire) begin
      cmpl_accepted++;
      disp_credit <= 1'b1;
    end
    if (cores_down) begin
      due_edge.delete();
      due_id.delete();
      cmpl_valid  <= 1'b0;
      cmpl_data   <= 16'(idle_value());
      disp_credit <= 1'b0;
    end
    else if ((cmpl_fire || cmpl_valid !== 1'b1) && due_edge.size() > 0 && due_edge[0] <= core_edge) begin
      void'(due_edge.pop_front());
      cmpl_valid <= 1'b1;
      cmpl_data  <= due_id.pop_front();
    end
    else if (cmpl_fire) begin
      cmpl_valid <= 1'b0;
      cmpl_data  <= 16'(idle_value());
    end
  end

  // ==========================================================================
  // APB domain checks
  // ==========================================================================

  // The slave answers from falling-edge flops, so the values at the rising
  // edge are stable.
  longint apb_edge      = 0;
  longint apb_low_start = -1;
  longint apb_high_edge = -1;
  bit     apb_armed     = 1'b0;
  bit     apb_pin_high  = 1'b1;
  bit     apb_down      = 1'b1;
  longint apb_checked   = 0;

  always @(posedge apb_pclk) begin
    apb_edge++;

    if (apb_presetn === 1'b0 && apb_pin_high) begin
      apb_low_start = apb_edge;
      apb_high_edge = -1;
      apb_down      = 1'b1;
    end
    if (apb_presetn === 1'b1 && !apb_pin_high) begin
      apb_high_edge = apb_edge;
    end
    apb_pin_high = apb_presetn === 1'b1;

    if (apb_low_start >= 0 && apb_edge >= apb_low_start + SYNC_EDGES) begin
      apb_armed = 1'b1;
    end
    if (apb_high_edge >= 0 && apb_edge >= apb_high_edge + 1) begin
      apb_down = 1'b0;
    end

    if (apb_armed) begin
      apb_checked++;
      if ($isunknown(apb_pready))  unknown("apb_pready", "apb", apb_edge);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", "apb", apb_edge);
      // read data is checked at the completing edge only
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        unknown("apb_prdata", "apb", apb_edge);
      end
      if (apb_down && apb_edge >= apb_low_start + SYNC_EDGES && apb_pready === 1'b1) begin
        fail($sformatf("apb_pready high in APB reset at apb edge %0d", apb_edge));
      end
    end
  end

  // ==========================================================================
  // APB traffic
  // ==========================================================================

  // A repeating list of accesses: apb-domain and core-domain registers, both
  // directions, and one unmapped address.
  localparam int NUM_ACCESSES = 9;

  logic [11:0] access_addr  [NUM_ACCESSES] = '{REG_ID, REG_STATUS, REG_CTRL, REG_DESC_COUNT,
                                               REG_CREDIT_INIT, REG_CREDITS, REG_DISP_COUNT,
                                               REG_STATUS, REG_UNMAPPED};
  bit          access_write [NUM_ACCESSES] = '{0, 0, 1, 0, 1, 0, 0, 1, 0};
  logic [31:0] access_data  [NUM_ACCESSES] = '{0, 0, 32'h1, 0, 32'h10, 0, 0, 32'h1, 0};

  bit apb_on          = 1'b0;
  int apb_step        = 0;
  int apb_phase       = 0;
  int apb_wait        = 0;
  int apb_idle        = 0;
  int apb_done        = 0;
  int apb_errors_seen = 0;

  always @(posedge apb_pclk) begin
    if (apb_down || !apb_on) begin
      apb_phase   <= 0;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'(idle_value());
      apb_paddr   <= 12'(idle_value());
      apb_pwdata  <= 32'(idle_value());
    end
    else begin
      case (apb_phase)
        0: begin
          if (apb_idle > 0) begin
            apb_idle <= apb_idle - 1;
          end
          else begin
            apb_psel   <= 1'b1;
            apb_pwrite <= access_write[apb_step];
            apb_paddr  <= access_addr[apb_step];
            apb_pwdata <= access_write[apb_step] ? access_data[apb_step] : 32'(idle_value());
            apb_phase  <= 1;
          end
        end
        1: begin
          apb_penable <= 1'b1;
          apb_wait    <= 0;
          apb_phase   <= 2;
        end
        default: begin
          if (apb_pready === 1'b1) begin
            apb_done++;
            if (apb_pslverr === 1'b1) begin
              apb_errors_seen++;
            end
            if (apb_paddr == REG_ID && apb_pslverr === 1'b0 && apb_prdata !== ID_VALUE) begin
              fail($sformatf("ID read %h", apb_prdata));
            end
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite  <= 1'(idle_value());
            apb_paddr   <= 12'(idle_value());
            apb_pwdata  <= 32'(idle_value());
            apb_step    <= (apb_step + 1) % NUM_ACCESSES;
            apb_idle    <= draw() % 3;
            apb_phase   <= 0;
          end
          else if (apb_wait >= APB_TIMEOUT) begin
            fail($sformatf("APB access to %h did not complete", apb_paddr));
            apb_wait <= 0;
          end
          else begin
            apb_wait <= apb_wait + 1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic wait_core_up();
    int bound;

    bound = 0;
    while (cores_down && bound < 4 * READY_EDGE) begin
      @(posedge core_clk);
      bound++;
    end
    if (cores_down) begin
      fail("core domain did not come out of reset");
    end
  endtask

  // Each phase must move traffic, or the checks above prove nothing.
  task automatic phase_report(string name, int desc_before, int disp_before, int cmpl_before, int apb_before);
    $display("phase %s: descriptors %0d, dispatches %0d, completions %0d, APB accesses %0d",
             name, desc_accepted - desc_before, disp_seen - disp_before,
             cmpl_accepted - cmpl_before, apb_done - apb_before);
    if (desc_accepted == desc_before || disp_seen == disp_before || cmpl_accepted == cmpl_before
        || apb_done == apb_before) begin
      fail($sformatf("no traffic in phase %s", name));
    end
  endtask

  initial begin
    int desc_before;
    int disp_before;
    int cmpl_before;
    int apb_before;

    // power-up, both resets low from X
    apb_cycles(POWER_UP_CYCLES);
    apb_presetn <= 1'b1;
    apb_cycles(1);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    apb_on     = 1'b1;
    traffic_on = 1'b1;
    wait_core_up();
    core_cycles(TRAFFIC_CYCLES);
    phase_report("power-up", 0, 0, 0, 0);

    // core reset alone, in mid-traffic
    desc_before = desc_accepted;
    disp_before = disp_seen;
    cmpl_before = cmpl_accepted;
    apb_before  = apb_done;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_cycles(CORE_RESET_LOW);
    core_rst_n <= 1'b1;
    wait_core_up();
    core_cycles(TRAFFIC_CYCLES);
    phase_report("core reset alone", desc_before, disp_before, cmpl_before, apb_before);

    // APB reset alone, while the core runs
    desc_before = desc_accepted;
    disp_before = disp_seen;
    cmpl_before = cmpl_accepted;
    apb_before  = apb_done;
    @(posedge apb_pclk);
    apb_presetn <= 1'b0;
    apb_cycles(APB_RESET_LOW);
    apb_presetn <= 1'b1;
    core_cycles(TRAFFIC_CYCLES);
    phase_report("APB reset alone", desc_before, disp_before, cmpl_before, apb_before);

    // core reset after the APB reset, which the reset epoch must come through
    // known
    desc_before = desc_accepted;
    disp_before = disp_seen;
    cmpl_before = cmpl_accepted;
    apb_before  = apb_done;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_cycles(CORE_RESET_LOW);
    core_rst_n <= 1'b1;
    wait_core_up();
    core_cycles(TRAFFIC_CYCLES);
    phase_report("core reset after the APB reset", desc_before, disp_before, cmpl_before, apb_before);

    // summary
    if (ready_rises != 3) begin
      fail($sformatf("desc_ready rose after %0d of 3 core resets", ready_rises));
    end
    if (core_checked == 0 || apb_checked == 0) begin
      fail("no edge was checked");
    end
    $display("checked %0d core edges and %0d apb edges, %0d APB error responses",
             core_checked, apb_checked, apb_errors_seen);
    foreach (x_seen[name]) begin
      $display("%s unknown at %0d edges", name, x_seen[name]);
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end
    else begin
      $display("RESET FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

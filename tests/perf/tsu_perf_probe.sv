// ----------------------------------------------------------------------------
// tsu_perf_probe.sv : passive macro access counters for the workload
// ----------------------------------------------------------------------------

// ============================================================================
// Shared counters
// ============================================================================

// Every probe adds its counts here, and the top-level probe prints them all
// at the end of the run. The window is the bench's own: from the edge that
// accepts descriptor WARMUP to the edge that accepts descriptor
// WARMUP + WINDOW, counted from the last core reset.
package tsu_perf_probe_pkg;

  localparam int MAX_BANKS = 16;
  localparam int NUM_KINDS = 8;

  bit     window_open;
  bit     window_closed;
  longint window_cycles;
  longint window_descs;

  // task table, per macro and operation kind
  longint table_ops     [4][NUM_KINDS];
  longint table_writes  [4][NUM_KINDS];
  longint table_read    [4];
  longint table_write   [4];
  longint table_busy    [4];
  longint table_access  [4];
  longint table_wait    [NUM_KINDS];
  longint append_live_count;
  longint append_dead_count;
  longint append_retry_count;
  string  kind_name     [NUM_KINDS];

  // successor pool, per macro
  longint pool_read     [4];
  longint pool_write    [4];
  longint pool_write_wait;

  // address banks
  bit     bank_seen     [MAX_BANKS];
  longint bank_lookup   [MAX_BANKS];
  longint bank_sweep    [MAX_BANKS];
  longint bank_wait_sweep  [MAX_BANKS];
  longint bank_wait_lookup [MAX_BANKS];
  longint bank_access   [MAX_BANKS];
  longint bank_sweep_access [MAX_BANKS];

  // intake stalls
  longint intake_sent;
  longint intake_empty;
  longint intake_id_busy;
  longint intake_track_busy;
  longint intake_xbar_full;
  longint intake_alloc_full;
  longint intake_payload_full;
  longint intake_ready_low;

endpackage

// ============================================================================
// Top level: window and report
// ============================================================================

module tsu_perf_probe_top
  import tsu_perf_probe_pkg::*;
#(
  parameter int NUM_BANKS = 8
)
(
  input logic clk,
  input logic rst,
  input logic desc_valid,
  input logic desc_ready
);

  int     warmup;
  int     window;
  longint accepted;

  initial begin
    warmup = 200;
    window = 1000;
    void'($value$plusargs("probe_warmup=%d", warmup));
    void'($value$plusargs("probe_window=%d", window));
  end

  // window edges
  always @(posedge clk) begin
    if (rst) begin
      accepted      <= 0;
      window_open   <= 1'b0;
      window_closed <= 1'b0;
    end
    else if (desc_valid && desc_ready) begin
      accepted <= accepted + 1;
      if (accepted == longint'(warmup)) begin
        window_open <= 1'b1;
      end
      if (accepted == longint'(warmup + window)) begin
        window_closed <= 1'b1;
      end
    end
  end

  // A core reset inside the window would mix two runs, so the figures are
  // withheld.
  bit window_broken;

  always @(posedge clk) begin
    if (rst && window_open && !window_closed) begin
      window_broken = 1'b1;
    end
    if (window_open && !window_closed) begin
      window_cycles = window_cycles + 1;
      if (desc_valid && desc_ready) begin
        window_descs = window_descs + 1;
      end
    end
  end

  // report
  function automatic real share(longint count);
    return real'(count) / real'(window_cycles);
  endfunction

  function automatic real per_desc(longint count);
    return real'(count) / real'(window_descs);
  endfunction

  final begin
    longint total_ops;
    longint total_reads;
    longint total_writes;
    longint kind_ops;
    longint kind_writes;
    longint busiest;
    int     busiest_macro;
    longint pool_reads;
    longint pool_writes;
    longint pool_busiest;
    real    sweep_most;
    int     sweep_bank;
    real    lookup_most;
    int     lookup_bank;

    if (window_broken) begin
      $display("PROBE_ERROR core reset inside the window");
    end
    else if (!window_closed || window_descs == 0) begin
      $display("PROBE_ERROR window not complete: %0d descriptors accepted, window needs %0d",
               accepted, warmup + window + 1);
    end
    else begin
      $display("PROBE window_cycles %0d", window_cycles);
      $display("PROBE window_descs %0d", window_descs);
      $display("PROBE cycles_per_desc %0.3f", real'(window_cycles) / real'(window_descs));

      // task table per macro
      total_ops    = 0;
      total_reads  = 0;
      total_writes = 0;
      busiest      = -1;
      for (int j = 0; j < 4; j++) begin
        $display("PROBE tt%0d_read_cycles %0d", j, table_read[j]);
        $display("PROBE tt%0d_write_cycles %0d", j, table_write[j]);
        $display("PROBE tt%0d_access_cycles %0d", j, table_access[j]);
        $display("PROBE tt%0d_busy_cycles %0d", j, table_busy[j]);
        for (int k = 0; k < NUM_KINDS; k++) begin
          if (kind_name[k] != "") begin
            $display("PROBE tt%0d_ops_%s %0d", j, kind_name[k], table_ops[j][k]);
          end
        end
        total_reads  += table_read[j];
        total_writes += table_write[j];
        if (table_busy[j] > busiest) begin
          busiest       = table_busy[j];
          busiest_macro = j;
        end
      end

      // task table per kind
      for (int k = 0; k < NUM_KINDS; k++) begin
        if (kind_name[k] != "") begin
          kind_ops    = 0;
          kind_writes = 0;
          for (int j = 0; j < 4; j++) begin
            kind_ops    += table_ops[j][k];
            kind_writes += table_writes[j][k];
          end
          total_ops += kind_ops;
          $display("PROBE tt_ops_%s %0d", kind_name[k], kind_ops);
          $display("PROBE tt_ops_%s_per_desc %0.3f", kind_name[k], per_desc(kind_ops));
          $display("PROBE tt_writes_%s %0d", kind_name[k], kind_writes);
          $display("PROBE tt_wait_%s %0d", kind_name[k], table_wait[k]);
        end
      end
      $display("PROBE tt_append_live %0d", append_live_count);
      $display("PROBE tt_append_dead %0d", append_dead_count);
      $display("PROBE tt_append_retry %0d", append_retry_count);
      $display("PROBE tt_ops_total %0d", total_ops);
      $display("PROBE tt_reads_per_desc %0.3f", per_desc(total_reads));
      $display("PROBE tt_writes_per_desc %0.3f", per_desc(total_writes));
      $display("PROBE tt_ops_per_desc %0.3f", per_desc(total_ops));
      $display("PROBE tt_busiest_macro %0d", busiest_macro);
      $display("PROBE tt_busy_share %0.3f", share(busiest));

      // successor pool
      pool_reads   = 0;
      pool_writes  = 0;
      pool_busiest = 0;
      for (int j = 0; j < 4; j++) begin
        $display("PROBE pool%0d_reads %0d", j, pool_read[j]);
        $display("PROBE pool%0d_writes %0d", j, pool_write[j]);
        pool_reads  += pool_read[j];
        pool_writes += pool_write[j];
        if (pool_read[j] + pool_write[j] > pool_busiest) begin
          pool_busiest = pool_read[j] + pool_write[j];
        end
      end
      $display("PROBE pool_reads_per_desc %0.3f", per_desc(pool_reads));
      $display("PROBE pool_writes_per_desc %0.3f", per_desc(pool_writes));
      $display("PROBE pool_write_wait %0d", pool_write_wait);
      $display("PROBE pool_busy_share %0.3f", share(pool_busiest));

      // address banks
      sweep_most  = -1.0;
      lookup_most = -1.0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!bank_seen[b]) begin
          $display("PROBE_ERROR bank %0d has no probe", b);
        end
        else begin
          $display("PROBE bank%0d_lookup_share %0.3f", b, share(bank_lookup[b]));
          $display("PROBE bank%0d_sweep_share %0.3f", b, share(bank_sweep[b]));
          $display("PROBE bank%0d_wait_sweep_share %0.3f", b, share(bank_wait_sweep[b]));
          $display("PROBE bank%0d_wait_lookup_share %0.3f", b, share(bank_wait_lookup[b]));
          $display("PROBE bank%0d_macro_share %0.3f", b, share(bank_access[b]));
          $display("PROBE bank%0d_sweep_macro_share %0.3f", b, share(bank_sweep_access[b]));
          if (share(bank_sweep[b]) > sweep_most) begin
            sweep_most = share(bank_sweep[b]);
            sweep_bank = b;
          end
          if (share(bank_lookup[b]) > lookup_most) begin
            lookup_most = share(bank_lookup[b]);
            lookup_bank = b;
          end
        end
      end
      $display("PROBE bank_lookup_share_max %0.3f", lookup_most);
      $display("PROBE bank_lookup_busiest %0d", lookup_bank);
      $display("PROBE bank_sweep_share_max %0.3f", sweep_most);
      $display("PROBE bank_sweep_busiest %0d", sweep_bank);

      // intake
      $display("PROBE intake_sent_share %0.3f", share(intake_sent));
      $display("PROBE intake_empty_share %0.3f", share(intake_empty));
      $display("PROBE intake_stall_id_busy_share %0.3f", share(intake_id_busy));
      $display("PROBE intake_stall_tracker_share %0.3f", share(intake_track_busy));
      $display("PROBE intake_stall_crossbar_share %0.3f", share(intake_xbar_full));
      $display("PROBE intake_stall_alloc_share %0.3f", share(intake_alloc_full));
      $display("PROBE intake_stall_payload_share %0.3f", share(intake_payload_full));
      $display("PROBE desc_ready_low_share %0.3f", share(intake_ready_low));
    end
  end

endmodule

// ============================================================================
// Task table
// ============================================================================

module tsu_perf_probe_tt
  import tsu_perf_probe_pkg::*;
#(
  parameter int NUM_OPS       = 7,
  parameter int OP_DEC        = 0,
  parameter int OP_WALK       = 1,
  parameter int OP_LINK_WRITE = 2,
  parameter int OP_LINK_READ  = 3,
  parameter int OP_TOKEN      = 4,
  parameter int OP_APPEND     = 5,
  parameter int OP_INIT       = 6
)
(
  input logic                    clk,
  input logic [3:0][NUM_OPS-1:0] grant,
  input logic [NUM_OPS-1:0]      op_valid,
  input logic [NUM_OPS-1:0]      op_grant,
  input logic [3:0]              stage_active,
  input logic [3:0][2:0]         stage_kind,
  input logic [3:0]              append_ok,
  input logic [3:0]              append_retry,
  input logic [3:0]              read_enable,
  input logic [3:0]              write_enable
);

  initial begin
    kind_name[OP_DEC]        = "dec";
    kind_name[OP_WALK]       = "walk";
    kind_name[OP_LINK_WRITE] = "link_write";
    kind_name[OP_LINK_READ]  = "link_read";
    kind_name[OP_TOKEN]      = "token";
    kind_name[OP_APPEND]     = "append";
    kind_name[OP_INIT]       = "init";
  end

  // Counts are taken at the edge that ends each cycle. An operation is
  // counted once, when its grant starts the read (init reads nothing), and
  // the write of the update stage is counted by the kind of the stage.
  always @(posedge clk) begin
    if (window_open && !window_closed) begin
      for (int j = 0; j < 4; j++) begin
        if (|grant[j]) begin
          table_busy[j]++;
        end
        if (read_enable[j]) begin
          table_read[j]++;
        end
        if (write_enable[j]) begin
          table_write[j]++;
          table_writes[j][stage_kind[j]]++;
        end
        if (read_enable[j] || write_enable[j]) begin
          table_access[j]++;
        end
        for (int k = 0; k < NUM_OPS; k++) begin
          if (grant[j][k]) begin
            table_ops[j][k]++;
          end
        end
        if (stage_active[j] && (int'(stage_kind[j]) == OP_APPEND)) begin
          if (append_ok[j]) begin
            append_live_count++;
          end
          else if (append_retry[j]) begin
            append_retry_count++;
          end
          else begin
            append_dead_count++;
          end
        end
      end
      for (int k = 0; k < NUM_OPS; k++) begin
        if (op_valid[k] && !op_grant[k]) begin
          table_wait[k]++;
        end
      end
    end
  end

endmodule

// ============================================================================
// Successor pool
// ============================================================================

module tsu_perf_probe_pool
  import tsu_perf_probe_pkg::*;
(
  input logic       clk,
  input logic [3:0] chip_enable,
  input logic [3:0] write_enable,
  input logic [3:0] write_valid,
  input logic [3:0] write_grant
);

  always @(posedge clk) begin
    if (window_open && !window_closed) begin
      for (int j = 0; j < 4; j++) begin
        if (chip_enable[j] && write_enable[j]) begin
          pool_write[j]++;
        end
        if (chip_enable[j] && !write_enable[j]) begin
          pool_read[j]++;
        end
        if (write_valid[j] && !write_grant[j]) begin
          pool_write_wait++;
        end
      end
    end
  end

endmodule

// ============================================================================
// Address bank
// ============================================================================

module tsu_perf_probe_bank
  import tsu_perf_probe_pkg::*;
(
  input logic clk,
  input logic req_valid,
  input logic launch,
  input logic in_lookup,
  input logic sweep_busy,
  input logic mem_ce
);

  int bank;

  // The bank number is taken from the instance path (gen_bank[N]).
  initial begin
    string path;
    int    open;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 9 <= path.len(); i++) begin
      if (path.substr(i, i + 8) == "gen_bank[") begin
        open = i + 9;
      end
    end
    for (int i = open; i < path.len() && path[i] != "]"; i++) begin
      bank = (bank < 0 ? 0 : bank * 10) + (path[i] - "0");
    end
    if (bank < 0 || bank >= MAX_BANKS) begin
      $fatal(1, "PROBE_ERROR no bank number in %s", path);
    end
    bank_seen[bank] = 1'b1;
  end

  always @(posedge clk) begin
    if (window_open && !window_closed) begin
      if (launch || in_lookup) begin
        bank_lookup[bank]++;
      end
      if (sweep_busy) begin
        bank_sweep[bank]++;
      end
      if (req_valid && sweep_busy) begin
        bank_wait_sweep[bank]++;
      end
      if (req_valid && !launch && !sweep_busy) begin
        bank_wait_lookup[bank]++;
      end
      if (mem_ce) begin
        bank_access[bank]++;
      end
      if (mem_ce && sweep_busy) begin
        bank_sweep_access[bank]++;
      end
    end
  end

endmodule

// ============================================================================
// Intake
// ============================================================================

module tsu_perf_probe_intake
  import tsu_perf_probe_pkg::*;
(
  input logic clk,
  input logic head_valid,
  input logic sent,
  input logic id_busy,
  input logic track_busy,
  input logic xbar_ready,
  input logic alloc_ready,
  input logic payload_ready,
  input logic desc_ready
);

  // A stall is charged to the first cause in this order.
  always @(posedge clk) begin
    if (window_open && !window_closed) begin
      if (!desc_ready) begin
        intake_ready_low++;
      end
      if (sent) begin
        intake_sent++;
      end
      else if (!head_valid) begin
        intake_empty++;
      end
      else if (id_busy) begin
        intake_id_busy++;
      end
      else if (track_busy) begin
        intake_track_busy++;
      end
      else if (!xbar_ready) begin
        intake_xbar_full++;
      end
      else if (!alloc_ready) begin
        intake_alloc_full++;
      end
      else if (!payload_ready) begin
        intake_payload_full++;
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind sueca_tsu tsu_perf_probe_top #(
  .NUM_BANKS (sueca_pkg::NUM_BANKS)
) u_perf_probe (
  .clk        (core_clk),
  .rst        (core_rst),
  .desc_valid (desc_valid),
  .desc_ready (desc_ready)
);

bind tsu_task_table tsu_perf_probe_tt #(
  .NUM_OPS       (NUM_OPS),
  .OP_DEC        (OP_DEC),
  .OP_WALK       (OP_WALK),
  .OP_LINK_WRITE (OP_LINK_WRITE),
  .OP_LINK_READ  (OP_LINK_READ),
  .OP_TOKEN      (OP_TOKEN),
  .OP_APPEND     (OP_APPEND),
  .OP_INIT       (OP_INIT)
) u_perf_probe (
  .clk          (clk),
  .grant        (grant),
  .op_valid     (op_valid),
  .op_grant     (op_grant),
  .stage_active (stage_active),
  .stage_kind   (stage_kind),
  .append_ok    (append_ok),
  .append_retry (append_retry),
  .read_enable  ({gen_macro[3].u_rf.ren, gen_macro[2].u_rf.ren, gen_macro[1].u_rf.ren, gen_macro[0].u_rf.ren}),
  .write_enable ({gen_macro[3].u_rf.wen, gen_macro[2].u_rf.wen, gen_macro[1].u_rf.wen, gen_macro[0].u_rf.wen})
);

bind tsu_succ_pool tsu_perf_probe_pool u_perf_probe (
  .clk          (clk),
  .chip_enable  ({gen_macro[3].u_sram.ce, gen_macro[2].u_sram.ce, gen_macro[1].u_sram.ce, gen_macro[0].u_sram.ce}),
  .write_enable ({gen_macro[3].u_sram.we, gen_macro[2].u_sram.we, gen_macro[1].u_sram.we, gen_macro[0].u_sram.we}),
  .write_valid  (write_valid),
  .write_grant  (write_grant)
);

bind tsu_addr_bank tsu_perf_probe_bank u_perf_probe (
  .clk        (clk),
  .req_valid  (req_valid),
  .launch     (launch),
  .in_lookup  (state_q inside {S_CMP, S_NEW, S_NODE, S_HEAD, S_PEEK, S_TAKE_ISSUE, S_TAKE_DATA} && !sw_state),
  .sweep_busy (sw_busy),
  .mem_ce     (mem_ce)
);

bind tsu_intake tsu_perf_probe_intake u_perf_probe (
  .clk           (clk),
  .head_valid    (head_valid),
  .sent          (issue),
  .id_busy       (task_busy[alloc_ptr]),
  .track_busy    (lookup_busy[alloc_ptr[sueca_pkg::TRACK_W-1:0]]),
  .xbar_ready    (xbar_ready),
  .alloc_ready   (alloc_ready),
  .payload_ready (pl_wr_ready),
  .desc_ready    (desc_ready)
);

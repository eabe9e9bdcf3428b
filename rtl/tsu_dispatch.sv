// ----------------------------------------------------------------------------
// tsu_dispatch.sv : payload store, credits and dispatch link
// ----------------------------------------------------------------------------

module tsu_dispatch
  import sueca_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              init_done,
  input  logic [6:0]        credit_init,
  input  logic [EPOCH_W-1:0] epoch,

  // payload write from intake
  input  logic              pl_wr_valid,
  input  logic [TASK_W-1:0] pl_wr_id,
  input  logic [63:0]       pl_wr_data,
  output logic              pl_wr_ready,

  // ready queue
  input  logic              rq_valid,
  input  logic [TASK_W-1:0] rq_id,
  input  logic [GEN_W-1:0]  rq_gen,
  output logic              rq_pop,

  // dispatched task, to the walker
  output logic              disp_fire,
  output logic [TASK_W-1:0] disp_id,

  // dispatch link
  output logic              disp_valid,
  output logic [95:0]       disp_data,
  input  logic              disp_credit,

  // status
  output logic [6:0]        credits
);

  localparam logic [6:0] CREDIT_MAX = 7'd127;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic credit_in;
  logic init_seen;
  logic credit_add;

  // pin register, no reset
  always_ff @(posedge clk) begin
    credit_in <= disp_credit;
  end

  assign rq_pop     = rq_valid & (credits != 7'd0);
  assign credit_add = credit_in & ((credits != CREDIT_MAX) | rq_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_seen <= 1'b0;
    end
    else begin
      init_seen <= init_done;
    end
  end

  // Credits returned before the load belong to the cores' previous run, so
  // the counter ignores them until initialization ends.
  always_ff @(posedge clk) begin
    if (rst | ~init_done) begin
      credits <= '0;
    end
    else if (~init_seen) begin
      credits <= credit_init;
    end
    else if (credit_add & ~rq_pop) begin
      credits <= credits + 7'd1;
    end
    else if (~credit_add & rq_pop) begin
      credits <= credits - 7'd1;
    end
  end

  // ==========================================================================
  // Payload write buffer
  // ==========================================================================

  // Two slots decouple intake from dispatch reads, which own the macro port.
  logic [1:0]        slot_valid;
  logic [TASK_W-1:0] slot_id   [2];
  logic [63:0]       slot_data [2];
  logic              push_ptr;
  logic              drain_ptr;
  logic              push;
  logic              drain;
  logic [1:0]        slot_count_next;

  assign push = pl_wr_valid & pl_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid  <= '0;
      push_ptr    <= 1'b0;
      drain_ptr   <= 1'b0;
      pl_wr_ready <= 1'b0;
    end
    else begin
      if (push) begin
        slot_valid[push_ptr] <= 1'b1;
        push_ptr             <= ~push_ptr;
      end
      if (drain) begin
        slot_valid[drain_ptr] <= 1'b0;
        drain_ptr             <= ~drain_ptr;
      end
      pl_wr_ready <= slot_count_next != 2'd2;
    end
  end

  always_comb begin
    slot_count_next = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
    if (push & ~drain) begin
      slot_count_next = slot_count_next + 2'd1;
    end
    else if (~push & drain) begin
      slot_count_next = slot_count_next - 2'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic              slot_clk;
    logic [TASK_W-1:0] id;
    logic [63:0]       data;

    tsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (push_ptr == 1'(k))),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id   <= pl_wr_id;
      data <= pl_wr_data;
    end

    assign slot_id[k]   = id;
    assign slot_data[k] = data;
  end

  // ==========================================================================
  // Payload macros
  // ==========================================================================

  // A dispatch read takes its macro, and the oldest buffered write goes to its
  // own macro whenever that one is free. Identifier bit 0 selects the macro,
  // so consecutive tasks alternate and writes and reads spread over both.
  logic [1:0]  read_sel;
  logic [1:0]  write_sel;
  logic [63:0] macro_rdata [2];

  assign drain = |write_sel;

  for (genvar j = 0; j < 2; j++) begin : gen_payload
    logic       macro_ce;
    logic       macro_we;
    logic [7:0] macro_addr;

    assign read_sel[j]  = rq_pop & (rq_id[0] == 1'(j));
    assign write_sel[j] = slot_valid[drain_ptr] & (slot_id[drain_ptr][0] == 1'(j)) & ~read_sel[j];
    assign macro_ce     = read_sel[j] | write_sel[j];
    assign macro_we     = ~read_sel[j];
    assign macro_addr   = read_sel[j] ? rq_id[8:1] : slot_id[drain_ptr][8:1];

    tsu_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (slot_data[drain_ptr]),
      .rdata (macro_rdata[j])
    );
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  // A task can be read while its payload still waits in a slot, so the slot
  // is forwarded. The younger slot wins.
  logic [1:0]        slot_match;
  logic              bypass_hit;
  logic [63:0]       bypass_data;
  logic              read_valid;
  logic [TASK_W-1:0] read_id;
  logic [GEN_W-1:0]  read_gen;
  logic              read_bypass;
  logic [63:0]       read_bypass_data;
  logic              read_clk;
  logic              bypass_clk;

  always_comb begin
    slot_match[0] = slot_valid[0] & (slot_id[0] == rq_id);
    slot_match[1] = slot_valid[1] & (slot_id[1] == rq_id);
    bypass_hit    = |slot_match;
    if (slot_match[~drain_ptr]) begin
      bypass_data = slot_data[~drain_ptr];
    end
    else begin
      bypass_data = slot_data[drain_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      read_bypass <= 1'b0;
    end
    else begin
      read_valid  <= rq_pop;
      read_bypass <= rq_pop & bypass_hit;
    end
  end

  tsu_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (rq_pop),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_id  <= rq_id;
    read_gen <= rq_gen;
  end

  tsu_clock_gate u_gate_bypass (
    .clk     (clk),
    .enable  (rq_pop & bypass_hit),
    .test_en (test_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    read_bypass_data <= bypass_data;
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic [63:0] payload;
  logic        out_clk;

  always_comb begin
    payload = macro_rdata[read_id[0]];
    if (read_bypass) begin
      payload = read_bypass_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end
    else begin
      disp_valid <= read_valid;
    end
  end

  tsu_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (read_valid | rst),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      disp_data[82:0] <= '0;
    end
    else begin
      disp_data[82:0] <= {read_gen, read_id, payload};
    end
  end

  // The epoch only changes during initialization, when nothing is dispatched.
  assign disp_data[89:83] = epoch;
  assign disp_data[95:90] = '0;
  assign disp_fire        = disp_valid;
  assign disp_id          = disp_data[72:64];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A task waiting with a credit must be on the link two edges later.
  property fixed_delay;
    @(posedge clk) disable iff (rst !== 1'b0)
      $past(rq_valid && (credits != 7'd0), 2) |-> disp_valid && (disp_id == $past(rq_id, 2)) && (disp_data[82:73] == $past(rq_gen, 2));
  endproperty

  assert property (fixed_delay);

  // one slot per identifier
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(slot_match[0] && slot_match[1]));

  // no write into an occupied slot
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && slot_valid[push_ptr]));

endmodule

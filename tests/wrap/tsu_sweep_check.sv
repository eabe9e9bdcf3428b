// ----------------------------------------------------------------------------
// tsu_sweep_check.sv : sweeper visiting interval of one bank
// ----------------------------------------------------------------------------

// A dead reference can first be matched 523,776 cycles after its task's walk
// starts, so every home entry must be visited again within that time.
`ifndef SWEEP_LIMIT
`define SWEEP_LIMIT 523776
`endif

module tsu_sweep_check #(
  parameter longint LIMIT = `SWEEP_LIMIT
) (
  input logic       clk,
  input logic       rst,
  input logic       sw_done,
  input logic [6:0] sw_index
);

  longint cycle;
  longint limit;
  longint last_visit [128];
  longint longest;
  longint visits;

  // A run can set a tighter limit, derived for its own traffic.
  initial begin
    limit = LIMIT;
    void'($value$plusargs("sweep_limit=%d", limit));
    cycle   = 0;
    longest = 0;
    visits  = 0;
    foreach (last_visit[i]) begin
      last_visit[i] = 0;
    end
  end

  // gap between two visits of one entry
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst === 1'b1) begin
      foreach (last_visit[i]) begin
        last_visit[i] <= cycle;
      end
    end
    else if (sw_done === 1'b1) begin
      visits <= visits + 1;
      if (cycle - last_visit[sw_index] > longest) begin
        longest <= cycle - last_visit[sw_index];
      end
      if (cycle - last_visit[sw_index] > limit) begin
        $error("SWEEP %m: entry %0d visited after %0d cycles, limit %0d", sw_index, cycle - last_visit[sw_index], limit);
      end
      last_visit[sw_index] <= cycle;
    end
  end

  // entries still waiting at the end of the run
  final begin
    longint worst;
    worst = longest;
    foreach (last_visit[i]) begin
      if (cycle - last_visit[i] > worst) begin
        worst = cycle - last_visit[i];
      end
    end
    $display("SWEEP %m: %0d visits, longest interval %0d cycles", visits, worst);
    if (worst > limit) begin
      $display("SWEEP FAIL %m: longest interval %0d cycles, limit %0d", worst, limit);
    end
  end

endmodule

bind tsu_addr_bank tsu_sweep_check u_sweep_check (
  .clk      (clk),
  .rst      (rst),
  .sw_done  (sw_done),
  .sw_index (sw_index_q)
);

// ----------------------------------------------------------------------------
// tsu_config.sv : APB registers, clock crossing and event counters
// ----------------------------------------------------------------------------

module tsu_config
  import sueca_pkg::*;
(
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        bank_init_done,
  output logic        init_done,
  output logic        intake_en,
  output logic [6:0]  credit_init,
  output logic [EPOCH_W-1:0] epoch,
  input  logic        desc_accept,
  input  logic        disp_fire,
  input  logic        cmpl_accept,
  input  logic        cmpl_drop,
  input  logic [9:0]  tasks_in_flight,
  input  logic [6:0]  credits
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CREDIT_INIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_DESC_COUNT  = 12'h010;
  localparam logic [11:0] ADDR_DISP_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_CMPL_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_CREDITS     = 12'h020;

  localparam logic [31:0] ID_VALUE          = 32'h5453_0001;
  localparam logic        CTRL_RESET        = 1'b1;
  localparam logic [6:0]  CREDIT_INIT_RESET = 7'd16;

  // core register codes carried by the read request
  localparam logic [2:0] CORE_STATUS     = 3'd0;
  localparam logic [2:0] CORE_DESC_COUNT = 3'd1;
  localparam logic [2:0] CORE_DISP_COUNT = 3'd2;
  localparam logic [2:0] CORE_CMPL_COUNT = 3'd3;
  localparam logic [2:0] CORE_DROP_COUNT = 3'd4;
  localparam logic [2:0] CORE_CREDITS    = 3'd5;

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  logic        cfg_req;
  logic        cfg_ack;
  logic        reg_req;
  logic        reg_ack;
  logic        load_req;
  logic [31:0] reg_rdata;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  // bus capture
  logic        bus_sel;
  logic        bus_enable;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [6:0]  bus_wdata;

  always_ff @(posedge apb_clk) begin
    bus_sel    <= apb_psel;
    bus_enable <= apb_penable;
    bus_write  <= apb_pwrite;
    bus_addr   <= apb_paddr;
    bus_wdata  <= apb_pwdata[6:0];
  end

  // returns from the core domain
  logic cfg_ack_sync;
  logic reg_ack_sync;
  logic load_req_sync;
  logic core_up_sync;

  // These stages are kept out of the APB reset, so the first access after it
  // already sees the true state of the core.
  tsu_sync #(
    .WIDTH (4)
  ) u_sync_to_apb (
    .clk (apb_clk),
    .rst (1'b0),
    .d   ({cfg_ack, reg_ack, load_req, init_done}),
    .q   ({cfg_ack_sync, reg_ack_sync, load_req_sync, core_up_sync})
  );

  // address decode
  logic hit_id;
  logic hit_ctrl;
  logic hit_credit_init;
  logic hit_status;
  logic hit_core_ro;
  logic hit_apb;
  logic hit_core;
  logic hit_any;
  logic [2:0] core_code;

  always_comb begin
    hit_id          = bus_addr == ADDR_ID;
    hit_ctrl        = bus_addr == ADDR_CTRL;
    hit_credit_init = bus_addr == ADDR_CREDIT_INIT;
    hit_status      = bus_addr == ADDR_STATUS;
    core_code       = CORE_STATUS;
    hit_core_ro     = 1'b1;
    case (bus_addr)
      ADDR_DESC_COUNT: core_code = CORE_DESC_COUNT;
      ADDR_DISP_COUNT: core_code = CORE_DISP_COUNT;
      ADDR_CMPL_COUNT: core_code = CORE_CMPL_COUNT;
      ADDR_DROP_COUNT: core_code = CORE_DROP_COUNT;
      ADDR_CREDITS:    core_code = CORE_CREDITS;
      default:         hit_core_ro = 1'b0;
    endcase
    hit_apb  = hit_id | hit_ctrl | hit_credit_init;
    hit_core = hit_status | hit_core_ro;
    hit_any  = hit_apb | hit_core;
  end

  // transfer state
  logic       just_done;
  logic       ctrl_intake_en;
  logic [6:0] ctrl_credit_init;
  logic       update_pending;

  logic access;
  logic core_down;
  logic error_now;
  logic apb_read_now;
  logic apb_write_now;
  logic core_access;
  logic core_done;
  logic respond;
  logic reg_launch;

  // An access is live from the setup phase on. The captured access phase
  // right after a completion belongs to the finished transfer.
  //
  // A write behind a pending update waits only while the core runs. A core in
  // reset or initializing loads the latest values anyway.
  assign access    = bus_sel & ~(bus_enable & just_done);
  assign core_down = ~core_up_sync;

  always_comb begin
    error_now     = ~hit_any | (bus_write & (hit_id | hit_core_ro)) | (hit_core & core_down);
    apb_read_now  = ~bus_write & hit_apb;
    apb_write_now = bus_write & (hit_ctrl | hit_credit_init) & (~update_pending | core_down);
    core_access   = hit_core & ~core_down & ~(bus_write & hit_core_ro);
    core_done     = reg_req & reg_ack_sync;
    respond       = ~apb_rst & access & (error_now | apb_read_now | apb_write_now | (core_access & core_done));
    reg_launch     = ~apb_rst & access & core_access & ~reg_req & ~reg_ack_sync;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      just_done <= 1'b0;
    end
    else begin
      just_done <= respond;
    end
  end

  // CTRL and CREDIT_INIT
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ctrl_intake_en   <= CTRL_RESET;
      ctrl_credit_init <= CREDIT_INIT_RESET;
    end
    else if (respond & apb_write_now & hit_ctrl) begin
      ctrl_intake_en <= bus_wdata[0];
    end
    else if (respond & apb_write_now & hit_credit_init) begin
      ctrl_credit_init <= bus_wdata[6:0];
    end
  end

  // response, launched on the falling edge
  logic [31:0] apb_rdata;
  logic [31:0] rdata_next;

  always_comb begin
    apb_rdata = ID_VALUE;
    if (hit_ctrl) begin
      apb_rdata = {31'd0, ctrl_intake_en};
    end
    else if (hit_credit_init) begin
      apb_rdata = {25'd0, ctrl_credit_init};
    end
    rdata_next = '0;
    if (respond & ~error_now & ~bus_write) begin
      rdata_next = hit_apb ? apb_rdata : reg_rdata;
    end
  end

  // Inputs are registered at the pins, so the response flops run on the
  // falling edge to answer within the first access cycle.
  always_ff @(negedge apb_clk) begin
    apb_pready  <= respond;
    apb_pslverr <= respond & error_now;
    apb_prdata  <= rdata_next;
  end

  // ==========================================================================
  // Configuration transfer, APB to core
  // ==========================================================================

  logic               cfg_send;
  logic               cfg_hold_clk;
  logic               cfg_hold_load;
  logic               cfg_hold_intake_en;
  logic [6:0]         cfg_hold_credit_init;

  assign cfg_send = ~apb_rst & ~cfg_req & ~cfg_ack_sync & (update_pending | load_req_sync);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_req        <= 1'b0;
      update_pending <= 1'b0;
    end
    else begin
      if (cfg_send) begin
        cfg_req <= 1'b1;
      end
      else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
      if (respond & apb_write_now) begin
        update_pending <= 1'b1;
      end
      else if (cfg_send) begin
        update_pending <= 1'b0;
      end
    end
  end

  tsu_clock_gate u_gate_cfg_hold (
    .clk     (apb_clk),
    .enable  (cfg_send),
    .test_en (test_en),
    .gclk    (cfg_hold_clk)
  );

  // The held words have no reset, because an APB reset must never change
  // data that the core may be sampling.
  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_load        <= load_req_sync;
    cfg_hold_intake_en   <= ctrl_intake_en;
    cfg_hold_credit_init <= ctrl_credit_init;
  end

  // ==========================================================================
  // Register request, APB to core
  // ==========================================================================

  logic [2:0] reg_hold_code;
  logic       reg_hold_clear;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      reg_req <= 1'b0;
    end
    else if (reg_launch) begin
      reg_req <= 1'b1;
    end
    else if (respond) begin
      reg_req <= 1'b0;
    end
  end

  // held like the configuration words
  always_ff @(posedge apb_clk) begin
    if (reg_launch) begin
      reg_hold_code  <= core_code;
      reg_hold_clear <= bus_write & bus_wdata[0];
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic cfg_req_sync;
  logic reg_req_sync;

  tsu_sync #(
    .WIDTH (2)
  ) u_sync_to_core (
    .clk (clk),
    .rst (rst),
    .d   ({cfg_req, reg_req}),
    .q   ({cfg_req_sync, reg_req_sync})
  );

  // Configuration shadow. Only a transfer sent in answer to the load request
  // ends the load, so updates sent during the reset are never taken for it.
  logic cfg_take;
  logic cfg_loaded;
  logic shadow_clk;

  assign cfg_take = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack    <= 1'b0;
      cfg_loaded <= 1'b0;
      load_req   <= 1'b0;
      init_done  <= 1'b0;
    end
    else begin
      if (cfg_take) begin
        cfg_ack <= 1'b1;
      end
      else if (~cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
      if (cfg_take & cfg_hold_load) begin
        cfg_loaded <= 1'b1;
      end
      load_req  <= ~(cfg_loaded | (cfg_take & cfg_hold_load));
      init_done <= bank_init_done & cfg_loaded;
    end
  end

  tsu_clock_gate u_gate_shadow (
    .clk     (clk),
    .enable  (cfg_take | rst),
    .test_en (test_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      intake_en   <= CTRL_RESET;
      credit_init <= CREDIT_INIT_RESET;
    end
    else begin
      intake_en   <= cfg_hold_intake_en;
      credit_init <= cfg_hold_credit_init;
    end
  end

  // reset epoch
  logic apb_rst_sync;

  // Out of the core reset, so that a reset of both domains can be told from
  // a core reset alone.
  tsu_sync #(
    .WIDTH (1)
  ) u_sync_apb_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_rst),
    .q   (apb_rst_sync)
  );

  // The epoch is left out of the core reset. It advances at the first reset
  // edge that finds initialization ended, and is cleared only while the APB
  // domain is in reset as well, as at power-up.
  always_ff @(posedge clk) begin
    if (rst & apb_rst_sync) begin
      epoch <= '0;
    end
    else if (rst & init_done) begin
      epoch <= epoch + 1'b1;
    end
  end

  // events
  logic desc_event;
  logic disp_event;
  logic cmpl_event;
  logic drop_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_event <= 1'b0;
      disp_event <= 1'b0;
      cmpl_event <= 1'b0;
      drop_event <= 1'b0;
    end
    else begin
      desc_event <= desc_accept;
      disp_event <= disp_fire;
      cmpl_event <= cmpl_accept;
      drop_event <= cmpl_drop;
    end
  end

  // counters
  logic [31:0] desc_count;
  logic [31:0] disp_count;
  logic [31:0] cmpl_count;
  logic [31:0] drop_count;

  tsu_config_counter u_desc_count (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .event_in (desc_event),
    .count   (desc_count)
  );

  tsu_config_counter u_disp_count (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .event_in (disp_event),
    .count   (disp_count)
  );

  tsu_config_counter u_cmpl_count (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .event_in (cmpl_event),
    .count   (cmpl_count)
  );

  tsu_config_counter u_drop_count (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .event_in (drop_event),
    .count   (drop_count)
  );

  // register request service
  logic        reg_take;
  logic        dropped;
  logic        rsp_clk;
  logic [31:0] core_rdata;

  assign reg_take = reg_req_sync & ~reg_ack & init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end
    else if (reg_take) begin
      reg_ack <= 1'b1;
    end
    else if (~reg_req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // A drop in the cycle of a clear leaves DROPPED set, so no drop goes unseen.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
    end
    else if (drop_event) begin
      dropped <= 1'b1;
    end
    else if (reg_take & reg_hold_clear) begin
      dropped <= 1'b0;
    end
  end

  always_comb begin
    case (reg_hold_code)
      CORE_DESC_COUNT: core_rdata = desc_count;
      CORE_DISP_COUNT: core_rdata = disp_count;
      CORE_CMPL_COUNT: core_rdata = cmpl_count;
      CORE_DROP_COUNT: core_rdata = drop_count;
      CORE_CREDITS:    core_rdata = {25'd0, credits};
      default:         core_rdata = {6'd0, tasks_in_flight, 14'd0, tasks_in_flight == 10'd0, dropped};
    endcase
  end

  tsu_clock_gate u_gate_rsp (
    .clk     (clk),
    .enable  (reg_take),
    .test_en (test_en),
    .gclk    (rsp_clk)
  );

  // held for the APB side until the next request, so no reset
  always_ff @(posedge rsp_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule

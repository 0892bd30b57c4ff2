// ============================================================================
// reg_block_env.sv  Bank responses around the register block, for the proof
// ============================================================================

module reg_block_env
  import shp_pkg::*;
(
  input  logic                 rst_n,
  input  logic                 init_all,
  input  logic                 request_level,
  input  logic                 held_write,
  input  logic [15:0]          held_addr,
  input  logic [31:0]          held_wdata,
  input  logic [BANKS-1:0]     reg_event_accept,
  input  logic [BANKS-1:0]     rsp_valid,
  input  logic [BANKS*32-1:0]  rsp_data,
  input  logic [TAG_W-1:0]     vt,
  input  logic [23:0]          stat_credit,
  input  logic                 stat_departure,
  input  logic                 departure_empty,
  input  logic [1:0]           drop_foreign,
  input  logic                 drop_act_zero,
  input  logic [BANKS-1:0]     stat_drop_act_busy,
  input  logic [BANKS-1:0]     stat_drop_rq_idle,
  input  logic [BANKS-1:0]     stat_weight_refused,
  input  logic [BANKS-1:0]     stat_requeue_timeout
);

  // Global clock of the solver, and clk at half its rate
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic               ack_level;
  logic [31:0]        core_rdata;
  logic [3:0]         tunnel_base;
  logic [BANKS-1:0]   reg_event_write;
  logic [47:0]        reg_event;

  shp_reg_block dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .init_all             (init_all),
    .request_level        (request_level),
    .held_write           (held_write),
    .held_addr            (held_addr),
    .held_wdata           (held_wdata),
    .ack_level            (ack_level),
    .core_rdata           (core_rdata),
    .tunnel_base          (tunnel_base),
    .reg_event_write      (reg_event_write),
    .reg_event            (reg_event),
    .reg_event_accept     (reg_event_accept),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .vt                   (vt),
    .stat_credit          (stat_credit),
    .stat_departure       (stat_departure),
    .departure_empty      (departure_empty),
    .drop_foreign         (drop_foreign),
    .drop_act_zero        (drop_act_zero),
    .stat_drop_act_busy   (stat_drop_act_busy),
    .stat_drop_rq_idle    (stat_drop_rq_idle),
    .stat_weight_refused  (stat_weight_refused),
    .stat_requeue_timeout (stat_requeue_timeout)
  );

  // ==========================================================================
  // Inputs change only at the rising edge of clk
  // ==========================================================================

  logic             clk_was;
  logic             rst_was;
  logic             rst_fell;
  logic [1:0]       pending_events [BANKS];
  logic             first = 1'b1;

  always @(posedge formal_clock) begin
    clk_was <= clk;
    first   <= 1'b0;
  end

  // A bank answers only a register event that its queue accepted, once. A
  // core reset, which reaches the banks' reset registers in the same cycle,
  // clears them.
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
    rst_was  <= rst_n;
    rst_fell <= rst_was && !rst_n;
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        pending_events[b] <= '0;
      end
      else begin
        pending_events[b] <= pending_events[b] + 2'(reg_event_write[b] && reg_event_accept[b]) - 2'(rsp_valid[b]);
      end
    end
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
      assume (!clk);
    end
`ifndef FREE_RESPONSES
    for (int b = 0; b < BANKS; b++) begin
      if (rsp_valid[b]) begin
        assume (pending_events[b] != 2'd0);
      end
    end
`endif
    // A core reset lasts at least two cycles
    if (rst_fell) begin
      assume (!rst_n);
    end
  end

  // Every input is stable except at a rising edge of clk
  logic [255:0] inputs_now;
  logic [255:0] inputs_was;

  assign inputs_now = 256'({rst_n, init_all, request_level, held_write, held_addr, held_wdata, reg_event_accept, rsp_valid,
                            stat_departure, departure_empty, drop_foreign, drop_act_zero, stat_drop_act_busy,
                            stat_drop_rq_idle, stat_weight_refused, stat_requeue_timeout});

  always @(posedge formal_clock) begin
    inputs_was <= inputs_now;
  end

  always @* begin
    if (!first && !(clk && !clk_was)) begin
      assume (inputs_now == inputs_was);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic load_design;
  logic load_mutant;

  assign load_design = dut.rdata_load;
  assign load_mutant = ((dut.state == 3'd1) && dut.global_access && !dut.carry_pending) || dut.response_seen;

  always @* begin
    if (!first && reset_done) begin
      assert (load_design == load_mutant);
    end
  end

  // Reachability of a per-tunnel read answered and acknowledged
  always @* begin
    if (!first && reset_done) begin
      cover (dut.state == 3'd3 && dut.response_seen);
      cover (ack_level && dut.copy_addr[15] && !dut.copy_write);
    end
  end

endmodule

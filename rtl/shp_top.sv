// ============================================================================
// shp_top.sv  Shaper top level
// ============================================================================

module shp_top
  import shp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   act_valid,
  output logic                   act_ready,
  input  logic [31:0]            act_data,
  input  logic                   rq_valid,
  output logic                   rq_ready,
  input  logic [31:0]            rq_data,
  output logic                   dep_valid,
  input  logic                   dep_ready,
  output logic [15:0]            dep_data,
  input  logic [15:0]            egr_credit,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SELECTOR_CHAIN = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_CHAIN      = SELECTOR_CHAIN + SEL_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [BANKS-1:0] bank_rst_n;
  logic             selector_rst_n;
  logic             core_rst_n;
  logic             reg_side_rst_n;

  shp_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_mode      (scan_mode),
    .bank_rst_n     (bank_rst_n),
    .selector_rst_n (selector_rst_n),
    .core_rst_n     (core_rst_n),
    .reg_side_rst_n (reg_side_rst_n)
  );

  // ==========================================================================
  // Bank interface nets
  // ==========================================================================

  logic [BANKS-1:0]               ev_valid;
  logic [47:0]                    ev_data        [BANKS];
  logic [BANKS-1:0]               ev_credit;
  logic [BANKS-1:0]               rsp_valid;
  logic [BANKS*32-1:0]            rsp_data;
  logic [BANKS-1:0]               cand_valid;
  logic [BANKS-1:0]               cand_seq;
  logic [BANKS-1:0]               cand_last;
  logic [BANKS*INDEX_W-1:0]       cand_tunnel;
  logic [BANKS*TAG_W-1:0]         cand_finish;
  logic [BANKS*LEN_W-1:0]         cand_length;
  logic [BANKS-1:0]               elig;
  logic [BANKS-1:0]               shape_valid;
  logic [BANKS*TAG_W-1:0]         shape_start;
  logic [BANKS-1:0]               shape_below;
  logic [BANKS-1:0]               cand_more;
  logic [BANKS-1:0]               bank_pending;
  logic [BANKS-1:0]               rq_done;
  logic [BANKS*INDEX_W-1:0]       rq_done_tunnel;
  logic [BANKS-1:0]               scrub_wrap;
  logic [BANKS-1:0]               init_done;
  logic [BANKS-1:0]               grant_valid;
  logic [TAG_W-1:0]               vt;
  logic [BANKS-1:0]               release_valid;
  logic [BANKS*INDEX_W-1:0]       release_tunnel;
  logic [BANKS-1:0]               stat_drop_act_busy;
  logic [BANKS-1:0]               stat_drop_rq_idle;
  logic [BANKS-1:0]               stat_weight_refused;
  logic [BANKS-1:0]               stat_requeue_timeout;
  logic [BANKS*BANK_SCAN_CHAINS-1:0] bank_scan_out;

  // ==========================================================================
  // Banks
  // ==========================================================================

  shp_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[0]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[0 +: BANK_SCAN_CHAINS]),
    .scan_out             (bank_scan_out[0 +: BANK_SCAN_CHAINS]),
    .ev_valid             (ev_valid[0]),
    .ev_data              (ev_data[0]),
    .ev_credit            (ev_credit[0]),
    .rsp_valid            (rsp_valid[0]),
    .rsp_data             (rsp_data[0 +: 32]),
    .cand_valid           (cand_valid[0]),
    .cand_seq             (cand_seq[0]),
    .cand_last            (cand_last[0]),
    .cand_more            (cand_more[0]),
    .cand_tunnel          (cand_tunnel[0 +: INDEX_W]),
    .cand_finish          (cand_finish[0 +: TAG_W]),
    .cand_length          (cand_length[0 +: LEN_W]),
    .elig                 (elig[0]),
    .shape_valid          (shape_valid[0]),
    .shape_start          (shape_start[0 +: TAG_W]),
    .shape_below          (shape_below[0]),
    .pending              (bank_pending[0]),
    .rq_done              (rq_done[0]),
    .rq_done_tunnel       (rq_done_tunnel[0 +: INDEX_W]),
    .scrub_wrap           (scrub_wrap[0]),
    .init_done            (init_done[0]),
    .grant_valid          (grant_valid[0]),
    .vt                   (vt),
    .release_valid        (release_valid[0]),
    .release_tunnel       (release_tunnel[0 +: INDEX_W]),
    .stat_drop_act_busy   (stat_drop_act_busy[0]),
    .stat_drop_rq_idle    (stat_drop_rq_idle[0]),
    .stat_weight_refused  (stat_weight_refused[0]),
    .stat_requeue_timeout (stat_requeue_timeout[0])
  );

  shp_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out             (bank_scan_out[BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .ev_valid             (ev_valid[1]),
    .ev_data              (ev_data[1]),
    .ev_credit            (ev_credit[1]),
    .rsp_valid            (rsp_valid[1]),
    .rsp_data             (rsp_data[32 +: 32]),
    .cand_valid           (cand_valid[1]),
    .cand_seq             (cand_seq[1]),
    .cand_last            (cand_last[1]),
    .cand_more            (cand_more[1]),
    .cand_tunnel          (cand_tunnel[INDEX_W +: INDEX_W]),
    .cand_finish          (cand_finish[TAG_W +: TAG_W]),
    .cand_length          (cand_length[LEN_W +: LEN_W]),
    .elig                 (elig[1]),
    .shape_valid          (shape_valid[1]),
    .shape_start          (shape_start[TAG_W +: TAG_W]),
    .shape_below          (shape_below[1]),
    .pending              (bank_pending[1]),
    .rq_done              (rq_done[1]),
    .rq_done_tunnel       (rq_done_tunnel[INDEX_W +: INDEX_W]),
    .scrub_wrap           (scrub_wrap[1]),
    .init_done            (init_done[1]),
    .grant_valid          (grant_valid[1]),
    .vt                   (vt),
    .release_valid        (release_valid[1]),
    .release_tunnel       (release_tunnel[1*INDEX_W +: INDEX_W]),
    .stat_drop_act_busy   (stat_drop_act_busy[1]),
    .stat_drop_rq_idle    (stat_drop_rq_idle[1]),
    .stat_weight_refused  (stat_weight_refused[1]),
    .stat_requeue_timeout (stat_requeue_timeout[1])
  );

  shp_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out             (bank_scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .ev_valid             (ev_valid[2]),
    .ev_data              (ev_data[2]),
    .ev_credit            (ev_credit[2]),
    .rsp_valid            (rsp_valid[2]),
    .rsp_data             (rsp_data[64 +: 32]),
    .cand_valid           (cand_valid[2]),
    .cand_seq             (cand_seq[2]),
    .cand_last            (cand_last[2]),
    .cand_more            (cand_more[2]),
    .cand_tunnel          (cand_tunnel[2*INDEX_W +: INDEX_W]),
    .cand_finish          (cand_finish[2*TAG_W +: TAG_W]),
    .cand_length          (cand_length[2*LEN_W +: LEN_W]),
    .elig                 (elig[2]),
    .shape_valid          (shape_valid[2]),
    .shape_start          (shape_start[2*TAG_W +: TAG_W]),
    .shape_below          (shape_below[2]),
    .pending              (bank_pending[2]),
    .rq_done              (rq_done[2]),
    .rq_done_tunnel       (rq_done_tunnel[2*INDEX_W +: INDEX_W]),
    .scrub_wrap           (scrub_wrap[2]),
    .init_done            (init_done[2]),
    .grant_valid          (grant_valid[2]),
    .vt                   (vt),
    .release_valid        (release_valid[2]),
    .release_tunnel       (release_tunnel[2*INDEX_W +: INDEX_W]),
    .stat_drop_act_busy   (stat_drop_act_busy[2]),
    .stat_drop_rq_idle    (stat_drop_rq_idle[2]),
    .stat_weight_refused  (stat_weight_refused[2]),
    .stat_requeue_timeout (stat_requeue_timeout[2])
  );

  shp_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (bank_rst_n[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out             (bank_scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .ev_valid             (ev_valid[3]),
    .ev_data              (ev_data[3]),
    .ev_credit            (ev_credit[3]),
    .rsp_valid            (rsp_valid[3]),
    .rsp_data             (rsp_data[96 +: 32]),
    .cand_valid           (cand_valid[3]),
    .cand_seq             (cand_seq[3]),
    .cand_last            (cand_last[3]),
    .cand_more            (cand_more[3]),
    .cand_tunnel          (cand_tunnel[3*INDEX_W +: INDEX_W]),
    .cand_finish          (cand_finish[3*TAG_W +: TAG_W]),
    .cand_length          (cand_length[3*LEN_W +: LEN_W]),
    .elig                 (elig[3]),
    .shape_valid          (shape_valid[3]),
    .shape_start          (shape_start[3*TAG_W +: TAG_W]),
    .shape_below          (shape_below[3]),
    .pending              (bank_pending[3]),
    .rq_done              (rq_done[3]),
    .rq_done_tunnel       (rq_done_tunnel[3*INDEX_W +: INDEX_W]),
    .scrub_wrap           (scrub_wrap[3]),
    .init_done            (init_done[3]),
    .grant_valid          (grant_valid[3]),
    .vt                   (vt),
    .release_valid        (release_valid[3]),
    .release_tunnel       (release_tunnel[3*INDEX_W +: INDEX_W]),
    .stat_drop_act_busy   (stat_drop_act_busy[3]),
    .stat_drop_rq_idle    (stat_drop_rq_idle[3]),
    .stat_weight_refused  (stat_weight_refused[3]),
    .stat_requeue_timeout (stat_requeue_timeout[3])
  );

  // ==========================================================================
  // Selector
  // ==========================================================================

  logic [BANKS-1:0]   queue_activation;
  logic               interface_activation;
  logic [BANKS-1:0]   selector_pending;
  logic               selector_dep_valid;
  logic [INDEX_W+1:0] selector_dep_data;
  logic               selector_dep_ready;
  logic               dep_sent;
  logic [15:0]        credit_pin;
  logic [23:0]        stat_credit;
  logic               stat_departure;

  // Activations held in the top count as pending for the jump rule. This is
  // the only gate between a bank's port and the selector's input register.
  assign selector_pending = bank_pending | queue_activation | {BANKS{interface_activation}};

  shp_selector u_selector (
    .clk            (clk),
    .rst_n          (selector_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[SELECTOR_CHAIN +: SEL_SCAN_CHAINS]),
    .scan_out       (scan_out[SELECTOR_CHAIN +: SEL_SCAN_CHAINS]),
    .cand_valid     (cand_valid),
    .cand_seq       (cand_seq),
    .cand_last      (cand_last),
    .cand_more      (cand_more),
    .elig           (elig),
    .pending        (selector_pending),
    .rq_done        (rq_done),
    .shape_valid    (shape_valid),
    .scrub_wrap     (scrub_wrap),
    .init_done      (init_done),
    .cand_tunnel    (cand_tunnel),
    .rq_done_tunnel (rq_done_tunnel),
    .cand_finish    (cand_finish),
    .shape_start    (shape_start),
    .shape_below    (shape_below),
    .cand_length    (cand_length),
    .grant_valid    (grant_valid),
    .vt             (vt),
    .release_valid  (release_valid),
    .release_tunnel (release_tunnel),
    .dep_valid      (selector_dep_valid),
    .dep_data       (selector_dep_data),
    .dep_ready      (selector_dep_ready),
    .dep_sent       (dep_sent),
    .credit_in      (credit_pin),
    .stat_credit    (stat_credit),
    .stat_departure (stat_departure)
  );

  // ==========================================================================
  // Egress credit pin register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_pin <= '0;
    end
    else begin
      credit_pin <= egr_credit;
    end
  end

  // ==========================================================================
  // Initialization status
  // ==========================================================================

  logic init_all;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_all <= 1'b0;
    end
    else begin
      init_all <= &init_done;
    end
  end

  // ==========================================================================
  // Queue-manager interface and crossbar
  // ==========================================================================

  logic [3:0]       tunnel_base;
  logic             rq_head_valid;
  logic [31:0]      rq_head_data;
  logic             rq_head_taken;
  logic             act_head_valid;
  logic [31:0]      act_head_data;
  logic             act_head_taken;
  logic             departure_empty;
  logic [BANKS-1:0] rq_write;
  logic [BANKS-1:0] act_write;
  logic [47:0]      rq_event;
  logic [47:0]      act_event;
  logic [BANKS-1:0] rq_accept;
  logic [BANKS-1:0] act_accept;
  logic [1:0]       drop_foreign;
  logic             drop_act_zero;

  shp_qm_if u_qm_if (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .init_all           (init_all),
    .tunnel_base        (tunnel_base),
    .act_valid          (act_valid),
    .act_ready          (act_ready),
    .act_data           (act_data),
    .rq_valid           (rq_valid),
    .rq_ready           (rq_ready),
    .rq_data            (rq_data),
    .dep_valid          (dep_valid),
    .dep_ready          (dep_ready),
    .dep_data           (dep_data),
    .rq_head_valid      (rq_head_valid),
    .rq_head_data       (rq_head_data),
    .rq_head_taken      (rq_head_taken),
    .act_head_valid     (act_head_valid),
    .act_head_data      (act_head_data),
    .act_head_taken     (act_head_taken),
    .selector_dep_valid (selector_dep_valid),
    .selector_dep_data  (selector_dep_data),
    .selector_dep_ready (selector_dep_ready),
    .dep_sent           (dep_sent),
    .activation         (interface_activation),
    .departure_empty    (departure_empty)
  );

  shp_crossbar u_crossbar (
    .tunnel_base    (tunnel_base),
    .rq_head_valid  (rq_head_valid),
    .rq_head_data   (rq_head_data),
    .rq_head_taken  (rq_head_taken),
    .act_head_valid (act_head_valid),
    .act_head_data  (act_head_data),
    .act_head_taken (act_head_taken),
    .rq_write       (rq_write),
    .act_write      (act_write),
    .rq_event       (rq_event),
    .act_event      (act_event),
    .rq_accept      (rq_accept),
    .act_accept     (act_accept),
    .drop_foreign   (drop_foreign),
    .drop_act_zero  (drop_act_zero)
  );

  // ==========================================================================
  // Event queues
  // ==========================================================================

  logic [BANKS-1:0] reg_event_write;
  logic [47:0]      reg_event;
  logic [BANKS-1:0] reg_event_accept;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    shp_event_queue u_event_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .rq_write   (rq_write[b]),
      .rq_event   (rq_event),
      .rq_accept  (rq_accept[b]),
      .act_write  (act_write[b]),
      .act_event  (act_event),
      .act_accept (act_accept[b]),
      .reg_write  (reg_event_write[b]),
      .reg_event  (reg_event),
      .reg_accept (reg_event_accept[b]),
      .ev_valid   (ev_valid[b]),
      .ev_data    (ev_data[b]),
      .ev_credit  (ev_credit[b]),
      .activation (queue_activation[b])
    );
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        request_level;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;

  shp_reg_frontend u_reg_frontend (
    .reg_clk       (reg_clk),
    .rst_n         (reg_side_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .ack_level     (ack_level),
    .core_rdata    (core_rdata)
  );

  shp_reg_block u_reg_block (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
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
    .departure_empty      (departure_empty && !selector_dep_valid),
    .drop_foreign         (drop_foreign),
    .drop_act_zero        (drop_act_zero),
    .stat_drop_act_busy   (stat_drop_act_busy),
    .stat_drop_rq_idle    (stat_drop_rq_idle),
    .stat_weight_refused  (stat_weight_refused),
    .stat_requeue_timeout (stat_requeue_timeout)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Chains are stitched in layout, so the top's own chains are tied low here.
  assign scan_out[0 +: BANKS*BANK_SCAN_CHAINS]     = bank_scan_out;
  assign scan_out[TOP_CHAIN +: TOP_SCAN_CHAINS]    = '0;

endmodule

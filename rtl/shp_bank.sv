// ============================================================================
// shp_bank.sv  Bank partition of 1,024 tunnels
// ============================================================================

module shp_bank
  import shp_pkg::*;
#(
  parameter  int BUCKETS     = shp_pkg::BUCKETS,
  localparam int BUCKET_BITS = $clog2(BUCKETS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic                        ev_valid,
  input  logic [47:0]                 ev_data,
  output logic                        ev_credit,
  output logic                        rsp_valid,
  output logic [31:0]                 rsp_data,

  output logic                        cand_valid,
  output logic                        cand_seq,
  output logic                        cand_last,
  output logic                        cand_more,
  output logic [INDEX_W-1:0]          cand_tunnel,
  output logic [TAG_W-1:0]            cand_finish,
  output logic [LEN_W-1:0]            cand_length,
  output logic                        elig,
  output logic                        shape_valid,
  output logic [TAG_W-1:0]            shape_start,
  output logic                        shape_below,
  output logic                        pending,
  output logic                        rq_done,
  output logic [INDEX_W-1:0]          rq_done_tunnel,
  output logic                        scrub_wrap,
  output logic                        init_done,

  input  logic                        grant_valid,
  input  logic [TAG_W-1:0]            vt,
  input  logic                        release_valid,
  input  logic [INDEX_W-1:0]          release_tunnel,

  output logic                        stat_drop_act_busy,
  output logic                        stat_drop_rq_idle,
  output logic                        stat_weight_refused,
  output logic                        stat_requeue_timeout
);

  localparam int CONTEXT_W = WEIGHT_W + LEN_W + 1;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Reset copies
  // ==========================================================================

  // The port reset is registered once for each unit, because one net to
  // every register of the bank cannot settle within the port budget. Every
  // bank has the same depth, so all leave reset in one cycle.
  logic       bank_rst_n;
  logic       intake_rst_n;
  logic       tag_rst_n;
  logic [3:0] wheel_rst_n;
  logic       candidate_rst_n;
  logic       ctrl_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n      <= rst_n;
    intake_rst_n    <= rst_n;
    tag_rst_n       <= rst_n;
    wheel_rst_n     <= {4{rst_n}};
    candidate_rst_n <= rst_n;
    ctrl_rst_n      <= rst_n;
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic               grant_q;
  logic [TAG_W-1:0]   vt_q;
  logic               release_q;
  logic [INDEX_W-1:0] release_tunnel_q;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      grant_q   <= 1'b0;
      vt_q      <= '0;
      release_q <= 1'b0;
    end
    else begin
      grant_q   <= grant_valid;
      vt_q      <= vt;
      release_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_tunnel_q <= release_tunnel;
  end

  // ==========================================================================
  // Event intake
  // ==========================================================================

  logic        intake_valid;
  logic [47:0] intake_data;
  logic        intake_take;
  logic        intake_activation;
  logic [9:0]  intake_probe_index;
  logic        intake_probe_requeue;

  shp_bank_intake #(
    .DEPTH (INTAKE_DEPTH),
    .WIDTH (48)
  ) u_intake (
    .clk           (clk),
    .rst_n         (intake_rst_n),
    .scan_en       (scan_en),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_credit     (ev_credit),
    .head_valid    (intake_valid),
    .head_data     (intake_data),
    .head_take     (intake_take),
    .probe_index   (intake_probe_index),
    .probe_requeue (intake_probe_requeue),
    .activation    (intake_activation)
  );

  // ==========================================================================
  // Tag unit
  // ==========================================================================

  logic                 tag_in_valid;
  logic [1:0]           tag_in_rule;
  logic [TAG_W-1:0]     tag_in_stored_finish;
  logic [LEN_W-1:0]     tag_in_length;
  logic [WEIGHT_W-1:0]  tag_in_weight;
  logic [CONTEXT_W-1:0] tag_in_context;
  logic                 tag_out_valid;
  logic [TAG_W-1:0]     tag_out_start;
  logic [TAG_W-1:0]     tag_out_finish;
  logic [CONTEXT_W-1:0] tag_out_context;

  shp_tag_unit #(
    .CONTEXT_W (CONTEXT_W)
  ) u_tag_unit (
    .clk              (clk),
    .rst_n            (tag_rst_n),
    .in_valid         (tag_in_valid),
    .in_rule          (tag_in_rule),
    .in_stored_finish (tag_in_stored_finish),
    .in_length        (tag_in_length),
    .in_weight        (tag_in_weight),
    .vt               (vt_q),
    .in_context       (tag_in_context),
    .out_valid        (tag_out_valid),
    .out_start        (tag_out_start),
    .out_finish       (tag_out_finish),
    .out_context      (tag_out_context)
  );

  // ==========================================================================
  // Wheels
  // ==========================================================================

  logic [3:0]                  wheel_set_valid;
  logic [3:0]                  wheel_pop_clear_valid;
  logic [3:0]                  wheel_drain_clear_valid;
  logic [3:0][BUCKET_BITS-1:0] wheel_probe_bucket;
  logic [3:0][BUCKET_BITS-1:0] wheel_target_bucket;
  logic [3:0]                  wheel_target_occupied;
  logic [3:0][BUCKET_BITS-1:0] current_bucket;
  logic [3:0][BUCKET_BITS-1:0] wheel_current_bucket;
  logic [3:0]                  current_moved;
  logic [3:0]                  wheel_current_occupied;
  logic [3:0]                  wheel_empty;
  logic [3:0][BUCKET_BITS-1:0] wheel_search_start;
  logic [3:0]                  wheel_result_valid;
  logic [3:0]                  wheel_found;
  logic [3:0][BUCKET_BITS-1:0] wheel_found_bucket;
  logic [3:0][BUCKET_BITS-1:0] wheel_found_start;

  logic [3:0]                  recent_valid;
  logic [3:0][1:0]             recent_wheel;
  logic [3:0][BUCKET_BITS-1:0] recent_bucket;

  logic                   bitmap_clear_valid;
  logic [1:0]             bitmap_clear_wheel;
  logic [BUCKET_BITS-1:0] bitmap_clear_bucket;
  logic [1:0]             drain_wheel;
  logic [BUCKET_BITS-1:0] drain_bucket;
  logic [BUCKET_BITS-1:0] drain_claim_bucket;
  logic                   order_hold;
  logic                   order_stall;
  logic [TAG_W-1:0]       order_finish;
  logic [TAG_W-FINE_SHIFT-1:0] order_start;
  logic                   order_bound;
  logic [BUCKET_BITS-1:0] commit_bucket;

  // Wheels in order: scheduling fine, scheduling coarse, shaping fine,
  // shaping coarse
  for (genvar w = 0; w < 4; w++) begin : g_wheel
    assign wheel_pop_clear_valid[w] = bitmap_clear_valid && bitmap_clear_wheel == 2'(w);

    shp_wheel #(
      .BUCKETS (BUCKETS)
    ) u_wheel (
      .clk              (clk),
      .rst_n            (wheel_rst_n[w]),
      .set_valid        (wheel_set_valid[w]),
      .set_bucket       (commit_bucket),
      .pop_valid        (wheel_pop_clear_valid[w]),
      .pop_bucket       (bitmap_clear_bucket),
      .drain_valid      (wheel_drain_clear_valid[w]),
      .drain_bucket     (drain_bucket),
      .probe_bucket     (wheel_probe_bucket[w]),
      .target_bucket    (wheel_target_bucket[w]),
      .target_occupied  (wheel_target_occupied[w]),
      .current_bucket   (wheel_current_bucket[w]),
      .current_moved    (current_moved[w]),
      .current_occupied (wheel_current_occupied[w]),
      .empty            (wheel_empty[w]),
      .search_start     (wheel_search_start[w]),
      .result_valid     (wheel_result_valid[w]),
      .found            (wheel_found[w]),
      .found_bucket     (wheel_found_bucket[w]),
      .found_start      (wheel_found_start[w])
    );
  end

  // ==========================================================================
  // Tunnel table
  // ==========================================================================

  logic [3:0]         table_enable;
  logic [3:0]         table_write;
  logic [3:0][7:0]    table_address;
  table_entry_t [3:0] table_write_data;
  table_entry_t [3:0] table_read_data;

  for (genvar m = 0; m < 4; m++) begin : g_table
    shp_sram_sp_256x128 u_table (
      .clk        (clk),
      .enable     (table_enable[m]),
      .write      (table_write[m]),
      .address    (table_address[m]),
      .write_data (table_write_data[m]),
      .read_data  (table_read_data[m])
    );
  end

  // ==========================================================================
  // Bucket heads
  // ==========================================================================

  logic [7:0]       head_read_enable;
  logic [7:0][6:0]  head_read_address;
  logic [7:0][63:0] head_read_data;
  logic [7:0]       head_write_enable;
  logic [7:0][6:0]  head_write_address;
  logic [7:0][63:0] head_write_data;
  logic [7:0][63:0] head_write_mask;

  // Two macros per wheel, even and odd buckets
  for (genvar h = 0; h < 8; h++) begin : g_head
    shp_sram_tp_128x64 u_head (
      .clk           (clk),
      .read_enable   (head_read_enable[h]),
      .read_address  (head_read_address[h]),
      .read_data     (head_read_data[h]),
      .write_enable  (head_write_enable[h]),
      .write_address (head_write_address[h]),
      .write_data    (head_write_data[h]),
      .write_mask    (head_write_mask[h])
    );
  end

  // ==========================================================================
  // Candidate
  // ==========================================================================

  logic                   cand_loaded;
  logic [INDEX_W-1:0]     candidate_tunnel;
  logic [TAG_W-1:0]       candidate_finish;
  logic [LEN_W-1:0]       candidate_length;
  logic [TAG_W-1:0]       cand_start;
  logic [WEIGHT_W-1:0]    cand_weight;
  logic [INDEX_W-1:0]     cand_link;
  logic [1:0]             cand_wheel;
  logic [BUCKET_BITS-1:0] cand_bucket;
  logic                   cand_withdrawing;
  logic                   cand_stale;
  logic [1:0]             cand_stale_wheel;
  logic [BUCKET_BITS-1:0] cand_stale_bucket;
  logic                   cand_trigger;
  logic                   cand_first_valid;
  logic [BUCKET_BITS-1:0] cand_first_offset;
  logic                   cand_shaping_pop;
  logic [BUCKET_BITS-1:0] cand_shaping_bucket;
  logic                   anchor_valid;
  logic [1:0]             anchor_wheel;
  logic [BUCKET_BITS-1:0] anchor_bucket;
  logic                   pick_valid;
  logic [1:0]             pick_wheel;
  logic [BUCKET_BITS-1:0] pick_bucket;
  logic                   newer_valid;
  logic [1:0]             newer_wheel;
  logic [BUCKET_BITS-1:0] newer_bucket;
  logic                   commit_block;
  logic                   hold_write_valid;
  logic [INDEX_W-1:0]     hold_write_tunnel;
  logic                   hold_pick_valid;
  logic [INDEX_W-1:0]     hold_pick_tunnel;
  logic                   cand_head_write_next;
  logic                   cand_head_write_valid;
  logic [1:0]             cand_head_write_wheel;
  logic [BUCKET_BITS-1:0] cand_head_write_bucket;
  logic [INDEX_W-1:0]     cand_head_write_data;
  logic                   cand_head_read_valid;
  logic [1:0]             cand_head_read_wheel;
  logic [BUCKET_BITS-1:0] cand_head_read_bucket;
  logic [3:0][INDEX_W-1:0] head_read_lane;
  logic                   cand_table_write_valid;
  logic [INDEX_W-1:0]     cand_table_write_tunnel;
  table_entry_t           cand_table_write_entry;
  logic                   cand_table_read_valid;
  logic [INDEX_W-1:0]     cand_table_read_tunnel;
  table_entry_t           cand_read_entry;

  logic [3:0]                  drain_needed;
  logic                        drain_active;
  logic                        withdraw_request;
  logic                        commit_valid;
  logic                        commit_behind;
  logic [1:0]                  commit_wheel;
  logic [BUCKET_BITS-1:0]      commit_offset;
  logic [INDEX_W-1:0]          commit_tunnel;
  table_entry_t                commit_entry;
  logic                        weight_update_valid;
  logic [WEIGHT_W-1:0]         weight_update_value;
  logic                        weight_write_valid;
  logic [INDEX_W-1:0]          weight_write_tunnel;
  logic                        last_weight_valid;
  logic [INDEX_W-1:0]          last_weight_tunnel;
  logic [WEIGHT_W-1:0]         last_weight_value;

  shp_candidate #(
    .BUCKETS (BUCKETS)
  ) u_candidate (
    .clk                 (clk),
    .rst_n               (candidate_rst_n),
    .scan_en             (scan_en),
    .grant_q             (grant_q),
    .vt_q                (vt_q),
    .cand_valid          (cand_valid),
    .cand_seq            (cand_seq),
    .elig                (elig),
    .port_tunnel         (cand_tunnel),
    .port_finish         (cand_finish),
    .port_length         (cand_length),
    .cand_loaded         (cand_loaded),
    .cand_tunnel         (candidate_tunnel),
    .cand_start          (cand_start),
    .cand_finish         (candidate_finish),
    .cand_weight         (cand_weight),
    .cand_length         (candidate_length),
    .cand_link           (cand_link),
    .cand_wheel          (cand_wheel),
    .cand_bucket         (cand_bucket),
    .cand_last           (cand_last),
    .cand_more           (cand_more),
    .withdrawing         (cand_withdrawing),
    .stale               (cand_stale),
    .stale_wheel         (cand_stale_wheel),
    .stale_bucket        (cand_stale_bucket),
    .trigger_now         (cand_trigger),
    .shaping_first_valid (cand_first_valid),
    .shaping_first_offset (cand_first_offset),
    .shaping_pop         (cand_shaping_pop),
    .shaping_pop_bucket  (cand_shaping_bucket),
    .anchor_valid        (anchor_valid),
    .anchor_wheel        (anchor_wheel),
    .anchor_bucket       (anchor_bucket),
    .pick_valid          (pick_valid),
    .pick_wheel          (pick_wheel),
    .pick_bucket         (pick_bucket),
    .newer_valid         (newer_valid),
    .newer_wheel         (newer_wheel),
    .newer_bucket        (newer_bucket),
    .commit_block        (commit_block),
    .hold_write_valid    (hold_write_valid),
    .hold_write_tunnel   (hold_write_tunnel),
    .hold_pick_valid     (hold_pick_valid),
    .hold_pick_tunnel    (hold_pick_tunnel),
    .bitmap_clear_valid  (bitmap_clear_valid),
    .bitmap_clear_wheel  (bitmap_clear_wheel),
    .bitmap_clear_bucket (bitmap_clear_bucket),
    .head_write_next     (cand_head_write_next),
    .head_write_valid    (cand_head_write_valid),
    .head_write_wheel    (cand_head_write_wheel),
    .head_write_bucket   (cand_head_write_bucket),
    .head_write_data     (cand_head_write_data),
    .head_read_valid     (cand_head_read_valid),
    .head_read_wheel     (cand_head_read_wheel),
    .head_read_bucket    (cand_head_read_bucket),
    .head_read_lane      (head_read_lane),
    .table_write_valid   (cand_table_write_valid),
    .table_write_tunnel  (cand_table_write_tunnel),
    .table_write_entry   (cand_table_write_entry),
    .table_read_valid    (cand_table_read_valid),
    .table_read_tunnel   (cand_table_read_tunnel),
    .table_read_entry    (cand_read_entry),
    .current_bucket      (current_bucket),
    .current_moved       (current_moved),
    .wheel_empty         (wheel_empty),
    .search_valid        (wheel_result_valid),
    .search_found        (wheel_found),
    .search_bucket       (wheel_found_bucket),
    .search_start        (wheel_found_start),
    .drain_needed        (drain_needed),
    .drain_active        (drain_active),
    .drain_wheel         (drain_wheel),
    .drain_bucket        (drain_claim_bucket),
    .order_hold          (order_hold),
    .order_finish        (order_finish),
    .order_start         (order_start),
    .order_bound         (order_bound),
    .order_stall         (order_stall),
    .withdraw_request    (withdraw_request),
    .commit_valid        (commit_valid),
    .commit_behind       (commit_behind),
    .commit_wheel        (commit_wheel),
    .commit_bucket       (commit_bucket),
    .commit_offset       (commit_offset),
    .commit_tunnel       (commit_tunnel),
    .commit_entry        (commit_entry),
    .recent_valid        (recent_valid),
    .recent_wheel        (recent_wheel),
    .recent_bucket       (recent_bucket),
    .weight_update_valid (weight_update_valid),
    .weight_update_value (weight_update_value),
    .weight_write_valid  (weight_write_valid),
    .weight_write_tunnel (weight_write_tunnel),
    .last_weight_valid   (last_weight_valid),
    .last_weight_tunnel  (last_weight_tunnel),
    .last_weight_value   (last_weight_value)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================

  shp_bank_ctrl #(
    .BUCKETS (BUCKETS)
  ) u_ctrl (
    .clk                     (clk),
    .rst_n                   (ctrl_rst_n),
    .scan_en                 (scan_en),
    .vt_q                    (vt_q),
    .intake_valid            (intake_valid),
    .intake_data             (intake_data),
    .intake_take             (intake_take),
    .intake_activation       (intake_activation),
    .intake_probe_index      (intake_probe_index),
    .intake_probe_requeue    (intake_probe_requeue),
    .release_valid           (release_q),
    .release_tunnel          (release_tunnel_q),
    .cand_loaded             (cand_loaded),
    .cand_tunnel             (candidate_tunnel),
    .cand_start              (cand_start),
    .cand_finish             (candidate_finish),
    .cand_weight             (cand_weight),
    .cand_length             (candidate_length),
    .cand_link               (cand_link),
    .cand_wheel              (cand_wheel),
    .cand_bucket             (cand_bucket),
    .cand_withdrawing        (cand_withdrawing),
    .cand_stale              (cand_stale),
    .cand_stale_wheel        (cand_stale_wheel),
    .cand_stale_bucket       (cand_stale_bucket),
    .cand_trigger            (cand_trigger),
    .cand_first_valid        (cand_first_valid),
    .cand_first_offset       (cand_first_offset),
    .cand_shaping_pop        (cand_shaping_pop),
    .cand_shaping_bucket     (cand_shaping_bucket),
    .anchor_valid            (anchor_valid),
    .anchor_wheel            (anchor_wheel),
    .anchor_bucket           (anchor_bucket),
    .pick_valid              (pick_valid),
    .pick_wheel              (pick_wheel),
    .pick_bucket             (pick_bucket),
    .newer_valid             (newer_valid),
    .newer_wheel             (newer_wheel),
    .newer_bucket            (newer_bucket),
    .commit_block            (commit_block),
    .hold_write_valid        (hold_write_valid),
    .hold_write_tunnel       (hold_write_tunnel),
    .hold_pick_valid         (hold_pick_valid),
    .hold_pick_tunnel        (hold_pick_tunnel),
    .cand_head_write_next    (cand_head_write_next),
    .cand_head_write_valid   (cand_head_write_valid),
    .cand_head_write_wheel   (cand_head_write_wheel),
    .cand_head_write_bucket  (cand_head_write_bucket),
    .cand_head_write_data    (cand_head_write_data),
    .cand_head_read_valid    (cand_head_read_valid),
    .cand_head_read_wheel    (cand_head_read_wheel),
    .cand_head_read_bucket   (cand_head_read_bucket),
    .cand_table_write_valid  (cand_table_write_valid),
    .cand_table_write_tunnel (cand_table_write_tunnel),
    .cand_table_write_entry  (cand_table_write_entry),
    .cand_table_read_valid   (cand_table_read_valid),
    .cand_table_read_tunnel  (cand_table_read_tunnel),
    .head_read_lane          (head_read_lane),
    .cand_read_entry         (cand_read_entry),
    .current_bucket          (current_bucket),
    .wheel_current_bucket    (wheel_current_bucket),
    .current_moved           (current_moved),
    .drain_needed            (drain_needed),
    .drain_active            (drain_active),
    .drain_wheel             (drain_wheel),
    .drain_bucket            (drain_bucket),
    .drain_claim_bucket      (drain_claim_bucket),
    .order_hold              (order_hold),
    .order_stall             (order_stall),
    .order_finish            (order_finish),
    .order_start             (order_start),
    .order_bound             (order_bound),
    .withdraw_request        (withdraw_request),
    .commit_valid            (commit_valid),
    .commit_behind           (commit_behind),
    .commit_wheel            (commit_wheel),
    .commit_bucket           (commit_bucket),
    .commit_offset           (commit_offset),
    .commit_tunnel           (commit_tunnel),
    .commit_entry            (commit_entry),
    .recent_valid            (recent_valid),
    .recent_wheel            (recent_wheel),
    .recent_bucket           (recent_bucket),
    .weight_update_valid     (weight_update_valid),
    .weight_update_value     (weight_update_value),
    .weight_write_valid      (weight_write_valid),
    .weight_write_tunnel     (weight_write_tunnel),
    .last_weight_valid       (last_weight_valid),
    .last_weight_tunnel      (last_weight_tunnel),
    .last_weight_value       (last_weight_value),
    .wheel_set_valid         (wheel_set_valid),
    .wheel_drain_clear_valid (wheel_drain_clear_valid),
    .wheel_probe_bucket      (wheel_probe_bucket),
    .wheel_target_bucket     (wheel_target_bucket),
    .wheel_target_occupied   (wheel_target_occupied),
    .wheel_current_occupied  (wheel_current_occupied),
    .wheel_empty             (wheel_empty),
    .wheel_search_start      (wheel_search_start),
    .wheel_result_valid      (wheel_result_valid),
    .wheel_found             (wheel_found),
    .wheel_found_bucket      (wheel_found_bucket),
    .wheel_found_start       (wheel_found_start),
    .tag_in_valid            (tag_in_valid),
    .tag_in_rule             (tag_in_rule),
    .tag_in_stored_finish    (tag_in_stored_finish),
    .tag_in_length           (tag_in_length),
    .tag_in_weight           (tag_in_weight),
    .tag_in_context          (tag_in_context),
    .tag_out_valid           (tag_out_valid),
    .tag_out_start           (tag_out_start),
    .tag_out_finish          (tag_out_finish),
    .tag_out_context         (tag_out_context),
    .table_enable            (table_enable),
    .table_write             (table_write),
    .table_address           (table_address),
    .table_write_data        (table_write_data),
    .table_read_data         (table_read_data),
    .head_read_enable        (head_read_enable),
    .head_read_address       (head_read_address),
    .head_read_data          (head_read_data),
    .head_write_enable       (head_write_enable),
    .head_write_address      (head_write_address),
    .head_write_data         (head_write_data),
    .head_write_mask         (head_write_mask),
    .rsp_valid               (rsp_valid),
    .rsp_data                (rsp_data),
    .pending                 (pending),
    .rq_done                 (rq_done),
    .rq_done_tunnel          (rq_done_tunnel),
    .scrub_wrap              (scrub_wrap),
    .init_done               (init_done),
    .shape_valid             (shape_valid),
    .shape_start             (shape_start),
    .shape_below             (shape_below),
    .stat_drop_act_busy      (stat_drop_act_busy),
    .stat_drop_rq_idle       (stat_drop_rq_idle),
    .stat_weight_refused     (stat_weight_refused),
    .stat_requeue_timeout    (stat_requeue_timeout)
  );

endmodule

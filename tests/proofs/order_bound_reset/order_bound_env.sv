// ============================================================================
// order_bound_env.sv  Bank control beside mutant 91's order registers
// ============================================================================

// The ports are those of shp_bank_ctrl, every one of them free, and the
// proof fails to read if they part.

module order_bound_env
  import shp_pkg::*;
#(
  localparam int BUCKET_BITS = $clog2(BUCKETS),
  localparam int CONTEXT_W   = WEIGHT_W + LEN_W + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TAG_W-1:0]            vt_q,

  input  logic                        intake_valid,
  input  logic [47:0]                 intake_data,
  output logic                        intake_take,
  input  logic                        intake_activation,
  output logic [INDEX_W-1:0]          intake_probe_index,
  input  logic                        intake_probe_requeue,
  input  logic                        release_valid,
  input  logic [INDEX_W-1:0]          release_tunnel,

  input  logic                        cand_loaded,
  input  logic [INDEX_W-1:0]          cand_tunnel,
  input  logic [TAG_W-1:0]            cand_start,
  input  logic [TAG_W-1:0]            cand_finish,
  input  logic [WEIGHT_W-1:0]         cand_weight,
  input  logic [LEN_W-1:0]            cand_length,
  input  logic [INDEX_W-1:0]          cand_link,
  input  logic [1:0]                  cand_wheel,
  input  logic [BUCKET_BITS-1:0]      cand_bucket,
  input  logic                        cand_withdrawing,
  input  logic                        cand_stale,
  input  logic [1:0]                  cand_stale_wheel,
  input  logic [BUCKET_BITS-1:0]      cand_stale_bucket,
  input  logic                        cand_trigger,
  input  logic                        cand_first_valid,
  input  logic [BUCKET_BITS-1:0]      cand_first_offset,
  input  logic                        cand_shaping_pop,
  input  logic [BUCKET_BITS-1:0]      cand_shaping_bucket,
  input  logic                        anchor_valid,
  input  logic [1:0]                  anchor_wheel,
  input  logic [BUCKET_BITS-1:0]      anchor_bucket,
  input  logic                        pick_valid,
  input  logic [1:0]                  pick_wheel,
  input  logic [BUCKET_BITS-1:0]      pick_bucket,
  input  logic                        newer_valid,
  input  logic [1:0]                  newer_wheel,
  input  logic [BUCKET_BITS-1:0]      newer_bucket,
  input  logic                        commit_block,
  input  logic                        hold_write_valid,
  input  logic [INDEX_W-1:0]          hold_write_tunnel,
  input  logic                        hold_pick_valid,
  input  logic [INDEX_W-1:0]          hold_pick_tunnel,
  input  logic                        cand_head_write_next,
  input  logic                        cand_head_write_valid,
  input  logic [1:0]                  cand_head_write_wheel,
  input  logic [BUCKET_BITS-1:0]      cand_head_write_bucket,
  input  logic [INDEX_W-1:0]          cand_head_write_data,
  input  logic                        cand_head_read_valid,
  input  logic [1:0]                  cand_head_read_wheel,
  input  logic [BUCKET_BITS-1:0]      cand_head_read_bucket,
  input  logic                        cand_table_write_valid,
  input  logic [INDEX_W-1:0]          cand_table_write_tunnel,
  input  table_entry_t                cand_table_write_entry,
  input  logic                        cand_table_read_valid,
  input  logic [INDEX_W-1:0]          cand_table_read_tunnel,

  output logic [3:0][INDEX_W-1:0]     head_read_lane,
  output table_entry_t                cand_read_entry,
  output logic [3:0][BUCKET_BITS-1:0] current_bucket,
  output logic [3:0][BUCKET_BITS-1:0] wheel_current_bucket,
  output logic [3:0]                  current_moved,
  output logic [3:0]                  drain_needed,
  output logic                        drain_active,
  output logic [1:0]                  drain_wheel,
  output logic [BUCKET_BITS-1:0]      drain_bucket,
  output logic [BUCKET_BITS-1:0]      drain_claim_bucket,
  output logic                        order_hold,
  input  logic                        order_stall,
  output logic [TAG_W-1:0]            order_finish,
  output logic [TAG_W-FINE_SHIFT-1:0] order_start,
  output logic                        order_bound,
  output logic                        withdraw_request,
  output logic                        commit_valid,
  output logic                        commit_behind,
  output logic [1:0]                  commit_wheel,
  output logic [BUCKET_BITS-1:0]      commit_bucket,
  output logic [BUCKET_BITS-1:0]      commit_offset,
  output logic [INDEX_W-1:0]          commit_tunnel,
  output table_entry_t                commit_entry,
  output logic [3:0]                  recent_valid,
  output logic [3:0][1:0]             recent_wheel,
  output logic [3:0][BUCKET_BITS-1:0] recent_bucket,
  output logic                        weight_update_valid,
  output logic [WEIGHT_W-1:0]         weight_update_value,
  output logic                        weight_write_valid,
  output logic [INDEX_W-1:0]          weight_write_tunnel,
  output logic                        last_weight_valid,
  output logic [INDEX_W-1:0]          last_weight_tunnel,
  output logic [WEIGHT_W-1:0]         last_weight_value,

  output logic [3:0]                  wheel_set_valid,
  output logic [3:0]                  wheel_drain_clear_valid,
  output logic [3:0][BUCKET_BITS-1:0] wheel_probe_bucket,
  output logic [3:0][BUCKET_BITS-1:0] wheel_target_bucket,
  input  logic [3:0]                  wheel_target_occupied,
  input  logic [3:0]                  wheel_current_occupied,
  input  logic [3:0]                  wheel_empty,
  output logic [3:0][BUCKET_BITS-1:0] wheel_search_start,
  input  logic [3:0]                  wheel_result_valid,
  input  logic [3:0]                  wheel_found,
  input  logic [3:0][BUCKET_BITS-1:0] wheel_found_bucket,
  input  logic [3:0][BUCKET_BITS-1:0] wheel_found_start,

  output logic                        tag_in_valid,
  output logic [1:0]                  tag_in_rule,
  output logic [TAG_W-1:0]            tag_in_stored_finish,
  output logic [LEN_W-1:0]            tag_in_length,
  output logic [WEIGHT_W-1:0]         tag_in_weight,
  output logic [CONTEXT_W-1:0]        tag_in_context,
  input  logic                        tag_out_valid,
  input  logic [TAG_W-1:0]            tag_out_start,
  input  logic [TAG_W-1:0]            tag_out_finish,
  input  logic [CONTEXT_W-1:0]        tag_out_context,

  output logic [3:0]                  table_enable,
  output logic [3:0]                  table_write,
  output logic [3:0][7:0]             table_address,
  output table_entry_t [3:0]          table_write_data,
  input  table_entry_t [3:0]          table_read_data,

  output logic [7:0]                  head_read_enable,
  output logic [7:0][6:0]             head_read_address,
  input  logic [7:0][63:0]            head_read_data,
  output logic [7:0]                  head_write_enable,
  output logic [7:0][6:0]             head_write_address,
  output logic [7:0][63:0]            head_write_data,
  output logic [7:0][63:0]            head_write_mask,

  output logic                        rsp_valid,
  output logic [31:0]                 rsp_data,
  output logic                        pending,
  output logic                        rq_done,
  output logic [INDEX_W-1:0]          rq_done_tunnel,
  output logic                        scrub_wrap,
  output logic                        init_done,
  output logic                        shape_valid,
  output logic [TAG_W-1:0]            shape_start,
  output logic                        shape_below,
  output logic                        stat_drop_act_busy,
  output logic                        stat_drop_rq_idle,
  output logic                        stat_weight_refused,
  output logic                        stat_requeue_timeout
);

  shp_bank_ctrl dut (.*);

  // ==========================================================================
  // Mutant 91: '!rst_n' taken out of the shared clear of order_hold and
  // order_bound
  // ==========================================================================

  logic             mutant_hold;
  logic             mutant_bound;
  logic [TAG_W-1:0] mutant_finish;
  logic [TAG_W-1:0] mutant_lead;
  logic             drain_done;

  assign drain_done  = (dut.drain_state == dut.DRAIN_IDLE) || (dut.drain_state == dut.DRAIN_COOL && dut.drain_cool == 2'd3 && dut.order_swapped);
  assign mutant_lead = dut.order_reach - mutant_finish;

  always @(posedge clk) begin
    if (drain_done) begin
      mutant_hold  <= 1'b0;
      mutant_bound <= 1'b0;
    end
    else begin
      if (dut.drain_preempt) begin
        mutant_hold <= 1'b1;
      end
      else if (dut.order_read && dut.drain_link == dut.drain_tunnel) begin
        mutant_hold <= 1'b0;
      end
      if (dut.order_taken) begin
        mutant_bound <= 1'b1;
      end
    end
    if (dut.order_taken && (!mutant_bound || mutant_lead[TAG_W-1])) begin
      mutant_finish <= dut.order_reach;
    end
  end

  // ==========================================================================
  // The narrower reading: the term taken out of order_bound's clear alone
  // ==========================================================================

  logic             narrow_bound;
  logic [TAG_W-1:0] narrow_finish;
  logic [TAG_W-1:0] narrow_lead;

  assign narrow_lead = dut.order_reach - narrow_finish;

  always @(posedge clk) begin
    if (drain_done) begin
      narrow_bound <= 1'b0;
    end
    else if (dut.order_taken) begin
      narrow_bound <= 1'b1;
    end
    if (dut.order_taken && (!narrow_bound || narrow_lead[TAG_W-1])) begin
      narrow_finish <= dut.order_reach;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic first        = 1'b1;
  logic reset_done   = 1'b0;
  logic reset_last   = 1'b0;
  logic reset_before = 1'b0;
  logic reset_edge;

  always @(posedge clk) begin
    first        <= 1'b0;
    reset_last   <= !rst_n;
    reset_before <= reset_last;
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // The first state after a cycle of reset that followed one out of reset
  assign reset_edge = reset_last && !reset_before;

  always @* begin
`ifndef NO_RESET
    if (first) begin
      assume (!rst_n);
    end
`endif
`ifdef COVER
    // One chip, so the mutant's registers start as the design's
    if (first) begin
      assume (mutant_hold == order_hold);
      assume (mutant_bound == order_bound);
      assume (mutant_finish == order_finish);
      assume (narrow_bound == order_bound);
      assume (narrow_finish == order_finish);
    end
`endif
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The candidate reads order_finish only while order_bound is set. In the
  // first state after a reset edge the mutant's registers may still be set,
  // with the drain idle, so they are cleared one cycle later.
`ifndef COVER
  always @* begin
`ifdef NO_RESET
    if (!first) begin
`else
    assert (first || reset_done);
    if (reset_done && !reset_edge) begin
`endif
      assert (order_hold == mutant_hold);
      assert (order_bound == mutant_bound);
      assert (order_bound == narrow_bound);
      if (order_bound) begin
        assert (order_finish == mutant_finish);
        assert (order_finish == narrow_finish);
      end
    end
`ifndef NO_RESET
    // Induction steps
    if (reset_done && (order_hold != mutant_hold || order_bound != mutant_bound || order_bound != narrow_bound)) begin
      assert (reset_edge && dut.drain_state == dut.DRAIN_IDLE && !dut.order_taken);
    end
`endif
  end
`endif

  // From the design's own state, a reset leaves the mutant's registers set
`ifdef COVER
  always @* begin
    if (reset_done && reset_edge) begin
      cover (mutant_hold && !order_hold);
      cover (mutant_bound && !order_bound);
      cover (narrow_bound && !order_bound);
    end
  end
`endif

endmodule

// ============================================================================
// shp_bank_ctrl.sv  Bank event path, filing and memory access schedule
// ============================================================================

module shp_bank_ctrl
  import shp_pkg::*;
#(
  parameter  int BUCKETS     = shp_pkg::BUCKETS,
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

  localparam logic [1:0] WHEEL_DF = 2'd0;
  localparam logic [1:0] WHEEL_DC = 2'd1;
  localparam logic [1:0] WHEEL_SF = 2'd2;
  localparam logic [1:0] WHEEL_SC = 2'd3;

  localparam int ABS_W        = TAG_W - FINE_SHIFT;
  localparam int COARSE_W     = ABS_W - BUCKET_BITS;
  localparam int COARSE_SHIFT = FINE_SHIFT + BUCKET_BITS;
  localparam int FILING_DEPTH = 4;

  localparam logic [2:0] KIND_ACTIVATE = 3'd1;
  localparam logic [2:0] KIND_REQUEUE  = 3'd2;
  localparam logic [2:0] KIND_READ     = 3'd3;
  localparam logic [2:0] KIND_WRITE    = 3'd4;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ACTIVATE,
    OP_REQUEUE,
    OP_READ,
    OP_WRITE,
    OP_SCRUB,
    OP_DRAIN,
    OP_RELEASE
  } operation_t;

  typedef struct packed {
    logic               file;
    logic               requeue;
    logic               register_write;
    logic [INDEX_W-1:0] tunnel;
    table_entry_t       entry;
  } filing_t;

  function automatic logic [31:0] field_word(input logic [2:0] field, input table_entry_t entry);
    case (field)
      3'd0:    field_word = 32'(entry.weight);
      3'd1:    field_word = {entry.length, 14'd0, entry.state};
      3'd2:    field_word = entry.start[31:0];
      3'd3:    field_word = {24'd0, entry.start[39:32]};
      3'd4:    field_word = entry.finish[31:0];
      3'd5:    field_word = {24'd0, entry.finish[39:32]};
      default: field_word = 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic [8:0] sweep_count;
  logic       initialized;

  // init_done is a copy of initialized that drives the port alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      initialized <= 1'b0;
      init_done   <= 1'b0;
    end
    else if (!initialized) begin
      sweep_count <= sweep_count + 1'b1;
      initialized <= sweep_count == 9'd255;
      init_done   <= sweep_count == 9'd255;
    end
  end

  table_entry_t sweep_entry;

  assign sweep_entry.start  = '0;
  assign sweep_entry.finish = '0;
  assign sweep_entry.weight = DEFAULT_WEIGHT;
  assign sweep_entry.length = '0;
  assign sweep_entry.link   = '0;
  assign sweep_entry.state  = STATE_IDLE_STALE;

  // ==========================================================================
  // Declarations shared by the stages below
  // ==========================================================================

  typedef enum logic [2:0] {
    BACKEND_IDLE,
    BACKEND_COMPUTE,
    BACKEND_TARGET,
    BACKEND_PROBE,
    BACKEND_DECIDE,
    BACKEND_COMMIT
  } backend_state_t;

  typedef enum logic [1:0] {
    CLASS_EMPTY,
    CLASS_HEAD,
    CLASS_BEHIND
  } insert_class_t;

  backend_state_t         backend_state;
  logic [1:0]             target_wheel;
  logic [BUCKET_BITS-1:0] target_bucket;
  logic                   backend_file_hold;
  logic [3:0]             filing_calendar;

  logic [3:0][ABS_W-1:0]  current_abs;
  filing_t                filing_head;
  logic                   filing_pop;

  logic [3:0]             cand_table_write_here;
  logic                   fc_table_write;
  logic [1:0]             fc_macro;
  logic [3:0]             read_blocked;
  logic [3:0]             issue_blocked;

  // ==========================================================================
  // Current buckets
  // ==========================================================================

  // Every current bucket advances over empty buckets towards its bound and
  // never passes it: virtual time for the fine wheels, the fine wheel's
  // current coarse bucket for the coarse wheels.
  logic [3:0][ABS_W-1:0] bound;
  logic [3:0][ABS_W-1:0] wheel_mask;
  logic [3:0][ABS_W-1:0] distance;
  logic [3:0][ABS_W-1:0] distance_bound;
  logic [ABS_W-1:0]      distance_fine_bound;

  assign bound[WHEEL_DF]      = vt_q[TAG_W-1:FINE_SHIFT];
  assign bound[WHEEL_SF]      = vt_q[TAG_W-1:FINE_SHIFT];
  assign bound[WHEEL_DC]      = ABS_W'(current_abs[WHEEL_DF] >> BUCKET_BITS);
  assign bound[WHEEL_SC]      = ABS_W'(current_abs[WHEEL_SF] >> BUCKET_BITS);
  assign wheel_mask[WHEEL_DF] = {ABS_W{1'b1}};
  assign wheel_mask[WHEEL_SF] = {ABS_W{1'b1}};
  assign wheel_mask[WHEEL_DC] = ABS_W'({COARSE_W{1'b1}});
  assign wheel_mask[WHEEL_SC] = ABS_W'({COARSE_W{1'b1}});

  logic [3:0][BUCKET_BITS-1:0] current_low;

  for (genvar w = 0; w < 4; w++) begin : g_current
    assign current_low[w] = current_abs[w][BUCKET_BITS-1:0];
  end

  logic [1:0][ABS_W-1:0]    fine_current;
  logic [1:0][COARSE_W-1:0] coarse_current;
  logic [3:0][ABS_W-1:0] bound_delayed;
  logic [ABS_W-1:0]      fine_bound;

  // The bound is taken one cycle late, which only delays a move. Both fine
  // wheels share theirs.
  always_ff @(posedge clk) begin
    fine_bound <= vt_q[TAG_W-1:FINE_SHIFT];
  end

  assign bound_delayed[WHEEL_DF] = fine_bound;
  assign bound_delayed[WHEEL_SF] = fine_bound;

  // A coarse wheel counts in fine spans, so its registers hold only the low
  // COARSE_W bits and the rest read as zero
  logic [1:0][COARSE_W-1:0] coarse_bound;
  logic [1:0][COARSE_W-1:0] coarse_distance;
  logic [1:0][COARSE_W-1:0] coarse_distance_bound;
  logic [1:0][ABS_W-1:0]    fine_distance;

  always_ff @(posedge clk) begin
    coarse_bound[0] <= bound[WHEEL_DC][COARSE_W-1:0];
    coarse_bound[1] <= bound[WHEEL_SC][COARSE_W-1:0];
  end

  assign bound_delayed[WHEEL_DC] = ABS_W'(coarse_bound[0]);
  assign bound_delayed[WHEEL_SC] = ABS_W'(coarse_bound[1]);

  logic [1:0][ABS_W-1:0]    fine_difference;
  logic [1:0][COARSE_W-1:0] coarse_difference;

  for (genvar k = 0; k < 2; k++) begin : g_distance
    shp_prefix_add #(
      .WIDTH (ABS_W)
    ) u_fine (
      .a         (fine_bound),
      .b         (~fine_current[k]),
      .carry_in  (1'b1),
      .sum       (fine_difference[k]),
      .carry_out ()
    );

    shp_prefix_add #(
      .WIDTH (COARSE_W)
    ) u_coarse (
      .a         (coarse_bound[k]),
      .b         (~coarse_current[k]),
      .carry_in  (1'b1),
      .sum       (coarse_difference[k]),
      .carry_out ()
    );
  end

  always_ff @(posedge clk) begin
    fine_distance   <= fine_difference;
    coarse_distance <= coarse_difference;
  end

  assign distance[WHEEL_DF] = fine_distance[0];
  assign distance[WHEEL_SF] = fine_distance[1];
  assign distance[WHEEL_DC] = ABS_W'(coarse_distance[0]);
  assign distance[WHEEL_SC] = ABS_W'(coarse_distance[1]);

  // The distance is registered with the bound it was taken from, since a
  // later bound can lie past the first occupied bucket
  always_ff @(posedge clk) begin
    coarse_distance_bound[0] <= coarse_bound[0];
    coarse_distance_bound[1] <= coarse_bound[1];
    distance_fine_bound      <= fine_bound;
  end

  assign distance_bound[WHEEL_DC] = ABS_W'(coarse_distance_bound[0]);
  assign distance_bound[WHEEL_SC] = ABS_W'(coarse_distance_bound[1]);

  assign distance_bound[WHEEL_DF] = distance_fine_bound;
  assign distance_bound[WHEEL_SF] = distance_fine_bound;

  // First stage: every occupied or claimed bucket of each wheel, as an
  // offset from its current bucket
  logic [3:0][BUCKET_BITS-1:0]    claim_current;
  logic [3:0][7:0][BUCKET_BITS:0] claim;
  logic [3:0]                     claim_searched;
  logic [3:0]                     claim_occupied;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      claim[w][0] <= {!(anchor_valid && anchor_wheel == 2'(w)) && wheel_found[w] && wheel_found_start[w] == claim_current[w],
                      BUCKET_BITS'(wheel_found_bucket[w] - claim_current[w])};
      claim[w][1] <= {cand_loaded && cand_wheel == 2'(w), BUCKET_BITS'(cand_bucket - claim_current[w])};
      claim[w][2] <= {pick_valid && pick_wheel == 2'(w), BUCKET_BITS'(pick_bucket - claim_current[w])};
      claim[w][3] <= {newer_valid && newer_wheel == 2'(w), BUCKET_BITS'(newer_bucket - claim_current[w])};
      for (int i = 0; i < 3; i++) begin
        claim[w][4+i] <= {recent_valid[i] && recent_wheel[i] == 2'(w), BUCKET_BITS'(recent_bucket[i] - claim_current[w])};
      end
      claim[w][7] <= {cand_loaded && cand_stale && cand_stale_wheel == 2'(w), BUCKET_BITS'(cand_stale_bucket - claim_current[w])};

      // Without a search result from the current bucket the nearest claim
      // may lie beyond an occupied bucket, so the wheel waits for one
      claim_searched[w] <= (wheel_result_valid[w] && wheel_found_start[w] == claim_current[w]) || (anchor_valid && anchor_wheel == 2'(w));
      claim_occupied[w] <= !wheel_empty[w];
    end
  end

  // Second stage: the nearest claim. Every pair of claims is compared at
  // once and the claim that no other precedes is selected, which is two
  // levels shallower than a tree of nearer-of-two steps. Ties go to the
  // lower claim, so exactly one is selected.
  logic [3:0]                  advance_known;
  logic [3:0][BUCKET_BITS-1:0] advance_offset;
  logic [3:0]                  advance_occupied;

  always_ff @(posedge clk) begin
    logic [7:0][7:0]        later;
    logic [7:0]             nearest;
    logic [BUCKET_BITS-1:0] offset;

    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          later[i][j] = claim[w][j][BUCKET_BITS-1:0] < claim[w][i][BUCKET_BITS-1:0];
        end
      end

      offset = '0;
      for (int i = 0; i < 8; i++) begin
        nearest[i] = claim[w][i][BUCKET_BITS];
        for (int j = 0; j < i; j++) begin
          nearest[i] = nearest[i] && !(claim[w][j][BUCKET_BITS] && !later[j][i]);
        end
        for (int j = i + 1; j < 8; j++) begin
          nearest[i] = nearest[i] && !(claim[w][j][BUCKET_BITS] && later[i][j]);
        end
        offset = offset | ({BUCKET_BITS{nearest[i]}} & claim[w][i][BUCKET_BITS-1:0]);
      end

      advance_known[w]    <= |nearest && claim_searched[w];
      advance_offset[w]   <= offset;
      advance_occupied[w] <= claim_occupied[w] || |{claim[w][1][BUCKET_BITS], claim[w][2][BUCKET_BITS], claim[w][3][BUCKET_BITS],
                                                     claim[w][4][BUCKET_BITS], claim[w][5][BUCKET_BITS], claim[w][6][BUCKET_BITS],
                                                     claim[w][7][BUCKET_BITS]};
    end
  end

  // Third stage: move. Claims taken before a move of the wheel in the last
  // two cycles, or before a commit into it in those cycles, are not used.
  logic [3:0] moved_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_before <= '0;
    end
    else begin
      moved_before <= current_moved;
    end
  end

  logic [3:0][ABS_W-1:0] current_next;
  logic [3:0]            current_update;

  // A move is flagged from the distance and the offset rather than by
  // comparing the next bucket, to keep the adder off the flag. The distance
  // is exact here, because a wheel that moved in this cycle is held.
  always_comb begin
    logic hold;
    logic distance_nonzero;

    for (int w = 0; w < 4; w++) begin
      hold = !initialized || (backend_file_hold && filing_calendar[w]) || current_moved[w] || moved_before[w]
          || (drain_active && drain_wheel == 2'(w))
          || (recent_valid[0] && recent_wheel[0] == 2'(w))
          || (recent_valid[1] && recent_wheel[1] == 2'(w));
      distance_nonzero = |distance[w];

      current_next[w]   = current_abs[w];
      current_update[w] = 1'b0;
      if (!hold) begin
        if (!advance_occupied[w]) begin
          current_next[w]   = distance_bound[w];
          current_update[w] = distance_nonzero;
        end
        else if (advance_known[w] && ABS_W'(advance_offset[w]) <= distance[w]) begin
          current_next[w]   = (current_abs[w] + ABS_W'(advance_offset[w])) & wheel_mask[w];
          current_update[w] = |advance_offset[w];
        end
        else if (advance_known[w]) begin
          current_next[w]   = distance_bound[w];
          current_update[w] = distance_nonzero;
        end
      end
    end
  end

  // The low bits are copied for the claims, the candidate and the wheels,
  // because one register would drive all of their subtractors and
  // multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_current         <= '0;
      coarse_current       <= '0;
      current_moved        <= '0;
      claim_current        <= '0;
      current_bucket       <= '0;
      wheel_current_bucket <= '0;
    end
    else begin
      fine_current[0]   <= current_next[WHEEL_DF];
      fine_current[1]   <= current_next[WHEEL_SF];
      coarse_current[0] <= current_next[WHEEL_DC][COARSE_W-1:0];
      coarse_current[1] <= current_next[WHEEL_SC][COARSE_W-1:0];
      current_moved     <= current_update;
      for (int w = 0; w < 4; w++) begin
        claim_current[w]        <= current_next[w][BUCKET_BITS-1:0];
        current_bucket[w]       <= current_next[w][BUCKET_BITS-1:0];
        wheel_current_bucket[w] <= current_next[w][BUCKET_BITS-1:0];
      end
    end
  end

  assign current_abs[WHEEL_DF] = fine_current[0];
  assign current_abs[WHEEL_SF] = fine_current[1];
  assign current_abs[WHEEL_DC] = ABS_W'(coarse_current[0]);
  assign current_abs[WHEEL_SC] = ABS_W'(coarse_current[1]);

  // ==========================================================================
  // Search starts
  // ==========================================================================

  // The candidate's wheel searches from the bucket after the candidate, so
  // the next occupied bucket is ready before a grant can arrive. While the
  // shaping fine wheel is drained, it searches from the bucket after the
  // drained one for a later bucket that V has passed too.
  logic                   later_search;
  logic [BUCKET_BITS-1:0] later_start;

  for (genvar w = 0; w < 4; w++) begin : g_search
    if (w == WHEEL_SF) begin : g_shaping
      assign wheel_search_start[w] = (anchor_valid && anchor_wheel == 2'(w)) ? anchor_bucket + 1'b1
                                   : later_search ? later_start : current_low[w];
    end
    else begin : g_other
      assign wheel_search_start[w] = (anchor_valid && anchor_wheel == 2'(w)) ? anchor_bucket + 1'b1 : current_low[w];
    end
  end

  // ==========================================================================
  // Drain of passed shaping buckets and entered coarse buckets
  // ==========================================================================

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_HEAD,
    DRAIN_HEAD_WAIT,
    DRAIN_ISSUE,
    DRAIN_WAIT,
    DRAIN_COOL
  } drain_state_t;

  drain_state_t           drain_state;
  logic [INDEX_W-1:0]     drain_tunnel;
  logic [1:0]             drain_cool;
  logic                   drain_head_grant;
  logic                   drain_issue_taken;
  logic                   drain_link_valid;
  logic [INDEX_W-1:0]     drain_link;
  logic                   drain_preempt;
  logic                   resume_valid;
  logic [INDEX_W-1:0]     resume_tunnel;
  logic [BUCKET_BITS-1:0] resume_bucket;
  logic                   later_passed;
  logic [BUCKET_BITS-1:0] later_bucket;
  logic [BUCKET_BITS-1:0] later_offset;
  logic                   later_claimed;
  logic                   resume_unread;
  logic                   order_taken;
  logic                   order_swapped;
  logic                   drain_swap;

  assign drain_needed[WHEEL_DF] = 1'b0;
  // Virtual time only moves on, so a shaping bucket that it had passed a
  // cycle ago is still passed
  logic shaping_passed;

  always_ff @(posedge clk) begin
    shaping_passed <= current_abs[WHEEL_SF] != fine_bound;
  end

  assign drain_needed[WHEEL_SF] = wheel_current_occupied[WHEEL_SF] && shaping_passed;
  assign drain_needed[WHEEL_DC] = wheel_current_occupied[WHEEL_DC];
  assign drain_needed[WHEEL_SC] = wheel_current_occupied[WHEEL_SC];

  logic [3:0] drain_claimed;
  logic [3:0] drain_on_candidate;
  logic [3:0] drain_startable;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      drain_on_candidate[w] = cand_loaded && cand_wheel == 2'(w) && cand_bucket == current_low[w];
      drain_claimed[w]      = drain_on_candidate[w]
                           || (cand_loaded && cand_stale && cand_stale_wheel == 2'(w) && cand_stale_bucket == current_low[w])
                           || (pick_valid && pick_wheel == 2'(w) && pick_bucket == current_low[w])
                           || (newer_valid && newer_wheel == 2'(w) && newer_bucket == current_low[w]);
      drain_startable[w]    = initialized && drain_needed[w] && !drain_claimed[w] && !current_moved[w]
                           && !(backend_file_hold && (backend_state == BACKEND_TARGET ? filing_calendar[w] : target_wheel == 2'(w)));
    end
  end

  assign withdraw_request = |(drain_needed & drain_on_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_cool  <= '0;
    end
    else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_startable[WHEEL_SF] || drain_startable[WHEEL_DC] || drain_startable[WHEEL_SC]) begin
            drain_state <= DRAIN_HEAD;
          end
        end
        DRAIN_HEAD: begin
          if (drain_head_grant) begin
            drain_state <= DRAIN_HEAD_WAIT;
          end
        end
        DRAIN_HEAD_WAIT: begin
          drain_state <= DRAIN_ISSUE;
        end
        DRAIN_ISSUE: begin
          if (drain_preempt) begin
            drain_state <= DRAIN_HEAD;
          end
          else if (drain_issue_taken) begin
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (drain_link_valid) begin
            drain_state <= drain_link == drain_tunnel ? DRAIN_COOL : DRAIN_ISSUE;
          end
        end
        // The emptied bucket reaches the search results three cycles after
        // its clear and the candidate's nearest-bucket registers one cycle
        // later, and it stays claimed until then
        default: begin
          drain_cool <= drain_cool + 1'b1;
          if (drain_cool == 2'd3) begin
            drain_state <= resume_valid ? DRAIN_ISSUE : DRAIN_IDLE;
            drain_cool  <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (drain_state == DRAIN_IDLE) begin
      drain_wheel  <= drain_startable[WHEEL_SF] ? WHEEL_SF : drain_startable[WHEEL_DC] ? WHEEL_DC : WHEEL_SC;
      drain_bucket <= drain_startable[WHEEL_SF] ? current_low[WHEEL_SF] : drain_startable[WHEEL_DC] ? current_low[WHEEL_DC] : current_low[WHEEL_SC];
    end
    else if (drain_preempt) begin
      drain_bucket <= later_bucket;
    end
    else if (drain_swap) begin
      drain_bucket <= resume_bucket;
    end
    else if (drain_state == DRAIN_COOL && drain_cool == 2'd3) begin
      drain_bucket <= resume_bucket;
    end
    if (drain_state == DRAIN_HEAD_WAIT) begin
      drain_tunnel <= head_read_lane[drain_wheel];
    end
    else if (drain_state == DRAIN_WAIT && drain_link_valid) begin
      drain_tunnel <= drain_link;
    end
    else if (drain_state == DRAIN_COOL && drain_cool == 2'd3) begin
      drain_tunnel <= resume_tunnel;
    end
    else if (drain_swap) begin
      drain_tunnel <= resume_tunnel;
    end
  end

  assign drain_active = drain_state != DRAIN_IDLE;

  // Later passed shaping bucket first

  // V can pass later shaping fine buckets while one is drained. The first
  // of them is drained between two tunnels of the running drain, which then
  // resumes at its next tunnel and reads it before another set-aside. Only
  // one drain is set aside at a time. The set-aside bucket stays occupied
  // and is shown to the candidate as the drained bucket, because any search
  // from the candidate meets it before the later one.
  assign later_offset = wheel_found_bucket[WHEEL_SF] - current_low[WHEEL_SF];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_search <= 1'b0;
      later_passed <= 1'b0;
    end
    else begin
      later_search <= drain_active && drain_wheel == WHEEL_SF && !resume_valid;
      later_passed <= later_search && !drain_preempt && wheel_found[WHEEL_SF] && wheel_found_start[WHEEL_SF] == later_start
                   && later_offset != '0 && ABS_W'(later_offset) < distance[WHEEL_SF];
    end
  end

  always_ff @(posedge clk) begin
    later_start  <= current_low[WHEEL_SF] + 1'b1;
    later_bucket <= wheel_found_bucket[WHEEL_SF];
  end

  assign later_claimed = (cand_loaded && cand_wheel == WHEEL_SF && cand_bucket == later_bucket)
                      || (cand_loaded && cand_stale && cand_stale_wheel == WHEEL_SF && cand_stale_bucket == later_bucket)
                      || (pick_valid && pick_wheel == WHEEL_SF && pick_bucket == later_bucket)
                      || (newer_valid && newer_wheel == WHEEL_SF && newer_bucket == later_bucket)
                      || (backend_file_hold && (backend_state == BACKEND_TARGET ? filing_calendar[WHEEL_SF] : target_wheel == WHEEL_SF));
  assign drain_preempt = drain_state == DRAIN_ISSUE && drain_wheel == WHEEL_SF && !resume_valid && !resume_unread
                      && later_passed && later_bucket != drain_bucket && !later_claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_valid <= 1'b0;
    end
    else if (drain_preempt) begin
      resume_valid <= 1'b1;
    end
    else if (drain_state == DRAIN_COOL && drain_cool == 2'd3) begin
      resume_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_preempt || drain_swap) begin
      resume_tunnel <= drain_tunnel;
      resume_bucket <= drain_bucket;
    end
  end

  // A later bucket's tunnel held back by F order leaves the bank without a
  // candidate to show while the set-aside bucket waits, so the two drains
  // change places once. The set-aside bucket is then drained to its end,
  // and the later bucket resumes where it stopped.
  assign drain_swap = drain_state == DRAIN_ISSUE && resume_valid && !order_swapped && order_stall;

  always_ff @(posedge clk) begin
    if (!rst_n || drain_state == DRAIN_IDLE || (drain_state == DRAIN_COOL && drain_cool == 2'd3)) begin
      order_swapped <= 1'b0;
    end
    else if (drain_swap) begin
      order_swapped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_unread <= 1'b0;
    end
    else if (drain_state == DRAIN_COOL && drain_cool == 2'd3 && resume_valid) begin
      resume_unread <= 1'b1;
    end
    else if (drain_issue_taken) begin
      resume_unread <= 1'b0;
    end
  end

  assign drain_claim_bucket = resume_valid && !order_swapped ? resume_bucket : drain_bucket;

  // The last tunnel of the bucket links to itself; the bucket is then empty
  for (genvar w = 0; w < 4; w++) begin : g_drain_clear
    assign wheel_drain_clear_valid[w] = drain_state == DRAIN_WAIT && drain_link_valid && drain_link == drain_tunnel && drain_wheel == 2'(w);
  end

  // ==========================================================================
  // Idle scrub
  // ==========================================================================

  logic [INDEX_W-1:0] scrub_pointer;
  logic [3:0]         scrub_idle;
  logic               scrub_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pointer <= '0;
      scrub_idle    <= '0;
      scrub_wrap    <= 1'b0;
    end
    else begin
      scrub_wrap <= scrub_taken && scrub_pointer == {INDEX_W{1'b1}};
      if (scrub_taken) begin
        scrub_pointer <= scrub_pointer + 1'b1;
        scrub_idle    <= '0;
      end
      else if (initialized && scrub_idle != 4'd15) begin
        scrub_idle <= scrub_idle + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Release queue
  // ==========================================================================

  // The selector sends at most one release for each outstanding departure,
  // so MAX_OUTSTANDING entries are enough. A release is dropped once its
  // tunnel's requeue has been filed or drained, so that it never marks a
  // later departure. That covers releases already queued, and those that
  // the selector sent before it saw the rq_done, which arrive within four
  // cycles of it.
  localparam int RELEASE_W     = $clog2(RELEASE_QUEUE);
  localparam int RELEASE_LATE  = 4;

  logic [INDEX_W-1:0]       release_entry [RELEASE_QUEUE];
  logic [RELEASE_QUEUE-1:0] release_live;
  logic [RELEASE_W-1:0]     release_write;
  logic [RELEASE_QUEUE-1:0] release_read;
  logic [RELEASE_W:0]       release_count;
  logic                     release_taken;
  logic                     release_dropped;
  logic                     release_pop;
  logic                     release_stale;
  logic [INDEX_W-1:0]       release_head;
  logic                     filed_requeue;
  logic [RELEASE_LATE-1:0]  done_recent;
  logic [INDEX_W-1:0]       done_tunnel [RELEASE_LATE];

  for (genvar i = 0; i < RELEASE_QUEUE; i++) begin : g_release
    logic               release_clk;
    logic [INDEX_W-1:0] stored;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (release_valid && release_write == RELEASE_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (release_clk)
    );

    always_ff @(posedge release_clk) begin
      stored <= release_tunnel;
    end

    assign release_entry[i] = stored;
  end

  // The read pointer is one-hot, so that each of its bits selects one
  // entry and the head is an AND-OR of the entries
  logic release_head_live;

  always_comb begin
    release_head      = '0;
    release_head_live = 1'b0;
    for (int i = 0; i < RELEASE_QUEUE; i++) begin
      release_head      = release_head | ({INDEX_W{release_read[i]}} & release_entry[i]);
      release_head_live = release_head_live | (release_read[i] && release_live[i]);
    end
  end

  assign release_dropped = release_count != '0 && !release_head_live;
  assign release_pop     = release_taken || release_dropped;
  assign filed_requeue   = filing_pop && filing_head.requeue;

  always_comb begin
    release_stale = filed_requeue && filing_head.tunnel == release_tunnel;
    for (int k = 0; k < RELEASE_LATE; k++) begin
      if (done_recent[k] && done_tunnel[k] == release_tunnel) begin
        release_stale = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read  <= RELEASE_QUEUE'(1);
      release_count <= '0;
      release_live  <= '0;
      done_recent   <= '0;
    end
    else begin
      release_write <= release_write + RELEASE_W'(release_valid);
      if (release_pop) begin
        release_read <= {release_read[RELEASE_QUEUE-2:0], release_read[RELEASE_QUEUE-1]};
      end
      release_count <= release_count + (RELEASE_W+1)'(release_valid) - (RELEASE_W+1)'(release_pop);
      done_recent   <= {done_recent[RELEASE_LATE-2:0], filed_requeue};
      for (int i = 0; i < RELEASE_QUEUE; i++) begin
        if (release_valid && release_write == RELEASE_W'(i)) begin
          release_live[i] <= !release_stale;
        end
        else if (filed_requeue && release_entry[i] == filing_head.tunnel) begin
          release_live[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    done_tunnel[0] <= filing_head.tunnel;
    for (int k = 1; k < RELEASE_LATE; k++) begin
      done_tunnel[k] <= done_tunnel[k-1];
    end
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic [2:0]          event_kind;
  logic [2:0]          event_field;
  logic [INDEX_W-1:0]  event_index;
  logic [31:0]         event_word;

  assign event_kind  = intake_data[47:45];
  assign event_field = intake_data[44:42];
  assign event_index = intake_data[41:32];
  assign event_word  = intake_data[31:0];

  // Same-tunnel interlock over every access between its table read and its
  // table write
  logic                            read1_valid;
  operation_t                      read1_op;
  logic                            read1_read;
  logic [INDEX_W-1:0]              read1_tunnel;
  logic                            read2_valid;
  operation_t                      read2_op;
  logic                            read2_read;
  logic [INDEX_W-1:0]              read2_tunnel;
  logic [2:0]                      shadow_valid;
  logic [2:0][INDEX_W-1:0]         shadow_tunnel;
  filing_t [FILING_DEPTH-1:0]      filing_slot;
  logic [FILING_DEPTH-1:0]         filing_slot_valid;
  logic [2:0]                      filing_count;

  function automatic logic busy_tunnel(
    input logic [INDEX_W-1:0]         tunnel,
    input logic                       r1_valid,
    input logic [INDEX_W-1:0]         r1_tunnel,
    input logic                       r2_valid,
    input logic [INDEX_W-1:0]         r2_tunnel,
    input logic [2:0]                 s_valid,
    input logic [2:0][INDEX_W-1:0]    s_tunnel,
    input logic [FILING_DEPTH-1:0]    f_valid,
    input filing_t [FILING_DEPTH-1:0] f_slot,
    input logic                       w_valid,
    input logic [INDEX_W-1:0]         w_tunnel,
    input logic                       p_valid,
    input logic [INDEX_W-1:0]         p_tunnel
  );
    busy_tunnel = (r1_valid && r1_tunnel == tunnel) || (r2_valid && r2_tunnel == tunnel)
               || (w_valid && w_tunnel == tunnel) || (p_valid && p_tunnel == tunnel);
    for (int i = 0; i < 3; i++) begin
      busy_tunnel = busy_tunnel || (s_valid[i] && s_tunnel[i] == tunnel);
    end
    for (int i = 0; i < FILING_DEPTH; i++) begin
      busy_tunnel = busy_tunnel || (f_valid[i] && f_slot[i].tunnel == tunnel);
    end
  endfunction

  logic event_busy;
  logic drain_busy;
  logic scrub_busy;
  logic release_busy;

  assign event_busy = busy_tunnel(event_index, read1_valid && read1_read, read1_tunnel, read2_valid && read2_read, read2_tunnel,
                                  shadow_valid, shadow_tunnel, filing_slot_valid, filing_slot,
                                  hold_write_valid, hold_write_tunnel, hold_pick_valid, hold_pick_tunnel);
  assign drain_busy = busy_tunnel(drain_tunnel, read1_valid && read1_read, read1_tunnel, read2_valid && read2_read, read2_tunnel,
                                  shadow_valid, shadow_tunnel, filing_slot_valid, filing_slot,
                                  hold_write_valid, hold_write_tunnel, hold_pick_valid, hold_pick_tunnel);
  assign release_busy = busy_tunnel(release_head, read1_valid && read1_read, read1_tunnel, read2_valid && read2_read, read2_tunnel,
                                    shadow_valid, shadow_tunnel, filing_slot_valid, filing_slot,
                                    hold_write_valid, hold_write_tunnel, hold_pick_valid, hold_pick_tunnel);
  assign scrub_busy = busy_tunnel(scrub_pointer, read1_valid && read1_read, read1_tunnel, read2_valid && read2_read, read2_tunnel,
                                  shadow_valid, shadow_tunnel, filing_slot_valid, filing_slot,
                                  hold_write_valid, hold_write_tunnel, hold_pick_valid, hold_pick_tunnel);

  // Every operation that reads may push one filing entry, so it issues only
  // with room for all that are already on their way.
  logic [2:0] on_the_way;
  logic       filing_room;

  assign on_the_way  = 3'(read1_valid && read1_read) + 3'(read2_valid && read2_read) + 3'(shadow_valid[0]) + 3'(shadow_valid[1]) + 3'(shadow_valid[2]);
  assign filing_room = 4'(filing_count) + 4'(on_the_way) < 4'(FILING_DEPTH);

  // A drain read issues only while fewer than two entries wait for filing,
  // which keeps the filing engine busy, so that a later bucket's drain or an
  // event does not wait behind a full queue of drained tunnels. The drain
  // has no read of its own on the way when it issues. The drain of a later
  // bucket takes any room.
  logic drain_room;

  assign drain_room = filing_room && filing_count < 3'd2;

  logic event_served;
  logic event_refused;
  logic event_candidate;
  logic event_leaving;
  logic event_weight_write;

  // An event for a candidate that leaves in this cycle waits one cycle,
  // after which the interlock holds it until the write-back lands
  assign event_candidate    = cand_loaded && event_index == cand_tunnel && !cand_trigger;
  assign event_leaving      = cand_loaded && event_index == cand_tunnel && cand_trigger;
  assign event_weight_write = event_kind == KIND_WRITE && event_field == 3'd0;
  assign event_refused      = event_weight_write && event_word[WEIGHT_W-1:0] == '0;
  assign event_served       = !(event_kind inside {KIND_ACTIVATE, KIND_REQUEUE, KIND_READ, KIND_WRITE})
                           || (event_kind == KIND_WRITE && (event_field != 3'd0 || event_refused))
                           || event_candidate;

  table_entry_t candidate_entry;

  assign candidate_entry.start  = cand_start;
  assign candidate_entry.finish = cand_finish;
  assign candidate_entry.weight = cand_weight;
  assign candidate_entry.length = cand_length;
  assign candidate_entry.link   = cand_link;
  assign candidate_entry.state  = STATE_FILED;

  // A drain read gives way once to the event at the head of the intake,
  // so that requeues are filed and answered while a long bucket drains. The
  // turn ends when the event issues or leaves, or when the interlock holds
  // it.
  logic drain_defer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_defer <= 1'b0;
    end
    else if (drain_issue_taken) begin
      drain_defer <= intake_valid;
    end
    else if (intake_take || !intake_valid || event_busy) begin
      drain_defer <= 1'b0;
    end
  end

  logic               issue_valid;
  operation_t         issue_op;
  logic               issue_read;
  logic [INDEX_W-1:0] issue_tunnel;
  logic               issue_served;
  logic [31:0]        issue_word;
  logic               scrub_skip;

  always_comb begin
    issue_valid       = 1'b0;
    issue_op          = OP_NONE;
    issue_read        = 1'b0;
    issue_tunnel      = event_index;
    issue_served      = 1'b0;
    issue_word        = event_word;
    intake_take       = 1'b0;
    drain_issue_taken = 1'b0;
    release_taken     = 1'b0;
    scrub_taken       = 1'b0;
    scrub_skip        = 1'b0;

    if (initialized) begin
      if (drain_state == DRAIN_ISSUE && !drain_preempt && !drain_swap && !(drain_defer && intake_valid) && !drain_busy
          && !issue_blocked[drain_tunnel[1:0]] && (resume_valid ? filing_room : drain_room)) begin
        issue_valid       = 1'b1;
        issue_op          = OP_DRAIN;
        issue_read        = 1'b1;
        issue_tunnel      = drain_tunnel;
        drain_issue_taken = 1'b1;
      end
      else if (release_count != '0 && release_head_live && !release_busy && !issue_blocked[release_head[1:0]] && filing_room) begin
        issue_valid   = 1'b1;
        issue_op      = OP_RELEASE;
        issue_read    = 1'b1;
        issue_tunnel  = release_head;
        release_taken = 1'b1;
      end
      else if (scrub_idle == 4'd15 && (scrub_busy || (!issue_blocked[scrub_pointer[1:0]] && filing_room))) begin
        issue_valid  = !scrub_busy;
        issue_op     = OP_SCRUB;
        issue_read   = !scrub_busy;
        issue_tunnel = scrub_pointer;
        scrub_taken  = 1'b1;
      end
      else if (intake_valid && event_served) begin
        issue_valid  = 1'b1;
        issue_served = 1'b1;
        intake_take  = 1'b1;
        if (event_kind == KIND_READ) begin
          issue_word = field_word(event_field, candidate_entry);
        end
        case (event_kind)
          KIND_ACTIVATE: issue_op = OP_ACTIVATE;
          KIND_REQUEUE:  issue_op = OP_REQUEUE;
          KIND_READ:     issue_op = OP_READ;
          KIND_WRITE:    issue_op = OP_WRITE;
          default:       issue_op = OP_NONE;
        endcase
      end
      else if (intake_valid && !event_leaving && !event_busy && !issue_blocked[event_index[1:0]] && filing_room) begin
        issue_valid = 1'b1;
        issue_read  = 1'b1;
        intake_take = 1'b1;
        case (event_kind)
          KIND_ACTIVATE: issue_op = OP_ACTIVATE;
          KIND_REQUEUE:  issue_op = OP_REQUEUE;
          KIND_READ:     issue_op = OP_READ;
          default:       issue_op = OP_WRITE;
        endcase
      end
      else if (!intake_valid && (scrub_busy || (!issue_blocked[scrub_pointer[1:0]] && filing_room))) begin
        issue_valid  = !scrub_busy;
        issue_op     = OP_SCRUB;
        issue_read   = !scrub_busy;
        issue_tunnel = scrub_pointer;
        scrub_taken  = 1'b1;
      end
      scrub_skip = scrub_taken && scrub_busy;
    end
  end

  // Weight writes
  logic issue_weight_write;

  assign issue_weight_write  = intake_take && event_weight_write && !event_refused;
  assign weight_update_valid = issue_weight_write && event_candidate;
  assign weight_update_value = event_word[WEIGHT_W-1:0];
  assign weight_write_valid  = issue_weight_write;
  assign weight_write_tunnel = event_index;

  // The latest weight written to each tunnel is kept for one tunnel, which
  // is enough because the register port has one access outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_weight_valid <= 1'b0;
    end
    else if (issue_weight_write) begin
      last_weight_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_weight_write) begin
      last_weight_tunnel <= event_index;
      last_weight_value  <= event_word[WEIGHT_W-1:0];
    end
  end

  // A register write whose tunnel has been loaded into the candidate
  // register since the write read its entry does not write the table, since
  // the register took the new weight at its load and writes the entry back
  // itself. A tunnel that was only on its way there, and was displaced by a
  // newer insertion, stays in its bucket and gets the table write.
  logic               write_pending;
  logic [INDEX_W-1:0] write_pending_tunnel;
  logic               write_tainted;
  logic               write_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_tainted <= 1'b0;
    end
    else if (issue_weight_write && !event_candidate) begin
      write_pending <= 1'b1;
      write_tainted <= 1'b0;
    end
    else begin
      if (write_retire) begin
        write_pending <= 1'b0;
      end
      if (write_pending && cand_loaded && cand_tunnel == write_pending_tunnel) begin
        write_tainted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_weight_write && !event_candidate) begin
      write_pending_tunnel <= event_index;
    end
  end

  // ==========================================================================
  // Read stages
  // ==========================================================================

  logic               read1_served;
  logic [2:0]         read1_field;
  logic [31:0]        read1_word;
  logic               read2_served;
  logic [2:0]         read2_field;
  logic [31:0]        read2_word;
  logic [LEN_W-1:0]   read2_length;
  table_entry_t       read2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end
    else begin
      read1_valid <= issue_valid;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_op     <= issue_op;
    read1_read   <= issue_read;
    read1_tunnel <= issue_tunnel;
    read1_served <= issue_served;
    read1_field  <= event_field;
    read1_word   <= issue_word;
    read2_op     <= read1_op;
    read2_read   <= read1_read;
    read2_tunnel <= read1_tunnel;
    read2_served <= read1_served;
    read2_field  <= read1_field;
    read2_word   <= read1_word;
    read2_length <= read1_word[LEN_W-1:0];
  end

  logic read2_clk;

  shp_clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read1_valid && read1_read),
    .test_enable (scan_en),
    .gated_clk   (read2_clk)
  );

  always_ff @(posedge read2_clk) begin
    read2_entry <= table_read_data[read1_tunnel[1:0]];
  end

  // ==========================================================================
  // Event decisions
  // ==========================================================================

  logic [TAG_W-1:0] finish_minus_vt;

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_scrub_order (
    .a         (read2_entry.finish),
    .b         (~vt_q),
    .carry_in  (1'b1),
    .sum       (finish_minus_vt),
    .carry_out ()
  );

  // An in-flight entry's link holds the released flag in bit 4 and the
  // number of scrub visits since the release in bits [3:0]. EXPIRY_VISITS
  // marks a departure that has expired.
  localparam logic [3:0] AGE_EXPIRED = 4'(EXPIRY_VISITS);

  logic [3:0] flight_age;
  logic       flight_expired;
  logic       flight_released;
  logic       flight_expiring;

  assign flight_age      = read2_entry.link[3:0];
  assign flight_expired  = flight_age == AGE_EXPIRED;
  assign flight_released = read2_entry.link[4];
  assign flight_expiring = flight_age == AGE_EXPIRED - 1'b1;

  // A requeue of the tunnel that waits in the intake keeps the departure
  // from expiring, so that it is filed first
  assign intake_probe_index = read2_tunnel;

  logic    decide_launch;
  logic    decide_push;
  filing_t decide_filing;
  logic    decide_respond;
  logic    decide_drop_activate;
  logic    decide_drop_requeue;
  logic    decide_refused;
  logic    decide_expire;

  always_comb begin
    logic idle;
    logic in_flight;

    idle      = read2_entry.state == STATE_IDLE || read2_entry.state == STATE_IDLE_STALE;
    in_flight = read2_entry.state == STATE_IN_FLIGHT;

    decide_launch                = 1'b0;
    decide_push                  = 1'b0;
    decide_respond               = 1'b0;
    decide_drop_activate         = 1'b0;
    decide_drop_requeue          = 1'b0;
    decide_refused               = 1'b0;
    decide_expire                = 1'b0;
    decide_filing.file           = 1'b0;
    decide_filing.requeue        = 1'b0;
    decide_filing.register_write = 1'b0;
    decide_filing.tunnel         = read2_tunnel;
    decide_filing.entry          = read2_entry;
    tag_in_rule                  = RULE_VT;

    if (read2_valid) begin
      case (read2_op)
        OP_ACTIVATE: begin
          if (!read2_served && idle) begin
            decide_launch = 1'b1;
            tag_in_rule   = read2_entry.state == STATE_IDLE ? RULE_LATER : RULE_VT;
          end
          else begin
            decide_drop_activate = 1'b1;
          end
        end
        OP_REQUEUE: begin
          if (!read2_served && in_flight && read2_word[LEN_W-1:0] != '0) begin
            decide_launch = 1'b1;
            tag_in_rule   = flight_released ? RULE_LATER : RULE_FINISH;
          end
          else if (!read2_served && in_flight) begin
            decide_push                 = 1'b1;
            decide_filing.requeue       = 1'b1;
            decide_filing.entry.length  = '0;
            decide_filing.entry.state   = STATE_IDLE;
          end
          else begin
            decide_drop_requeue = 1'b1;
          end
        end
        OP_READ: begin
          decide_respond = 1'b1;
        end
        OP_WRITE: begin
          decide_respond = 1'b1;
          decide_refused = read2_served && read2_field == 3'd0 && read2_word[WEIGHT_W-1:0] == '0;
          if (!read2_served) begin
            decide_push                  = 1'b1;
            decide_filing.register_write = 1'b1;
            decide_filing.entry.weight   = read2_word[WEIGHT_W-1:0];
          end
        end
        OP_SCRUB: begin
          if (read2_entry.state == STATE_IDLE && finish_minus_vt[TAG_W-1]) begin
            decide_push               = 1'b1;
            decide_filing.entry.state = STATE_IDLE_STALE;
          end
          // Only released departures age. The expiry pulses rq_done as a
          // requeue would, so that the selector's entry frees its slot. A
          // released F that falls behind V is moved up to V, so that it
          // stays inside the compare window however late the requeue comes.
          else if (in_flight && flight_released && !flight_expired && !(flight_expiring && intake_probe_requeue)) begin
            decide_push                   = 1'b1;
            decide_filing.entry.link[3:0] = flight_age + 1'b1;
            decide_filing.requeue         = flight_expiring;
            decide_expire                 = flight_expiring;
            if (finish_minus_vt[TAG_W-1]) begin
              decide_filing.entry.finish = vt_q;
            end
          end
          else if (in_flight && flight_expired && finish_minus_vt[TAG_W-1]) begin
            decide_push                = 1'b1;
            decide_filing.entry.finish = vt_q;
          end
        end
        OP_DRAIN: begin
          decide_push        = 1'b1;
          decide_filing.file = 1'b1;
        end
        OP_RELEASE: begin
          if (in_flight) begin
            decide_push                 = 1'b1;
            decide_filing.entry.link[4] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign drain_link_valid = read2_valid && read2_op == OP_DRAIN;
  assign drain_link       = read2_entry.link;

  // F order behind a set-aside drain

  // The later bucket's tunnels can follow the unread rest of the set-aside
  // bucket in F. Each tunnel read from that bucket gives its F less the
  // offset of its S in the bucket, the F that it would have with its own
  // L x W from the bucket's start, and the least of these stands for the
  // unread rest. From the set-aside until the bucket's last tunnel is read,
  // a candidate whose S lies after the bucket is not shown before a tunnel
  // of the bucket has been read, and then only while its F lies at most one
  // fine bucket after that one's. Other candidates go as behind a drain in
  // list order.
  logic                        order_read;
  logic [TAG_W-1:0]            order_reach;
  logic [TAG_W-1:0]            order_lead;

  assign order_read = drain_state == DRAIN_WAIT && drain_link_valid && drain_wheel == WHEEL_SF && (!resume_valid || order_swapped);
  assign order_lead = order_reach - order_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_taken <= 1'b0;
    end
    else begin
      order_taken <= order_read;
    end
  end

  always_ff @(posedge clk) begin
    order_reach <= read2_entry.finish - TAG_W'(read2_entry.start[FINE_SHIFT-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drain_state == DRAIN_IDLE || (drain_state == DRAIN_COOL && drain_cool == 2'd3 && order_swapped)) begin
      order_hold  <= 1'b0;
      order_bound <= 1'b0;
    end
    else begin
      if (drain_preempt) begin
        order_hold <= 1'b1;
      end
      else if (order_read && drain_link == drain_tunnel) begin
        order_hold <= 1'b0;
      end
      if (order_taken) begin
        order_bound <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_taken && (!order_bound || order_lead[TAG_W-1])) begin
      order_finish <= order_reach;
    end
    if (drain_preempt) begin
      order_start <= current_abs[WHEEL_SF] + ABS_W'(BUCKET_BITS'(drain_bucket - current_low[WHEEL_SF]));
    end
  end

  // ==========================================================================
  // Tag unit
  // ==========================================================================

  assign tag_in_valid         = decide_launch;
  assign tag_in_stored_finish = read2_entry.finish;
  // The multiplier's operand has a register of its own, since its Booth
  // digits alone load every bit some twenty times
  assign tag_in_length        = read2_length;
  assign tag_in_weight        = read2_entry.weight;
  assign tag_in_context       = {read2_entry.weight, read2_word[LEN_W-1:0], read2_op == OP_REQUEUE};

  logic [2:0] shadow_activation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid      <= '0;
      shadow_activation <= '0;
    end
    else begin
      shadow_valid      <= {shadow_valid[1:0], decide_launch};
      shadow_activation <= {shadow_activation[1:0], decide_launch && read2_op == OP_ACTIVATE};
    end
  end

  always_ff @(posedge clk) begin
    shadow_tunnel <= {shadow_tunnel[1:0], read2_tunnel};
  end

  filing_t tag_filing;

  assign tag_filing.file           = 1'b1;
  assign tag_filing.requeue        = tag_out_context[0];
  assign tag_filing.register_write = 1'b0;
  // The interlock's record of the tunnel leaves the tag unit with it
  assign tag_filing.tunnel         = shadow_tunnel[2];
  assign tag_filing.entry.start    = tag_out_start;
  assign tag_filing.entry.finish   = tag_out_finish;
  assign tag_filing.entry.weight   = tag_out_context[LEN_W+1 +: WEIGHT_W];
  assign tag_filing.entry.length   = tag_out_context[1 +: LEN_W];
  assign tag_filing.entry.link     = '0;
  assign tag_filing.entry.state    = STATE_FILED;

  // ==========================================================================
  // Filing queue
  // ==========================================================================

  logic [1:0] filing_write_pointer;
  logic [1:0] filing_read_pointer;
  filing_t    filing_first;
  filing_t    filing_second;

  for (genvar i = 0; i < FILING_DEPTH; i++) begin : g_filing
    logic    take_tag;
    logic    take_decide;
    logic    slot_clk;
    filing_t slot_data;

    assign take_tag    = tag_out_valid && filing_write_pointer == 2'(i);
    assign take_decide = decide_push && (tag_out_valid ? filing_write_pointer + 2'd1 : filing_write_pointer) == 2'(i);

    shp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_tag || take_decide),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= take_tag ? tag_filing : decide_filing;
    end

    assign filing_slot[i] = slot_data;

    assign filing_slot_valid[i] = 3'(2'(2'(i) - filing_read_pointer)) < filing_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filing_write_pointer <= '0;
      filing_read_pointer  <= '0;
      filing_count         <= '0;
    end
    else begin
      filing_write_pointer <= filing_write_pointer + 2'(tag_out_valid) + 2'(decide_push);
      filing_read_pointer  <= filing_read_pointer + 2'(filing_pop);
      filing_count         <= filing_count + 3'(tag_out_valid) + 3'(decide_push) - 3'(filing_pop);
    end
  end

  assign filing_first  = filing_slot[filing_read_pointer];
  assign filing_second = filing_slot[filing_read_pointer + 2'd1];

  // The entry under filing is copied out of the queue, so that the queue's
  // read mux stays off the filing paths. It stays in the queue, and so in
  // the interlock, until its commit.
  logic filing_load;
  logic filing_head_clk;

  shp_clock_gate u_filing_head_gate (
    .clk         (clk),
    .enable      (filing_load),
    .test_enable (scan_en),
    .gated_clk   (filing_head_clk)
  );

  always_ff @(posedge filing_head_clk) begin
    filing_head <= backend_state == BACKEND_IDLE ? filing_first : filing_second;
  end

  // ==========================================================================
  // Filing: compare against virtual time and the current buckets
  // ==========================================================================

  logic [TAG_W-1:0] vt_minus_start;
  logic [TAG_W-1:0] finish_minus_df;
  logic [TAG_W-1:0] finish_minus_dc;
  logic [TAG_W-1:0] start_minus_sf;
  logic [TAG_W-1:0] start_minus_sc;

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_eligible (
    .a         (vt_q),
    .b         (~filing_head.entry.start),
    .carry_in  (1'b1),
    .sum       (vt_minus_start),
    .carry_out ()
  );

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_scheduling_fine (
    .a         (filing_head.entry.finish),
    .b         (~{current_abs[WHEEL_DF], {FINE_SHIFT{1'b0}}}),
    .carry_in  (1'b1),
    .sum       (finish_minus_df),
    .carry_out ()
  );

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_scheduling_coarse (
    .a         (filing_head.entry.finish),
    .b         (~{current_abs[WHEEL_DC][COARSE_W-1:0], {COARSE_SHIFT{1'b0}}}),
    .carry_in  (1'b1),
    .sum       (finish_minus_dc),
    .carry_out ()
  );

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_shaping_fine (
    .a         (filing_head.entry.start),
    .b         (~{current_abs[WHEEL_SF], {FINE_SHIFT{1'b0}}}),
    .carry_in  (1'b1),
    .sum       (start_minus_sf),
    .carry_out ()
  );

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_shaping_coarse (
    .a         (filing_head.entry.start),
    .b         (~{current_abs[WHEEL_SC][COARSE_W-1:0], {COARSE_SHIFT{1'b0}}}),
    .carry_in  (1'b1),
    .sum       (start_minus_sc),
    .carry_out ()
  );

  logic filed_eligible;
  logic filed_before;
  logic filed_within;
  logic filed_coarse_within;

  always_ff @(posedge clk) begin
    if (backend_state == BACKEND_COMPUTE) begin
      filed_eligible <= !vt_minus_start[TAG_W-1];
      if (!vt_minus_start[TAG_W-1]) begin
        filed_before        <= finish_minus_df[TAG_W-1];
        filed_within        <= finish_minus_df[TAG_W-1:COARSE_SHIFT] == '0;
        filed_coarse_within <= finish_minus_dc[TAG_W-1:COARSE_SHIFT+BUCKET_BITS] == '0;
      end
      else begin
        filed_before        <= start_minus_sf[TAG_W-1];
        filed_within        <= start_minus_sf[TAG_W-1:COARSE_SHIFT] == '0;
        filed_coarse_within <= start_minus_sc[TAG_W-1:COARSE_SHIFT+BUCKET_BITS] == '0;
      end
    end
  end

  // ==========================================================================
  // Filing: target bucket and insertion
  // ==========================================================================

  logic [TAG_W-1:0] filed_key;
  logic [1:0]       fine_wheel;
  logic [1:0]       coarse_wheel;

  assign filed_key    = filed_eligible ? filing_head.entry.finish : filing_head.entry.start;
  assign fine_wheel   = filed_eligible ? WHEEL_DF : WHEEL_SF;
  assign coarse_wheel = filed_eligible ? WHEEL_DC : WHEEL_SC;

  // Only the calendar under filing holds its current buckets
  assign filing_calendar[WHEEL_DF] = filed_eligible;
  assign filing_calendar[WHEEL_DC] = filed_eligible;
  assign filing_calendar[WHEEL_SF] = !filed_eligible;
  assign filing_calendar[WHEEL_SC] = !filed_eligible;

  // A tag beyond the coarse span is parked in the coarse bucket farthest
  // ahead and filed again when that bucket is entered.
  logic [1:0]             target_wheel_next;
  logic [BUCKET_BITS-1:0] target_bucket_next;

  always_comb begin
    if (filed_before) begin
      target_wheel_next  = fine_wheel;
      target_bucket_next = current_low[fine_wheel];
    end
    else if (filed_within) begin
      target_wheel_next  = fine_wheel;
      target_bucket_next = filed_key[FINE_SHIFT +: BUCKET_BITS];
    end
    else if (filed_coarse_within) begin
      target_wheel_next  = coarse_wheel;
      target_bucket_next = filed_key[COARSE_SHIFT +: BUCKET_BITS];
    end
    else begin
      target_wheel_next  = coarse_wheel;
      target_bucket_next = current_low[coarse_wheel] - 1'b1;
    end
  end

  // The compares against the candidate path take a copy of the target, to
  // keep them off the target's fan-out to the wheels and head memories
  logic [1:0]             match_wheel;
  logic [BUCKET_BITS-1:0] match_bucket;

  always_ff @(posedge clk) begin
    if (backend_state == BACKEND_TARGET) begin
      target_wheel  <= target_wheel_next;
      target_bucket <= target_bucket_next;
      match_wheel   <= target_wheel_next;
      match_bucket  <= target_bucket_next;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_target
    assign wheel_target_bucket[w] = target_bucket;
  end

  // In the target step every wheel probes the bucket that the key gives it,
  // so a target taken from the key is classified in the next cycle. The
  // current and parking buckets are probed a cycle later instead.
  logic                        target_step;
  logic [3:0][BUCKET_BITS-1:0] key_bucket;
  logic                        key_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_step <= 1'b0;
    end
    else begin
      target_step <= backend_state == BACKEND_COMPUTE;
    end
  end

  assign key_bucket[WHEEL_DF] = filing_head.entry.finish[FINE_SHIFT +: BUCKET_BITS];
  assign key_bucket[WHEEL_DC] = filing_head.entry.finish[COARSE_SHIFT +: BUCKET_BITS];
  assign key_bucket[WHEEL_SF] = filing_head.entry.start[FINE_SHIFT +: BUCKET_BITS];
  assign key_bucket[WHEEL_SC] = filing_head.entry.start[COARSE_SHIFT +: BUCKET_BITS];
  assign key_target           = !filed_before && (filed_within || filed_coarse_within);

  for (genvar w = 0; w < 4; w++) begin : g_probe
    assign wheel_probe_bucket[w] = target_step ? key_bucket[w] : target_bucket;
  end

  logic target_claimed;
  logic target_candidate;
  logic target_draining;
  logic target_occupied;

  // A bucket whose head the candidate path writes in this cycle is claimed
  // too, since a head read of it now would return the old head.
  assign target_claimed   = (pick_valid && pick_wheel == match_wheel && pick_bucket == match_bucket)
                         || (newer_valid && newer_wheel == match_wheel && newer_bucket == match_bucket)
                         || (cand_head_write_valid && cand_head_write_wheel == match_wheel
                             && cand_head_write_bucket == match_bucket);
  assign target_candidate = cand_loaded && cand_wheel == match_wheel && cand_bucket == match_bucket;
  assign target_draining  = drain_active && drain_wheel == match_wheel && drain_bucket == match_bucket;
  assign target_occupied  = wheel_target_occupied[target_wheel];

  logic          backend_head_read;
  insert_class_t insert_class;
  logic          commit_first;
  logic [INDEX_W-1:0] commit_head;
  logic          head_write_free;
  logic          commit_now;
  logic          plain_now;

  assign backend_head_read = backend_state == BACKEND_DECIDE && !target_draining && !target_claimed && !target_candidate
                          && target_occupied && !(cand_head_read_valid && cand_head_read_wheel == target_wheel);

  assign backend_file_hold = backend_state == BACKEND_TARGET || backend_state == BACKEND_PROBE || backend_state == BACKEND_DECIDE
                          || (backend_state == BACKEND_COMMIT && filing_head.file);

  // Checks repeated in the commit cycle, since the candidate can have moved
  logic commit_recheck;
  logic commit_table_free;

  assign commit_table_free = !read_blocked[filing_head.tunnel[1:0]];
  assign head_write_free   = !(cand_head_write_valid && cand_head_write_wheel == target_wheel);
  assign commit_recheck    = !target_claimed && !target_draining
                          && (insert_class == CLASS_BEHIND ? target_candidate && !cand_trigger : !target_candidate);
  assign commit_now        = backend_state == BACKEND_COMMIT && filing_head.file && !commit_block && commit_recheck
                          && commit_table_free && (insert_class == CLASS_BEHIND || head_write_free);
  assign plain_now         = backend_state == BACKEND_COMMIT && !filing_head.file && commit_table_free;
  assign filing_pop        = commit_now || plain_now;
  assign write_retire      = plain_now && filing_head.register_write;

  backend_state_t after_pop;

  assign after_pop   = filing_count > 3'd1 ? (filing_second.file ? BACKEND_COMPUTE : BACKEND_COMMIT) : BACKEND_IDLE;
  assign filing_load = (backend_state == BACKEND_IDLE && filing_count != '0) || (filing_pop && filing_count > 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backend_state <= BACKEND_IDLE;
    end
    else begin
      case (backend_state)
        BACKEND_IDLE: begin
          if (filing_count != '0) begin
            backend_state <= filing_first.file ? BACKEND_COMPUTE : BACKEND_COMMIT;
          end
        end
        BACKEND_COMPUTE: begin
          backend_state <= BACKEND_TARGET;
        end
        // A current bucket of the calendar that moved at the end of the
        // compare cycle makes the compare stale
        BACKEND_TARGET: begin
          if (current_moved[fine_wheel] || current_moved[coarse_wheel]) begin
            backend_state <= BACKEND_COMPUTE;
          end
          else if (key_target) begin
            backend_state <= BACKEND_DECIDE;
          end
          else begin
            backend_state <= BACKEND_PROBE;
          end
        end
        // The wheels read the target's group word
        BACKEND_PROBE: begin
          backend_state <= BACKEND_DECIDE;
        end
        BACKEND_DECIDE: begin
          if (target_draining) begin
            backend_state <= BACKEND_COMPUTE;
          end
          else if (!target_claimed && (target_candidate || !target_occupied || backend_head_read)) begin
            backend_state <= BACKEND_COMMIT;
          end
        end
        default: begin
          if (filing_pop) begin
            backend_state <= after_pop;
          end
          else if (filing_head.file && !commit_block && !commit_recheck) begin
            backend_state <= BACKEND_DECIDE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (backend_state == BACKEND_DECIDE) begin
      insert_class <= target_candidate ? CLASS_BEHIND : target_occupied ? CLASS_HEAD : CLASS_EMPTY;
      commit_first <= 1'b1;
    end
    else begin
      commit_first <= 1'b0;
    end
    if (commit_first) begin
      commit_head <= head_read_lane[target_wheel];
    end
  end

  // The target's offset from its wheel's current bucket is registered a
  // cycle ahead of the commit, which is exact because that wheel is held
  // from the target step to the commit.
  logic [BUCKET_BITS-1:0] target_offset;

  always_ff @(posedge clk) begin
    target_offset <= target_bucket - current_low[target_wheel];
  end

  // Commit of a filed tunnel
  logic [INDEX_W-1:0] filed_link;

  always_comb begin
    case (insert_class)
      CLASS_BEHIND: filed_link = cand_link == cand_tunnel ? filing_head.tunnel : cand_link;
      CLASS_HEAD:   filed_link = commit_first ? head_read_lane[target_wheel] : commit_head;
      default:      filed_link = filing_head.tunnel;
    endcase
  end

  assign commit_valid        = commit_now;
  assign commit_behind       = insert_class == CLASS_BEHIND;
  assign commit_wheel        = target_wheel;
  assign commit_bucket       = target_bucket;
  assign commit_offset       = target_offset;
  assign commit_tunnel       = filing_head.tunnel;
  assign commit_entry.start  = filing_head.entry.start;
  assign commit_entry.finish = filing_head.entry.finish;
  assign commit_entry.weight = filing_head.entry.weight;
  assign commit_entry.length = filing_head.entry.length;
  assign commit_entry.link   = filed_link;
  assign commit_entry.state  = STATE_FILED;

  for (genvar w = 0; w < 4; w++) begin : g_set
    assign wheel_set_valid[w] = commit_now && insert_class == CLASS_EMPTY && target_wheel == 2'(w);
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end
    else begin
      recent_valid <= {recent_valid[2:0], commit_now && insert_class != CLASS_BEHIND};
    end
  end

  always_ff @(posedge clk) begin
    recent_wheel  <= {recent_wheel[2:0], target_wheel};
    recent_bucket <= {recent_bucket[2:0], target_bucket};
  end

  assign fc_table_write = commit_now || (plain_now && !(filing_head.register_write && write_tainted));
  assign fc_macro       = filing_head.tunnel[1:0];

  // ==========================================================================
  // Tunnel table access
  // ==========================================================================

  // The candidate path owns its cycles: the write-back on one macro in the
  // cycle after its trigger, and the read on all four in the cycle after
  // that, since its macro is known only from the head read data.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      cand_table_write_here[m] = cand_table_write_valid && cand_table_write_tunnel[1:0] == 2'(m);
      read_blocked[m]          = !initialized || cand_table_write_here[m] || cand_table_read_valid;
      issue_blocked[m]         = read_blocked[m] || (backend_state == BACKEND_COMMIT && fc_macro == 2'(m));
    end
  end

  logic [1:0] cand_read_macro;

  always_ff @(posedge clk) begin
    if (cand_table_read_valid) begin
      cand_read_macro <= cand_table_read_tunnel[1:0];
    end
  end

  assign cand_read_entry = table_read_data[cand_read_macro];

  always_comb begin
    logic fc_here;
    logic issue_here;
    logic cand_read_here;

    for (int m = 0; m < 4; m++) begin
      cand_read_here = cand_table_read_valid && cand_table_read_tunnel[1:0] == 2'(m);
      fc_here        = fc_table_write && fc_macro == 2'(m);
      issue_here     = issue_valid && issue_read && issue_tunnel[1:0] == 2'(m);

      table_enable[m]     = !initialized || cand_table_write_here[m] || cand_read_here || fc_here || issue_here;
      table_write[m]      = !initialized || cand_table_write_here[m] || fc_here;
      table_address[m]    = issue_tunnel[INDEX_W-1:2];
      table_write_data[m] = filing_head.entry;
      if (!initialized) begin
        table_address[m]    = sweep_count[7:0];
        table_write_data[m] = sweep_entry;
      end
      else if (cand_table_write_here[m]) begin
        table_address[m]    = cand_table_write_tunnel[INDEX_W-1:2];
        table_write_data[m] = cand_table_write_entry;
      end
      else if (cand_read_here) begin
        table_address[m] = cand_table_read_tunnel[INDEX_W-1:2];
      end
      else if (fc_here) begin
        table_address[m] = filing_head.tunnel[INDEX_W-1:2];
        if (commit_now) begin
          table_write_data[m] = commit_entry;
        end
      end
    end
  end

  // ==========================================================================
  // Bucket head access
  // ==========================================================================

  logic [3:0][1:0][3:0]        lane_write;
  logic [7:0][INDEX_W-1:0]     head_value;
  logic [3:0]                  head_read_any;
  logic [3:0][BUCKET_BITS-1:0] head_read_bucket;
  logic [3:0][2:0]             head_last_read;

  always_comb begin
    logic                   cand_read;
    logic                   backend_read;
    logic                   drain_read;
    logic                   cand_write;
    logic                   backend_write;
    logic [BUCKET_BITS-1:0] write_bucket;

    drain_head_grant = 1'b0;
    for (int w = 0; w < 4; w++) begin
      cand_read           = cand_head_read_valid && cand_head_read_wheel == 2'(w);
      backend_read        = backend_head_read && target_wheel == 2'(w);
      drain_read          = drain_state == DRAIN_HEAD && drain_wheel == 2'(w) && !cand_read && !backend_read;
      head_read_any[w]    = cand_read || backend_read || drain_read;
      head_read_bucket[w] = cand_read ? cand_head_read_bucket : backend_read ? target_bucket : drain_bucket;
      if (drain_read) begin
        drain_head_grant = 1'b1;
      end

      cand_write    = cand_head_write_valid && cand_head_write_wheel == 2'(w);
      backend_write = commit_now && insert_class != CLASS_BEHIND && target_wheel == 2'(w);
      write_bucket  = cand_write ? cand_head_write_bucket : target_bucket;

      for (int k = 0; k < 2; k++) begin
        head_read_enable[2*w+k]   = head_read_any[w] && head_read_bucket[w][0] == 1'(k);
        head_read_address[2*w+k]  = 7'(head_read_bucket[w][BUCKET_BITS-1:3]);
        head_write_enable[2*w+k]  = (cand_write || backend_write) && write_bucket[0] == 1'(k);
        head_write_address[2*w+k] = 7'(write_bucket[BUCKET_BITS-1:3]);
        head_write_data[2*w+k]    = {4{6'd0, head_value[2*w+k]}};
        for (int lane = 0; lane < 4; lane++) begin
          head_write_mask[2*w+k][16*lane +: 16] = {16{lane_write[w][k][lane]}};
        end
      end
    end
  end

  // The value of the next head write is taken a cycle ahead too, into one
  // register for each macro. A filing commit's tunnel is already in
  // filing_head in the cycle before it.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 2; k++) begin
        head_value[2*w+k] <= (cand_head_write_next && cand_wheel == 2'(w)) ? cand_link : filing_head.tunnel;
      end
    end
  end

  // The lane of the next head write is decoded a cycle ahead, into one
  // register for each macro and lane, to keep a decode off the mask pins.
  // A candidate write takes the wheel's write port, so a filing commit can
  // use the lane of its target only in a cycle without one.
  always_ff @(posedge clk) begin
    logic [1:0] lane_next;

    for (int w = 0; w < 4; w++) begin
      lane_next = (cand_head_write_next && cand_wheel == 2'(w)) ? cand_bucket[2:1] : target_bucket[2:1];
      for (int k = 0; k < 2; k++) begin
        lane_write[w][k] <= 4'b0001 << lane_next;
      end
    end
  end

  // Read data is used only in the cycle after its read
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (head_read_any[w]) begin
        head_last_read[w] <= head_read_bucket[w][2:0];
      end
    end
  end

  always_comb begin
    logic [63:0] word;

    for (int w = 0; w < 4; w++) begin
      word              = head_read_data[2*w + int'(head_last_read[w][0])];
      head_read_lane[w] = word[{head_last_read[w][2:1], 4'd0} +: INDEX_W];
    end
  end

  // ==========================================================================
  // Responses, counters and completions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid            <= 1'b0;
      stat_drop_act_busy   <= 1'b0;
      stat_drop_rq_idle    <= 1'b0;
      stat_weight_refused  <= 1'b0;
      stat_requeue_timeout <= 1'b0;
      rq_done              <= 1'b0;
    end
    else begin
      rsp_valid            <= decide_respond;
      stat_drop_act_busy   <= decide_drop_activate;
      stat_drop_rq_idle    <= decide_drop_requeue;
      stat_weight_refused  <= decide_refused;
      stat_requeue_timeout <= decide_expire;
      rq_done              <= filing_pop && filing_head.requeue;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_respond) begin
      if (read2_op == OP_READ) begin
        rsp_data <= read2_served ? read2_word : field_word(read2_field, read2_entry);
      end
      else begin
        rsp_data <= '0;
      end
    end
    if (filing_pop) begin
      rq_done_tunnel <= filing_head.tunnel;
    end
  end


  // ==========================================================================
  // Pending and waiting start tags
  // ==========================================================================

  logic       pending_now;
  logic [1:0] pending_trail;
  logic       filing_activation;
  logic       eligible_loaded;
  logic [7:0] coarse_commits;

  // Filed activations and drains, which share the file flag
  always_comb begin
    filing_activation = 1'b0;
    for (int i = 0; i < FILING_DEPTH; i++) begin
      if (filing_slot_valid[i] && filing_slot[i].file && !filing_slot[i].requeue) begin
        filing_activation = 1'b1;
      end
    end
  end

  assign eligible_loaded = cand_loaded && !cand_wheel[1] && !cand_stale && !cand_withdrawing;

  // The shaping coarse wheel's first bucket is found by a search that can
  // lag a commit, so pending covers the search after every commit there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_commits <= '0;
    end
    else begin
      coarse_commits <= {coarse_commits[6:0], commit_now && target_wheel == WHEEL_SC};
    end
  end

  // Requeues, register accesses, release marks and the scrub never hold
  // pending, since the outstanding departures and shape_start bound them.
  // The pop or withdrawal of the candidate raises it at once, because
  // cand_valid falls in the next cycle while elig falls a cycle later.
  assign pending_now = !initialized || intake_activation
                    || (read1_valid && read1_op == OP_ACTIVATE) || (read2_valid && read2_op == OP_ACTIVATE)
                    || |shadow_activation || filing_activation
                    || drain_active || |drain_needed || |coarse_commits
                    || (!(wheel_empty[WHEEL_DF] && wheel_empty[WHEEL_DC]) && (!eligible_loaded || cand_trigger));

  // Held two cycles past the last cause, so that the candidate and shape
  // outputs have settled when it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_trail <= 2'b11;
      pending       <= 1'b1;
    end
    else begin
      pending_trail <= {pending_trail[0], pending_now};
      pending       <= pending_now || |pending_trail;
    end
  end

  logic [BUCKET_BITS-1:0] shaping_coarse_offset;
  logic [COARSE_W-1:0]    shaping_coarse_first;

  assign shaping_coarse_offset = wheel_found_bucket[WHEEL_SC] - current_low[WHEEL_SC];
  assign shaping_coarse_first  = current_abs[WHEEL_SC][COARSE_W-1:0] + COARSE_W'(shaping_coarse_offset);

  // After the pop of a shaping candidate whose successor is known, the
  // bucket after the successor's bounds the shaping tunnels until the
  // register is loaded again. A commit to a shaping wheel ends it, since the
  // new tunnel can start earlier. The bound is formed a cycle after the pop
  // from the registered successor bucket, and the shaping fine wheel's
  // current bucket stands in for that cycle.
  logic             reload_valid;
  logic             reload_ready;
  logic [ABS_W-1:0] reload_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_valid <= 1'b0;
      reload_ready <= 1'b0;
    end
    else if (cand_shaping_pop) begin
      reload_valid <= 1'b1;
      reload_ready <= 1'b0;
    end
    else if (cand_loaded || (commit_now && target_wheel[1])) begin
      reload_valid <= 1'b0;
      reload_ready <= 1'b0;
    end
    else begin
      reload_ready <= reload_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reload_valid && !reload_ready) begin
      reload_bucket <= current_abs[WHEEL_SF] + ABS_W'(BUCKET_BITS'(cand_shaping_bucket - current_low[WHEEL_SF])) + ABS_W'(1);
    end
  end

  // Start of the first occupied shaping coarse bucket, in fine buckets
  // and a cycle old. The fine wheel can hold tags up to a fine span ahead
  // of its current bucket, so a shaping candidate or a reload bound can lie
  // beyond a tunnel that waits in the coarse wheel. Only a commit to that
  // wheel makes its first bucket earlier, and pending covers the lag then.
  logic             coarse_occupied;
  logic [ABS_W-1:0] coarse_start;
  logic [ABS_W-1:0] candidate_bucket;
  logic [ABS_W-1:0] candidate_lead;
  logic [ABS_W-1:0] cover_lead;
  logic [ABS_W-1:0] reload_lead;
  logic             candidate_capped;
  logic             cover_capped;
  logic             reload_capped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_occupied <= 1'b0;
    end
    else begin
      coarse_occupied <= !wheel_empty[WHEEL_SC];
    end
  end

  always_ff @(posedge clk) begin
    if (wheel_found[WHEEL_SC] && wheel_found_start[WHEEL_SC] == current_low[WHEEL_SC]) begin
      coarse_start <= {shaping_coarse_first, BUCKET_BITS'(0)};
    end
    else begin
      coarse_start <= {current_abs[WHEEL_SC][COARSE_W-1:0], BUCKET_BITS'(0)};
    end
  end

  // A jump to the candidate's S is granted with a cover of up to two
  // buckets after the candidate's, so the grant is refused while the
  // coarse bucket starts before the end of that cover.
  assign candidate_bucket = cand_start[TAG_W-1:FINE_SHIFT];
  assign candidate_lead   = candidate_bucket - coarse_start;
  assign cover_lead       = candidate_bucket + ABS_W'(2) - coarse_start;
  assign reload_lead      = reload_bucket - coarse_start;
  assign candidate_capped = coarse_occupied && !candidate_lead[ABS_W-1];
  assign cover_capped     = coarse_occupied && !cover_lead[ABS_W-1] && (cover_lead != '0);
  assign reload_capped    = coarse_occupied && !reload_lead[ABS_W-1];

  // A tunnel committed to a shaping wheel shows in its bitmap two cycles
  // later, so the cycle after the commit takes the shaping fine wheel's
  // current bucket, which no shaping tag precedes. A candidate that the
  // commit makes stale is known by then.
  logic shaping_commit_late;
  logic shaping_fresh;

  assign shaping_fresh = cand_loaded && cand_wheel == WHEEL_SF && !cand_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shaping_commit_late <= 1'b0;
    end
    else begin
      shaping_commit_late <= commit_now && target_wheel[1];
    end
  end

  // First occupied shaping fine bucket, from the candidate's search and
  // its recent commits, as an offset from the current bucket of the cycle
  // before. It is taken only while the register holds a scheduling
  // candidate, which keeps the shaping wheel's search running from its
  // current bucket. The offset is registered, then added to the current
  // bucket, and a move of the current bucket in either cycle drops it.
  logic                   first_offset_valid;
  logic [BUCKET_BITS-1:0] first_offset;
  logic                   shaping_first_valid;
  logic [ABS_W-1:0]       shaping_first_start;
  logic [ABS_W-1:0]       shaping_first_lead;
  logic                   shaping_first_capped;
  logic                   shaping_first_used;
  logic                   shaping_commit_older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_offset_valid  <= 1'b0;
      shaping_first_valid <= 1'b0;
    end
    else begin
      first_offset_valid  <= cand_first_valid && cand_loaded && !cand_wheel[1] && !current_moved[WHEEL_SF];
      shaping_first_valid <= first_offset_valid && cand_loaded && !cand_wheel[1] && !current_moved[WHEEL_SF];
    end
  end

  always_ff @(posedge clk) begin
    first_offset        <= cand_first_offset;
    shaping_first_start <= current_abs[WHEEL_SF] + ABS_W'(first_offset);
  end

  // The first bucket misses the commits of the two cycles before, which
  // the current bucket still bounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shaping_commit_older <= 1'b0;
    end
    else begin
      shaping_commit_older <= shaping_commit_late;
    end
  end

  assign shaping_first_lead   = shaping_first_start - coarse_start;
  assign shaping_first_capped = coarse_occupied && !shaping_first_lead[ABS_W-1];
  assign shaping_first_used   = shaping_first_valid && cand_loaded && !cand_wheel[1] && !shaping_commit_late && !shaping_commit_older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_valid <= 1'b0;
    end
    else begin
      shape_valid <= (cand_loaded && cand_wheel == WHEEL_SF) || reload_valid || shaping_commit_late
                  || !wheel_empty[WHEEL_SF] || !wheel_empty[WHEEL_SC];
    end
  end

  // Lower bound on every waiting start tag: the shaping candidate itself,
  // else the bucket after a popped one, else the first occupied shaping
  // fine bucket, else the shaping fine current bucket, else the first
  // coarse bucket. The first three are capped by the first coarse bucket.
  // A stale candidate can have an earlier tunnel behind it, so it takes
  // the current bucket's bound.
  always_ff @(posedge clk) begin
    if (shaping_fresh) begin
      shape_start <= candidate_capped ? {coarse_start, FINE_SHIFT'(0)} : cand_start;
    end
    else if (reload_ready) begin
      shape_start <= reload_capped ? {coarse_start, FINE_SHIFT'(0)} : {reload_bucket, FINE_SHIFT'(0)};
    end
    else if (shaping_first_used) begin
      shape_start <= {shaping_first_capped ? coarse_start : shaping_first_start, FINE_SHIFT'(0)};
    end
    else if (!wheel_empty[WHEEL_SF] || shaping_commit_late) begin
      shape_start <= {current_abs[WHEEL_SF], {FINE_SHIFT{1'b0}}};
    end
    else if (wheel_found[WHEEL_SC] && wheel_found_start[WHEEL_SC] == current_low[WHEEL_SC]) begin
      shape_start <= {shaping_coarse_first, {COARSE_SHIFT{1'b0}}};
    end
    else begin
      shape_start <= {current_abs[WHEEL_SC][COARSE_W-1:0], {COARSE_SHIFT{1'b0}}};
    end
  end

  // shape_below tells the selector that a jump to shape_start must not
  // grant the candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_below <= 1'b1;
    end
    else begin
      shape_below <= !shaping_fresh || candidate_capped || cover_capped;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef SYNTHESIS
  // Assertions wait for a reset that has lasted longer than the reset
  // pipeline, because a random start can leave short runs of 0 in it.
  logic [2:0] reset_low_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_low_cycles != 3'd7) begin
        reset_low_cycles <= reset_low_cycles + 3'd1;
      end
      if (reset_low_cycles >= 3'd5) begin
        reset_seen <= 1'b1;
      end
    end
    else begin
      reset_low_cycles <= '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) commit_now |-> !target_draining);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   commit_now |-> target_offset == BUCKET_BITS'(target_bucket - current_low[target_wheel]));

  // A target taken from the key was probed in the target step
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   backend_state == BACKEND_DECIDE && $past(backend_state) == BACKEND_TARGET |-> key_bucket[target_wheel] == target_bucket);
`endif

  // The move flag agrees with the bucket it moves to
  for (genvar w = 0; w < 4; w++) begin : g_move_check
`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) current_update[w] == (current_next[w] != current_abs[w]));
`endif
  end

  // Every head write finds its lane and value ready
  for (genvar w = 0; w < 4; w++) begin : g_lane_check
    logic       writing;
    logic [1:0] lane;

    assign writing = (cand_head_write_valid && cand_head_write_wheel == 2'(w))
                  || (commit_now && insert_class != CLASS_BEHIND && target_wheel == 2'(w));
    assign lane    = (cand_head_write_valid && cand_head_write_wheel == 2'(w)) ? cand_head_write_bucket[2:1] : target_bucket[2:1];

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) writing |-> lane_write[w][0] == 4'b0001 << lane && lane_write[w][1] == 4'b0001 << lane);
`endif

    logic [INDEX_W-1:0] value;

    assign value = (cand_head_write_valid && cand_head_write_wheel == 2'(w)) ? cand_head_write_data : filing_head.tunnel;

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) writing |-> head_value[2*w] == value && head_value[2*w+1] == value);
`endif
  end

  // A tunnel on its way into the candidate register is never being filed
  logic pick_in_filing;

  always_comb begin
    pick_in_filing = (read1_valid && read1_op == OP_DRAIN && read1_tunnel == hold_pick_tunnel)
                  || (read2_valid && read2_op == OP_DRAIN && read2_tunnel == hold_pick_tunnel);
    for (int i = 0; i < 3; i++) begin
      pick_in_filing = pick_in_filing || (shadow_valid[i] && shadow_tunnel[i] == hold_pick_tunnel);
    end
    for (int i = 0; i < FILING_DEPTH; i++) begin
      pick_in_filing = pick_in_filing || (filing_slot_valid[i] && filing_slot[i].file && filing_slot[i].tunnel == hold_pick_tunnel);
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) hold_pick_valid |-> !pick_in_filing);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) tag_out_valid == shadow_valid[2]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) filing_count <= 3'(FILING_DEPTH));
`endif

endmodule

// ============================================================================
// shp_candidate.sv  Candidate register, lookahead, withdrawal and reload
// ============================================================================

module shp_candidate
  import shp_pkg::*;
#(
  parameter  int BUCKETS     = shp_pkg::BUCKETS,
  localparam int BUCKET_BITS = $clog2(BUCKETS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        grant_q,
  input  logic [TAG_W-1:0]            vt_q,

  output logic                        cand_valid,
  output logic                        cand_seq,
  output logic                        elig,
  output logic [INDEX_W-1:0]          port_tunnel,
  output logic [TAG_W-1:0]            port_finish,
  output logic [LEN_W-1:0]            port_length,

  output logic                        cand_loaded,
  output logic [INDEX_W-1:0]          cand_tunnel,
  output logic [TAG_W-1:0]            cand_start,
  output logic [TAG_W-1:0]            cand_finish,
  output logic [WEIGHT_W-1:0]         cand_weight,
  output logic [LEN_W-1:0]            cand_length,
  output logic [INDEX_W-1:0]          cand_link,
  output logic [1:0]                  cand_wheel,
  output logic [BUCKET_BITS-1:0]      cand_bucket,
  output logic                        cand_last,
  output logic                        cand_more,

  output logic                        withdrawing,
  output logic                        shaping_pop,
  output logic [BUCKET_BITS-1:0]      shaping_pop_bucket,
  output logic                        stale,
  output logic [1:0]                  stale_wheel,
  output logic [BUCKET_BITS-1:0]      stale_bucket,
  output logic                        trigger_now,
  output logic                        shaping_first_valid,
  output logic [BUCKET_BITS-1:0]      shaping_first_offset,
  output logic                        anchor_valid,
  output logic [1:0]                  anchor_wheel,
  output logic [BUCKET_BITS-1:0]      anchor_bucket,
  output logic                        pick_valid,
  output logic [1:0]                  pick_wheel,
  output logic [BUCKET_BITS-1:0]      pick_bucket,
  output logic                        newer_valid,
  output logic [1:0]                  newer_wheel,
  output logic [BUCKET_BITS-1:0]      newer_bucket,
  output logic                        commit_block,
  output logic                        hold_write_valid,
  output logic [INDEX_W-1:0]          hold_write_tunnel,
  output logic                        hold_pick_valid,
  output logic [INDEX_W-1:0]          hold_pick_tunnel,

  output logic                        bitmap_clear_valid,
  output logic [1:0]                  bitmap_clear_wheel,
  output logic [BUCKET_BITS-1:0]      bitmap_clear_bucket,
  output logic                        head_write_next,
  output logic                        head_write_valid,
  output logic [1:0]                  head_write_wheel,
  output logic [BUCKET_BITS-1:0]      head_write_bucket,
  output logic [INDEX_W-1:0]          head_write_data,
  output logic                        head_read_valid,
  output logic [1:0]                  head_read_wheel,
  output logic [BUCKET_BITS-1:0]      head_read_bucket,
  input  logic [3:0][INDEX_W-1:0]     head_read_lane,
  output logic                        table_write_valid,
  output logic [INDEX_W-1:0]          table_write_tunnel,
  output table_entry_t                table_write_entry,
  output logic                        table_read_valid,
  output logic [INDEX_W-1:0]          table_read_tunnel,
  input  table_entry_t                table_read_entry,

  input  logic [3:0][BUCKET_BITS-1:0] current_bucket,
  input  logic [3:0]                  current_moved,
  input  logic [3:0]                  wheel_empty,
  input  logic [3:0]                  search_valid,
  input  logic [3:0]                  search_found,
  input  logic [3:0][BUCKET_BITS-1:0] search_bucket,
  input  logic [3:0][BUCKET_BITS-1:0] search_start,
  input  logic [3:0]                  drain_needed,
  input  logic                        drain_active,
  input  logic [1:0]                  drain_wheel,
  input  logic [BUCKET_BITS-1:0]      drain_bucket,
  input  logic                        withdraw_request,
  input  logic                        order_hold,
  input  logic [TAG_W-1:0]            order_finish,
  input  logic [TAG_W-FINE_SHIFT-1:0] order_start,
  input  logic                        order_bound,
  output logic                        order_stall,

  input  logic                        commit_valid,
  input  logic                        commit_behind,
  input  logic [1:0]                  commit_wheel,
  input  logic [BUCKET_BITS-1:0]      commit_bucket,
  input  logic [BUCKET_BITS-1:0]      commit_offset,
  input  logic [INDEX_W-1:0]          commit_tunnel,
  input  table_entry_t                commit_entry,
  input  logic [3:0]                  recent_valid,
  input  logic [3:0][1:0]             recent_wheel,
  input  logic [3:0][BUCKET_BITS-1:0] recent_bucket,

  input  logic                        weight_update_valid,
  input  logic [WEIGHT_W-1:0]         weight_update_value,
  input  logic                        weight_write_valid,
  input  logic [INDEX_W-1:0]          weight_write_tunnel,
  input  logic                        last_weight_valid,
  input  logic [INDEX_W-1:0]          last_weight_tunnel,
  input  logic [WEIGHT_W-1:0]         last_weight_value
);

  localparam logic [1:0] WHEEL_DF = 2'd0;
  localparam logic [1:0] WHEEL_DC = 2'd1;
  localparam logic [1:0] WHEEL_SF = 2'd2;

  // Cycles from the fall of cand_valid to the last grant that can still
  // arrive for it: selector input, difference, grant, bank input.
  localparam int GRANT_ROUND_TRIP = 4;

  // Wheel codes double as ranks: scheduling fine before scheduling coarse
  // before shaping fine. Within a wheel the bucket offset from the current
  // bucket orders buckets.
  function automatic logic key_before(
    input logic [1:0]             wheel_a,
    input logic [BUCKET_BITS-1:0] offset_a,
    input logic [1:0]             wheel_b,
    input logic [BUCKET_BITS-1:0] offset_b
  );
    key_before = (wheel_a < wheel_b) || (wheel_a == wheel_b && offset_a < offset_b);
  endfunction

  logic                   loaded;
  logic                   busy;
  logic                   load;
  logic                   presented;
  logic                   port_valid;
  logic                   port_seq;
  logic                   present_pending;
  logic                   sequence_bit;
  logic                   eligible;
  logic                   stale_flag;
  logic [1:0]             earliest_wheel;
  logic [BUCKET_BITS-1:0] earliest_bucket;
  logic                   withdraw_wait;
  logic [2:0]             withdraw_count;
  logic [INDEX_W-1:0]     register_tunnel;
  logic [TAG_W-1:0]       register_start;
  logic [TAG_W-1:0]       register_finish;
  logic [WEIGHT_W-1:0]    register_weight;
  logic [LEN_W-1:0]       register_length;
  logic [INDEX_W-1:0]     register_link;
  logic                   register_last;
  logic [1:0]             register_wheel;
  logic [BUCKET_BITS-1:0] register_bucket;

  // ==========================================================================
  // Current copy of the entry
  // ==========================================================================

  // Insertions behind the candidate and weight writes are held off in the
  // cycle of a pop or withdrawal, so that the write-back takes the register
  logic [INDEX_W-1:0]  link_next;
  logic [WEIGHT_W-1:0] weight_next;
  logic                behind_now;

  assign behind_now  = commit_valid && commit_behind;
  assign link_next   = behind_now ? commit_tunnel : register_link;
  assign weight_next = weight_update_valid ? weight_update_value : register_weight;

  // The candidate's wheel is also held one-hot, for the selects of its
  // current bucket and search result, which would otherwise hang some 30
  // loads on each decode of register_wheel
  logic [3:0]             register_select;
  logic [BUCKET_BITS-1:0] candidate_current;
  logic                   candidate_search_valid;
  logic                   candidate_search_found;
  logic [BUCKET_BITS-1:0] candidate_search_bucket;
  logic [BUCKET_BITS-1:0] candidate_search_start;

  always_comb begin
    candidate_current       = '0;
    candidate_search_valid  = 1'b0;
    candidate_search_found  = 1'b0;
    candidate_search_bucket = '0;
    candidate_search_start  = '0;
    for (int w = 0; w < 4; w++) begin
      candidate_current       = candidate_current | ({BUCKET_BITS{register_select[w]}} & current_bucket[w]);
      candidate_search_valid  = candidate_search_valid | (register_select[w] && search_valid[w]);
      candidate_search_found  = candidate_search_found | (register_select[w] && search_found[w]);
      candidate_search_bucket = candidate_search_bucket | ({BUCKET_BITS{register_select[w]}} & search_bucket[w]);
      candidate_search_start  = candidate_search_start | ({BUCKET_BITS{register_select[w]}} & search_start[w]);
    end
  end

  logic [BUCKET_BITS-1:0] candidate_offset;

  assign candidate_offset = register_bucket - candidate_current;

  // ==========================================================================
  // Lookahead in the candidate wheel
  // ==========================================================================

  // The search result misses commits of the last five cycles, which the
  // recent records supply. Without a complete search from the bucket after
  // the candidate there is no lookahead, since a recent commit alone could
  // lie beyond an occupied bucket. Offsets count from the bucket after the
  // candidate, and buckets are kept whole so that the pick needs no adder.
  logic [BUCKET_BITS-1:0] after_candidate;

  assign after_candidate = register_bucket + 1'b1;

  // Offsets of the recent commits are taken a cycle early, from the bucket
  // that each will hold in the next cycle. After a load they are a cycle
  // stale, and so is everything that is marked complete then.
  logic [3:0][BUCKET_BITS-1:0] recent_next_bucket;
  logic [3:0][1:0]             recent_next_wheel;
  logic [3:0]                  recent_ahead_match;
  logic [3:0][BUCKET_BITS-1:0] recent_ahead_offset;

  assign recent_next_bucket = {recent_bucket[2:0], commit_bucket};
  assign recent_next_wheel  = {recent_wheel[2:0], commit_wheel};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      recent_ahead_match[i]  <= recent_next_wheel[i] == register_wheel && recent_next_bucket[i] != register_bucket;
      recent_ahead_offset[i] <= recent_next_bucket[i] + ~register_bucket;
    end
  end

  // Search result of the candidate wheel
  logic                   result_complete;
  logic                   result_found;
  logic [BUCKET_BITS-1:0] result_bucket;
  logic [BUCKET_BITS-1:0] result_offset;

  always_ff @(posedge clk) begin
    logic found_draining;

    found_draining  = drain_active && drain_wheel == register_wheel && drain_bucket == candidate_search_bucket;
    result_complete <= !load && candidate_search_valid && candidate_search_start == after_candidate
                    && !(candidate_search_found && found_draining);
    result_found    <= candidate_search_found && candidate_search_bucket != register_bucket;
    result_bucket   <= candidate_search_bucket;
    result_offset   <= candidate_search_bucket - after_candidate;
  end

  // Nearest of the result and the commits of the four cycles before. Every
  // pair is compared at once, and ties go to the lower entry.
  logic                   ahead_complete;
  logic                   ahead_valid;
  logic [BUCKET_BITS-1:0] ahead_bucket;
  logic [BUCKET_BITS-1:0] ahead_offset;

  always_ff @(posedge clk) begin
    logic [4:0]                  valid;
    logic [4:0][BUCKET_BITS-1:0] offset;
    logic [4:0][BUCKET_BITS-1:0] bucket;
    logic [4:0]                  nearest;
    logic [BUCKET_BITS-1:0]      nearest_offset;
    logic [BUCKET_BITS-1:0]      nearest_bucket;

    valid[0]  = result_found;
    offset[0] = result_offset;
    bucket[0] = result_bucket;
    for (int i = 0; i < 4; i++) begin
      valid[1+i]  = recent_valid[i] && recent_ahead_match[i];
      offset[1+i] = recent_ahead_offset[i];
      bucket[1+i] = recent_bucket[i];
    end

    nearest_offset = '0;
    nearest_bucket = '0;
    for (int i = 0; i < 5; i++) begin
      nearest[i] = valid[i];
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          nearest[i] = nearest[i] && !(valid[j] && offset[j] <= offset[i]);
        end
        else if (j > i) begin
          nearest[i] = nearest[i] && !(valid[j] && offset[j] < offset[i]);
        end
      end
      nearest_offset = nearest_offset | ({BUCKET_BITS{nearest[i]}} & offset[i]);
      nearest_bucket = nearest_bucket | ({BUCKET_BITS{nearest[i]}} & bucket[i]);
    end

    ahead_complete <= result_complete && !load;
    ahead_valid    <= |valid;
    ahead_offset   <= nearest_offset;
    ahead_bucket   <= nearest_bucket;
  end

  // The commit of the last cycle is added where the lookahead is used
  logic                   lookahead_valid;
  logic [BUCKET_BITS-1:0] lookahead_bucket;
  logic                   last_commit_nearer;

  assign last_commit_nearer = recent_valid[0] && recent_ahead_match[0] && (!ahead_valid || recent_ahead_offset[0] < ahead_offset);
  assign lookahead_valid    = ahead_complete && (ahead_valid || last_commit_nearer);
  assign lookahead_bucket   = last_commit_nearer ? recent_bucket[0] : ahead_bucket;

  // ==========================================================================
  // First bucket when no candidate is held
  // ==========================================================================

  logic [2:0]                  first_valid;
  logic [2:0][BUCKET_BITS-1:0] first_bucket;
  logic [2:0][BUCKET_BITS-1:0] first_offset;
  logic [2:0]                  first_ahead_complete;
  logic [2:0]                  first_ahead_valid;
  logic [2:0][BUCKET_BITS-1:0] first_ahead_bucket;
  logic [2:0][BUCKET_BITS-1:0] first_ahead_offset;
  logic [2:0]                  occupied;

  // The recent commits' offsets from the current buckets are taken a cycle
  // early as well. A wheel whose current bucket has just moved gives no
  // result in that cycle, since its offsets would mix two current buckets.
  logic [2:0][2:0]                  first_recent_match;
  logic [2:0][2:0][BUCKET_BITS-1:0] first_recent_offset;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      for (int i = 0; i < 3; i++) begin
        first_recent_match[w][i]  <= recent_next_wheel[i] == 2'(w);
        first_recent_offset[w][i] <= recent_next_bucket[i] - current_bucket[w];
      end
    end
  end

  // Taken a cycle ahead like the lookahead, from the current buckets
  always_ff @(posedge clk) begin
    logic [3:0]                  valid;
    logic [3:0][BUCKET_BITS-1:0] offset;
    logic [3:0][BUCKET_BITS-1:0] bucket;
    logic [3:0]                  nearest;
    logic [BUCKET_BITS-1:0]      nearest_offset;
    logic [BUCKET_BITS-1:0]      nearest_bucket;

    for (int w = 0; w < 3; w++) begin
      valid[0]  = search_found[w];
      offset[0] = search_bucket[w] - current_bucket[w];
      bucket[0] = search_bucket[w];
      for (int i = 0; i < 3; i++) begin
        valid[1+i]  = recent_valid[i] && first_recent_match[w][i];
        offset[1+i] = first_recent_offset[w][i];
        bucket[1+i] = recent_bucket[i];
      end

      nearest_offset = '0;
      nearest_bucket = '0;
      for (int i = 0; i < 4; i++) begin
        nearest[i] = valid[i];
        for (int j = 0; j < 4; j++) begin
          if (j < i) begin
            nearest[i] = nearest[i] && !(valid[j] && offset[j] <= offset[i]);
          end
          else if (j > i) begin
            nearest[i] = nearest[i] && !(valid[j] && offset[j] < offset[i]);
          end
        end
        nearest_offset = nearest_offset | ({BUCKET_BITS{nearest[i]}} & offset[i]);
        nearest_bucket = nearest_bucket | ({BUCKET_BITS{nearest[i]}} & bucket[i]);
      end

      first_ahead_complete[w] <= search_valid[w] && search_start[w] == current_bucket[w] && !current_moved[w];
      first_ahead_valid[w]    <= |valid;
      first_ahead_offset[w]   <= nearest_offset;
      first_ahead_bucket[w]   <= nearest_bucket;
    end
  end

  always_comb begin
    logic last_nearer;

    for (int w = 0; w < 3; w++) begin
      last_nearer     = recent_valid[0] && first_recent_match[w][0]
                     && (!first_ahead_valid[w] || first_recent_offset[w][0] < first_ahead_offset[w]);
      first_valid[w]  = first_ahead_complete[w] && (first_ahead_valid[w] || last_nearer);
      first_bucket[w] = last_nearer ? recent_bucket[0] : first_ahead_bucket[w];
      first_offset[w] = last_nearer ? first_recent_offset[w][0] : first_ahead_offset[w];
    end
  end

  // The summary shows a commit two cycles late, and the newer insertion
  // covers only commits from the trigger on
  for (genvar w = 0; w < 3; w++) begin : g_occupied
    assign occupied[w] = !wheel_empty[w] || (recent_valid[0] && recent_wheel[0] == 2'(w));
  end

  logic                   choose_ready;
  logic [1:0]             choose_wheel;
  logic [BUCKET_BITS-1:0] choose_bucket;

  always_comb begin
    choose_ready  = 1'b0;
    choose_wheel  = WHEEL_DF;
    choose_bucket = first_bucket[WHEEL_DF];
    if (occupied[WHEEL_DF]) begin
      choose_ready = first_valid[WHEEL_DF];
    end
    else if (occupied[WHEEL_DC]) begin
      choose_wheel  = WHEEL_DC;
      choose_bucket = first_bucket[WHEEL_DC];
      choose_ready  = first_valid[WHEEL_DC] && !drain_needed[WHEEL_DC] && !(drain_active && drain_wheel == WHEEL_DC);
    end
    else if (occupied[WHEEL_SF]) begin
      choose_wheel  = WHEEL_SF;
      choose_bucket = first_bucket[WHEEL_SF];
      choose_ready  = first_valid[WHEEL_SF] && !drain_needed[WHEEL_SF] && !(drain_active && drain_wheel == WHEEL_SF);
    end
  end

  // ==========================================================================
  // Triggers
  // ==========================================================================

  logic pop_trigger;
  logic withdraw_trigger;
  logic choose_trigger;
  logic trigger;
  logic pop_has_link;

  assign pop_trigger      = loaded && grant_q;
  assign withdraw_trigger = withdraw_wait && withdraw_count == 3'(GRANT_ROUND_TRIP) && !grant_q;
  assign choose_trigger   = !loaded && !busy && choose_ready;
  assign trigger          = pop_trigger || withdraw_trigger || choose_trigger;
  assign trigger_now      = pop_trigger || withdraw_trigger;
  assign pop_has_link     = register_link != register_tunnel;

  // Last scheduling fine tunnel popped with only shaping tunnels left. The
  // reload takes the choose step's SF bucket at the pop instead of after
  // the write-back, which presents the next candidate 5 cycles sooner.
  logic shaping_next;

  assign shaping_next = register_wheel == WHEEL_DF && ahead_complete && !occupied[WHEEL_DC]
                     && occupied[WHEEL_SF] && first_valid[WHEEL_SF]
                     && !drain_needed[WHEEL_SF] && !(drain_active && drain_wheel == WHEEL_SF);

  logic                   next_pick_valid;
  logic                   next_pick_head;
  logic [1:0]             next_pick_wheel;
  logic [BUCKET_BITS-1:0] next_pick_bucket;

  always_comb begin
    next_pick_valid  = 1'b0;
    next_pick_head   = 1'b1;
    next_pick_wheel  = register_wheel;
    next_pick_bucket = register_bucket;
    if (stale_flag && (pop_trigger || withdraw_trigger)) begin
      next_pick_valid  = 1'b1;
      next_pick_wheel  = earliest_wheel;
      next_pick_bucket = earliest_bucket;
    end
    else if (pop_trigger) begin
      if (pop_has_link) begin
        next_pick_valid = !withdraw_request;
        next_pick_head  = 1'b0;
      end
      else if (lookahead_valid || !shaping_next) begin
        next_pick_valid  = lookahead_valid;
        next_pick_bucket = lookahead_bucket;
      end
      else begin
        next_pick_valid  = 1'b1;
        next_pick_wheel  = WHEEL_SF;
        next_pick_bucket = first_bucket[WHEEL_SF];
      end
    end
    else if (choose_trigger) begin
      next_pick_valid  = 1'b1;
      next_pick_wheel  = choose_wheel;
      next_pick_bucket = choose_bucket;
    end
  end

  // Pop of a shaping candidate whose successor is known, so that no other
  // shaping tunnel starts before the next bucket
  assign shaping_pop = pop_trigger && !stale_flag && register_wheel == WHEEL_SF && next_pick_valid;

  logic [BUCKET_BITS-1:0] issue_pick_bucket;

  // Bucket of the successor, registered at the pop, whose end bounds the
  // shaping tunnels during the reload
  assign shaping_pop_bucket = issue_pick_bucket;

  // Pop of the last tunnel of its bucket
  assign bitmap_clear_valid  = pop_trigger && !pop_has_link;
  assign bitmap_clear_wheel  = register_wheel;
  assign bitmap_clear_bucket = register_bucket;

  // ==========================================================================
  // Reload pipeline
  // ==========================================================================

  logic                   issue_valid;
  logic                   issue_write_valid;
  logic [INDEX_W-1:0]     issue_write_tunnel;
  table_entry_t           issue_write_entry;
  logic                   issue_write_in_flight;
  logic [TAG_W-1:0]       issue_write_start;
  logic [TAG_W-1:0]       issue_write_finish;
  logic [WEIGHT_W-1:0]    issue_write_weight;
  logic [LEN_W-1:0]       issue_write_length;
  logic [INDEX_W-1:0]     issue_write_link;
  logic                   issue_head_write_valid;
  logic [1:0]             issue_head_write_wheel;
  logic [BUCKET_BITS-1:0] issue_head_write_bucket;
  logic                   issue_pick_valid;
  logic                   issue_pick_head;
  logic [1:0]             issue_pick_wheel;
  logic [INDEX_W-1:0]     issue_pick_tunnel;

  logic                   address_valid;
  logic                   address_pick_valid;
  logic                   address_pick_head;
  logic [1:0]             address_pick_wheel;
  logic [BUCKET_BITS-1:0] address_pick_bucket;
  logic [INDEX_W-1:0]     address_pick_tunnel;

  logic                   read_valid;
  logic                   read_pick_valid;
  logic [1:0]             read_pick_wheel;
  logic [BUCKET_BITS-1:0] read_pick_bucket;
  logic [INDEX_W-1:0]     read_pick_tunnel;

  logic                   data_valid;
  logic                   data_pick_valid;
  logic [1:0]             data_pick_wheel;
  logic [BUCKET_BITS-1:0] data_pick_bucket;
  logic [INDEX_W-1:0]     data_pick_tunnel;
  table_entry_t           data_entry;
  logic [TAG_W-1:0]       data_start;
  logic [TAG_W-1:0]       data_finish;
  logic [WEIGHT_W-1:0]    data_weight;
  logic [LEN_W-1:0]       data_length;
  logic [INDEX_W-1:0]     data_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid            <= 1'b0;
      issue_write_valid      <= 1'b0;
      issue_head_write_valid <= 1'b0;
      issue_pick_valid       <= 1'b0;
      address_valid          <= 1'b0;
      address_pick_valid     <= 1'b0;
      read_valid             <= 1'b0;
      read_pick_valid        <= 1'b0;
      data_valid             <= 1'b0;
      data_pick_valid        <= 1'b0;
    end
    else begin
      issue_valid            <= trigger;
      issue_write_valid      <= pop_trigger || withdraw_trigger;
      issue_head_write_valid <= pop_trigger && pop_has_link;
      issue_pick_valid       <= trigger && next_pick_valid;
      address_valid          <= issue_valid;
      address_pick_valid     <= issue_pick_valid;
      read_valid             <= address_valid;
      read_pick_valid        <= address_pick_valid;
      data_valid             <= read_valid;
      data_pick_valid        <= read_pick_valid;
    end
  end

  // Cycle 5: entry write-back, head write and pick
  always_ff @(posedge clk) begin
    if (trigger_now) begin
      issue_write_tunnel       <= register_tunnel;
      issue_write_start        <= register_start;
      issue_write_finish       <= register_finish;
      issue_write_weight       <= register_weight;
      issue_write_length       <= register_length;
      issue_write_link         <= register_link;
      issue_write_in_flight    <= pop_trigger;
      issue_head_write_wheel   <= register_wheel;
      issue_head_write_bucket  <= register_bucket;
    end
    if (trigger) begin
      issue_pick_head          <= next_pick_head;
      issue_pick_wheel         <= next_pick_wheel;
      issue_pick_bucket        <= next_pick_bucket;
      issue_pick_tunnel        <= register_link;
    end
  end

  // Cycle 6: head read data gives the tunnel
  logic [INDEX_W-1:0] address_tunnel;

  assign address_tunnel = address_pick_head ? head_read_lane[address_pick_wheel] : address_pick_tunnel;

  always_ff @(posedge clk) begin
    address_pick_head   <= issue_pick_head;
    address_pick_wheel  <= issue_pick_wheel;
    address_pick_bucket <= issue_pick_bucket;
    address_pick_tunnel <= issue_pick_tunnel;
    read_pick_wheel     <= address_pick_wheel;
    read_pick_bucket    <= address_pick_bucket;
    read_pick_tunnel    <= address_tunnel;
    data_pick_wheel     <= read_pick_wheel;
    data_pick_bucket    <= read_pick_bucket;
    data_pick_tunnel    <= read_pick_tunnel;
  end

  // Cycle 8: table data registered
  logic data_clk;

  shp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pick_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_start  <= table_read_entry.start;
    data_finish <= table_read_entry.finish;
    data_weight <= table_read_entry.weight;
    data_length <= table_read_entry.length;
    data_link   <= table_read_entry.link;
  end

  assign data_entry.start  = data_start;
  assign data_entry.finish = data_finish;
  assign data_entry.weight = data_weight;
  assign data_entry.length = data_length;
  assign data_entry.link   = data_link;
  assign data_entry.state  = STATE_FILED;

  assign head_write_next   = pop_trigger && pop_has_link;
  assign head_write_valid  = issue_head_write_valid;
  assign head_write_wheel  = issue_head_write_wheel;
  assign head_write_bucket = issue_head_write_bucket;
  assign head_write_data   = issue_write_link;

  // A pop leaves the entry in flight, with the scrub's age count in the
  // link at 0, and a withdrawal leaves it filed
  assign issue_write_entry.start  = issue_write_start;
  assign issue_write_entry.finish = issue_write_finish;
  assign issue_write_entry.weight = issue_write_weight;
  assign issue_write_entry.length = issue_write_length;
  assign issue_write_entry.link   = issue_write_in_flight ? '0 : issue_write_link;
  assign issue_write_entry.state  = issue_write_in_flight ? STATE_IN_FLIGHT : STATE_FILED;
  assign head_read_valid   = issue_pick_valid && issue_pick_head;
  assign head_read_wheel   = issue_pick_wheel;
  assign head_read_bucket  = issue_pick_bucket;
  assign table_write_valid  = issue_write_valid;
  assign table_write_tunnel = issue_write_tunnel;
  assign table_write_entry  = issue_write_entry;
  assign table_read_valid   = address_pick_valid;
  assign table_read_tunnel  = address_tunnel;

  // ==========================================================================
  // Newer insertion
  // ==========================================================================

  // A tunnel filed at the head of a bucket during cycles 4 to 7 is kept
  // whole, so that cycle 8 can take it in place of the pick when it is
  // earlier. Commits are held off in cycle 8.
  logic                   newer_window;
  logic                   newer_capture;
  logic                   newer_held;
  logic [1:0]             newer_held_wheel;
  logic [BUCKET_BITS-1:0] newer_held_bucket;
  logic [INDEX_W-1:0]     newer_tunnel;
  table_entry_t           newer_entry;
  logic [TAG_W-1:0]       newer_start;
  logic [TAG_W-1:0]       newer_finish;
  logic [WEIGHT_W-1:0]    newer_weight;
  logic [LEN_W-1:0]       newer_length;
  logic [INDEX_W-1:0]     newer_link;
  logic [BUCKET_BITS-1:0] newer_offset;

  assign newer_window  = trigger || issue_valid || address_valid || read_valid;
  assign newer_offset  = newer_held_bucket - current_bucket[newer_held_wheel];
  assign newer_capture = newer_window && commit_valid && !commit_behind
                      && (trigger || !newer_held || key_before(commit_wheel, commit_offset, newer_held_wheel, newer_offset));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer_held <= 1'b0;
    end
    else if (data_valid) begin
      newer_held <= 1'b0;
    end
    else if (trigger) begin
      newer_held <= newer_capture;
    end
    else if (newer_capture) begin
      newer_held <= 1'b1;
    end
  end

  logic newer_clk;

  shp_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (newer_capture),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_held_wheel  <= commit_wheel;
    newer_held_bucket <= commit_bucket;
    newer_tunnel      <= commit_tunnel;
    newer_start       <= commit_entry.start;
    newer_finish      <= commit_entry.finish;
    newer_weight      <= commit_entry.weight;
    newer_length      <= commit_entry.length;
    newer_link        <= commit_entry.link;
  end

  assign newer_entry.start  = newer_start;
  assign newer_entry.finish = newer_finish;
  assign newer_entry.weight = newer_weight;
  assign newer_entry.length = newer_length;
  assign newer_entry.link   = newer_link;
  assign newer_entry.state  = STATE_FILED;

  // ==========================================================================
  // Choice and load
  // ==========================================================================

  logic                   use_newer;
  table_entry_t           load_entry;
  logic [INDEX_W-1:0]     load_tunnel;
  logic [1:0]             load_wheel;
  logic [BUCKET_BITS-1:0] load_bucket;
  logic [BUCKET_BITS-1:0] data_offset;

  // The order of the newer insertion and the pick is taken in cycle 7,
  // from the insertion that cycle 8 will hold. A current bucket never
  // passes either of them, so the order still holds in cycle 8.
  logic [BUCKET_BITS-1:0] read_offset;
  logic                   newer_first;

  assign read_offset = read_pick_bucket - current_bucket[read_pick_wheel];

  always_ff @(posedge clk) begin
    if (newer_capture && !data_valid) begin
      newer_first <= key_before(commit_wheel, commit_offset, read_pick_wheel, read_offset);
    end
    else begin
      newer_first <= newer_held && !data_valid && !trigger && key_before(newer_held_wheel, newer_offset, read_pick_wheel, read_offset);
    end
  end

  // The load selects some 140 register inputs, so those get a copy of
  // their own, to keep that load off the control logic behind the original
  logic data_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_load <= 1'b0;
    end
    else begin
      data_load <= read_pick_valid;
    end
  end

  assign data_offset = data_pick_bucket - current_bucket[data_pick_wheel];
  assign use_newer   = data_pick_valid && newer_first;
  assign load        = data_pick_valid;
  assign load_entry  = newer_first ? newer_entry : data_entry;
  assign load_tunnel = newer_first ? newer_tunnel : data_pick_tunnel;
  assign load_wheel  = newer_first ? newer_held_wheel : data_pick_wheel;
  assign load_bucket = newer_first ? newer_held_bucket : data_pick_bucket;

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  logic register_clk;

  shp_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (data_load || behind_now || weight_update_valid),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // A weight written while the tunnel was on its way into the register, or
  // issued in the cycle of the load, is applied here. The table write of
  // such a write is skipped, and the register writes the weight back.
  logic load_write_now;
  logic load_write_kept;

  assign load_write_now  = weight_write_valid && weight_write_tunnel == load_tunnel;
  assign load_write_kept = last_weight_valid && last_weight_tunnel == load_tunnel;

  always_ff @(posedge register_clk) begin
    if (data_load) begin
      register_tunnel <= load_tunnel;
      register_start  <= load_entry.start;
      register_finish <= load_entry.finish;
      register_length <= load_entry.length;
      register_link   <= load_entry.link;
      register_last   <= load_entry.link == load_tunnel;
      register_wheel  <= load_wheel;
      register_select <= 4'b0001 << load_wheel;
      register_bucket <= load_bucket;
      if (load_write_now) begin
        register_weight <= weight_update_value;
      end
      else if (load_write_kept) begin
        register_weight <= last_weight_value;
      end
      else begin
        register_weight <= load_entry.weight;
      end
    end
    else begin
      register_link   <= link_next;
      register_last   <= register_last && !behind_now;
      register_weight <= weight_next;
    end
  end

  // ==========================================================================
  // Port copies of the candidate register
  // ==========================================================================

  // The register's fields also feed the controller's compares and write-back
  // across the bank, which pull it far from the east-edge pins. The ports get
  // copies of their own, loaded in the same cycles, so that the layout can
  // place them at the pins. cand_valid and cand_seq are copied where they are
  // set, below.
  //
  // The copies hold by their load enable, not behind a clock gate: a gate
  // of their own clocked them 33 ps ahead of the bank's other registers at
  // the fast corner, and their outputs then missed hold.
  logic               port_load;
  logic [INDEX_W-1:0] port_tunnel_q;
  logic [TAG_W-1:0]   port_finish_q;
  logic [LEN_W-1:0]   port_length_q;
  logic               port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_load <= 1'b0;
    end
    else begin
      port_load <= read_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_tunnel_q <= load_tunnel;
      port_finish_q <= load_entry.finish;
      port_length_q <= load_entry.length;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_last <= load_entry.link == load_tunnel;
    end
    else begin
      port_last <= port_last && !behind_now;
    end
  end

  // ==========================================================================
  // Presentation, withdrawal and eligibility
  // ==========================================================================

  logic start_withdraw;
  logic commit_earlier;

  assign commit_earlier = commit_valid && !commit_behind && loaded && !busy
                       && key_before(commit_wheel, commit_offset, register_wheel, candidate_offset);

  // The earliest bucket filed since the load is where the next pick goes
  // once a stale candidate leaves, by grant or by withdrawal.
  logic [BUCKET_BITS-1:0] earliest_offset;

  assign earliest_offset = earliest_bucket - current_bucket[earliest_wheel];

  always_ff @(posedge clk) begin
    if (commit_earlier && (!stale_flag || key_before(commit_wheel, commit_offset, earliest_wheel, earliest_offset))) begin
      earliest_wheel  <= commit_wheel;
      earliest_bucket <= commit_bucket;
    end
  end
  assign start_withdraw = presented && !grant_q && !withdraw_wait && (stale_flag || withdraw_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded          <= 1'b0;
      presented       <= 1'b0;
      present_pending <= 1'b0;
      sequence_bit    <= 1'b0;
      port_seq        <= 1'b0;
      stale_flag      <= 1'b0;
      withdraw_wait   <= 1'b0;
      withdraw_count  <= '0;
    end
    else begin
      if (trigger) begin
        loaded          <= 1'b0;
        presented       <= 1'b0;
        present_pending <= 1'b0;
        stale_flag      <= 1'b0;
        withdraw_wait   <= 1'b0;
        withdraw_count  <= '0;
      end
      else begin
        if (load) begin
          loaded          <= 1'b1;
          present_pending <= 1'b1;
        end
        if (present_pending) begin
          presented       <= 1'b1;
          present_pending <= 1'b0;
          sequence_bit    <= !sequence_bit;
          port_seq        <= !sequence_bit;
        end
        if (commit_earlier) begin
          stale_flag <= 1'b1;
        end
        if (start_withdraw) begin
          presented      <= 1'b0;
          withdraw_wait  <= 1'b1;
          withdraw_count <= 3'd1;
        end
        else if (withdraw_wait && withdraw_count != 3'(GRANT_ROUND_TRIP)) begin
          withdraw_count <= withdraw_count + 1'b1;
        end
      end
    end
  end

  // The port shows the presented candidate except while the rest of a
  // set-aside drain can precede it in F. A grant can still arrive for
  // GRANT_ROUND_TRIP cycles after the port falls, as after a withdrawal,
  // and the candidate stays loaded for it.
  logic             presented_next;
  logic             present_hold;
  logic [TAG_W-FINE_SHIFT-1:0] order_lead;
  logic [TAG_W-FINE_SHIFT-1:0] order_after;

  assign order_lead   = register_finish[TAG_W-1:FINE_SHIFT] - order_finish[TAG_W-1:FINE_SHIFT];
  assign order_after  = order_start - register_start[TAG_W-1:FINE_SHIFT];
  assign present_hold = order_hold && order_after[TAG_W-FINE_SHIFT-1]
                     && (!order_bound || !order_lead[TAG_W-FINE_SHIFT-1] && |order_lead[TAG_W-FINE_SHIFT-2:1]);

  always_comb begin
    presented_next = presented;
    if (trigger) begin
      presented_next = 1'b0;
    end
    else if (present_pending) begin
      presented_next = 1'b1;
    end
    else if (start_withdraw) begin
      presented_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      order_stall <= 1'b0;
    end
    else begin
      port_valid  <= presented_next && !present_hold;
      order_stall <= presented_next && present_hold;
    end
  end

  logic [TAG_W-1:0] start_minus_vt;

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_eligible (
    .a         (vt_q),
    .b         (~register_start),
    .carry_in  (1'b1),
    .sum       (start_minus_vt),
    .carry_out ()
  );

  // Eligible while the start tag is not after virtual time. The register
  // holds no tunnel after reset, so the flag is cleared then too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 1'b0;
    end
    else begin
      eligible <= loaded && !start_minus_vt[TAG_W-1];
    end
  end

  // Another tunnel in the scheduling wheels: behind the candidate, in a
  // later bucket of its wheel, in the other scheduling wheel, or committed
  // in the last two cycles. A lookahead that is not complete counts as one.
  logic       more_flag;
  logic       own_more;
  logic [1:0] other_empty;
  logic       scheduling_commit;

  assign own_more          = !register_last || stale_flag || !ahead_complete || ahead_valid
                          || (recent_valid[0] && recent_ahead_match[0]);
  assign other_empty[0]    = register_wheel == WHEEL_DF ? wheel_empty[WHEEL_DC] : wheel_empty[WHEEL_DF];
  assign other_empty[1]    = wheel_empty[WHEEL_DF] && wheel_empty[WHEEL_DC];
  assign scheduling_commit = (commit_valid && !commit_wheel[1])
                          || (recent_valid[0] && !recent_wheel[0][1])
                          || (recent_valid[1] && !recent_wheel[1][1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more_flag <= 1'b0;
    end
    else if (loaded && !register_wheel[1]) begin
      more_flag <= own_more || !other_empty[0] || scheduling_commit;
    end
    else begin
      more_flag <= !other_empty[1] || scheduling_commit;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign cand_valid   = port_valid;
  assign cand_seq     = port_seq;
  assign elig         = eligible;
  assign cand_loaded  = loaded;
  assign cand_tunnel  = register_tunnel;
  assign cand_start   = register_start;
  assign cand_finish  = register_finish;
  assign cand_weight  = register_weight;
  assign cand_length  = register_length;
  assign cand_link    = register_link;
  assign cand_wheel   = register_wheel;
  assign cand_bucket  = register_bucket;
  assign cand_last    = port_last;
  assign port_tunnel  = port_tunnel_q;
  assign port_finish  = port_finish_q;
  assign port_length  = port_length_q;
  assign cand_more    = more_flag;
  assign busy         = issue_valid || address_valid || read_valid || data_valid;
  assign withdrawing  = withdraw_wait;
  assign stale        = stale_flag;
  assign stale_wheel  = earliest_wheel;
  assign stale_bucket = earliest_bucket;
  assign commit_block = data_valid;

  assign shaping_first_valid  = first_valid[WHEEL_SF];
  assign shaping_first_offset = first_offset[WHEEL_SF];

  assign anchor_valid  = (busy && issue_pick_valid) || (busy && address_pick_valid) || read_pick_valid || data_pick_valid || loaded;
  assign anchor_wheel  = busy ? (issue_pick_valid ? issue_pick_wheel : address_pick_valid ? address_pick_wheel : read_pick_valid ? read_pick_wheel : data_pick_wheel) : register_wheel;
  assign anchor_bucket = busy ? (issue_pick_valid ? issue_pick_bucket : address_pick_valid ? address_pick_bucket : read_pick_valid ? read_pick_bucket : data_pick_bucket) : register_bucket;

  assign pick_valid  = issue_pick_valid || address_pick_valid || read_pick_valid || data_pick_valid;
  assign pick_wheel  = anchor_wheel;
  assign pick_bucket = anchor_bucket;
  assign newer_valid  = newer_held;
  assign newer_wheel  = newer_held_wheel;
  assign newer_bucket = newer_held_bucket;

  assign hold_write_valid  = issue_write_valid;
  assign hold_write_tunnel = issue_write_tunnel;
  assign hold_pick_valid   = (issue_pick_valid && !issue_pick_head) || (address_pick_valid && !address_pick_head) || read_pick_valid || data_pick_valid;
  assign hold_pick_tunnel  = read_pick_valid ? read_pick_tunnel : data_pick_valid ? data_pick_tunnel : address_pick_valid ? address_pick_tunnel : issue_pick_tunnel;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) trigger_now |-> !behind_now && !weight_update_valid);

  // A drained bucket never becomes the candidate's
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) load |-> !(drain_active && drain_wheel == load_wheel && drain_bucket == load_bucket));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                  data_pick_valid |-> use_newer == (newer_held && key_before(newer_held_wheel, newer_offset, data_pick_wheel, data_offset)));

  // Grants come only for a presented candidate
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) grant_q |-> loaded && !present_pending);
`endif

endmodule

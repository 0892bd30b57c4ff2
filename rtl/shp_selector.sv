// ============================================================================
// shp_selector.sv  Minimum of four candidates, virtual time, credit
// ============================================================================

module shp_selector
  import shp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SEL_SCAN_CHAINS-1:0]  scan_in,
  output logic [SEL_SCAN_CHAINS-1:0]  scan_out,

  input  logic [BANKS-1:0]            cand_valid,
  input  logic [BANKS-1:0]            cand_seq,
  input  logic [BANKS-1:0]            cand_last,
  input  logic [BANKS-1:0]            elig,
  input  logic [BANKS-1:0]            pending,
  input  logic [BANKS-1:0]            rq_done,
  input  logic [BANKS-1:0]            shape_valid,
  input  logic [BANKS-1:0]            shape_below,
  input  logic [BANKS-1:0]            cand_more,
  input  logic [BANKS-1:0]            scrub_wrap,
  input  logic [BANKS-1:0]            init_done,
  input  logic [BANKS*INDEX_W-1:0]    cand_tunnel,
  input  logic [BANKS*INDEX_W-1:0]    rq_done_tunnel,
  input  logic [BANKS*TAG_W-1:0]      cand_finish,
  input  logic [BANKS*TAG_W-1:0]      shape_start,
  input  logic [BANKS*LEN_W-1:0]      cand_length,

  output logic [BANKS-1:0]            grant_valid,
  output logic [TAG_W-1:0]            vt,

  output logic [BANKS-1:0]            release_valid,
  output logic [BANKS*INDEX_W-1:0]    release_tunnel,

  output logic                        dep_valid,
  output logic [INDEX_W+1:0]          dep_data,
  input  logic                        dep_ready,
  input  logic                        dep_sent,
  input  logic [15:0]                 credit_in,
  output logic [23:0]                 stat_credit,
  output logic                        stat_departure
);

  localparam int CREDIT_W     = 24;
  localparam int SOURCES      = BANKS + 3;
  localparam int SOURCE_W     = $clog2(SOURCES);
  localparam int QUIET_W      = 3;

  // Cycles with V unchanged before a jump may fire. A grant's F reaches the
  // jump search in the cycle after the grant, and the search and its compare
  // with V take five more registers.
  localparam int JUMP_QUIET   = 5;

  localparam logic [CREDIT_W-1:0] CREDIT_MAX = {1'b0, {(CREDIT_W-1){1'b1}}};

  // A jump may take V at most this far past its value at the start of the
  // scrub epoch, which is kept as the limit itself.
  localparam logic [TAG_W-1:0]    SCRUB_SPAN = TAG_W'(1) << 36;

  function automatic logic precedes(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] difference;
    difference = a - b;
    return difference[TAG_W-1];
  endfunction

  assign scan_out = '0;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  // The reset port is registered like every other input, and the top hands
  // the selector its reset one stage early to make up for it.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Cycle 1: input registers
  // ==========================================================================

  logic [BANKS-1:0]   in_valid;
  logic [BANKS-1:0]   in_seq;
  logic [BANKS-1:0]   in_last;
  logic [BANKS-1:0]   in_elig;
  logic [BANKS-1:0]   in_pending;
  logic [BANKS-1:0]   in_rq_done;
  logic [BANKS-1:0]   in_shape_valid;
  logic [BANKS-1:0]   in_shape_below;
  logic [BANKS-1:0]   in_more;
  logic [BANKS-1:0]   in_scrub_wrap;
  logic [BANKS-1:0]   in_init_done;
  logic [INDEX_W-1:0] in_tunnel      [BANKS];
  logic [INDEX_W-1:0] in_rq_tunnel   [BANKS];
  logic [TAG_W-1:0]   in_finish      [BANKS];
  logic [TAG_W-1:0]   in_shape_start [BANKS];
  logic [LEN_W-1:0]   in_length      [BANKS];
  logic [15:0]        in_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid       <= '0;
      in_elig        <= '0;
      in_pending     <= '0;
      in_rq_done     <= '0;
      in_shape_valid <= '0;
      in_scrub_wrap  <= '0;
      in_init_done   <= '0;
      in_credit      <= '0;
    end
    else begin
      in_valid       <= cand_valid;
      in_elig        <= elig;
      in_pending     <= pending;
      in_rq_done     <= rq_done;
      in_shape_valid <= shape_valid;
      in_scrub_wrap  <= scrub_wrap;
      in_init_done   <= init_done;
      in_credit      <= credit_in;
    end
  end

  always_ff @(posedge clk) begin
    in_seq  <= cand_seq;
    in_last <= cand_last;
    in_shape_below <= shape_below;
    in_more        <= cand_more;
    for (int b = 0; b < BANKS; b++) begin
      in_tunnel[b]      <= cand_tunnel[b*INDEX_W +: INDEX_W];
      in_rq_tunnel[b]   <= rq_done_tunnel[b*INDEX_W +: INDEX_W];
      in_finish[b]      <= cand_finish[b*TAG_W +: TAG_W];
      in_shape_start[b] <= shape_start[b*TAG_W +: TAG_W];
      in_length[b]      <= cand_length[b*LEN_W +: LEN_W];
    end
  end

  // ==========================================================================
  // Cycle 2: pairwise order of the candidates
  // ==========================================================================

  // The order of F - V between two candidates is the sign of F_i - F_j while
  // both lie within 2^38 of V, so the six compares need no V and are done
  // here, leaving only the selection for cycle 3.

  logic [BANKS-1:0]            s2_valid;
  logic [BANKS-1:0]            s2_seq;
  logic [BANKS-1:0]            s2_elig;
  logic [BANKS-1:0]            s2_pending;
  logic [INDEX_W-1:0]          s2_tunnel [BANKS];
  logic [TAG_W-1:0]            s2_finish [BANKS];
  logic [LEN_W-1:0]            s2_length [BANKS];
  logic [BANKS-1:0][BANKS-1:0] s2_before;
  logic [BANKS-1:0][BANKS-1:0] s2_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid   <= '0;
      s2_elig    <= '0;
      s2_pending <= '0;
    end
    else begin
      s2_valid   <= in_valid;
      s2_elig    <= in_elig;
      s2_pending <= in_pending;
    end
  end

  always_ff @(posedge clk) begin
    s2_seq  <= in_seq;
    for (int b = 0; b < BANKS; b++) begin
      s2_tunnel[b] <= in_tunnel[b];
      s2_finish[b] <= in_finish[b];
      s2_length[b] <= in_length[b];
    end
    s2_before <= '0;
    s2_equal  <= '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        s2_before[i][j] <= precedes(in_finish[i], in_finish[j]);
        s2_equal[i][j]  <= (in_finish[i] == in_finish[j]);
      end
    end
  end

  // ==========================================================================
  // Line count
  // ==========================================================================

  // C follows line rate, 125 byte times in every 3 cycles
  logic [TAG_W-1:0]  line_count;
  logic [1:0]        line_phase;
  logic [MARK_W-1:0] line_mark;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_count <= '0;
      line_phase <= '0;
    end
    else begin
      line_count <= line_count + (line_phase == 2'd0 ? TAG_W'(41) : TAG_W'(42));
      line_phase <= line_phase == 2'd2 ? 2'd0 : line_phase + 2'd1;
    end
  end

  assign line_mark = line_count[PACE_SHIFT +: MARK_W];

  // The count a unit ahead is registered once for the four tables, so that
  // a new mark takes one add. Taken a cycle late, it still never precedes
  // the count at the transfer.
  logic [MARK_W-1:0] mark_base;
  logic [MARK_W-1:0] hold_base;

  always_ff @(posedge clk) begin
    mark_base <= line_mark + MARK_W'(1);
    hold_base <= line_mark + MARK_W'(1 + RELEASE_HOLD);
  end

  // ==========================================================================
  // Outstanding departures
  // ==========================================================================

  logic [BANKS-1:0]   grant;
  logic [TAG_W-1:0]   virtual_time;
  logic               stand;
  logic               time_changed;
  logic [BANKS-1:0]   outstanding_room;
  logic [SLOT_W-1:0]  outstanding_free   [BANKS];
  logic [MAX_OUTSTANDING-1:0] scan_slot;
  (* keep *) logic [TAG_W-1:0] sum_time;

  // The tables visit their slots in step, from one position, one-hot to
  // keep a decoder out of the reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_slot <= MAX_OUTSTANDING'(1);
    end
    else begin
      scan_slot <= {scan_slot[MAX_OUTSTANDING-2:0], scan_slot[MAX_OUTSTANDING-1]};
    end
  end

  logic [BANKS-1:0]   table_held_valid;
  logic [TAG_W-1:0]   table_held         [BANKS];
  logic [BANKS-1:0]   table_released;
  logic [BANKS-1:0]   table_passed;
  logic [BANKS-1:0]   table_removed_paced;
  logic [BANKS-1:0]   table_stand_passed;
  logic [INDEX_W-1:0] table_release      [BANKS];
  logic [BANKS-1:0]   send_bank;
  logic [BANKS-1:0]   send_coming;
  logic [SLOT_W-1:0]  send_slot;
  logic [MARK_W-1:0]  send_distance;
  logic               send_span;
  logic               send_short;

  // Set in the cycle after each grant, below
  logic               granted_valid;
  logic [1:0]         granted_bank_q;
  logic [BANKS-1:0]   granted_each;
  logic [INDEX_W-1:0] granted_tunnel_q;
  logic [TAG_W-1:0]   granted_finish;
  logic [TAG_W-1:0]   granted_bound;
  logic [TAG_W-1:0]   granted_search;

  // The tables compare F with the adders' copy of V, to keep their load off
  // V itself

  for (genvar b = 0; b < BANKS; b++) begin : g_outstanding
    shp_outstanding u_outstanding (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .insert         (granted_each[b]),
      .insert_tunnel  (granted_tunnel_q),
      .insert_finish  (granted_finish),
      .remove         (in_rq_done[b]),
      .remove_tunnel  (in_rq_tunnel[b]),
      .scan_slot      (scan_slot),
      .send           (send_bank[b]),
      .send_slot      (send_slot),
      .send_distance  (send_distance),
      .send_span      (send_span),
      .send_short     (send_short),
      .send_coming    (send_coming[b]),
      .line_count     (line_mark),
      .mark_base      (mark_base),
      .hold_base      (hold_base),
      .virtual_time   (sum_time),
      .room           (outstanding_room[b]),
      .free_index     (outstanding_free[b]),
      .held_valid     (table_held_valid[b]),
      .held_finish    (table_held[b]),
      .released_any   (table_released[b]),
      .passed_any     (table_passed[b]),
      .removed_paced  (table_removed_paced[b]),
      .stand_passed   (table_stand_passed[b]),
      .release_valid  (release_valid[b]),
      .release_tunnel (table_release[b])
    );

    assign release_tunnel[b*INDEX_W +: INDEX_W] = table_release[b];
  end

  // ==========================================================================
  // Earliest held F of all tables
  // ==========================================================================

  // Each table gives at each visit the F of a held departure that V has not
  // passed. The four tables scan in step, and each pass publishes the two
  // earliest of these F. A grant's F is folded into the running pass and
  // into the published pair at once, so that it bounds every jump after its
  // grant. A pair holds its earlier value first, and a second only with a
  // first.

  typedef struct packed {
    logic             first_valid;
    logic             second_valid;
    logic [TAG_W-1:0] first;
    logic [TAG_W-1:0] second;
  } held_pair_t;

  function automatic held_pair_t pair_of(input logic a_valid, input logic [TAG_W-1:0] a,
                                         input logic b_valid, input logic [TAG_W-1:0] b);
    held_pair_t result;
    result.first_valid  = a_valid || b_valid;
    result.second_valid = a_valid && b_valid;
    if (a_valid && (!b_valid || !precedes(b, a))) begin
      result.first  = a;
      result.second = b;
    end
    else begin
      result.first  = b;
      result.second = a;
    end
    return result;
  endfunction

  function automatic held_pair_t pair_merge(input held_pair_t p, input held_pair_t q);
    held_pair_t result;
    if (!q.first_valid) begin
      result = p;
    end
    else if (!p.first_valid) begin
      result = q;
    end
    else if (!precedes(q.first, p.first)) begin
      result.first_valid  = 1'b1;
      result.second_valid = 1'b1;
      result.first        = p.first;
      result.second       = (p.second_valid && !precedes(q.first, p.second)) ? p.second : q.first;
    end
    else begin
      result.first_valid  = 1'b1;
      result.second_valid = 1'b1;
      result.first        = q.first;
      result.second       = (q.second_valid && precedes(q.second, p.first)) ? q.second : p.first;
    end
    return result;
  endfunction

  function automatic held_pair_t pair_insert(input held_pair_t p, input logic f_valid, input logic [TAG_W-1:0] f);
    held_pair_t result;
    result = p;
    if (f_valid && (!p.first_valid || precedes(f, p.first))) begin
      result.first_valid  = 1'b1;
      result.second_valid = p.first_valid;
      result.first        = f;
      result.second       = p.first;
    end
    else if (f_valid && (!p.second_valid || precedes(f, p.second))) begin
      result.second_valid = 1'b1;
      result.second       = f;
    end
    return result;
  endfunction

  // Merge of two pairs and a grant's F, with every compare taken on the
  // inputs so that no compare waits for another
  function automatic held_pair_t pair_fold(input held_pair_t p, input held_pair_t q, input logic f_valid, input logic [TAG_W-1:0] f);
    held_pair_t merged;
    held_pair_t result;
    logic       q_first;
    logic       second_p;
    logic       second_q;
    logic       f_p1;
    logic       f_p2;
    logic       f_q1;
    logic       f_q2;
    logic       f_before_first;
    logic       f_before_second;

    q_first  = precedes(q.first, p.first);
    second_p = p.second_valid && !precedes(q.first, p.second);
    second_q = q.second_valid && precedes(q.second, p.first);
    f_p1     = precedes(f, p.first);
    f_p2     = precedes(f, p.second);
    f_q1     = precedes(f, q.first);
    f_q2     = precedes(f, q.second);

    if (!q.first_valid) begin
      merged          = p;
      f_before_first  = f_p1;
      f_before_second = f_p2;
    end
    else if (!p.first_valid) begin
      merged          = q;
      f_before_first  = f_q1;
      f_before_second = f_q2;
    end
    else if (!q_first) begin
      merged.first_valid  = 1'b1;
      merged.second_valid = 1'b1;
      merged.first        = p.first;
      merged.second       = second_p ? p.second : q.first;
      f_before_first      = f_p1;
      f_before_second     = second_p ? f_p2 : f_q1;
    end
    else begin
      merged.first_valid  = 1'b1;
      merged.second_valid = 1'b1;
      merged.first        = q.first;
      merged.second       = second_q ? q.second : p.first;
      f_before_first      = f_q1;
      f_before_second     = second_q ? f_q2 : f_p1;
    end

    result = merged;
    if (f_valid && (!merged.first_valid || f_before_first)) begin
      result.first_valid  = 1'b1;
      result.second_valid = merged.first_valid;
      result.first        = f;
      result.second       = merged.first;
    end
    else if (f_valid && (!merged.second_valid || f_before_second)) begin
      result.second_valid = 1'b1;
      result.second       = f;
    end
    return result;
  endfunction

  logic [1:0]        pass_end;
  held_pair_t        held_two [2];
  held_pair_t        held_scan;
  held_pair_t        held_partial;
  held_pair_t        held_published;
  held_pair_t        held_restart;
  held_pair_t        held_fold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_end <= '0;
    end
    else begin
      pass_end <= {pass_end[0], scan_slot[MAX_OUTSTANDING-1]};
    end
  end

  // Tables in pairs, then the scanned four
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 2; k++) begin
        held_two[k].first_valid  <= 1'b0;
        held_two[k].second_valid <= 1'b0;
      end
      held_scan.first_valid  <= 1'b0;
      held_scan.second_valid <= 1'b0;
    end
    else begin
      for (int k = 0; k < 2; k++) begin
        held_two[k] <= pair_of(table_held_valid[2*k], table_held[2*k], table_held_valid[2*k+1], table_held[2*k+1]);
      end
      held_scan <= pair_merge(held_two[0], held_two[1]);
    end
  end

  // A grant in the cycle before a pass ends lands after the new pass has
  // read slot 0, so its F also starts the new pass.
  logic              previous_valid;
  logic [TAG_W-1:0]  previous_bound;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end
    else begin
      previous_valid <= granted_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_bound <= granted_bound;
  end

  assign held_restart  = pair_of(granted_valid, granted_bound, previous_valid, previous_bound);
  assign held_fold     = pair_fold(held_partial, held_scan, granted_valid, granted_bound);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_partial.first_valid    <= 1'b0;
      held_partial.second_valid   <= 1'b0;
      held_published.first_valid  <= 1'b0;
      held_published.second_valid <= 1'b0;
    end
    else if (pass_end[1]) begin
      held_partial   <= held_restart;
      held_published <= held_fold;
    end
    else begin
      held_partial   <= held_fold;
      held_published <= pair_insert(held_published, granted_valid, granted_bound);
    end
  end

  // Held bound H: the earlier published F while it follows V, else the
  // second, which stops every jump until the next pass when V has passed it
  // too. F follows V when it is later, or equal while V stands at a held F
  // that a jump took it to. A grant's F enters in the cycle after the grant.
  logic              held_valid;
  logic [TAG_W-1:0]  held_bound;
  logic              pair_passed;
  logic [TAG_W-1:0]  first_lag;
  logic              first_live;
  logic              held_base_valid;
  logic              grant_before_first;
  logic              grant_before_second;
  logic              held_takes_grant;

  assign first_lag           = held_published.first + ~virtual_time + TAG_W'(stand);
  assign first_live          = !first_lag[TAG_W-1];
  assign held_base_valid     = first_live ? held_published.first_valid : held_published.second_valid;
  assign grant_before_first  = precedes(granted_bound, held_published.first);
  assign grant_before_second = precedes(granted_bound, held_published.second);
  assign held_takes_grant    = granted_valid && (!held_base_valid || (first_live ? grant_before_first : grant_before_second));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid  <= 1'b0;
      pair_passed <= 1'b0;
    end
    else begin
      held_valid  <= held_base_valid || granted_valid;
      pair_passed <= held_published.first_valid && !first_live;
    end
  end

  always_ff @(posedge clk) begin
    if (held_takes_grant) begin
      held_bound <= granted_bound;
    end
    else if (first_live) begin
      held_bound <= held_published.first;
    end
    else begin
      held_bound <= held_published.second;
    end
  end

  logic [TAG_W-1:0] scrub_limit;

  // ==========================================================================
  // Pace limit
  // ==========================================================================

  // While a released departure is outstanding, or a held F has been passed,
  // the track T follows the line track below and is P. Neither is raised to
  // V by a grant, so a grant that takes V beyond T stops jumps and fast
  // grants until T has caught up. Otherwise T follows V.
  // PACE_AHEAD is 11 cycles of line rate. A jump's V comes 8 registers
  // after the V that capped the T it takes (T, table_tag, the search's five
  // and V), and the next jump 4 cycles later, so a smaller lead caps T
  // while V follows it and V falls below line rate.
  localparam logic [TAG_W-1:0] PACE_AHEAD = TAG_W'(459);
  localparam int               PACE_HOLD  = 16;

  // The requeue of a released or passed departure can be filed ahead of V
  // and is bounded by P alone until its bank's shape_start covers it, so
  // the pace stays on for PACE_HOLD cycles after such an entry leaves. The
  // flags still show the entry in the first of them, and the count keeps
  // the pace for the rest.
  localparam int PACE_HOLD_W = $clog2(PACE_HOLD);

  logic [PACE_HOLD_W-1:0] pace_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pace_hold <= '0;
    end
    else if (|table_removed_paced) begin
      pace_hold <= PACE_HOLD_W'(PACE_HOLD - 1);
    end
    else if (pace_hold != '0) begin
      pace_hold <= pace_hold - PACE_HOLD_W'(1);
    end
  end

  // The line track moves on at line rate, up to PACE_CREDIT ahead of V,
  // so that later jumps make up the time that V stands still while the
  // search is stopped or while no tunnel waits. While the pace applies a
  // grant does not raise it, and otherwise it never trails V. T takes its
  // step but stays within PACE_AHEAD of V, which bounds each jump.
  // PACE_CREDIT covers the longest requeue round trip, 88 cycles, with 8
  // cycles to spare.
  localparam logic [TAG_W-1:0] PACE_CREDIT = TAG_W'(4000);
  localparam logic [TAG_W-1:0] PACE_DRIFT  = TAG_W'(2000);

  logic              paced;
  logic [TAG_W-1:0]  pace_track;
  logic [TAG_W-1:0]  line_track;
  logic [TAG_W-1:0]  line_step;
  logic [TAG_W-1:0]  track_step;
  logic [TAG_W-1:0]  track_ceiling;
  logic [TAG_W-1:0]  credit_ceiling;

  // Both limits are tested on the lead of the line track before its step,
  // so that the tests need one subtraction beside the adds. The line
  // track's own limits take V a cycle old from a copy, to keep them off
  // the load of V. It can stop one step short of PACE_CREDIT.
  (* keep *) logic [TAG_W-1:0] line_time;
  logic [TAG_W-1:0]  line_lead;
  logic [TAG_W-1:0]  line_lag;
  logic              line_full;
  logic              line_drift;
  logic              line_behind;
  logic              track_over;

  // A stand at a held F is no credit while line rate has not reached F, so
  // the line track keeps V during it. When the stand ends at the note of
  // the pass, C has passed the pass point, a whole unit, by less than the
  // 16 cycles since the last visit, so its low bits are the part of the
  // stand after the pass point, and they become the credit.
  logic                  stand_noted;
  logic [PACE_SHIFT-1:0] noted_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_time   <= '0;
      stand_noted <= 1'b0;
    end
    else begin
      line_time   <= virtual_time;
      stand_noted <= stand && (|table_stand_passed) && !time_changed;
    end
  end

  always_ff @(posedge clk) begin
    noted_credit <= line_count[PACE_SHIFT-1:0];
  end

  assign paced          = (|table_released) || (|table_passed) || pair_passed || (pace_hold != '0);
  assign line_step      = line_phase == 2'd0 ? TAG_W'(41) : TAG_W'(42);
  assign track_step     = line_track + line_step;
  assign track_ceiling  = virtual_time + PACE_AHEAD;
  assign credit_ceiling = line_time + PACE_CREDIT;
  assign line_lead      = line_track - virtual_time;
  assign line_lag       = line_track - line_time;
  assign line_full      = !line_lag[TAG_W-1] && (line_lag >= PACE_CREDIT - TAG_W'(42));
  assign line_drift     = !line_lag[TAG_W-1] && (line_lag >= PACE_DRIFT);
  assign line_behind    = (!paced && line_lag[TAG_W-1]) || stand;
  assign track_over     = !line_lead[TAG_W-1] && (line_lead > PACE_AHEAD - line_step);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pace_track <= '0;
      line_track <= '0;
    end
    else begin
      pace_track <= !paced ? virtual_time : track_over ? track_ceiling : track_step;
      line_track <= stand_noted ? line_time + TAG_W'(noted_credit)
                  : line_behind ? line_time : line_full ? credit_ceiling : track_step;
    end
  end

  // The jump search takes the earlier of H and P, one register on, and
  // notes whether it is H. The last two grants' F cover that cycle.
  logic              table_valid;
  logic              table_drift;
  logic              table_held_first;
  logic [TAG_W-1:0]  table_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_valid      <= 1'b0;
      table_drift      <= 1'b0;
      table_held_first <= 1'b0;
    end
    else begin
      table_valid      <= held_valid || paced;
      table_drift      <= held_valid && line_drift;
      table_held_first <= held_valid && (!paced || !precedes(pace_track, held_bound));
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && (!paced || !precedes(pace_track, held_bound))) begin
      table_tag <= held_bound;
    end
    else begin
      table_tag <= pace_track;
    end
  end

  // ==========================================================================
  // Jump search
  // ==========================================================================

  // Five registered steps find the earliest of the shaping start tags, H or
  // P, and the last two grants' F, and check it against V and the limit.
  // The search grants nothing. Sources 0 to 3 are banks' shape_start and
  // come first, so a tie goes to the shaping source. A cover carries a low
  // key bit of 1, so that it loses a tie with a shape_start. A held F is a
  // target only while some bank that is not covered presents shape_valid.
  // With none, nothing waits but the tunnels after a granted candidate, and
  // V moves only to P, while the pace applies, a held F lies ahead and the
  // line track is PACE_CREDIT ahead, and never to the F of a departure
  // whose requeue is still on its way.

  localparam int KEY_W = TAG_W + 1;

  function automatic logic key_precedes(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [KEY_W-1:0] difference;
    difference = a - b;
    return difference[KEY_W-1];
  endfunction

  logic                source_valid [SOURCES];
  logic [KEY_W-1:0]    source_key   [SOURCES];
  logic                source_held  [SOURCES];
  logic                table_first;

  logic                level1_valid [4];
  logic [KEY_W-1:0]    level1_key   [4];
  logic [SOURCE_W-1:0] level1_source[4];
  logic [3:2]          level1_held;
  logic                level2_valid [2];
  logic [KEY_W-1:0]    level2_key   [2];
  logic [SOURCE_W-1:0] level2_source[2];
  logic                level2_held;
  logic                level3_valid;
  logic [KEY_W-1:0]    level3_key;
  logic [SOURCE_W-1:0] level3_source;
  logic                level3_held;
  logic [2:0]          shaping_seen;
  logic [2:0]          drift_seen;

  logic                jump_valid;
  logic [TAG_W-1:0]    jump_target;
  logic                jump_held;

  // Reload bound of a bank granted at a jump
  localparam int BUCKET_TAG_W = TAG_W - FINE_SHIFT;
  localparam int COVER_CYCLES = 7;

  logic                    cover_valid;
  logic [BANKS-1:0]        cover_bank;
  logic [BUCKET_TAG_W-1:0] cover_bucket;
  logic [2:0]              cover_count;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      source_valid[b] = in_shape_valid[b];
      source_held[b]  = 1'b0;
      source_key[b]   = {in_shape_start[b], 1'b0};
      if (cover_valid && cover_bank[b]) begin
        source_key[b] = {cover_bucket, FINE_SHIFT'(0), 1'b1};
      end
    end
    source_valid[BANKS]   = table_valid;
    source_held[BANKS]    = table_held_first;
    source_key[BANKS]     = {table_tag, 1'b0};
    source_valid[BANKS+1] = granted_valid;
    source_held[BANKS+1]  = 1'b1;
    source_key[BANKS+1]   = {granted_search, 1'b0};
    source_valid[BANKS+2] = previous_valid;
    source_held[BANKS+2]  = 1'b1;
    source_key[BANKS+2]   = {previous_bound, 1'b0};
  end

  // A grant's F wins a tie with P
  assign table_first = table_valid && (!granted_valid || precedes(table_tag, granted_search));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 4; k++) begin
        level1_valid[k] <= 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        level2_valid[k] <= 1'b0;
      end
      level3_valid <= 1'b0;
      shaping_seen <= '0;
      drift_seen   <= '0;
    end
    else begin
      for (int k = 0; k < 3; k++) begin
        level1_valid[k] <= source_valid[2*k] || source_valid[2*k+1];
      end
      level1_valid[3] <= source_valid[BANKS+2];
      level2_valid[0] <= level1_valid[0] || level1_valid[1];
      level2_valid[1] <= level1_valid[2] || level1_valid[3];
      level3_valid    <= level2_valid[0] || level2_valid[1];
      shaping_seen    <= {shaping_seen[1:0], |(in_shape_valid & ~(cover_bank & {BANKS{cover_valid}}))};
      drift_seen      <= {drift_seen[1:0], table_drift};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (source_valid[2*k] && (!source_valid[2*k+1] || !key_precedes(source_key[2*k+1], source_key[2*k]))) begin
        level1_key[k]    <= source_key[2*k];
        level1_source[k] <= SOURCE_W'(2*k);
      end
      else begin
        level1_key[k]    <= source_key[2*k+1];
        level1_source[k] <= SOURCE_W'(2*k+1);
      end
    end
    if (table_first) begin
      level1_key[2]    <= source_key[BANKS];
      level1_source[2] <= SOURCE_W'(BANKS);
      level1_held[2]   <= source_held[BANKS];
    end
    else begin
      level1_key[2]    <= source_key[BANKS+1];
      level1_source[2] <= SOURCE_W'(BANKS+1);
      level1_held[2]   <= source_held[BANKS+1];
    end
    level1_key[3]    <= source_key[BANKS+2];
    level1_source[3] <= SOURCE_W'(BANKS+2);
    level1_held[3]   <= source_held[BANKS+2];
    if (level1_valid[0] && (!level1_valid[1] || !key_precedes(level1_key[1], level1_key[0]))) begin
      level2_key[0]    <= level1_key[0];
      level2_source[0] <= level1_source[0];
    end
    else begin
      level2_key[0]    <= level1_key[1];
      level2_source[0] <= level1_source[1];
    end
    if (level1_valid[3] && (!level1_valid[2] || !key_precedes(level1_key[2], level1_key[3]))) begin
      level2_key[1]    <= level1_key[3];
      level2_source[1] <= level1_source[3];
      level2_held      <= level1_held[3];
    end
    else begin
      level2_key[1]    <= level1_key[2];
      level2_source[1] <= level1_source[2];
      level2_held      <= level1_held[2];
    end
    if (level2_valid[0] && (!level2_valid[1] || !key_precedes(level2_key[1], level2_key[0]))) begin
      level3_key    <= level2_key[0];
      level3_source <= level2_source[0];
      level3_held   <= 1'b0;
    end
    else begin
      level3_key    <= level2_key[1];
      level3_source <= level2_source[1];
      level3_held   <= level2_held;
    end
  end

  // While a held departure's requeue is on its way, no tunnel waits and
  // the line track has reached its credit, V follows P toward the held F,
  // because a longer stop would leave V behind line rate for good. P wins
  // the search only while it precedes every held F and the last two
  // grants' F.
  logic pace_first;

  assign pace_first = level3_source == SOURCE_W'(BANKS) && !level3_held && drift_seen[2];

  // Target against V and the limit, compared a cycle ahead of the decision
  // because the two 40-bit compares and the mux do not fit in one
  logic                check_valid;
  logic [TAG_W-1:0]    check_tag;
  logic                check_cover;
  logic                check_held;
  logic [TAG_W-1:0]    check_limit;
  logic                check_beyond;
  logic                check_limit_ahead;
  logic                check_tag_ahead;
  logic [BANKS-1:0]    check_bank;
  logic [TAG_W-1:0]    check_source_start;
  logic                check_current;

  // A target taken from a bank's shape_start is dropped once the bank
  // presents another value, because a reload bound that a candidate has
  // since replaced would cost a jump that moves no tunnel
  always_comb begin
    check_source_start = '0;
    for (int b = 0; b < BANKS; b++) begin
      check_source_start = check_source_start | (in_shape_start[b] & {TAG_W{check_bank[b]}});
    end
    check_current = (check_bank == '0) || (check_source_start == check_tag);
  end

  // The target was found from sources sampled four cycles earlier, when a
  // bank could still have been pending or about to file an earlier tunnel.
  // It is compared again with every source as presented now, covers and
  // H or P included, and dropped when one of them is earlier.
  logic [BANKS:0] check_fresh;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      check_fresh[b] = !source_valid[b] || !key_precedes(source_key[b], {check_tag, check_cover});
    end
    check_fresh[BANKS] = !source_valid[BANKS] || !key_precedes(source_key[BANKS], {check_tag, check_cover});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      jump_valid  <= 1'b0;
    end
    else begin
      check_valid <= level3_valid && (shaping_seen[2] || pace_first);
      jump_valid  <= check_valid && (&check_fresh) && (check_beyond ? check_limit_ahead : check_tag_ahead && !check_cover && check_current);
    end
  end

  always_ff @(posedge clk) begin
    check_tag         <= level3_key[KEY_W-1:1];
    check_cover       <= level3_key[0];
    check_held        <= level3_held;
    check_limit       <= scrub_limit;
    check_beyond      <= precedes(scrub_limit, level3_key[KEY_W-1:1]);
    check_limit_ahead <= precedes(virtual_time, scrub_limit);
    check_tag_ahead   <= precedes(virtual_time, level3_key[KEY_W-1:1]);
    check_bank        <= '0;
    if (level3_source < SOURCE_W'(BANKS) && !level3_key[0]) begin
      check_bank[level3_source[1:0]] <= 1'b1;
    end
    jump_target <= check_beyond ? check_limit : check_tag;
    jump_held   <= check_held && !check_beyond;
  end

  // ==========================================================================
  // Cycle 2: shaping candidates against V, the bounds and each other
  // ==========================================================================

  logic [BANKS-1:0]            s2_due;
  logic [BANKS-1:0]            s2_more;
  logic [BANKS-1:0]            fast_ok;
  logic                        fast_quiet;
  logic [1:0]                  changed_recent;
  logic [BANKS-1:0]            start_pick;
  logic [TAG_W-1:0]            start_length    [BANKS];
  logic [TAG_W-1:0]            pick_length;
  logic [BUCKET_TAG_W-1:0]     pick_cover;
  logic [TAG_W-1:0]            fast_length;
  logic [BUCKET_TAG_W-1:0]     fast_cover;

  logic [BANKS-1:0]            start_ahead;
  logic [BANKS-1:0]            start_bounded;
  logic [BANKS-1:0]            start_covered;
  logic [BANKS-1:0]            start_shaping;
  logic [BANKS-1:0][BANKS-1:0] start_not_after;
  logic [BANKS-1:0][BANKS-1:0] start_beats;
  logic [BANKS-1:0]            start_first;
  logic [LEN_W:0]              start_low_sum   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      start_shaping[b] = in_valid[b] && !in_elig[b] && in_shape_valid[b] && !in_shape_below[b];
      start_ahead[b]   = precedes(virtual_time, in_shape_start[b]);
      start_bounded[b] = (!held_valid || !precedes(held_bound, in_shape_start[b]))
                      && (!paced || !precedes(pace_track, in_shape_start[b]))
                      && !precedes(scrub_limit, in_shape_start[b]);
      start_covered[b] = !cover_valid || !precedes({cover_bucket, FINE_SHIFT'(0)}, in_shape_start[b]);
      start_low_sum[b] = (LEN_W+1)'(in_shape_start[b][LEN_W-1:0]) + (LEN_W+1)'(in_length[b]);
    end
    start_not_after = '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        start_not_after[i][j] = !precedes(in_shape_start[j], in_shape_start[i]);
      end
    end
    for (int c = 0; c < BANKS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (b == c) begin
          start_beats[c][b] = 1'b1;
        end
        else if (cover_valid && cover_bank[b]) begin
          start_beats[c][b] = start_covered[c];
        end
        else if (!in_shape_valid[b]) begin
          start_beats[c][b] = 1'b1;
        end
        else if (c < b) begin
          start_beats[c][b] = start_not_after[c][b];
        end
        else begin
          start_beats[c][b] = !start_not_after[b][c];
        end
      end
      start_first[c] = &start_beats[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_due  <= '0;
      fast_ok <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        s2_due[b]  <= start_shaping[b] && !start_ahead[b];
        fast_ok[b] <= start_shaping[b] && start_ahead[b] && start_bounded[b] && start_first[b]
                   && !(cover_valid && cover_bank[b]);
      end
    end
  end

  // At most one bank can be fast-granted, the first uncovered shaping
  // bank, so S + L and the cover are kept for that bank alone
  always_comb begin
    pick_length = '0;
    pick_cover  = '0;
    for (int b = 0; b < BANKS; b++) begin
      start_pick[b]   = start_shaping[b] && start_first[b] && !(cover_valid && cover_bank[b]);
      start_length[b] = {in_shape_start[b][TAG_W-1:LEN_W] + (TAG_W-LEN_W)'(start_low_sum[b][LEN_W]), start_low_sum[b][LEN_W-1:0]};
      pick_length     = pick_length | (start_length[b] & {TAG_W{start_pick[b]}});
      pick_cover      = pick_cover | ((in_shape_start[b][TAG_W-1:FINE_SHIFT] + BUCKET_TAG_W'(in_last[b] ? 2 : 1))
                                      & {BUCKET_TAG_W{start_pick[b]}});
    end
  end

  always_ff @(posedge clk) begin
    s2_more     <= in_more;
    fast_length <= pick_length;
    fast_cover  <= pick_cover;
  end

  // ==========================================================================
  // Cycle 3: selection and grant
  // ==========================================================================

  logic [BANKS-1:0]            blocked;
  logic [BANKS-1:0]            blocked_seq;
  logic [1:0]                  rotate;
  logic [CREDIT_W-1:0]         credit;
  logic [QUIET_W-1:0]          quiet_count;
  logic [1:0]                  wrap_count [BANKS];
  logic                        all_init;

  logic [BANKS-1:0]            fresh;
  logic [BANKS-1:0]            offer;
  logic [BANKS-1:0][BANKS-1:0] beats;
  logic [1:0]                  low_pick;
  logic [1:0]                  high_pick;
  logic                        low_offer;
  logic                        high_offer;
  logic [1:0]                  winner;
  logic                        credit_positive;
  logic                        queue_full;
  logic                        grant_ready;
  logic                        normal_grant;
  logic                        calm;
  logic                        quiet;
  logic                        jump_fire;
  logic [BANKS-1:0]            jump_grant;
  logic                        any_grant;
  logic [1:0]                  granted_bank;
  logic [INDEX_W-1:0]          granted_tunnel;
  (* keep *) logic [LEN_W:0]   advanced_low [BANKS];
  (* keep *) logic [TAG_W-LEN_W-1:0] advanced_high;
  logic [TAG_W-1:0]            advanced_time [BANKS];
  logic [TAG_W-1:0]            next_time;
  logic                        epoch_end;


  // Candidates on offer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fresh[b] = !(blocked[b] && (s2_seq[b] == blocked_seq[b]));
      offer[b] = s2_valid[b] && (s2_elig[b] || s2_due[b]) && fresh[b] && outstanding_room[b];
    end
  end

  // Round-robin tie break
  always_comb begin
    beats = '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        logic [1:0] place_i;
        logic [1:0] place_j;
        place_i = 2'(i) - rotate;
        place_j = 2'(j) - rotate;
        beats[i][j] = s2_before[i][j] || (s2_equal[i][j] && (place_i < place_j));
        beats[j][i] = !beats[i][j];
      end
    end
  end

  // Minimum of four
  always_comb begin
    low_offer  = offer[0] || offer[1];
    high_offer = offer[2] || offer[3];
    low_pick   = (offer[0] && (!offer[1] || beats[0][1])) ? 2'd0 : 2'd1;
    high_pick  = (offer[2] && (!offer[3] || beats[2][3])) ? 2'd2 : 2'd3;
    if (low_offer && (!high_offer || beats[low_pick][high_pick])) begin
      winner = low_pick;
    end
    else begin
      winner = high_pick;
    end
  end

  // Credit and queue checks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_init <= 1'b0;
    end
    else begin
      all_init <= &in_init_done;
    end
  end

  assign grant_ready     = credit_positive && !queue_full && all_init;
  assign normal_grant    = grant_ready && (low_offer || high_offer);

  // Jump with or without a grant
  always_comb begin
    calm = all_init;
    for (int b = 0; b < BANKS; b++) begin
      if ((s2_valid[b] && (s2_elig[b] || s2_due[b]) && (fresh[b] || s2_more[b])) || s2_pending[b]) begin
        calm = 1'b0;
      end
    end
  end

  assign jump_fire = jump_valid && quiet && calm && !(|jump_grant);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      jump_grant[b] = !normal_grant && grant_ready && calm && fast_quiet && fast_ok[b] && fresh[b] && outstanding_room[b];
    end
  end

  always_comb begin
    grant = '0;
    if (normal_grant) begin
      grant[winner] = 1'b1;
    end
    else begin
      grant = jump_grant;
    end
  end

  assign any_grant    = |grant;
  assign time_changed = any_grant || jump_fire;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      changed_recent <= '0;
    end
    else begin
      changed_recent <= {changed_recent[0], time_changed};
    end
  end

  assign fast_quiet = !(|changed_recent);

  // A bank granted by a jump still shows the granted S for the six cycles
  // that its reload bound takes to arrive, which would stop every jump. The
  // selector covers that bank with the bound that the bank itself presents
  // during the reload: the start of the bucket after the granted one, or of
  // the one after that when the granted tunnel was the last of its bucket.
  // The cover holds until the bank's own value has arrived or its rq_done
  // shows a filed requeue. Whether a next tunnel exists is not known here,
  // so the cover bounds jumps but is never a target.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cover_valid <= 1'b0;
      cover_count <= '0;
    end
    else if (|jump_grant) begin
      cover_valid <= 1'b1;
      cover_count <= '0;
    end
    else if (cover_valid && ((cover_count == 3'(COVER_CYCLES - 1)) || |(cover_bank & in_rq_done))) begin
      cover_valid <= 1'b0;
    end
    else begin
      cover_count <= cover_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (|jump_grant) begin
      cover_bank   <= jump_grant;
      cover_bucket <= fast_cover;
    end
  end

  // Granted candidate
  always_comb begin
    granted_bank   = '0;
    granted_tunnel = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        granted_bank   = granted_bank | 2'(b);
        granted_tunnel = granted_tunnel | s2_tunnel[b];
      end
    end
  end

  // Virtual time. The four adders take V from a copy of their own, to keep
  // the fan-out of V off the decision path. Each adds L to the low 16 bits,
  // and the upper bits plus one are shared.
  assign advanced_high = sum_time[TAG_W-1:LEN_W] + (TAG_W-LEN_W)'(1);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      advanced_low[b]  = (LEN_W+1)'(sum_time[LEN_W-1:0]) + (LEN_W+1)'(s2_length[b]);
      advanced_time[b] = {advanced_low[b][LEN_W] ? advanced_high : sum_time[TAG_W-1:LEN_W], advanced_low[b][LEN_W-1:0]};
    end
    if (normal_grant) begin
      next_time = advanced_time[winner];
    end
    else if (|jump_grant) begin
      next_time = fast_length;
    end
    else if (jump_fire) begin
      next_time = jump_target;
    end
    else begin
      next_time = virtual_time;
    end
  end

  // Credit count
  logic [CREDIT_W:0]   credit_added;
  logic                credit_saturated;
  logic [CREDIT_W-1:0] next_credit;
  logic [15:0]         credit_late;
  logic [LEN_W:0]      credit_net [BANKS];

  // The returned credit is applied one cycle after its input register, so
  // that the returned credit less each candidate's L is formed a cycle
  // ahead. Every bank's debit is then one add before the grant is known,
  // and a saturated count takes the limit less L instead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_late <= '0;
    end
    else begin
      credit_late <= in_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      credit_net[b] <= (LEN_W+1)'(in_credit) - (LEN_W+1)'(in_length[b]);
    end
  end

  logic [CREDIT_W:0] credit_sum [BANKS];

  // The returned credit is added to the low bits only, and the carry picks
  // the high bits or their increment, to keep a ripple off the saturation
  logic [LEN_W:0]           credit_low;
  logic [CREDIT_W-LEN_W:0]  credit_high;

  assign credit_low   = (LEN_W+1)'(credit[LEN_W-1:0]) + (LEN_W+1)'(credit_late);
  assign credit_high  = {credit[CREDIT_W-1], credit[CREDIT_W-1:LEN_W]};
  assign credit_added = {credit_low[LEN_W] ? credit_high + (CREDIT_W-LEN_W+1)'(1) : credit_high, credit_low[LEN_W-1:0]};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_sum[b] = {credit[CREDIT_W-1], credit} + (CREDIT_W+1)'($signed(credit_net[b]));
    end
  end

  assign credit_saturated = !credit_added[CREDIT_W] && credit_added[CREDIT_W-1];

  // The grant picks the debited sum first and the saturated value last, so
  // that the saturation test drives one row of muxes
  logic [CREDIT_W-1:0] granted_sum;
  logic [LEN_W-1:0]    granted_length;

  always_comb begin
    granted_sum    = any_grant ? '0 : credit_added[CREDIT_W-1:0];
    granted_length = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_sum    = granted_sum | (credit_sum[b][CREDIT_W-1:0] & {CREDIT_W{grant[b]}});
      granted_length = granted_length | (s2_length[b] & {LEN_W{grant[b]}});
    end
    if (!credit_saturated) begin
      next_credit = granted_sum;
    end
    else if (any_grant) begin
      next_credit = {CREDIT_MAX[CREDIT_W-1:LEN_W], ~granted_length};
    end
    else begin
      next_credit = CREDIT_MAX;
    end
  end

  // Whether the next count is above 0 is registered with it, so that the
  // grant condition starts from a flop. Each candidate's debit and the
  // returned credit are tested on the unsaturated sums before the grant is
  // known. A saturated count is far above 0, and so is its unsaturated sum.
  logic [BANKS-1:0] debited_positive;
  logic             capped_positive;
  logic             next_positive;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      debited_positive[b] = !credit_sum[b][CREDIT_W] && (credit_sum[b] != '0);
    end
    capped_positive = !credit_added[CREDIT_W] && (credit_added != '0);
    next_positive   = any_grant ? |(debited_positive & grant) : capped_positive;
  end
  // Scrub epoch
  always_comb begin
    epoch_end = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (wrap_count[b] != 2'd2) begin
        epoch_end = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid    <= '0;
      stat_departure <= 1'b0;
      blocked        <= '0;
      blocked_seq    <= '0;
      rotate         <= '0;
      credit         <= '0;
      credit_positive <= 1'b0;
      virtual_time   <= '0;
      stand          <= 1'b0;
      sum_time       <= '0;
      scrub_limit    <= SCRUB_SPAN;
      quiet_count    <= '0;
      quiet          <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        wrap_count[b] <= '0;
      end
    end
    else begin
      grant_valid    <= grant;
      stat_departure <= any_grant;
      virtual_time   <= next_time;
      if (any_grant) begin
        stand <= 1'b0;
      end
      else if (jump_fire) begin
        stand <= jump_held;
      end
      else if (|table_stand_passed) begin
        stand <= 1'b0;
      end
      sum_time       <= next_time;
      credit         <= next_credit;
      credit_positive <= next_positive;

      for (int b = 0; b < BANKS; b++) begin
        if (grant[b]) begin
          blocked[b]     <= 1'b1;
          blocked_seq[b] <= s2_seq[b];
        end
        else if (s2_seq[b] != blocked_seq[b]) begin
          blocked[b]     <= 1'b0;
        end
      end

      if (normal_grant) begin
        rotate <= winner + 2'd1;
      end

      // quiet is registered, so that the count's compare stays out of the
      // decision. A jump without a grant brings no new F, so after it only
      // the compare with the new V is waited for.
      quiet <= !(any_grant || jump_fire) && (quiet_count >= QUIET_W'(JUMP_QUIET - 1));
      if (any_grant) begin
        quiet_count <= '0;
      end
      else if (jump_fire) begin
        quiet_count <= QUIET_W'(JUMP_QUIET - 3);
      end
      else if (quiet_count != QUIET_W'(JUMP_QUIET)) begin
        quiet_count <= quiet_count + 1'b1;
      end

      if (epoch_end) begin
        scrub_limit <= virtual_time + SCRUB_SPAN;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (epoch_end) begin
          wrap_count[b] <= '0;
        end
        else if (in_scrub_wrap[b] && (wrap_count[b] != 2'd2)) begin
          wrap_count[b] <= wrap_count[b] + 1'b1;
        end
      end
    end
  end

  assign vt          = virtual_time;
  // The count's port takes a copy of its own, to keep the port's load off
  // the adders of the count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_credit <= '0;
    end
    else begin
      stat_credit <= next_credit;
    end
  end

  // ==========================================================================
  // Grant record and send order
  // ==========================================================================

  // The grant is recorded in the cycle after it, so that no mux of the
  // decision reaches an adder, and the departure enters its bank's table
  // then. Its F is kept twice, once for the sixty-four table entries and
  // once for the bound fold, to keep the fold off the entries' load. A bank
  // is never granted in two cycles in a row, so its room flag is not
  // missed.
  logic [SLOT_W-1:0] granted_slot;
  logic [TAG_W-1:0]  granted_finish_full;

  always_comb begin
    granted_finish_full = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_finish_full = granted_finish_full | (s2_finish[b] & {TAG_W{grant[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_valid <= 1'b0;
      granted_each  <= '0;
    end
    else begin
      granted_valid <= any_grant;
      granted_each  <= grant;
    end
  end

  always_ff @(posedge clk) begin
    granted_bank_q   <= granted_bank;
    granted_tunnel_q <= granted_tunnel;
    granted_finish   <= granted_finish_full;
    granted_bound    <= granted_finish_full;
    granted_search   <= granted_finish_full;
  end

  assign granted_slot = outstanding_free[granted_bank_q];

  // Release distance, part one. The distance D from V at the transfer to F,
  // in whole units rounded up, is at most the distance from V after the
  // grant. That one sorts the departure now: below RELEASE_HOLD it stays
  // short, beyond DISTANCE_SEEN it is taken as far, and otherwise the low
  // bits of F in units are kept for the transfer.
  localparam int DISTANCE_W    = 12;
  localparam int DISTANCE_SEEN = (1 << (DISTANCE_W - 1)) - 1;

  logic [PACE_W-1:0]     grant_distance;
  logic                  grant_short;
  logic                  grant_far;
  logic [DISTANCE_W-1:0] grant_end;
  logic [PASS_FINE_W-1:0] grant_fine;

  assign grant_distance = granted_search[TAG_W-1:PACE_SHIFT] + PACE_W'(1) - virtual_time[TAG_W-1:PACE_SHIFT];
  assign grant_short    = grant_distance[PACE_W-1] || (grant_distance < PACE_W'(RELEASE_HOLD));
  assign grant_far      = !grant_short && (grant_distance > PACE_W'(DISTANCE_SEEN));
  assign grant_end      = granted_search[PACE_SHIFT +: DISTANCE_W] + DISTANCE_W'(1);
  assign grant_fine     = granted_search[PACE_SHIFT-PASS_FINE_W +: PASS_FINE_W];

  // The order entry is written a cycle later, after the sort. Its
  // dep_sent comes at least four cycles after that.
  logic                  record_valid;
  logic [1:0]            record_bank;
  logic [SLOT_W-1:0]     record_slot;
  logic                  record_short;
  logic                  record_far;
  logic [DISTANCE_W-1:0] record_end;
  logic [PASS_FINE_W-1:0] record_fine;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end
    else begin
      record_valid <= granted_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_bank  <= granted_bank_q;
    record_slot  <= granted_slot;
    record_short <= grant_short;
    record_far   <= grant_far;
    record_end   <= grant_end;
    record_fine  <= grant_fine;
  end

  // Departures leave the port in grant order, so each dep_sent takes the
  // oldest entry of this queue
  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_W     = $clog2(ORDER_DEPTH);

  logic [1:0]            order_bank  [ORDER_DEPTH];
  logic [SLOT_W-1:0]     order_slot  [ORDER_DEPTH];
  logic                  order_short [ORDER_DEPTH];
  logic                  order_far   [ORDER_DEPTH];
  logic [DISTANCE_W-1:0] order_end   [ORDER_DEPTH];
  logic [PASS_FINE_W-1:0] order_fine [ORDER_DEPTH];
  logic [ORDER_W-1:0]    order_write;
  logic [ORDER_W-1:0]    order_read;
  logic [ORDER_W:0]      order_count;
  logic                  sent;
  logic                  order_pop;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic                  order_clk;
    logic [1:0]            stored_bank;
    logic [SLOT_W-1:0]     stored_slot;
    logic                  stored_short;
    logic                  stored_far;
    logic [DISTANCE_W-1:0] stored_end;
    logic [PASS_FINE_W-1:0] stored_fine;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_valid && order_write == ORDER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      stored_bank  <= record_bank;
      stored_slot  <= record_slot;
      stored_short <= record_short;
      stored_far   <= record_far;
      stored_end   <= record_end;
      stored_fine  <= record_fine;
    end

    assign order_bank[i]  = stored_bank;
    assign order_slot[i]  = stored_slot;
    assign order_short[i] = stored_short;
    assign order_far[i]   = stored_far;
    assign order_end[i]   = stored_end;
    assign order_fine[i]  = stored_fine;
  end

  assign order_pop = sent && (order_count != '0);

  always_comb begin
    send_coming = '0;
    if (order_pop) begin
      send_coming[order_bank[order_read]] = 1'b1;
    end
  end

  // The distances at the pop take a copy of the low bits of V of their own,
  // to keep their load off V
  localparam int ORDER_TIME_W = DISTANCE_W + PASS_FINE_W;

  (* keep *) logic [ORDER_TIME_W-1:0] order_time;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_time <= '0;
    end
    else begin
      order_time <= next_time[PACE_SHIFT-PASS_FINE_W +: ORDER_TIME_W];
    end
  end

  // Release distance, part two, with V of the cycle in which dep_sent pops
  // the entry. The low bits of F less those of V give D exactly while V has
  // moved less than 2^(DISTANCE_W-1) units past F since the grant. Beyond
  // that the result can only be later.
  logic [DISTANCE_W-1:0] sent_distance;
  logic                  sent_short;
  logic                  sent_far;

  assign sent_distance = order_end[order_read] - order_time[PASS_FINE_W +: DISTANCE_W];
  assign sent_short    = order_short[order_read]
                      || (!order_far[order_read] && (sent_distance[DISTANCE_W-1] || (sent_distance < DISTANCE_W'(RELEASE_HOLD))));
  assign sent_far      = !sent_short && (order_far[order_read] || (sent_distance > DISTANCE_W'(MARK_LIMIT)));

  // Pass point of a short departure: the first whole unit of C at which
  // C has moved on from here by F - V. F is rounded up and V and C down in
  // steps of PASS_FINE_W bits, so it is never early. The low bits are exact
  // whenever F does not precede V, and otherwise V itself has passed F.
  localparam int FINE_W = MARK_W + PASS_FINE_W;

  logic [FINE_W-1:0] fine_distance;
  logic [MARK_W-1:0] sent_pass;

  assign fine_distance = {order_end[order_read][MARK_W-1:0], order_fine[order_read]} - order_time[FINE_W-1:0];
  assign sent_pass     = MARK_W'((line_count[PACE_SHIFT-PASS_FINE_W +: FINE_W] + fine_distance + FINE_W'(1)) >> PASS_FINE_W);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent        <= 1'b0;
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      send_bank   <= '0;
    end
    else begin
      sent        <= dep_sent;
      order_write <= order_write + ORDER_W'(record_valid);
      order_read  <= order_read + ORDER_W'(order_pop);
      order_count <= order_count + (ORDER_W+1)'(record_valid) - (ORDER_W+1)'(order_pop);
      send_bank   <= send_coming;
    end
  end

  always_ff @(posedge clk) begin
    send_slot     <= order_slot[order_read];
    send_span     <= sent_far;
    send_distance <= sent_short ? sent_pass : sent_far ? MARK_W'(MARK_LIMIT) : sent_distance[MARK_W-1:0];
    send_short    <= sent_short;
  end

  // ==========================================================================
  // Departure queue
  // ==========================================================================

  shp_departure_queue u_departure_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (any_grant),
    .push_data  ({granted_tunnel, granted_bank}),
    .pop        (dep_ready),
    .head_valid (dep_valid),
    .head_data  (dep_data),
    .full       (queue_full)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Assertions wait for a reset that has lasted longer than the reset
  // pipeline, because a random start can leave short runs of 0 in it.
  logic [2:0] reset_low_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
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

  always_ff @(posedge clk) begin
    if (reset_n === 1'b1 && reset_seen) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(any_grant && queue_full));
      assert (!(record_valid && order_count == (ORDER_W+1)'(ORDER_DEPTH)));
      assert (!(sent && order_count == '0));
    end
  end
`endif

endmodule

// ============================================================================
// shp_bank_cases_tb.sv  Directed cases of one bank at its built size
// ============================================================================

module shp_bank_cases_tb;

  import shp_pkg::*;

  localparam logic [2:0] KIND_ACTIVATE = 3'd1;
  localparam logic [2:0] KIND_REQUEUE  = 3'd2;
  localparam logic [2:0] KIND_READ     = 3'd3;
  localparam logic [2:0] KIND_WRITE    = 3'd4;

  localparam int QM_IDLE      = 0;
  localparam int QM_ACTIVE    = 1;
  localparam int QM_IN_FLIGHT = 2;

  // ==========================================================================
  // Clock, reset and the bank
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  real  half_period = 0.4165;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = !clk;

  logic                        ev_valid;
  logic [47:0]                 ev_data;
  logic                        ev_credit;
  logic                        rsp_valid;
  logic [31:0]                 rsp_data;
  logic                        cand_valid;
  logic                        cand_seq;
  logic [INDEX_W-1:0]          cand_tunnel;
  logic [TAG_W-1:0]            cand_finish;
  logic [LEN_W-1:0]            cand_length;
  logic                        cand_last;
  logic                        cand_more;
  logic                        elig;
  logic                        shape_valid;
  logic [TAG_W-1:0]            shape_start;
  logic                        shape_below;
  logic                        pending;
  logic                        rq_done;
  logic [INDEX_W-1:0]          rq_done_tunnel;
  logic                        scrub_wrap;
  logic                        init_done;
  logic                        grant_valid;
  logic [TAG_W-1:0]            vtime;
  logic                        stat_drop_act_busy;
  logic                        stat_drop_rq_idle;
  logic                        stat_weight_refused;
  logic                        stat_requeue_timeout;
  logic                        release_valid;
  logic [INDEX_W-1:0]          release_tunnel;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  shp_bank dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .ev_valid            (ev_valid),
    .ev_data             (ev_data),
    .ev_credit           (ev_credit),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .cand_valid          (cand_valid),
    .cand_seq            (cand_seq),
    .cand_last           (cand_last),
    .cand_more           (cand_more),
    .cand_tunnel         (cand_tunnel),
    .cand_finish         (cand_finish),
    .cand_length         (cand_length),
    .elig                (elig),
    .shape_valid         (shape_valid),
    .shape_start         (shape_start),
    .shape_below         (shape_below),
    .pending             (pending),
    .rq_done             (rq_done),
    .rq_done_tunnel      (rq_done_tunnel),
    .scrub_wrap          (scrub_wrap),
    .init_done           (init_done),
    .grant_valid         (grant_valid),
    .vt                  (vtime),
    .release_valid       (release_valid),
    .release_tunnel      (release_tunnel),
    .stat_drop_act_busy  (stat_drop_act_busy),
    .stat_drop_rq_idle   (stat_drop_rq_idle),
    .stat_weight_refused (stat_weight_refused),
    .stat_requeue_timeout (stat_requeue_timeout)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint      cycle;
  int          errors;
  int          credits;
  logic [47:0] event_queue [$];
  longint      event_due [$];
  longint      events_sent;
  longint      event_cycle;
  int          release_queue [$];

  int          qm_state       [1024];
  int          backlog        [1024][$];
  logic [19:0] weight         [1024];
  logic [19:0] weight_before  [1024];
  logic [39:0] last_finish    [1024];
  bit          finish_known   [1024];
  logic [39:0] expect_start   [1024];
  logic [39:0] expect_finish  [1024];
  logic [39:0] expect_other   [1024];
  bit          expect_known   [1024];
  bit          filed_seen     [1024];
  longint      filed_cycle    [1024];
  bit          manual_requeue [1024];
  longint      departures     [1024];

  longint      requeue_due    [$];
  int          requeue_tunnel [$];

  // Departures awaiting their rq_done, as the selector's outstanding table
  // holds them. The bench never releases one.
  int          outstanding [$];

  int          grant_count;
  int          requeue_count;
  int          rq_done_count;
  int          drop_act_count;
  int          drop_rq_count;
  int          refused_count;
  int          timeout_count;
  longint      timeout_cycle;
  int          wrap_count;
  int          withdraw_count;
  int          order_misses;
  int          fast_count;
  int          jump_count;
  bit          hold_grants;
  bit          check_order;
  longint      grant_cycles [$];

  logic [31:0] response_word;
  bit          response_seen;

  function automatic bit precedes(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  task automatic fail(input string message);
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ==========================================================================
  // Event port with credits
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_valid    <= 1'b0;
      credits     <= INTAKE_DEPTH;
      events_sent <= 0;
    end
    else begin
      int available;
      available = credits + (ev_credit ? 1 : 0);
      ev_valid  <= 1'b0;
      if (event_queue.size() != 0 && available > 0 && event_due[0] <= cycle) begin
        ev_valid <= 1'b1;
        if (event_queue[0][47:45] == KIND_ACTIVATE) begin
          activation_cycle = cycle;
        end
        ev_data  <= event_queue.pop_front();
        void'(event_due.pop_front());
        available--;
        events_sent <= events_sent + 1;
        event_cycle = cycle;
      end
      credits <= available;
      if (available > INTAKE_DEPTH) begin
        fail("more credits returned than given");
      end
    end
  end

  // Releases from the selector, one a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= 1'b0;
      if (release_queue.size() != 0) begin
        release_valid  <= 1'b1;
        release_tunnel <= 10'(release_queue.pop_front());
      end
    end
  end

  task automatic send_event(input logic [2:0] kind, input logic [2:0] field, input int tunnel, input logic [31:0] word, input longint due);
    event_queue.push_back({kind, field, 10'(tunnel), word});
    event_due.push_back(due);
  endtask

  // ==========================================================================
  // Queue manager: frames, activations and requeues
  // ==========================================================================

  task automatic add_frames(input int tunnel, input int count, input int length);
    bit was_empty;
    was_empty = backlog[tunnel].size() == 0;
    for (int i = 0; i < count; i++) begin
      backlog[tunnel].push_back(length);
    end
    if (qm_state[tunnel] == QM_IDLE && was_empty) begin
      qm_state[tunnel]     = QM_ACTIVE;
      expect_known[tunnel] = 1'b0;
      send_event(KIND_ACTIVATE, 3'd0, tunnel, 32'(length), cycle);
    end
  endtask

  task automatic send_requeue(input int tunnel);
    int length;
    length = backlog[tunnel].size() == 0 ? 0 : backlog[tunnel][0];
    send_event(KIND_REQUEUE, 3'd0, tunnel, 32'(length), cycle);
    requeue_count++;
    if (length == 0) begin
      qm_state[tunnel] = QM_IDLE;
    end
    else begin
      qm_state[tunnel]      = QM_ACTIVE;
      expect_start[tunnel]  = last_finish[tunnel];
      expect_finish[tunnel] = last_finish[tunnel] + 40'(length) * 40'(weight[tunnel]);
      expect_other[tunnel]  = last_finish[tunnel] + 40'(length) * 40'(weight_before[tunnel]);
      expect_known[tunnel]  = 1'b1;
      filed_seen[tunnel]    = 1'b0;
    end
  endtask

  int requeue_delay = 4;

  always @(posedge clk) begin
    if (rst_n) begin
      while (requeue_due.size() != 0 && requeue_due[0] <= cycle) begin
        void'(requeue_due.pop_front());
        send_requeue(requeue_tunnel.pop_front());
      end
    end
  end

  // ==========================================================================
  // Selector model: input register, difference, grant
  // ==========================================================================

  logic               s1_valid, s1_seq, s1_elig, s1_pending, s1_shape_valid, s1_rq_done, s1_shape_below, s1_more;
  logic [9:0]         s1_tunnel, s1_rq_done_tunnel;
  logic [39:0]        s1_finish, s1_shape_start;
  logic [15:0]        s1_length;
  logic               s2_valid, s2_seq, s2_elig, s2_pending, s2_shape_valid, s2_rq_done, s2_more;
  logic               s2_due, s2_fast;
  logic [4:0]         grant_history;
  logic [2:0]         jump_history;
  logic [1:0]         change_history;
  logic [9:0]         s2_tunnel, s2_rq_done_tunnel;
  logic [39:0]        s2_finish, s2_shape_start;
  logic [15:0]        s2_length;
  logic               granted_valid;
  logic               granted_seq;

  // +jump_bound checks every jump against the waiting start tags
  bit                 jump_bound = $test$plusargs("jump_bound");

  // A move of V that the bench asks for, taken while grants are held
  bit                 vtime_move;
  logic [39:0]        vtime_target;

  // Departures of the other banks, which move V every other_period cycles
  int                 other_period;
  int unsigned        other_state;

  // Tunnels whose F lies beyond the fine span, checked at coarse resolution
  bit                 coarse_check;
  bit                 coarse_member [1024];

  // Shaping candidate of a second bank, offered for a fast grant against
  // this bank's outputs and the held bound
  bit                 second_valid;
  logic [39:0]        second_start;
  logic [15:0]        second_length;
  int                 second_fast_count;
  int                 second_due_count;
  longint             second_cycle;
  logic [39:0]        second_vt;
  longint             second_watch;
  longint             activation_cycle;

  function automatic bit activation_waiting();
    foreach (event_queue[i]) begin
      if (event_queue[i][47:45] == KIND_ACTIVATE) begin
        return 1'b1;
      end
    end
    return cycle - activation_cycle < 6;
  endfunction

  task automatic record_grant(input int tunnel, input logic [39:0] finish, input int length, input logic [39:0] now_vt);
    grant_count++;
    grant_cycles.push_back(cycle);
    departures[tunnel]++;
    if (qm_state[tunnel] != QM_ACTIVE) begin
      fail($sformatf("grant of tunnel %0d that is not backlogged and filed (state %0d)", tunnel, qm_state[tunnel]));
      return;
    end
    if (backlog[tunnel].size() == 0 || backlog[tunnel][0] != length) begin
      fail($sformatf("tunnel %0d granted with length %0d", tunnel, length));
    end
    if (expect_known[tunnel] && expect_finish[tunnel] != finish && expect_other[tunnel] != finish) begin
      fail($sformatf("tunnel %0d finish %0h, expected %0h", tunnel, finish, expect_finish[tunnel]));
    end
    if (check_order) begin
      for (int y = 0; y < 1024; y++) begin
        if (y != tunnel && qm_state[y] == QM_ACTIVE && expect_known[y] && filed_seen[y]
            && !precedes(now_vt, expect_start[y] + 40'd8192)
            && precedes(expect_finish[y] + 40'd2048, finish)) begin
          order_misses++;
          if (order_misses < 10) begin
            $display("ORDER cycle %0d: tunnel %0d (F %0h) granted before tunnel %0d (F %0h)", cycle, tunnel, finish, y, expect_finish[y]);
          end
        end
      end
    end
    // A tunnel whose F is more than two coarse buckets after that of an
    // eligible coarse tunnel must not go first
    if (coarse_check) begin
      for (int y = 0; y < 1024; y++) begin
        if (coarse_member[y] && y != tunnel && qm_state[y] == QM_ACTIVE && expect_known[y] && filed_seen[y]
            && !precedes(now_vt, expect_start[y]) && precedes(expect_finish[y] + 40'h20_0000, finish)) begin
          fail($sformatf("tunnel %0d (F %0h) granted before coarse tunnel %0d (F %0h) at V %0h", tunnel, finish, y, expect_finish[y], now_vt));
        end
      end
    end
    void'(backlog[tunnel].pop_front());
    outstanding.push_back(tunnel);
    qm_state[tunnel]     = QM_IN_FLIGHT;
    last_finish[tunnel]  = finish;
    finish_known[tunnel] = 1'b1;
    expect_known[tunnel] = 1'b0;
    if (!manual_requeue[tunnel]) begin
      requeue_due.push_back(cycle + requeue_delay);
      requeue_tunnel.push_back(tunnel);
    end
  endtask

  // A jump never passes the start tag of a tunnel that waits for V in an
  // earlier fine bucket than the target. Inside the target's own fine
  // bucket the order is free, since a tunnel may become eligible up to one
  // fine bucket late. A requeued tunnel counts only from the third cycle
  // after its rq_done, when its outstanding entry has left the bench's
  // selector and shape_start must cover it at the selector's input
  // registers.
  task automatic check_jump(input logic [39:0] target);
    for (int y = 0; y < 1024; y++) begin
      if (qm_state[y] == QM_ACTIVE && expect_known[y] && filed_seen[y] && cycle - filed_cycle[y] > 2
          && precedes(vtime, expect_start[y]) && precedes(expect_start[y], target)
          && (expect_start[y] >> FINE_SHIFT) != (target >> FINE_SHIFT)) begin
        fail($sformatf("jump of V to %0h passes the start tag %0h of tunnel %0d", target, expect_start[y], y));
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s2_valid      <= 1'b0;
      s2_due        <= 1'b0;
      s2_fast       <= 1'b0;
      s1_rq_done    <= 1'b0;
      s2_rq_done    <= 1'b0;
      grant_valid   <= 1'b0;
      granted_valid <= 1'b0;
      grant_history <= '0;
      jump_history  <= '0;
      change_history <= '0;
      vtime         <= '0;
    end
    else begin
      logic        fresh;
      logic        offer;
      logic        calm;
      logic        settled;
      logic        fast;
      logic        jump;
      logic        granted;
      logic [39:0] next_vt;
      logic        held_valid;
      logic [39:0] held_bound;
      logic        second_first;
      logic        second_blocked;
      logic        second_fast;
      logic [39:0] jump_target;

      s1_valid       <= cand_valid;
      s1_seq         <= cand_seq;
      s1_elig        <= elig;
      s1_tunnel      <= cand_tunnel;
      s1_finish      <= cand_finish;
      s1_length      <= cand_length;
      s1_pending     <= pending;
      s1_shape_valid <= shape_valid;
      s1_shape_start <= shape_start;
      s1_shape_below <= shape_below;
      s1_more        <= cand_more;
      s2_valid       <= s1_valid;
      s2_seq         <= s1_seq;
      s2_elig        <= s1_elig;
      s2_tunnel      <= s1_tunnel;
      s2_finish      <= s1_finish;
      s2_length      <= s1_length;
      s2_pending     <= s1_pending;
      s2_shape_valid <= s1_shape_valid;
      s2_shape_start <= s1_shape_start;
      s2_more        <= s1_more;
      s1_rq_done        <= rq_done;
      s1_rq_done_tunnel <= rq_done_tunnel;
      s2_rq_done        <= s1_rq_done;
      s2_rq_done_tunnel <= s1_rq_done_tunnel;

      // The selector's own eligibility of a shaping candidate, from its S
      // against V in cycle 2
      s2_due  <= s1_valid && !s1_elig && s1_shape_valid && !s1_shape_below && !precedes(vtime, s1_shape_start);
      s2_fast <= s1_valid && !s1_elig && s1_shape_valid && !s1_shape_below && precedes(vtime, s1_shape_start);

      // Held bound H from the departures awaiting rq_done. An entry still
      // bounds the decision in the cycle in which it leaves.
      held_valid = 1'b0;
      held_bound = '0;
      foreach (outstanding[i]) begin
        if (!precedes(last_finish[outstanding[i]], vtime)
            && (!held_valid || precedes(last_finish[outstanding[i]], held_bound))) begin
          held_valid = 1'b1;
          held_bound = last_finish[outstanding[i]];
        end
      end

      // An entry leaves with rq_done, in step with the shape_start that
      // covers the filed tunnel
      if (s2_rq_done) begin
        foreach (outstanding[i]) begin
          if (outstanding[i] == int'(s2_rq_done_tunnel)) begin
            outstanding.delete(i);
            break;
          end
        end
      end

      // A granted sequence value stays blocked until another one is seen
      if (granted_valid && granted_seq != s2_seq) begin
        granted_valid <= 1'b0;
      end
      fresh   = s2_valid && !(granted_valid && granted_seq == s2_seq);
      offer   = fresh && (s2_elig || s2_due) && !hold_grants;
      calm    = !(s2_valid && (s2_elig || s2_due) && (fresh || s2_more)) && !s2_pending;
      next_vt = vtime;
      granted = 1'b0;
      jump    = 1'b0;
      grant_valid <= 1'b0;

      // Requeues raise no pending, so V moves without a grant of an
      // eligible tunnel only when every departure has its rq_done, which
      // never lets V pass a requeue on its way
      settled = calm && !pending && requeue_due.size() == 0 && outstanding.size() == 0 && event_queue.size() == 0 && !hold_grants;

      // Fast grant of the shaping candidate at its S, with V unchanged for
      // the two cycles before. The second bank's S goes first only when
      // it is strictly earlier.
      second_first = second_valid && (!s2_shape_valid || precedes(second_start, s2_shape_start));
      fast = !offer && settled && fresh && s2_fast && change_history == 2'b00 && !second_first;
      jump_target = second_first ? second_start : s2_shape_start;

      // The second bank's fast grant follows the rules of the selector
      // rather than the bench's wait for every rq_done. Here elig counts
      // also while cand_valid is low, because the bank lowers cand_valid at
      // the pop a cycle before elig falls and pending rises.
      second_blocked = (s2_elig || s2_due) && (!(granted_valid && granted_seq == s2_seq) || s2_more);
      second_fast = !offer && second_first && !second_blocked && !s2_pending && !activation_waiting() && change_history == 2'b00
                 && precedes(vtime, second_start) && !(held_valid && precedes(held_bound, second_start));

      if (offer || fast) begin
        if (fast) begin
          fast_count++;
          next_vt = s2_shape_start;
          if (jump_bound) begin
            check_jump(next_vt);
          end
        end
        grant_valid   <= 1'b1;
        granted_valid <= 1'b1;
        granted_seq   <= s2_seq;
        granted       = 1'b1;
        record_grant(int'(s2_tunnel), s2_finish, int'(s2_length), next_vt);
        next_vt = next_vt + 40'(s2_length);
      end

      // Jump without a grant, after the search's quiet time
      else if (settled && s2_shape_valid && precedes(vtime, jump_target) && grant_history == '0 && jump_history == '0) begin
        jump    = 1'b1;
        jump_count++;
        next_vt = jump_target;
        if (jump_bound) begin
          check_jump(next_vt);
        end
      end

      // Second bank: fast grant at its S, or a normal grant once V has
      // reached it
      else if (second_fast) begin
        second_fast_count++;
        check_jump(second_start);
        second_cycle = cycle;
        second_vt    = vtime;
        second_watch = cycle + 40;
        second_valid = 1'b0;
        granted      = 1'b1;
        next_vt      = second_start + 40'(second_length);
      end
      else if (!offer && second_valid && !precedes(vtime, second_start)) begin
        second_due_count++;
        second_valid = 1'b0;
        granted      = 1'b1;
        next_vt      = vtime + 40'(second_length);
      end
      if (other_period != 0 && cycle % other_period == 0) begin
        other_state = other_state * 1103515245 + 12345;
        next_vt     = next_vt + 40'(64 + (other_state >>> 8) % 1400);
        granted     = 1'b1;
      end
      if (vtime_move && hold_grants) begin
        next_vt    = vtime_target;
        vtime_move = 1'b0;
      end
      grant_history  <= {grant_history[3:0], granted};
      jump_history   <= {jump_history[1:0], jump};
      change_history <= {change_history[0], next_vt != vtime};
      vtime <= next_vt;
    end
  end

  // ==========================================================================
  // Bank outputs
  // ==========================================================================

  logic cand_valid_last;
  logic cand_seq_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle           <= 0;
      cand_valid_last <= 1'b0;
    end
    else begin
      cycle           <= cycle + 1;
      cand_valid_last <= cand_valid;
      cand_seq_last   <= cand_seq;

      // A candidate presented after a fast grant of the second bank must
      // not have been eligible at the V of that grant
      if (cycle <= second_watch && cand_valid && (!cand_valid_last || cand_seq != cand_seq_last)) begin
        logic [39:0] start;
        start = cand_finish - 40'(cand_length) * 40'(weight[cand_tunnel]);
        if (!precedes(second_vt, start)) begin
          fail($sformatf("fast grant of the second bank in cycle %0d at V %0h while tunnel %0d (S %0h) waited eligible, presented %0d cycles later",
                         second_cycle, second_vt, cand_tunnel, start, cycle - second_cycle));
        end
      end
      if (rq_done) begin
        rq_done_count++;
        filed_seen[rq_done_tunnel]  = 1'b1;
        filed_cycle[rq_done_tunnel] = cycle;
      end
      if (stat_drop_act_busy) begin
        drop_act_count++;
      end
      if (stat_drop_rq_idle) begin
        drop_rq_count++;
      end
      if (stat_weight_refused) begin
        refused_count++;
      end
      if (stat_requeue_timeout) begin
        timeout_count++;
        timeout_cycle = cycle;
      end
      if (scrub_wrap) begin
        wrap_count++;
      end
      if (rsp_valid) begin
        response_word = rsp_data;
        response_seen = 1'b1;
      end
      if (cand_valid_last && !cand_valid && !grant_valid) begin
        withdraw_count++;
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic move_vtime(input logic [39:0] target);
    vtime_target = target;
    vtime_move   = 1'b1;
    while (vtime_move) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic register_read(input int tunnel, input int field, output logic [31:0] word);
    response_seen = 1'b0;
    send_event(KIND_READ, 3'(field), tunnel, 32'd0, cycle);
    for (int i = 0; i < 2000 && !response_seen; i++) begin
      @(posedge clk);
    end
    if (!response_seen) begin
      fail($sformatf("no response to read of tunnel %0d field %0d", tunnel, field));
    end
    #0.1;
    word = response_word;
  endtask

  // While a weight write is on its way, a requeue may use either weight
  task automatic register_write(input int tunnel, input int field, input logic [31:0] word);
    weight_before[tunnel] = weight[tunnel];
    if (field == 0 && word[19:0] != 0) begin
      weight[tunnel] = word[19:0];
    end
    response_seen = 1'b0;
    send_event(KIND_WRITE, 3'(field), tunnel, word, cycle);
    for (int i = 0; i < 2000 && !response_seen; i++) begin
      @(posedge clk);
    end
    if (!response_seen) begin
      fail($sformatf("no response to write of tunnel %0d field %0d", tunnel, field));
    end
    weight_before[tunnel] = weight[tunnel];
  endtask

  task automatic wait_drained(input int limit, input string name);
    int i;
    for (i = 0; i < limit; i++) begin
      bit busy;
      busy = event_queue.size() != 0 || requeue_due.size() != 0 || outstanding.size() != 0 || pending || cand_valid;
      for (int t = 0; t < 1024; t++) begin
        if (qm_state[t] != QM_IDLE || backlog[t].size() != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
    end
    if (i == limit) begin
      int stuck;
      stuck = 0;
      for (int t = 0; t < 1024; t++) begin
        if (qm_state[t] != QM_IDLE || backlog[t].size() != 0) begin
          if (stuck < 8) begin
            $display("  tunnel %0d state %0d backlog %0d", t, qm_state[t], backlog[t].size());
          end
          stuck++;
        end
      end
      fail($sformatf("%s: not drained after %0d cycles (%0d tunnels left, %0d awaiting rq_done, pending %0b, cand_valid %0b)",
                     name, limit, stuck, outstanding.size(), pending, cand_valid));
    end
  endtask

  task automatic bench_reset(input int length);
    rst_n = 1'b0;
    for (int t = 0; t < 1024; t++) begin
      qm_state[t]       = QM_IDLE;
      backlog[t].delete();
      weight[t]         = DEFAULT_WEIGHT;
      weight_before[t]  = DEFAULT_WEIGHT;
      finish_known[t]   = 1'b0;
      expect_known[t]   = 1'b0;
      filed_seen[t]     = 1'b0;
      manual_requeue[t] = 1'b0;
      departures[t]     = 0;
    end
    event_queue.delete();
    event_due.delete();
    release_queue.delete();
    requeue_due.delete();
    requeue_tunnel.delete();
    outstanding.delete();
    wait_cycles(length);
    rst_n = 1'b1;
    wait_cycles(1);
  endtask

  task automatic wait_init(input string name);
    int i;
    for (i = 0; i < 400 && !init_done; i++) begin
      @(posedge clk);
    end
    if (!init_done) begin
      fail($sformatf("%s: init_done did not rise", name));
    end
    else begin
      $display("INFO %s: init_done %0d cycles after reset", name, i + 1);
      if (i + 1 < 256) begin
        fail("reset sweep shorter than 256 cycles");
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_state();
    logic [31:0] word;
    int          probes [5] = '{0, 1, 514, 771, 1023};
    foreach (probes[i]) begin
      register_read(probes[i], 1, word);
      if (word[1:0] != 2'd1) begin
        fail($sformatf("tunnel %0d state %0d after reset, expected idle-stale", probes[i], word[1:0]));
      end
      register_read(probes[i], 0, word);
      if (word != 32'(DEFAULT_WEIGHT)) begin
        fail($sformatf("tunnel %0d weight %0d after reset", probes[i], word));
      end
    end
    register_read(5, 6, word);
    if (word != 0) begin
      fail("field 6 reads non-zero");
    end
    $display("INFO reset_state: done");
  endtask

  task automatic test_basic();
    logic [31:0] word;
    int          start_grants;
    start_grants = grant_count;
    for (int t = 0; t < 6; t++) begin
      add_frames(t * 37, 3, 64 + 100 * t);
    end
    wait_drained(20000, "basic");
    if (grant_count - start_grants != 18) begin
      fail($sformatf("basic: %0d departures, expected 18", grant_count - start_grants));
    end
    for (int t = 0; t < 6; t++) begin
      register_read(t * 37, 1, word);
      if (word[1:0] != 2'd0) begin
        fail($sformatf("basic: tunnel %0d state %0d after drain, expected idle", t * 37, word[1:0]));
      end
    end
    $display("INFO basic: %0d departures", grant_count - start_grants);
  endtask

  // Sustained grants with only this bank holding eligible tunnels
  task automatic test_loop(output int loop_cycles);
    int     tunnels [8] = '{3, 70, 141, 260, 389, 522, 650, 1001};
    longint first;
    int     low;
    int     high;
    int     total;
    int     count;
    foreach (tunnels[i]) begin
      register_write(tunnels[i], 0, 32'd2);
    end
    foreach (tunnels[i]) begin
      add_frames(tunnels[i], 60, 256);
    end
    wait_cycles(200);
    first = grant_cycles.size();
    wait_cycles(2000);
    low   = 1 << 30;
    high  = 0;
    total = 0;
    count = 0;
    for (int i = int'(first) + 1; i < grant_cycles.size(); i++) begin
      int interval;
      interval = int'(grant_cycles[i] - grant_cycles[i-1]);
      low   = interval < low ? interval : low;
      high  = interval > high ? interval : high;
      total += interval;
      count++;
    end
    wait_drained(60000, "loop");
    loop_cycles = high;
    $display("INFO loop: %0d intervals, smallest %0d, largest %0d, mean %0.2f cycles per departure", count, low, high, real'(total) / real'(count));
    $display("commit_loop_cycles %0d", high);
    if (low != 10 || high != 10) begin
      fail($sformatf("commit loop intervals %0d to %0d, expected exactly 10", low, high));
    end
  endtask

  // Drain then reactivate one tunnel at distances of 1 to 9 cycles
  task automatic test_requeue_then_activate();
    int tunnel;
    int drops;
    drops  = drop_act_count;
    tunnel = 77;
    manual_requeue[tunnel] = 1'b1;
    for (int distance = 1; distance <= 9; distance++) begin
      longint base;
      add_frames(tunnel, 1, 300);
      for (int i = 0; i < 3000 && qm_state[tunnel] != QM_IN_FLIGHT; i++) begin
        @(posedge clk);
      end
      if (qm_state[tunnel] != QM_IN_FLIGHT) begin
        fail($sformatf("requeue_then_activate: tunnel not granted at distance %0d", distance));
        return;
      end
      wait_cycles(3);
      base = cycle + 1;
      send_event(KIND_REQUEUE, 3'd0, tunnel, 32'd0, base);
      requeue_count++;
      qm_state[tunnel] = QM_IDLE;
      backlog[tunnel].push_back(200 + distance);
      qm_state[tunnel]     = QM_ACTIVE;
      expect_known[tunnel] = 1'b0;
      send_event(KIND_ACTIVATE, 3'd0, tunnel, 32'(200 + distance), base + distance);
      for (int i = 0; i < 3000 && qm_state[tunnel] != QM_IN_FLIGHT; i++) begin
        @(posedge clk);
      end
      if (qm_state[tunnel] != QM_IN_FLIGHT) begin
        fail($sformatf("requeue_then_activate: reactivated tunnel lost at distance %0d", distance));
        return;
      end
      wait_cycles(3);
      send_event(KIND_REQUEUE, 3'd0, tunnel, 32'd0, cycle);
      requeue_count++;
      qm_state[tunnel] = QM_IDLE;
      wait_drained(3000, "requeue_then_activate");
    end
    manual_requeue[tunnel] = 1'b0;
    if (drop_act_count != drops) begin
      fail($sformatf("requeue_then_activate: %0d activations dropped", drop_act_count - drops));
    end
    $display("INFO requeue_then_activate: distances 1 to 9 passed");
  endtask

  // Insertion behind the candidate, then a withdrawal, then a full drain
  task automatic test_withdraw_link();
    logic [39:0] base;
    int          c_tunnel;
    int          x_tunnel;
    int          y_tunnel;
    int          withdrawals;
    c_tunnel    = 400;
    x_tunnel    = 404;
    y_tunnel    = 408;
    withdrawals = withdraw_count;
    register_write(c_tunnel, 0, 32'd30);
    register_write(x_tunnel, 0, 32'd31);
    register_write(y_tunnel, 0, 32'd1);
    hold_grants = 1'b1;
    wait_cycles(10);
    base = vtime;
    add_frames(c_tunnel, 2, 100);
    for (int i = 0; i < 500 && !(cand_valid && cand_tunnel == 10'(c_tunnel)); i++) begin
      @(posedge clk);
    end
    if (!(cand_valid && cand_tunnel == 10'(c_tunnel))) begin
      fail("withdraw_link: first tunnel never presented");
    end
    // Same fine bucket as the candidate, so it is linked behind it
    add_frames(x_tunnel, 2, 97);
    wait_cycles(40);
    // Earlier bucket, so the candidate is withdrawn
    add_frames(y_tunnel, 2, 100);
    for (int i = 0; i < 500 && !(cand_valid && cand_tunnel == 10'(y_tunnel)); i++) begin
      @(posedge clk);
    end
    if (!(cand_valid && cand_tunnel == 10'(y_tunnel))) begin
      fail("withdraw_link: earlier tunnel never replaced the candidate");
    end
    if (withdraw_count == withdrawals) begin
      fail("withdraw_link: no withdrawal seen");
    end
    hold_grants = 1'b0;
    wait_drained(20000, "withdraw_link");
    if (departures[x_tunnel] != 2 || departures[c_tunnel] != 2 || departures[y_tunnel] != 2) begin
      fail($sformatf("withdraw_link: departures %0d %0d %0d", departures[c_tunnel], departures[x_tunnel], departures[y_tunnel]));
    end
    $display("INFO withdraw_link: %0d withdrawals, base %0h", withdraw_count - withdrawals, base);
  endtask

  // Register accesses to the presented candidate
  task automatic test_candidate_registers();
    logic [31:0] word;
    logic [39:0] finish;
    int          tunnel;
    tunnel = 611;
    register_write(tunnel, 0, 32'd5);
    hold_grants = 1'b1;
    add_frames(tunnel, 4, 500);
    for (int i = 0; i < 500 && !(cand_valid && cand_tunnel == 10'(tunnel)); i++) begin
      @(posedge clk);
    end
    if (!(cand_valid && cand_tunnel == 10'(tunnel))) begin
      fail("candidate_registers: tunnel never presented");
    end
    finish = cand_finish;
    register_read(tunnel, 1, word);
    if (word[1:0] != 2'd2 || word[31:16] != 16'd500) begin
      fail($sformatf("candidate_registers: state word %0h", word));
    end
    register_read(tunnel, 4, word);
    if (word != finish[31:0]) begin
      fail($sformatf("candidate_registers: finish %0h, presented %0h", word, finish[31:0]));
    end
    register_write(tunnel, 0, 32'd9);
    register_read(tunnel, 0, word);
    if (word != 32'd9) begin
      fail($sformatf("candidate_registers: weight reads %0d after write of 9", word));
    end
    register_write(tunnel, 0, 32'd0);
    register_read(tunnel, 0, word);
    if (word != 32'd9) begin
      fail("candidate_registers: write of weight 0 was not refused");
    end
    if (!(cand_valid && cand_tunnel == 10'(tunnel))) begin
      fail("candidate_registers: register accesses disturbed the candidate");
    end
    hold_grants = 1'b0;
    wait_drained(20000, "candidate_registers");
    register_read(tunnel, 0, word);
    if (word != 32'd9) begin
      fail($sformatf("candidate_registers: weight %0d after the candidate departed", word));
    end
    $display("INFO candidate_registers: done");
  endtask

  // Weight writes while the tunnel is busy; each later tag uses the new weight
  task automatic test_weight_during_traffic();
    int tunnel;
    tunnel = 900;
    register_write(tunnel, 0, 32'd3);
    add_frames(tunnel, 200, 128);
    add_frames(901, 200, 128);
    for (int step = 0; step < 12; step++) begin
      wait_cycles(37 + 11 * step);
      register_write(tunnel, 0, 32'(4 + step));
    end
    wait_drained(60000, "weight_during_traffic");
    $display("INFO weight_during_traffic: done");
  endtask

  // Tunnels waiting for a later start tag, with virtual time jumping
  task automatic test_shaping();
    int start_grants;
    start_grants = grant_count;
    register_write(12, 0, 32'd4000);
    register_write(13, 0, 32'd60);
    add_frames(12, 4, 1000);
    add_frames(13, 40, 700);
    wait_drained(100000, "shaping");
    if (grant_count - start_grants != 44) begin
      fail($sformatf("shaping: %0d departures, expected 44", grant_count - start_grants));
    end
    $display("INFO shaping: %0d departures, vt %0h", grant_count - start_grants, vtime);
  endtask

  // A slow tunnel holding the first bucket and a fast one requeued behind it
  task automatic test_slow_fast();
    int start_fast;
    register_write(20, 0, 32'd20000);
    register_write(21, 0, 32'd2);
    add_frames(20, 3, 1000);
    wait_cycles(100);
    start_fast = departures[21];
    add_frames(21, 100, 200);
    wait_drained(200000, "slow_fast");
    $display("INFO slow_fast: fast departures %0d, slow %0d", departures[21] - start_fast, departures[20]);
  endtask

  // Invalid events are dropped and counted
  task automatic test_drops();
    int act;
    int rq;
    int refused;
    act     = drop_act_count;
    rq      = drop_rq_count;
    refused = refused_count;
    hold_grants = 1'b1;
    add_frames(30, 1, 100);
    wait_cycles(30);
    send_event(KIND_ACTIVATE, 3'd0, 30, 32'd80, cycle);
    send_event(KIND_REQUEUE, 3'd0, 31, 32'd80, cycle);
    wait_cycles(30);
    register_write(32, 0, 32'd0);
    hold_grants = 1'b0;
    wait_drained(20000, "drops");
    if (drop_act_count - act != 1 || drop_rq_count - rq != 1 || refused_count - refused != 1) begin
      fail($sformatf("drops: counted %0d %0d %0d, expected 1 1 1", drop_act_count - act, drop_rq_count - rq, refused_count - refused));
    end
    $display("INFO drops: done");
  endtask

  // An idle tunnel whose finish falls behind virtual time is marked stale
  task automatic test_scrub();
    logic [31:0] word;
    int          wraps;
    wraps = wrap_count;
    register_write(40, 0, 32'd3);
    add_frames(40, 1, 100);
    wait_drained(20000, "scrub");
    register_write(41, 0, 32'd50);
    add_frames(41, 20, 1500);
    wait_drained(200000, "scrub");
    wait_cycles(40000);
    register_read(40, 1, word);
    if (word[1:0] != 2'd1) begin
      fail($sformatf("scrub: tunnel 40 state %0d, expected idle-stale", word[1:0]));
    end
    if (wrap_count - wraps < 2) begin
      fail($sformatf("scrub: %0d passes in 40000 cycles", wrap_count - wraps));
    end
    $display("INFO scrub: %0d passes", wrap_count - wraps);
  endtask

  // Many tunnels at mixed weights, with grants held now and then
  task automatic test_mixed(input int seed);
    int unsigned state;
    state = seed;
    for (int t = 0; t < 64; t++) begin
      state = state * 1103515245 + 12345;
      register_write(t * 16 + 5, 0, 32'(1 + (state >>> 8) % 200));
    end
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < 64; t++) begin
        state = state * 1103515245 + 12345;
        add_frames(t * 16 + 5, 1 + (state >>> 8) % 4, 64 + (state >>> 4) % 1400);
      end
      for (int i = 0; i < 20; i++) begin
        state = state * 1103515245 + 12345;
        hold_grants = ((state >>> 12) % 4) == 0;
        wait_cycles(5 + (state >>> 6) % 30);
      end
      hold_grants = 1'b0;
    end
    wait_drained(400000, "mixed");
    $display("INFO mixed: %0d departures so far, %0d withdrawals", grant_count, withdraw_count);
  endtask

  // Release grants for exactly one departure and return its tunnel
  task automatic grant_one(output int tunnel, input string name);
    int start_count;
    start_count = grant_count;
    hold_grants = 1'b0;
    for (int i = 0; i < 2000 && grant_count == start_count; i++) begin
      @(posedge clk);
      if (grant_valid) begin
        hold_grants = 1'b1;
      end
    end
    hold_grants = 1'b1;
    tunnel = -1;
    if (grant_count != start_count + 1) begin
      fail($sformatf("%s: %0d departures where one was released", name, grant_count - start_count));
    end
    else begin
      tunnel = int'(s2_tunnel);
    end
  endtask

  // Next multiple of 2^k at or after V, plus an offset
  function automatic logic [39:0] aligned_after(input logic [39:0] now, input int k, input logic [39:0] offset);
    logic [39:0] unit;
    unit = 40'd1 << k;
    return ((now + unit) & ~(unit - 40'd1)) + offset;
  endfunction

  // A requeued start tag just after V, with V's low bits below S's, is
  // not eligible: the bank keeps presenting the eligible tunnel ahead of it
  task automatic test_eligible_edge();
    int late;
    int early;
    int granted;
    late  = 150;
    early = 151;
    register_write(late, 0, 32'd2);
    register_write(early, 0, 32'd100);
    hold_grants = 1'b1;
    wait_cycles(10);
    for (int offset = 64; offset < 128; offset += 16) begin
      move_vtime(aligned_after(vtime, 14, 40'(offset)));
      add_frames(late, 2, 64);
      add_frames(early, 1, 100);
      wait_cycles(60);
      grant_one(granted, "eligible_edge");
      if (granted != late) begin
        fail($sformatf("eligible_edge: first departure %0d, expected %0d", granted, late));
      end
      wait_cycles(80);
      grant_one(granted, "eligible_edge");
      if (granted != early) begin
        fail($sformatf("eligible_edge: tunnel %0d departed before the eligible tunnel %0d (S - V = %0d)",
                       granted, early, 128 - 64));
      end
      hold_grants = 1'b0;
      wait_drained(5000, "eligible_edge");
      hold_grants = 1'b1;
    end
    hold_grants = 1'b0;
    $display("INFO eligible_edge: done");
  endtask

  // An idle tunnel whose F lies 2^k ahead of V stays idle through scrub
  // passes, for every k that one frame can reach, and turns idle-stale
  // once V passes F
  task automatic test_scrub_order();
    logic [31:0] word;
    logic [39:0] finish;
    logic [39:0] start;
    int          tunnel;
    int          granted;
    int          wraps;
    tunnel = 260;
    register_write(tunnel, 0, 32'hFFFFF);
    hold_grants = 1'b1;
    wait_cycles(10);
    finish = aligned_after(vtime, 37, 40'h10_0000_0000) - 40'd1;
    start  = finish - 40'd65535 * 40'hFFFFF;
    move_vtime(start);
    add_frames(tunnel, 1, 65535);
    wait_cycles(60);
    grant_one(granted, "scrub_order");
    wait_drained(2000, "scrub_order");
    hold_grants = 1'b1;
    register_read(tunnel, 4, word);
    if (word != finish[31:0]) begin
      fail($sformatf("scrub_order: finish %0h, expected %0h", word, finish[31:0]));
    end
    for (int k = 35; k >= 0; k--) begin
      move_vtime(finish - (40'd1 << k));
      wraps = wrap_count;
      for (int i = 0; i < 6000 && wrap_count - wraps < 2; i++) begin
        @(posedge clk);
      end
      register_read(tunnel, 1, word);
      if (word[1:0] != 2'd0) begin
        fail($sformatf("scrub_order: state %0d with F = V + 2^%0d, expected idle", word[1:0], k));
      end
    end
    move_vtime(finish + 40'd1);
    wraps = wrap_count;
    for (int i = 0; i < 6000 && wrap_count - wraps < 2; i++) begin
      @(posedge clk);
    end
    register_read(tunnel, 1, word);
    if (word[1:0] != 2'd1) begin
      fail($sformatf("scrub_order: state %0d once V passed F, expected idle-stale", word[1:0]));
    end
    hold_grants = 1'b0;
    $display("INFO scrub_order: done");
  endtask

  // A register read that follows a requeue of the same tunnel by 0 to 12
  // cycles returns the requeue's new tags
  task automatic test_requeue_then_read();
    logic [31:0] word;
    logic [39:0] finish;
    int          tunnel;
    tunnel = 333;
    register_write(tunnel, 0, 32'd7);
    manual_requeue[tunnel] = 1'b1;
    for (int distance = 0; distance <= 12; distance++) begin
      longint base;
      add_frames(tunnel, 2, 100 + distance);
      for (int i = 0; i < 3000 && qm_state[tunnel] != QM_IN_FLIGHT; i++) begin
        @(posedge clk);
      end
      if (qm_state[tunnel] != QM_IN_FLIGHT) begin
        fail($sformatf("requeue_then_read: tunnel not granted at distance %0d", distance));
        break;
      end
      hold_grants = 1'b1;
      wait_cycles(3);
      finish = last_finish[tunnel] + 40'(100 + distance) * 40'd7;
      base = cycle + 1;
      send_event(KIND_REQUEUE, 3'd0, tunnel, 32'(100 + distance), base);
      requeue_count++;
      qm_state[tunnel]      = QM_ACTIVE;
      expect_start[tunnel]  = last_finish[tunnel];
      expect_finish[tunnel] = finish;
      expect_other[tunnel]  = finish;
      expect_known[tunnel]  = 1'b1;
      response_seen = 1'b0;
      send_event(KIND_READ, 3'd4, tunnel, 32'd0, base + distance);
      for (int i = 0; i < 2000 && !response_seen; i++) begin
        @(posedge clk);
      end
      #0.1;
      if (!response_seen || response_word != finish[31:0]) begin
        fail($sformatf("requeue_then_read: finish read %0h at distance %0d, expected %0h", response_word, distance, finish[31:0]));
      end
      hold_grants = 1'b0;
      for (int i = 0; i < 3000 && qm_state[tunnel] != QM_IN_FLIGHT; i++) begin
        @(posedge clk);
      end
      send_event(KIND_REQUEUE, 3'd0, tunnel, 32'd0, cycle);
      requeue_count++;
      qm_state[tunnel] = QM_IDLE;
      wait_drained(3000, "requeue_then_read");
    end
    manual_requeue[tunnel] = 1'b0;
    $display("INFO requeue_then_read: distances 0 to 12 passed");
  endtask

  // Shaped traffic over both calendars: weights up to 2^17 put start and
  // finish tags in every wheel, and held grants let V jump far ahead
  task automatic test_shaping_mix(input int seed);
    int unsigned state;
    state = seed;
    for (int t = 0; t < 96; t++) begin
      state = state * 1103515245 + 12345;
      register_write(t * 10 + 3, 0, 32'(1 + ((state >>> 8) % 4 == 0 ? (state >>> 4) % 131072 : (state >>> 4) % 600)));
    end
    for (int round = 0; round < 8; round++) begin
      for (int t = 0; t < 96; t++) begin
        state = state * 1103515245 + 12345;
        if ((state >>> 20) % 3 != 0) begin
          add_frames(t * 10 + 3, 1 + (state >>> 8) % 3, 64 + (state >>> 4) % 1400);
        end
      end
      for (int i = 0; i < 12; i++) begin
        state = state * 1103515245 + 12345;
        hold_grants = ((state >>> 12) % 3) == 0;
        wait_cycles(3 + (state >>> 6) % 40);
      end
      hold_grants = 1'b0;
    end
    wait_drained(400000, "shaping_mix");
    $display("INFO shaping_mix: %0d departures so far, %0d withdrawals", grant_count, withdraw_count);
  endtask

  // A tunnel filed in the shaping coarse wheel in each of its 32 groups in
  // turn, found by the second stage of the search from the group below,
  // with V crossing a multiple of 2^35 on its way
  task automatic test_coarse_groups();
    logic [39:0] start;
    int          tunnel;
    tunnel = 517;
    register_write(tunnel, 0, 32'd524288);
    for (int step = 0; step < 34; step++) begin
      hold_grants = 1'b1;
      wait_cycles(4);
      start = (vtime & ~40'h7_FFFF_FFFF) + 40'h7_8000_0000 + 40'h5_0000;
      if (!precedes(vtime, start)) begin
        start = start + 40'h8_0000_0000;
      end
      move_vtime(start);
      add_frames(tunnel, 2, 8192);
      hold_grants = 1'b0;
      wait_drained(20000, $sformatf("coarse_groups step %0d", step));
      if (departures[tunnel] != 2 * (step + 1)) begin
        fail($sformatf("coarse_groups: %0d departures after step %0d", departures[tunnel], step));
        break;
      end
    end
    $display("INFO coarse_groups: V %0h", vtime);
  endtask


  // A shaping tunnel waits a few fine buckets past a multiple of 2^k while
  // V crosses that multiple from the fine wheel's current bucket, so the
  // distance of the current bucket to V carries into bit k - FINE_SHIFT.
  // The current bucket must stop at V's bucket, and the tunnel departs once
  // a jump reaches its start.
  task automatic test_fine_crossing(input int k);
    logic [39:0] boundary;
    logic [39:0] start;
    int          tunnel;
    int          granted;
    longint      count_before;
    tunnel = 700;
    hold_grants = 1'b1;
    wait_cycles(4);
    boundary = aligned_after(vtime + 40'h1_0000, k, 40'd0);

    // V is carried towards the boundary in steps of 2^34 at most, with two
    // scrub passes after each, as the scrub guard allows
    while (precedes(vtime + 40'h4_0000_0000, boundary - 40'd16384)) begin
      move_vtime(vtime + 40'h4_0000_0000);
      wait_cycles(2100);
    end
    move_vtime(boundary - 40'd16384);

    // The first frame is eligible at once; its requeue is filed by S = F,
    // 30 fine buckets after V and 16 after the boundary
    add_frames(tunnel, 1, 2048);
    add_frames(tunnel, 1, 300);
    wait_cycles(40);
    grant_one(granted, "fine_crossing");
    if (granted != tunnel) begin
      fail($sformatf("fine_crossing 2^%0d: first departure %0d, expected %0d", k, granted, tunnel));
    end
    wait_cycles(60);
    start = expect_start[tunnel];
    if (start != boundary + 40'd16384) begin
      fail($sformatf("fine_crossing 2^%0d: start %0h, expected %0h", k, start, boundary + 40'd16384));
    end

    // Cross the boundary, stopping 12 buckets short of the start. V has
    // passed no shaping bucket and nothing is filed, so the candidate stays
    // presented and nothing raises pending.
    move_vtime(boundary + 40'd4096);
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (!cand_valid || cand_tunnel != 10'(tunnel) || elig || pending) begin
        fail($sformatf("fine_crossing 2^%0d: %0d cycles after V moved to %0h, short of the start %0h: cand_valid %0b tunnel %0d elig %0b pending %0b",
                       k, i, vtime, start, cand_valid, cand_tunnel, elig, pending));
        break;
      end
    end
    count_before = departures[tunnel];
    hold_grants = 1'b0;
    for (int i = 0; i < 600 && departures[tunnel] == count_before; i++) begin
      @(posedge clk);
    end
    if (departures[tunnel] == count_before) begin
      fail($sformatf("fine_crossing 2^%0d: tunnel %0d with S %0h not granted within 600 cycles, V %0h, pending %0b",
                     k, tunnel, start, vtime, pending));
    end
    wait_drained(5000, $sformatf("fine_crossing 2^%0d", k));
  endtask

  // A tunnel in the shaping coarse wheel almost one coarse span ahead, in
  // the group below the current bucket's group, so that the search wraps.
  // shape_start must be the start of the tunnel's coarse bucket, for each
  // group in turn.
  task automatic test_coarse_wrap();
    int          groups;
    logic [39:0] target;
    logic [39:0] expected;
    logic [39:0] coarse;
    int          bucket;
    int          step;
    int          tunnel;
    int          granted;
    int          weight_value;
    tunnel       = 710;
    groups       = BUCKETS / 32;
    weight_value = ((BUCKETS - 30) << (COARSE_SHIFT - 16)) + 1;
    register_write(tunnel, 0, 32'(weight_value));
    for (int group = 0; group < groups; group++) begin
      hold_grants = 1'b1;
      wait_cycles(4);

      // V to bucket 5 of the next group, at least two coarse buckets on
      bucket = ((group + 1) % groups) * 32 + 5;
      coarse = (vtime >> COARSE_SHIFT) + 40'd2;
      step   = (bucket - int'(coarse % 40'(BUCKETS)) + BUCKETS) % BUCKETS;
      coarse = coarse + 40'(step);
      target = coarse << COARSE_SHIFT;
      move_vtime(target);

      // One frame of 65,535 bytes puts the requeue's S BUCKETS - 30 coarse
      // buckets ahead, in bucket 7 of this group
      add_frames(tunnel, 1, 65535);
      add_frames(tunnel, 1, 64);
      wait_cycles(40);
      grant_one(granted, "coarse_wrap");
      if (granted != tunnel) begin
        fail($sformatf("coarse_wrap group %0d: first departure %0d, expected %0d", group, granted, tunnel));
      end
      wait_cycles(80);
      expected = (expect_start[tunnel] >> COARSE_SHIFT) << COARSE_SHIFT;
      if (int'((expect_start[tunnel] >> COARSE_SHIFT) % 40'(BUCKETS)) != group * 32 + 7) begin
        fail($sformatf("coarse_wrap group %0d: start %0h lies in coarse bucket %0d", group, expect_start[tunnel],
                       int'((expect_start[tunnel] >> COARSE_SHIFT) % 40'(BUCKETS))));
      end
      if (!shape_valid || shape_start != expected || pending) begin
        fail($sformatf("coarse_wrap group %0d: shape_valid %0b shape_start %0h pending %0b, expected the coarse bucket start %0h",
                       group, shape_valid, shape_start, pending, expected));
      end
      hold_grants = 1'b0;
      wait_drained(20000, $sformatf("coarse_wrap group %0d", group));
    end
    $display("INFO coarse_wrap: V %0h", vtime);
  endtask

  // Drains of SF, SC and DC while the other banks move V. They depart once
  // every period cycles, so the phase of the drains against this bank's
  // grants and filings changes from one period to the next.
  task automatic test_drain_wheels(input int period);
    int fine [4]   = '{600, 601, 602, 603};
    int coarse [4] = '{610, 611, 612, 613};
    int shaped [4] = '{620, 621, 622, 623};
    int far [2]    = '{630, 631};
    int departed [1024];
    foreach (fine[i]) begin
      register_write(fine[i], 0, 32'd8);
      register_write(coarse[i], 0, 32'(3600 + 100 * i));
      register_write(shaped[i], 0, 32'(300 + 50 * i));
      coarse_member[coarse[i]] = 1'b1;
    end
    foreach (far[i]) begin
      register_write(far[i], 0, 32'(6000 + 1000 * i));
    end
    for (int t = 600; t < 640; t++) begin
      departed[t] = int'(departures[t]);
    end

    other_state  = period;
    other_period = period;
    coarse_check = 1'b1;
    foreach (fine[i]) begin
      add_frames(fine[i], 300, 1500);
    end
    foreach (coarse[i]) begin
      add_frames(coarse[i], 12, 300 + 7 * i);
    end
    foreach (shaped[i]) begin
      add_frames(shaped[i], 12, 1000 + 11 * i);
    end
    foreach (far[i]) begin
      add_frames(far[i], 4, 1200);
    end
    wait_drained(200000, "drain_wheels");
    other_period = 0;
    coarse_check = 1'b0;

    // Every frame departs once
    foreach (fine[i]) begin
      if (departures[fine[i]] - departed[fine[i]] != 300) begin
        fail($sformatf("drain_wheels: tunnel %0d departed %0d times, expected 300", fine[i], departures[fine[i]] - departed[fine[i]]));
      end
    end
    foreach (coarse[i]) begin
      coarse_member[coarse[i]] = 1'b0;
      if (departures[coarse[i]] - departed[coarse[i]] != 12) begin
        fail($sformatf("drain_wheels: tunnel %0d departed %0d times, expected 12", coarse[i], departures[coarse[i]] - departed[coarse[i]]));
      end
      if (departures[shaped[i]] - departed[shaped[i]] != 12) begin
        fail($sformatf("drain_wheels: tunnel %0d departed %0d times, expected 12", shaped[i], departures[shaped[i]] - departed[shaped[i]]));
      end
    end
    foreach (far[i]) begin
      if (departures[far[i]] - departed[far[i]] != 4) begin
        fail($sformatf("drain_wheels: tunnel %0d departed %0d times, expected 4", far[i], departures[far[i]] - departed[far[i]]));
      end
    end
    $display("INFO drain_wheels: other banks every %0d cycles, V %0h", period, vtime);
  endtask

  // Two eligible tunnels in the scheduling wheels, the second linked behind
  // the candidate (variant 0), in a later fine bucket (1) or in the coarse
  // wheel (2), and a shaping candidate of a second bank between V and both
  // finish tags. Once the first is granted, cand_more must hold the second
  // bank's fast grant back until the bank's next candidate is presented.
  task automatic test_fast_more(input int variant);
    logic [39:0] base;
    int          lead;
    int          follow;
    int          fast_before;
    string       name;
    lead        = 730 + 2 * variant;
    follow      = 731 + 2 * variant;
    name        = $sformatf("fast_more variant %0d", variant);
    fast_before = second_fast_count;
    register_write(lead, 0, 32'd64);
    register_write(follow, 0, variant == 0 ? 32'd64 : variant == 1 ? 32'd80 : 32'd1200);
    hold_grants = 1'b1;
    wait_cycles(4);
    base = aligned_after(vtime, 15, 40'd0);
    move_vtime(base);

    add_frames(lead, 1, 1000);
    for (int i = 0; i < 500 && !(cand_valid && cand_tunnel == 10'(lead)); i++) begin
      @(posedge clk);
    end
    if (!(cand_valid && cand_tunnel == 10'(lead))) begin
      fail($sformatf("%s: tunnel %0d never presented", name, lead));
    end
    add_frames(follow, 1, 1000);
    wait_cycles(60);

    second_start  = base + 40'd20000;
    second_length = 16'd500;
    second_valid  = 1'b1;
    hold_grants   = 1'b0;
    wait_drained(5000, name);
    if (departures[lead] != 1 || departures[follow] != 1) begin
      fail($sformatf("%s: departures %0d %0d", name, departures[lead], departures[follow]));
    end
    if (second_valid || second_fast_count == fast_before) begin
      fail($sformatf("%s: the second bank was not given a fast grant (waiting %0b)", name, second_valid));
    end
    second_valid = 1'b0;
  endtask

  // A scheduling candidate is held while the shaping fine wheel holds a
  // tunnel ten buckets after V, so shape_start is that bucket's start. A
  // requeue is filed four buckets after V, and the candidate is granted
  // offset cycles after the requeue was sent. A second bank waits seven
  // buckets after V, behind the requeue, and no fast grant may pass it.
  task automatic test_fast_first(input int offset);
    logic [39:0] base;
    int          early;
    int          late;
    int          held;
    int          granted;
    string       name;
    early = 720;
    late  = 721;
    held  = 722;
    name  = $sformatf("fast_first offset %0d", offset);
    if (offset == 0) begin
      register_write(early, 0, 32'd9);
      register_write(late, 0, 32'd21);
      register_write(held, 0, 32'd100);
    end
    hold_grants = 1'b1;
    wait_cycles(4);
    base = aligned_after(vtime + 40'h2_0000, 15, 40'd0);
    move_vtime(base);

    // Both first frames depart at V; the late tunnel's requeue files it
    // in the shaping fine wheel, the early one stays in flight
    manual_requeue[early] = 1'b1;
    add_frames(early, 2, 512);
    add_frames(late, 2, 512);
    wait_cycles(40);
    grant_one(granted, name);
    if (granted != early) begin
      fail($sformatf("%s: first departure %0d, expected %0d", name, granted, early));
    end
    grant_one(granted, name);
    if (granted != late) begin
      fail($sformatf("%s: second departure %0d, expected %0d", name, granted, late));
    end
    wait_cycles(60);

    add_frames(held, 1, 1000);
    for (int i = 0; i < 500 && !(cand_valid && cand_tunnel == 10'(held)); i++) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (!(cand_valid && cand_tunnel == 10'(held) && elig) || !shape_valid
        || shape_start != (expect_start[late] >> FINE_SHIFT) << FINE_SHIFT) begin
      fail($sformatf("%s: candidate %0d elig %0b, shape_valid %0b shape_start %0h, expected the start of bucket %0h",
                     name, cand_tunnel, elig, shape_valid, shape_start, expect_start[late] >> FINE_SHIFT));
    end

    second_start  = base + 40'd7 * 40'd1024 + 40'd256;
    second_length = 16'd500;
    second_valid  = 1'b1;
    send_requeue(early);
    manual_requeue[early] = 1'b0;
    wait_cycles(offset);
    hold_grants = 1'b0;
    wait_drained(5000, name);
    if (second_valid) begin
      fail($sformatf("%s: the second bank was never granted", name));
    end
    second_valid = 1'b0;
  endtask

  // Requeue of a held departure with its next frame. A released one whose
  // F lies behind V starts at V, any other at its F.
  task automatic requeue_after_release(input int tunnel, input bit released);
    int          length;
    logic [39:0] start;
    length = backlog[tunnel][0];
    start  = released && precedes(last_finish[tunnel], vtime) ? vtime : last_finish[tunnel];
    send_event(KIND_REQUEUE, 3'd0, tunnel, 32'(length), cycle);
    requeue_count++;
    qm_state[tunnel]      = QM_ACTIVE;
    expect_start[tunnel]  = start;
    expect_finish[tunnel] = start + 40'(length) * 40'(weight[tunnel]);
    expect_other[tunnel]  = expect_finish[tunnel];
    expect_known[tunnel]  = 1'b1;
    filed_seen[tunnel]    = 1'b0;
  endtask

  task automatic read_tags(input int tunnel, output logic [39:0] start, output logic [39:0] finish);
    logic [31:0] low;
    logic [31:0] high;
    register_read(tunnel, 2, low);
    register_read(tunnel, 3, high);
    start = {high[7:0], low};
    register_read(tunnel, 4, low);
    register_read(tunnel, 5, high);
    finish = {high[7:0], low};
  endtask

  // Sixteen departures are released and their partners, which differ in
  // bit 1 or in bit 8, are held in flight beside them. Once V has passed
  // every F, a released tunnel is requeued at V and a held one at its F.
  // Otherwise both are requeued at F. The first round runs from the first
  // release after reset, so release k takes queue slot k.
  task automatic test_release_round(input int round, input int released [16], input bit pass_finish);
    int          held [$];
    int          all [$];
    logic [39:0] latest;
    logic [39:0] start;
    logic [39:0] finish;
    string       name;
    name = $sformatf("release round %0d", round);
    // F behind V files into the current bucket, where order is free
    check_order = 1'b0;
    foreach (released[k]) begin
      held.push_back(released[k] ^ 2);
      held.push_back(released[k] ^ 256);
      all.push_back(released[k]);
    end
    foreach (held[i]) begin
      all.push_back(held[i]);
    end
    hold_grants = 1'b1;
    foreach (all[i]) begin
      manual_requeue[all[i]] = 1'b1;
      add_frames(all[i], 2, 200 + 8 * i);
    end
    wait_cycles(40);
    hold_grants = 1'b0;
    for (int i = 0; i < 3000; i++) begin
      bit flying;
      flying = 1'b1;
      foreach (all[j]) begin
        flying = flying && qm_state[all[j]] == QM_IN_FLIGHT;
      end
      if (flying) begin
        break;
      end
      @(posedge clk);
    end
    hold_grants = 1'b1;
    latest = vtime;
    foreach (all[i]) begin
      if (qm_state[all[i]] != QM_IN_FLIGHT) begin
        fail($sformatf("%s: tunnel %0d not granted", name, all[i]));
        return;
      end
      if (precedes(latest, last_finish[all[i]])) begin
        latest = last_finish[all[i]];
      end
    end
    wait_cycles(20);
    if (pass_finish) begin
      move_vtime(latest + 40'h10_0000);
    end
    else if (precedes(last_finish[released[0]], vtime)) begin
      fail($sformatf("%s: V %0h already past F %0h", name, vtime, last_finish[released[0]]));
    end

    foreach (released[k]) begin
      release_queue.push_back(released[k]);
    end
    wait_cycles(100);
    foreach (released[k]) begin
      requeue_after_release(released[k], 1'b1);
    end
    foreach (held[i]) begin
      requeue_after_release(held[i], 1'b0);
    end
    for (int i = 0; i < 3000 && !(event_queue.size() == 0 && rq_done_count == requeue_count + timeout_count); i++) begin
      @(posedge clk);
    end
    wait_cycles(20);

    foreach (all[i]) begin
      read_tags(all[i], start, finish);
      if (start != expect_start[all[i]] || finish != expect_finish[all[i]]) begin
        fail($sformatf("%s: tunnel %0d (%s) filed at S %0h F %0h, expected S %0h F %0h (V %0h, departed F %0h)",
                       name, all[i], i < 16 ? $sformatf("released in slot %0d", i) : "held", start, finish,
                       expect_start[all[i]], expect_finish[all[i]], vtime, last_finish[all[i]]));
      end
      manual_requeue[all[i]] = 1'b0;
    end
    hold_grants = 1'b0;
    wait_drained(20000, name);
    check_order = 1'b1;
    $display("INFO %s: %0d released, %0d held, V %0h", name, 16, held.size(), vtime);
  endtask

  // A release for a tunnel that is idle, or filed and waiting, writes
  // nothing
  task automatic test_release_ignored();
    int          idle;
    int          waiting;
    logic [31:0] word;
    logic [39:0] start [2];
    logic [39:0] finish [2];
    logic [39:0] start_after;
    logic [39:0] finish_after;
    idle    = 422;
    waiting = 426;
    add_frames(idle, 1, 300);
    wait_drained(3000, "release_ignored");
    hold_grants = 1'b1;
    add_frames(waiting, 1, 300);
    wait_cycles(60);
    read_tags(idle, start[0], finish[0]);
    read_tags(waiting, start[1], finish[1]);
    release_queue.push_back(idle);
    release_queue.push_back(waiting);
    wait_cycles(60);
    register_read(idle, 1, word);
    if (word[1:0] != 2'd0) begin
      fail($sformatf("release_ignored: idle tunnel %0d in state %0d after a release", idle, word[1:0]));
    end
    register_read(waiting, 1, word);
    if (word[1:0] != 2'd2) begin
      fail($sformatf("release_ignored: waiting tunnel %0d in state %0d after a release", waiting, word[1:0]));
    end
    read_tags(idle, start_after, finish_after);
    if (start_after != start[0] || finish_after != finish[0]) begin
      fail($sformatf("release_ignored: idle tunnel %0d tags moved to %0h %0h", idle, start_after, finish_after));
    end
    read_tags(waiting, start_after, finish_after);
    if (start_after != start[1] || finish_after != finish[1]) begin
      fail($sformatf("release_ignored: waiting tunnel %0d tags moved to %0h %0h", waiting, start_after, finish_after));
    end
    hold_grants = 1'b0;
    wait_drained(3000, "release_ignored");
    if (departures[waiting] != 1) begin
      fail($sformatf("release_ignored: waiting tunnel %0d departed %0d times", waiting, departures[waiting]));
    end
    $display("INFO release_ignored: done");
  endtask

  // Pairs of released departures age through 14 scrub passes. In the
  // fifteenth, the leading tunnel of each pair expires, and the requeue of
  // the trailing one, spacing entries behind it, is sent offset cycles
  // later, so that it reaches the intake just before, during or after the
  // scrub's visit. Every requeue lands in intake slot 2. A requeue that was
  // in the intake when the visit read the entry must keep the departure
  // from expiring.
  task automatic test_expiry_probe(input int spacing, input int first_offset);
    int          pairs;
    int          lead [$];
    int          trail [$];
    int          start_grants;
    int          wraps;
    int          expired [$];
    int          kept;
    int          expiries;
    int          timeouts_before;
    longint      lead_cycle;
    longint      sent_cycle;
    longint      trail_cycle;
    pairs = 8;
    for (int j = 0; j < pairs; j++) begin
      lead.push_back(256 + 64 * j);
      trail.push_back(256 + 64 * j + spacing);
    end
    hold_grants = 1'b1;
    for (int j = 0; j < pairs; j++) begin
      manual_requeue[lead[j]]  = 1'b1;
      manual_requeue[trail[j]] = 1'b1;
      add_frames(lead[j], 1, 100);
      add_frames(trail[j], 1, 100);
    end
    wait_cycles(40);
    start_grants = grant_count;
    hold_grants  = 1'b0;
    for (int i = 0; i < 3000 && grant_count - start_grants < 2 * pairs; i++) begin
      @(posedge clk);
    end
    hold_grants = 1'b1;
    wait_cycles(40);
    timeouts_before = timeout_count;

    // Releases right after a wrap, well ahead of the scrub
    wraps = wrap_count;
    for (int i = 0; i < 4000 && wrap_count == wraps; i++) begin
      @(posedge clk);
    end
    for (int j = 0; j < pairs; j++) begin
      release_queue.push_back(lead[j]);
      release_queue.push_back(trail[j]);
    end
    wraps = wrap_count;
    for (int i = 0; i < 40000 && wrap_count - wraps < EXPIRY_VISITS - 1; i++) begin
      @(posedge clk);
    end
    if (timeout_count != timeouts_before) begin
      fail($sformatf("expiry_probe: %0d expiries before the fifteenth pass", timeout_count - timeouts_before));
    end
    if (grant_count - start_grants != 2 * pairs) begin
      fail($sformatf("expiry_probe: %0d of %0d departures granted", grant_count - start_grants, 2 * pairs));
    end

    kept = 0;
    for (int j = 0; j < pairs; j++) begin
      int offset;
      offset = first_offset + j;

      // Fill the intake up to slot 2 while the scrub is far from the pair
      while (events_sent % INTAKE_DEPTH != 2 || event_queue.size() != 0) begin
        if (event_queue.size() == 0) begin
          send_event(KIND_READ, 3'd1, 1000, 32'd0, cycle);
        end
        @(posedge clk);
      end
      expiries = timeout_count;
      for (int i = 0; i < 3000 && timeout_count == expiries; i++) begin
        @(posedge clk);
      end
      if (timeout_count == expiries) begin
        fail($sformatf("expiry_probe: tunnel %0d never expired", lead[j]));
        return;
      end
      lead_cycle = timeout_cycle;
      send_event(KIND_REQUEUE, 3'd0, trail[j], 32'd0, lead_cycle + offset);
      requeue_count++;
      qm_state[trail[j]] = QM_IDLE;
      expiries = timeout_count;
      while (event_queue.size() != 0) begin
        @(posedge clk);
      end
      sent_cycle = event_cycle;
      wait_cycles(40);
      trail_cycle = timeout_cycle;
      if (timeout_count != expiries) begin
        expired.push_back(offset);
        // The visit that expired it decided two cycles before the pulse
        // was seen, and the requeue is in the intake from the cycle after
        // it was sent
        if (trail_cycle - sent_cycle >= 3) begin
          fail($sformatf("expiry_probe: tunnel %0d expired %0d cycles after its requeue was sent, while the requeue waited in the intake",
                         trail[j], trail_cycle - sent_cycle));
        end
      end
      else if (expired.size() == 0) begin
        kept++;
      end
      $display("INFO expiry_probe: tunnel %0d expired at %0d, requeue of %0d sent at %0d, %s",
               lead[j], lead_cycle, trail[j], sent_cycle, timeout_count != expiries ? $sformatf("expired at %0d", trail_cycle) : "kept");
    end

    // The requeue must have met the visit: some offsets come too late and
    // at least three before them find the requeue in the intake
    if (expired.size() == 0 || kept < 3) begin
      fail($sformatf("expiry_probe: offsets %0d to %0d give %0d kept before the first of %0d expiries, the visit was missed",
                     first_offset, first_offset + pairs - 1, kept, expired.size()));
    end
    for (int j = 0; j < pairs; j++) begin
      send_event(KIND_REQUEUE, 3'd0, lead[j], 32'd0, cycle);
      requeue_count++;
      qm_state[lead[j]]        = QM_IDLE;
      manual_requeue[lead[j]]  = 1'b0;
      manual_requeue[trail[j]] = 1'b0;
    end
    for (int i = 0; i < 3000 && !(event_queue.size() == 0 && rq_done_count == requeue_count + timeout_count); i++) begin
      @(posedge clk);
    end
    hold_grants = 1'b0;
    wait_drained(5000, "expiry_probe");
    $display("INFO expiry_probe: %0d expiries", timeout_count);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string test;
    int    loop_cycles;
    int    seed;

    errors         = 0;
    grant_count    = 0;
    requeue_count  = 0;
    rq_done_count  = 0;
    drop_act_count = 0;
    drop_rq_count  = 0;
    refused_count  = 0;
    timeout_count  = 0;
    wrap_count     = 0;
    withdraw_count = 0;
    order_misses   = 0;
    fast_count     = 0;
    jump_count     = 0;
    hold_grants    = 1'b0;
    check_order    = 1'b1;
    vtime_move     = 1'b0;
    other_period   = 0;
    coarse_check   = 1'b0;
    second_valid      = 1'b0;
    second_fast_count = 0;
    second_due_count  = 0;
    second_watch      = -1;
    activation_cycle  = -100;
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    bench_reset(8);
    wait_init("reset");
    test_reset_state();

    case (test)
      "directed": begin
        test_basic();
        test_loop(loop_cycles);
        test_requeue_then_activate();
        test_withdraw_link();
        test_candidate_registers();
        test_weight_during_traffic();
        test_drops();
        test_shaping();
        test_slow_fast();
        test_mixed(seed);
        test_scrub();
      end
      "edges": begin
        test_requeue_then_read();
        test_eligible_edge();
        test_scrub_order();
        test_coarse_groups();
      end
      "drains": begin
        for (int period = 4; period <= 11; period++) begin
          test_drain_wheels(period);
        end
      end
      "shaping": begin
        test_shaping_mix(seed);
      end
      "crossings": begin
        register_write(700, 0, 32'd16);
        for (int k = 11; k < TAG_W; k++) begin
          test_fine_crossing(k);
        end
        $display("INFO crossings: V %0h", vtime);
      end
      "coarse_wrap": begin
        test_coarse_wrap();
      end
      "fast_bounds": begin
        for (int variant = 0; variant < 3; variant++) begin
          test_fast_more(variant);
        end
        for (int offset = 0; offset <= 24; offset++) begin
          test_fast_first(offset);
        end
        $display("INFO fast_bounds: second bank granted %0d times at a fast grant, %0d times once due",
                 second_fast_count, second_due_count);
      end
      "releases": begin
        int high [16];
        int low [16];
        int middle [16];
        for (int k = 0; k < 16; k++) begin
          high[k]   = 1022 - 4 * k;
          low[k]    = 4 * k + 1;
          middle[k] = 4 * k + 576;
        end
        test_release_round(0, high, 1'b1);
        test_release_round(1, low, 1'b1);
        test_release_round(2, middle, 1'b0);
        test_release_ignored();
        test_expiry_probe(12, 5);
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    if (rq_done_count != requeue_count + timeout_count) begin
      fail($sformatf("requeues %0d, expiries %0d, rq_done %0d, dropped %0d", requeue_count, timeout_count, rq_done_count, drop_rq_count));
    end
    $display("INFO departures %0d, withdrawals %0d, order misses %0d, fast grants %0d, jumps without a grant %0d",
             grant_count, withdraw_count, order_misses, fast_count, jump_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL");
    $error("watchdog: run not finished after 2 ms");
    $finish;
  end

endmodule

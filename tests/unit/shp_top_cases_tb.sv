// ============================================================================
// shp_top_cases_tb.sv  Directed order cases at the shaper ports
// ============================================================================

module shp_top_cases_tb;

  import shp_pkg::*;

  localparam logic [3:0]  BASE          = 4'h2;
  localparam logic [15:0] ADDR_CONFIG   = 16'h0001;
  localparam logic [15:0] ADDR_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_VTIME_LO = 16'h0003;
  localparam logic [15:0] ADDR_CREDIT   = 16'h0005;
  localparam logic [15:0] ADDR_DROP_RQ  = 16'h0014;
  localparam int          REQUEUE_DELAY = 12;

  // ==========================================================================
  // Clocks, resets and the shaper
  // ==========================================================================

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  real  half_period = 0.4165;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  logic                   rst_n;
  logic                   reg_rst_n;
  logic                   act_valid;
  logic                   act_ready;
  logic [31:0]            act_data;
  logic                   rq_valid;
  logic                   rq_ready;
  logic [31:0]            rq_data;
  logic                   dep_valid;
  logic [15:0]            dep_data;
  logic [15:0]            egr_credit;
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  shp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .act_data   (act_data),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (rq_data),
    .dep_valid  (dep_valid),
    .dep_ready  (1'b1),
    .dep_data   (dep_data),
    .egr_credit (egr_credit),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Queue manager and credit
  // ==========================================================================

  longint      cycle;
  int          errors;
  logic [31:0] act_words [$];
  logic [31:0] rq_words  [$];
  logic [31:0] rq_later  [$];
  longint      rq_due    [$];
  int          backlog   [int][$];
  bit          in_flight [int];
  int          departed  [$];
  int          credit_add;
  bit          verbose;
  bit          park_requeues;
  logic [31:0] rq_parked [$];

  task automatic fail(input string message);
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic int tunnel_of(input int bank, input int index);
    return {BASE, 10'(index), 2'(bank)};
  endfunction

  task automatic add_frames(input int tunnel, input int count, input int length);
    bit was_idle;
    was_idle = !backlog.exists(tunnel) || (backlog[tunnel].size() == 0 && !(in_flight.exists(tunnel) && in_flight[tunnel]));
    for (int i = 0; i < count; i++) begin
      backlog[tunnel].push_back(length);
    end
    if (was_idle) begin
      act_words.push_back({16'(length), 16'(tunnel)});
    end
  endtask

  // The count only falls by departures, so credit is given for exactly one
  // grant at a time and never left over
  always @(negedge clk) begin
    egr_credit <= 16'(credit_add);
    credit_add  = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      rq_valid  <= 1'b0;
      cycle     <= 0;
    end
    else begin
      cycle <= cycle + 1;
      while (rq_later.size() > 0 && rq_due[0] <= cycle) begin
        rq_words.push_back(rq_later.pop_front());
        void'(rq_due.pop_front());
      end

      if (act_valid && act_ready) begin
        void'(act_words.pop_front());
      end
      act_valid <= act_words.size() > 0;
      if (act_words.size() > 0) begin
        act_data <= act_words[0];
      end

      if (rq_valid && rq_ready) begin
        in_flight[int'(rq_data[15:0])] = 1'b0;
        void'(rq_words.pop_front());
      end
      rq_valid <= rq_words.size() > 0;
      if (rq_words.size() > 0) begin
        rq_data <= rq_words[0];
      end

      // Each departure is answered by one requeue with the next length
      if (dep_valid) begin
        int t;
        t = int'(dep_data);
        departed.push_back(t);
        if (verbose) begin
          $display("DEPART cycle %0d tunnel %h", cycle, t);
        end
        if (!backlog.exists(t) || backlog[t].size() == 0) begin
          fail($sformatf("departure of tunnel %h, which has no frame", t));
        end
        else if (in_flight.exists(t) && in_flight[t]) begin
          fail($sformatf("tunnel %h departed again before its requeue", t));
        end
        else begin
          void'(backlog[t].pop_front());
          in_flight[t] = 1'b1;
          if (park_requeues) begin
            rq_parked.push_back({backlog[t].size() == 0 ? 16'd0 : 16'(backlog[t][0]), 16'(t)});
          end
          else begin
            rq_later.push_back({backlog[t].size() == 0 ? 16'd0 : 16'(backlog[t][0]), 16'(t)});
            rq_due.push_back(cycle + REQUEUE_DELAY);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #0.1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    for (waited = 0; waited < 400 && !reg_ack; waited++) begin
      @(posedge reg_clk);
      #0.1;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", addr));
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    for (waited = 0; waited < 400 && reg_ack; waited++) begin
      @(posedge reg_clk);
      #0.1;
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic write_weight(input int tunnel, input int weight);
    reg_write_word({1'b1, 12'(tunnel), 3'd0}, 32'(weight));
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit, input string name);
    int  i;
    bit  busy;
    for (i = 0; i < limit; i++) begin
      busy = act_words.size() != 0 || rq_words.size() != 0 || rq_later.size() != 0;
      foreach (backlog[t]) begin
        busy = busy || backlog[t].size() != 0;
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
    end
    if (busy) begin
      fail($sformatf("%s: frames left after %0d cycles", name, limit));
    end
  endtask

  // Bring the credit count to exactly 1, so that one grant can follow
  task automatic allow_one_grant();
    logic [31:0] word;
    reg_read(ADDR_CREDIT, word);
    if ($signed(word) < 1) begin
      credit_add = 1 - int'($signed(word));
    end
  endtask

  // Release one departure and return its tunnel
  task automatic take_one(output int tunnel, input string name);
    int count;
    count = departed.size();
    allow_one_grant();
    for (int i = 0; i < 3000 && departed.size() == count; i++) begin
      @(posedge clk);
    end
    wait_cycles(40);
    tunnel = -1;
    if (departed.size() != count + 1) begin
      fail($sformatf("%s: %0d departures where one was allowed", name, departed.size() - count));
    end
    else begin
      tunnel = departed[count];
    end
  endtask

  // Release the frames left one grant at a time
  task automatic drain_by_one(input string name);
    int  granted;
    bit  busy;
    for (int i = 0; i < 64; i++) begin
      busy = 1'b0;
      foreach (backlog[t]) begin
        busy = busy || backlog[t].size() != 0;
      end
      if (!busy) begin
        break;
      end
      take_one(granted, name);
    end
    wait_drained(2000, name);
  endtask

  task automatic read_vtime(output logic [31:0] value);
    reg_read(ADDR_VTIME_LO, value);
  endtask

  // V is moved on by a single frame of a helper tunnel of weight 1. A
  // grant can also take V to a later bound, so the phase is only aimed at.
  task automatic move_vtime_to_phase(input int bank, input int phase, input int unit);
    logic [31:0] value;
    int          length;
    int          helper;
    helper = tunnel_of(bank, 1000);
    read_vtime(value);
    length = (phase - int'(value % unit) + unit) % unit;
    if (length != 0) begin
      add_frames(helper, 1, length);
      wait_cycles(60);
      drain_by_one("helper");
    end
    if (verbose) begin
      read_vtime(value);
      $display("PHASE cycle %0d V %h, phase %0d asked", cycle, value, phase);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A tunnel requeued with S a few bytes after V is not eligible, so the
  // eligible tunnel of its bank with a later F departs first
  task automatic case_eligible_edge(input int bank);
    int          late;
    int          early;
    int          granted;
    int          lengths [4] = '{16, 40, 64, 100};
    int          round;
    round = 0;
    foreach (lengths[k]) begin
      for (int phase = 0; phase < 128; phase += 32) begin
        // Fresh tunnels each round, so that no stored F lies ahead of V
        late  = tunnel_of(bank, 100 + 2 * round);
        early = tunnel_of(bank, 101 + 2 * round);
        round++;
        write_weight(late, 2);
        write_weight(early, 100);
        move_vtime_to_phase(bank, (phase - lengths[k] + 128) % 128, 128);
        add_frames(late, 2, lengths[k]);
        add_frames(early, 1, 100);
        wait_cycles(80);
        take_one(granted, "eligible_edge");
        if (granted != late) begin
          fail($sformatf("eligible_edge bank %0d: first departure %h, expected %h", bank, granted, late));
        end
        wait_cycles(60);
        take_one(granted, "eligible_edge");
        if (granted != early) begin
          fail($sformatf("eligible_edge bank %0d: %h departed while S - V = %0d, before the eligible %h",
                         bank, granted, lengths[k], early));
        end
        drain_by_one("eligible_edge");
      end
    end
  endtask

  // Two tunnels filed ahead of the presented candidate, the later bucket
  // first: the earlier bucket departs first once the candidate is withdrawn
  task automatic case_stale_pick(input int bank);
    int first_filed;
    int second_filed;
    int presented;
    int granted;
    for (int gap = 0; gap < 12; gap += 3) begin
      presented    = tunnel_of(bank, 200 + gap);
      first_filed  = tunnel_of(bank, 201 + gap);
      second_filed = tunnel_of(bank, 202 + gap);
      write_weight(presented, 40);
      write_weight(first_filed, 20);
      write_weight(second_filed, 10);
      add_frames(presented, 1, 1000);
      wait_cycles(60);
      add_frames(first_filed, 1, 1000);
      wait_cycles(gap);
      add_frames(second_filed, 1, 1000);
      wait_cycles(80);
      take_one(granted, "stale_pick");
      if (granted != second_filed) begin
        fail($sformatf("stale_pick bank %0d gap %0d: %h departed first, expected %h", bank, gap, granted, second_filed));
      end
      take_one(granted, "stale_pick");
      if (granted != first_filed) begin
        fail($sformatf("stale_pick bank %0d gap %0d: %h departed second, expected %h", bank, gap, granted, first_filed));
      end
      drain_by_one("stale_pick");
    end
  endtask

  // An idle tunnel whose F trails V by 2 is marked idle-stale by the scrub
  task automatic case_scrub_edge(input int bank);
    logic [31:0] word_state;
    logic [31:0] value;
    logic [31:0] finish;
    int          tunnel;
    int          helper;
    int          granted;
    tunnel = tunnel_of(bank, 300);
    helper = tunnel_of((bank + 1) % 4, 301);
    write_weight(tunnel, 1);
    write_weight(helper, 1);
    read_vtime(value);
    add_frames(tunnel, 1, 64 + int'((32'd4 - value % 4) % 4));
    wait_cycles(60);
    drain_by_one("scrub_edge");
    add_frames(helper, 1, 2);
    wait_cycles(60);
    drain_by_one("scrub_edge");
    wait_cycles(3000);
    reg_read({1'b1, 12'(tunnel), 3'd4}, finish);
    read_vtime(value);
    reg_read({1'b1, 12'(tunnel), 3'd1}, word_state);
    if (verbose) begin
      $display("SCRUB bank %0d F %h V %h state %0d", bank, finish, value, word_state[1:0]);
    end
    if (word_state[1:0] != 2'(STATE_IDLE_STALE)) begin
      fail($sformatf("scrub_edge bank %0d: state %0d with F %h behind V %h, expected idle-stale",
                     bank, word_state[1:0], finish, value));
    end
  endtask

  // A weight write to the tunnel linked behind the bank's candidate meets
  // the candidate's grant, the reload of the linked tunnel and its own
  // grant, while activations of three other tunnels of the bank, with later
  // finish tags, fill the filing queue ahead of the write. The activations
  // and the credit for both grants are given at the offsets from the rise
  // of reg_req. The write must hold, the linked tunnel's requeue must be
  // filed and every frame must depart.
  task automatic case_linked_write(input int bank, input int index, input int fill_offset, input int credit_offset);
    int          candidate;
    int          linked;
    int          needed;
    logic [31:0] word;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    candidate = tunnel_of(bank, index);
    linked    = tunnel_of(bank, index + 4);
    reg_read(ADDR_DROP_RQ + 16'(bank), drops_before);

    // The candidate first, then the linked tunnel in its bucket
    add_frames(candidate, 2, 100);
    wait_cycles(40);
    add_frames(linked, 2, 100);
    wait_cycles(60);

    // Credit for two grants of 100 bytes
    reg_read(ADDR_CREDIT, word);
    needed = 101 - int'($signed(word));

    fork
      reg_write_word({1'b1, 12'(linked), 3'd0}, 32'd12);
      begin
        @(posedge reg_req);
        fork
          begin
            wait_cycles(fill_offset);
            for (int f = 1; f <= 3; f++) begin
              backlog[tunnel_of(bank, index + f)].push_back(200);
              act_words.push_back({16'd200, 16'(tunnel_of(bank, index + f))});
            end
          end
          begin
            wait_cycles(credit_offset);
            credit_add = needed;
          end
        join
      end
    join
    wait_cycles(300);
    drain_by_one($sformatf("linked_write bank %0d activations at %0d, credit at %0d", bank, fill_offset, credit_offset));

    reg_read({1'b1, 12'(linked), 3'd0}, word);
    reg_read(ADDR_DROP_RQ + 16'(bank), drops_after);
    if (drops_after != drops_before || word != 32'd12) begin
      fail($sformatf("linked_write bank %0d activations at %0d, credit at %0d: DROP_RQ_IDLE %0d where %0d was read before, weight %0d where 12 was written",
                     bank, fill_offset, credit_offset, drops_after, drops_before, word));
    end
  endtask

  // Seven requeues of one bank come back together and an activation follows
  // them, so that the eight fill the bank's intake and the activation waits
  // there while the requeues are filed. The activated tunnel starts at its
  // stored F, well before the requeued tunnels' S, so V must not jump past
  // it while it waits, and it departs first. Had V jumped to the requeues'
  // S, its F would trail theirs.
  task automatic case_waiting_activation(input int bank);
    localparam int REQUEUED = 7;
    int          waiting;
    int          requeued [REQUEUED];
    int          granted;
    int          count;
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] start;
    waiting = tunnel_of(bank, 500);
    for (int i = 0; i < REQUEUED; i++) begin
      requeued[i] = tunnel_of(bank, 501 + i);
      write_weight(requeued[i], 5000);
    end
    write_weight(waiting, 1000);

    // Stored F of the waiting tunnel, 100,000 byte times ahead of V
    add_frames(waiting, 1, 100);
    wait_cycles(60);
    take_one(granted, "waiting_activation");
    wait_drained(500, "waiting_activation");
    reg_read({1'b1, 12'(waiting), 3'd4}, start);

    // Departures of the requeued tunnels, their requeues parked
    park_requeues = 1'b1;
    for (int i = 0; i < REQUEUED; i++) begin
      add_frames(requeued[i], 2, 100);
    end
    wait_cycles(80);
    count = departed.size();
    reg_read(ADDR_CREDIT, word);
    credit_add = 100 * (REQUEUED - 1) + 1 - int'($signed(word));
    for (int i = 0; i < 2000 && departed.size() < count + REQUEUED; i++) begin
      @(posedge clk);
    end
    wait_cycles(40);
    park_requeues = 1'b0;
    if (departed.size() != count + REQUEUED || rq_parked.size() != REQUEUED) begin
      fail($sformatf("waiting_activation bank %0d: %0d departures, %0d requeues parked, where %0d of each were expected",
                     bank, departed.size() - count, rq_parked.size(), REQUEUED));
    end
    read_vtime(value);
    if ($signed(start - value) <= 0) begin
      fail($sformatf("waiting_activation bank %0d: stored F %h of %h is not ahead of V %h", bank, start, waiting, value));
    end

    // The requeues in one burst, then the activation right behind them
    while (rq_parked.size() > 0) begin
      rq_words.push_back(rq_parked.pop_front());
    end
    while (rq_words.size() > 0) begin
      @(posedge clk);
    end
    add_frames(waiting, 1, 1000);
    wait_cycles(150);

    read_vtime(value);
    if (verbose) begin
      $display("WAITING bank %0d S %h V %h", bank, start, value);
    end
    if ($signed(value - start) >= (1 << FINE_SHIFT)) begin
      fail($sformatf("waiting_activation bank %0d: V %h passed S %h of the activation that waited in the intake",
                     bank, value, start));
    end
    take_one(granted, "waiting_activation");
    if (granted != waiting) begin
      fail($sformatf("waiting_activation bank %0d: %h departed first, expected %h", bank, granted, waiting));
    end
    drain_by_one("waiting_activation");
  endtask

  // Give the tunnel a stored F near the target. It sends one frame of the
  // length that the weight needs, so the target is met to half a weight.
  task automatic place_finish(input int tunnel, input int weight, input longint target, output logic [31:0] finish);
    logic [31:0] value;
    longint      length;
    int          granted;
    read_vtime(value);
    length = (target - longint'(value) + weight / 2) / weight;
    if (length < 1 || length > 65535) begin
      fail($sformatf("place_finish %h: length %0d for a target %0d from V %0d", tunnel, length, target, value));
      length = 1;
    end
    write_weight(tunnel, weight);
    add_frames(tunnel, 1, int'(length));
    wait_cycles(60);
    take_one(granted, "place_finish");
    if (granted != tunnel) begin
      fail($sformatf("place_finish: %h departed, expected %h", granted, tunnel));
    end
    wait_drained(500, "place_finish");
    reg_read({1'b1, 12'(tunnel), 3'd4}, finish);
  endtask

  // V jumps across a multiple of 2^26 byte times, where the subtraction of
  // the shaping fine wheel's current bucket from V's bucket carries through
  // bit 16, to a shaping tunnel of another bank. Two tunnels of the bank
  // wait in that wheel beyond the jump's target, so its current bucket must
  // stop at V's. The three depart in the order of their S.
  task automatic case_bucket_carry(input int bank);
    longint      boundary;
    int          mover;
    int          target;
    int          near;
    int          far;
    int          order [3];
    int          granted;
    logic [31:0] mover_finish;
    logic [31:0] target_start;
    logic [31:0] near_start;
    logic [31:0] far_start;
    logic [31:0] value;
    boundary = longint'(bank + 1) << 26;
    mover    = tunnel_of((bank + 2) % 4, 600);
    target   = tunnel_of((bank + 1) % 4, 601);
    near     = tunnel_of(bank, 602);
    far      = tunnel_of(bank, 603);
    place_finish(mover, 2048, boundary - 8192, mover_finish);
    place_finish(target, 2048, boundary + 4096, target_start);
    place_finish(near, 2048, boundary + 16384, near_start);
    place_finish(far, 2048, boundary + 49152, far_start);

    // V to a few buckets short of the boundary
    add_frames(mover, 1, 64);
    wait_cycles(60);
    take_one(granted, "bucket_carry");
    wait_drained(500, "bucket_carry");
    read_vtime(value);
    if (granted != mover || longint'(value) >= boundary || longint'(value) < boundary - 16384) begin
      fail($sformatf("bucket_carry bank %0d: %h departed and left V at %h, expected %h and V a little short of %h",
                     bank, granted, value, mover, boundary));
    end

    // The jump across it
    add_frames(far, 1, 64);
    add_frames(near, 1, 64);
    add_frames(target, 1, 64);
    wait_cycles(100);
    read_vtime(value);
    if (verbose) begin
      $display("CARRY bank %0d V %h S %h, %h and %h", bank, value, target_start, near_start, far_start);
    end
    order = '{target, near, far};
    foreach (order[k]) begin
      if (errors == 0) begin
        take_one(granted, "bucket_carry");
        if (granted >= 0 && granted != order[k]) begin
          fail($sformatf("bucket_carry bank %0d: departure %0d is %h, expected %h, with S %h, %h and %h and V %h after the jump",
                         bank, k + 1, granted, order[k], target_start, near_start, far_start, value));
        end
      end
    end
    if (errors == 0) begin
      drain_by_one("bucket_carry");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       test;
    logic [31:0] word;

    errors      = 0;
    credit_add  = 0;
    egr_credit  = '0;
    verbose     = $test$plusargs("verbose");
    park_requeues = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    act_data    = '0;
    rq_data     = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "order";
    end

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(40);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    reg_write_word(ADDR_CONFIG, {28'd0, BASE});
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, word);
      if (word[0]) begin
        break;
      end
    end
    if (!word[0]) begin
      fail("initialization not finished");
    end

    case (test)
      "order": begin
        for (int bank = 0; bank < 4; bank++) begin
          case_eligible_edge(bank);
          case_stale_pick(bank);
          case_scrub_edge(bank);
        end
      end
      "linked_write": begin
        int index;
        index = 10;
        for (int bank = 0; bank < 4; bank++) begin
          for (int fill = 4; fill <= 6 && errors == 0; fill++) begin
            for (int credit = 11; credit <= 18 && errors == 0; credit++) begin
              case_linked_write(bank, index, fill, credit);
              index += 5;
            end
          end
          index = 10;
        end
      end
      "waiting_activation": begin
        for (int bank = 0; bank < 4 && errors == 0; bank++) begin
          case_waiting_activation(bank);
        end
      end
      "bucket_carry": begin
        for (int bank = 0; bank < 4 && errors == 0; bank++) begin
          case_bucket_carry(bank);
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    $display("INFO %0d departures", departed.size());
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
    #3000000;
    $display("BENCH FAIL");
    $error("watchdog: run not finished after 3 ms");
    $finish;
  end

endmodule

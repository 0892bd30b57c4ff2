// ============================================================================
// shp_selector_tb.sv  Unit testbench of the selector partition
// ============================================================================

module shp_selector_tb;
  import shp_pkg::*;

  localparam int LOOP_CYCLES = 6;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                     rst_n;
  logic [BANKS-1:0]         cand_valid;
  logic [BANKS-1:0]         cand_seq;
  logic [BANKS-1:0]         cand_last;
  logic [BANKS-1:0]         cand_more;
  logic [BANKS-1:0]         shape_below;
  logic [BANKS-1:0]         elig;
  logic [BANKS-1:0]         pending;
  logic [BANKS-1:0]         rq_done;
  logic [BANKS-1:0]         shape_valid;
  logic [BANKS-1:0]         scrub_wrap;
  logic [BANKS-1:0]         init_done;
  logic [BANKS*INDEX_W-1:0] cand_tunnel;
  logic [BANKS*INDEX_W-1:0] rq_done_tunnel;
  logic [BANKS*TAG_W-1:0]   cand_finish;
  logic [BANKS*TAG_W-1:0]   shape_start;
  logic [BANKS*LEN_W-1:0]   cand_length;
  logic [BANKS-1:0]         grant_valid;
  logic [TAG_W-1:0]         vt;
  logic                     dep_valid;
  logic [INDEX_W+1:0]       dep_data;
  logic                     dep_ready;
  logic                     dep_sent;
  logic [BANKS-1:0]         release_valid;
  logic [BANKS*INDEX_W-1:0] release_tunnel;
  logic [15:0]              credit_in;
  logic [23:0]              stat_credit;
  logic                     stat_departure;
  logic [SEL_SCAN_CHAINS-1:0] scan_out;

  shp_selector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .cand_valid     (cand_valid),
    .cand_seq       (cand_seq),
    .cand_last      (cand_last),
    .elig           (elig),
    .pending        (pending),
    .rq_done        (rq_done),
    .shape_valid    (shape_valid),
    .shape_below    (shape_below),
    .cand_more      (cand_more),
    .scrub_wrap     (scrub_wrap),
    .init_done      (init_done),
    .cand_tunnel    (cand_tunnel),
    .rq_done_tunnel (rq_done_tunnel),
    .cand_finish    (cand_finish),
    .shape_start    (shape_start),
    .cand_length    (cand_length),
    .grant_valid    (grant_valid),
    .vt             (vt),
    .release_valid  (release_valid),
    .release_tunnel (release_tunnel),
    .dep_valid      (dep_valid),
    .dep_data       (dep_data),
    .dep_ready      (dep_ready),
    .dep_sent       (dep_sent),
    .credit_in      (credit_in),
    .stat_credit    (stat_credit),
    .stat_departure (stat_departure)
  );

  // ==========================================================================
  // Bank models
  // ==========================================================================

  typedef struct {
    logic [INDEX_W-1:0] tunnel;
    logic [TAG_W-1:0]   finish;
    logic [LEN_W-1:0]   length;
    logic               eligible;
  } candidate_t;

  candidate_t         queue_of  [BANKS][$];
  candidate_t         shown     [BANKS];
  int                 countdown [BANKS];
  logic [BANKS-1:0]   force_pending;
  logic [BANKS-1:0]   shape_on;
  logic [TAG_W-1:0]   shape_tag [BANKS];
  bit                 hold_after_grant;
  bit                 auto_present;

  int                 grant_bank   [$];
  logic [INDEX_W-1:0] grant_tunnel [$];
  logic [TAG_W-1:0]   grant_time   [$];
  logic [INDEX_W+1:0] departures   [$];
  int                 errors;
  int                 failures;
  string              failed_tests [$];

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  task automatic present(input int b);
    shown[b] = queue_of[b][0];
    cand_valid[b] <= 1'b1;
    cand_seq[b]   <= !cand_seq[b];
    cand_tunnel[b*INDEX_W +: INDEX_W] <= shown[b].tunnel;
    cand_finish[b*TAG_W +: TAG_W]     <= shown[b].finish;
    cand_length[b*LEN_W +: LEN_W]     <= shown[b].length;
    elig[b]                           <= shown[b].eligible;
  endtask

  always @(posedge clk) begin
    table_cycle();
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        if (grant_valid[b]) begin
          if (!cand_valid[b] && countdown[b] == 0) begin
            check(0, $sformatf("grant to bank %0d without a candidate", b));
          end
          grant_bank.push_back(b);
          grant_tunnel.push_back(shown[b].tunnel);
          grant_time.push_back(vt);
          if (queue_of[b].size() > 0 && queue_of[b][0].tunnel == shown[b].tunnel) begin
            void'(queue_of[b].pop_front());
          end
          countdown[b] = LOOP_CYCLES;
          if (!hold_after_grant) begin
            cand_valid[b] <= 1'b0;
          end
        end
        else if (countdown[b] > 0) begin
          countdown[b]--;
          if (countdown[b] == 0) begin
            if (queue_of[b].size() > 0 && auto_present) begin
              present(b);
            end
            else if (!hold_after_grant) begin
              cand_valid[b] <= 1'b0;
            end
          end
        end
        else if (!cand_valid[b] && auto_present && queue_of[b].size() > 0) begin
          present(b);
        end
      end
      if (dep_valid && dep_ready) begin
        departures.push_back(dep_data);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pending[b]                    = force_pending[b] || (countdown[b] > 0);
      shape_valid[b]                = shape_on[b];
      shape_start[b*TAG_W +: TAG_W] = shape_tag[b];
    end
  end


  // ==========================================================================
  // Outstanding table model
  // ==========================================================================

  // Cycle 0 is the first one after the selector's own reset register has
  // released, in which C is 0 and the tables visit slot 0. Each table entry
  // follows the release rule of the outstanding departures: the first visit
  // after the transfer writes the mark, a later visit that finds C at the
  // mark releases, a far departure one visit later, and a visit that finds
  // F more than RELEASE_LAG units behind V releases at once.
  typedef struct {
    bit                 valid;
    bit                 sent;
    bit                 marked;
    bit                 near;
    bit                 far;
    bit                 span_passed;
    bit                 released;
    int                 learned;
    int                 ready;
    int                 gone;
    logic [INDEX_W-1:0] tunnel;
    logic [TAG_W-1:0]   finish;
    longint             distance;
    logic [MARK_W-1:0]  mark;
    int                 releases;
  } entry_t;

  localparam logic [TAG_W-1:0] LAG_LIMIT = TAG_W'(RELEASE_LAG) << PACE_SHIFT;
  localparam int               NEVER     = 32'h7fff_ffff;

  entry_t             entry_of      [BANKS][MAX_OUTSTANDING];
  int                 order_bank    [$];
  int                 order_slot    [$];
  int                 sent_due      [$];
  int                 cycle;
  int                 coming        [BANKS];
  bit                 sent_seen;
  bit                 auto_sent;
  logic [BANKS-1:0]   release_due;
  logic [INDEX_W-1:0] due_tunnel    [BANKS];
  int                 release_bank  [$];
  logic [INDEX_W-1:0] release_index [$];
  int                 release_cycle [$];

  function automatic logic [MARK_W-1:0] line_unit(input int k);
    longint count;
    if (k < 0) begin
      return '0;
    end
    count = 125 * longint'(k / 3) + ((k % 3 == 0) ? 0 : (k % 3 == 1) ? 41 : 83);
    return MARK_W'(count >> PACE_SHIFT);
  endfunction

  task automatic table_reset();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < MAX_OUTSTANDING; s++) begin
        entry_of[b][s].valid    = 0;
        entry_of[b][s].released = 0;
        entry_of[b][s].releases = 0;
      end
      coming[b] = -1;
    end
    order_bank.delete();
    order_slot.delete();
    sent_due.delete();
    release_bank.delete();
    release_index.delete();
    release_cycle.delete();
    release_due = '0;
    sent_seen   = 0;
    cycle       = -2;
    dep_sent   <= 1'b0;
  endtask

  task automatic table_cycle();
    int                 slot;
    int                 b;
    int                 s;
    bit                 due;
    logic [TAG_W-1:0]   lag;
    logic [MARK_W-1:0]  count_past;

    if (!rst_n) begin
      table_reset();
      return;
    end
    cycle++;
    if (cycle < 0) begin
      return;
    end

    // Releases against the model
    for (b = 0; b < BANKS; b++) begin
      if (release_valid[b] !== release_due[b]) begin
        check(0, $sformatf("cycle %0d bank %0d release_valid %b, expected %b (tunnel %0d)", cycle, b,
                           release_valid[b], release_due[b], release_due[b] ? due_tunnel[b] : release_tunnel[b*INDEX_W +: INDEX_W]));
      end
      else if (release_valid[b] && release_tunnel[b*INDEX_W +: INDEX_W] !== due_tunnel[b]) begin
        check(0, $sformatf("cycle %0d bank %0d release of tunnel %0d, expected %0d", cycle, b,
                           release_tunnel[b*INDEX_W +: INDEX_W], due_tunnel[b]));
      end
      if (release_valid[b]) begin
        release_bank.push_back(b);
        release_index.push_back(release_tunnel[b*INDEX_W +: INDEX_W]);
        release_cycle.push_back(cycle);
      end
    end
    release_due = '0;

    // Entries whose rq_done has reached the table
    for (b = 0; b < BANKS; b++) begin
      for (s = 0; s < MAX_OUTSTANDING; s++) begin
        if (entry_of[b][s].valid && entry_of[b][s].gone <= cycle) begin
          entry_of[b][s].valid = 0;
        end
      end
    end

    // Transfer learned through dep_sent, V_t taken now
    if (sent_seen) begin
      if (order_bank.size() == 0) begin
        check(0, $sformatf("cycle %0d dep_sent without a departure waiting", cycle));
      end
      else begin
        b = order_bank.pop_front();
        s = order_slot.pop_front();
        coming[b] = cycle;
        if (entry_of[b][s].valid) begin
          entry_of[b][s].sent     = 1;
          entry_of[b][s].learned  = cycle;
          entry_of[b][s].ready    = cycle + 2;
          entry_of[b][s].distance = longint'(entry_of[b][s].finish >> PACE_SHIFT) - longint'(vt >> PACE_SHIFT) + 1;
          entry_of[b][s].near     = entry_of[b][s].distance < RELEASE_HOLD;
          entry_of[b][s].far      = !entry_of[b][s].near && entry_of[b][s].distance > MARK_LIMIT;
        end
      end
    end

    // Visit of one slot in every table
    slot = cycle % MAX_OUTSTANDING;
    for (b = 0; b < BANKS; b++) begin
      if (entry_of[b][slot].valid && entry_of[b][slot].sent && cycle >= entry_of[b][slot].ready
          && !entry_of[b][slot].released) begin
        due   = 0;
        lag     = vt - entry_of[b][slot].finish;
        if (!lag[TAG_W-1] && lag > LAG_LIMIT) begin
          due = 1;
        end
        if (!entry_of[b][slot].marked) begin
          if (coming[b] != cycle) begin
            entry_of[b][slot].marked = 1;
            entry_of[b][slot].mark   = line_unit(cycle - 1) + MARK_W'(1)
                                     + (entry_of[b][slot].near ? MARK_W'(RELEASE_HOLD)
                                      : entry_of[b][slot].far  ? MARK_W'(MARK_LIMIT)
                                      : MARK_W'(entry_of[b][slot].distance));
          end
        end
        else if (entry_of[b][slot].span_passed) begin
          due = 1;
        end
        else begin
          count_past = line_unit(cycle) - entry_of[b][slot].mark;
          if (!count_past[MARK_W-1]) begin
            if (entry_of[b][slot].far) begin
              entry_of[b][slot].span_passed = 1;
            end
            else begin
              due = 1;
            end
          end
        end
        if (due) begin
          entry_of[b][slot].released = 1;
          entry_of[b][slot].releases++;
          release_due[b] = 1'b1;
          due_tunnel[b]  = entry_of[b][slot].tunnel;
        end
      end
    end

    // New entries in the lowest free slot
    for (b = 0; b < BANKS; b++) begin
      if (grant_valid[b]) begin
        slot = -1;
        for (s = MAX_OUTSTANDING - 1; s >= 0; s--) begin
          if (!entry_of[b][s].valid) begin
            slot = s;
          end
        end
        if (slot < 0) begin
          check(0, $sformatf("cycle %0d grant to bank %0d with a full table", cycle, b));
        end
        else begin
          entry_of[b][slot].valid       = 1;
          entry_of[b][slot].sent        = 0;
          entry_of[b][slot].marked      = 0;
          entry_of[b][slot].span_passed = 0;
          entry_of[b][slot].released    = 0;
          entry_of[b][slot].releases    = 0;
          entry_of[b][slot].gone        = NEVER;
          entry_of[b][slot].tunnel      = shown[b].tunnel;
          entry_of[b][slot].finish      = shown[b].finish;
          order_bank.push_back(b);
          order_slot.push_back(slot);
        end
      end
    end

    // Requeues filed, and transfers at the port
    for (b = 0; b < BANKS; b++) begin
      if (rq_done[b]) begin
        for (s = 0; s < MAX_OUTSTANDING; s++) begin
          if (entry_of[b][s].valid && entry_of[b][s].gone == NEVER
              && entry_of[b][s].tunnel == rq_done_tunnel[b*INDEX_W +: INDEX_W]) begin
            entry_of[b][s].gone = cycle + 2;
          end
        end
      end
    end
    sent_seen = dep_sent;

    // The top pulses dep_sent two cycles after each departure leaves the
    // queue
    if (auto_sent && dep_valid && dep_ready) begin
      sent_due.push_back(cycle + 2);
    end
    if (sent_due.size() > 0 && sent_due[0] == cycle + 1) begin
      void'(sent_due.pop_front());
      dep_sent <= 1'b1;
    end
    else begin
      dep_sent <= 1'b0;
    end
  endtask

  // Slot of a tunnel's entry, or -1
  function automatic int slot_of(input int b, input int tunnel);
    for (int s = 0; s < MAX_OUTSTANDING; s++) begin
      if (entry_of[b][s].valid && entry_of[b][s].tunnel == INDEX_W'(tunnel)) begin
        return s;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic start_test(input string name);
    $display("TEST %s", name);
    errors = 0;
    rst_n = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      queue_of[b].delete();
      countdown[b] = 0;
      shape_tag[b] = '0;
    end
    cand_valid       = '0;
    cand_seq         = '0;
    cand_last        = '0;
    cand_more        = '0;
    shape_below      = '0;
    auto_sent        = 0;
    cand_tunnel      = '0;
    cand_finish      = '0;
    cand_length      = '0;
    elig             = '0;
    force_pending    = '0;
    shape_on         = '0;
    rq_done          = '0;
    rq_done_tunnel   = '0;
    scrub_wrap       = '0;
    init_done        = '1;
    dep_ready        = 1'b1;
    credit_in        = '0;
    hold_after_grant = 0;
    auto_present     = 0;
    grant_bank.delete();
    grant_tunnel.delete();
    grant_time.delete();
    departures.delete();
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic end_test(input string name);
    if (errors == 0) begin
      $display("PASS %s", name);
    end
    else begin
      $display("FAIL %s (%0d errors)", name, errors);
      failures++;
      failed_tests.push_back(name);
    end
  endtask

  task automatic add(input int b, input int tunnel, input logic [TAG_W-1:0] finish,
                     input int length, input bit eligible);
    candidate_t c;
    c.tunnel   = INDEX_W'(tunnel);
    c.finish   = finish;
    c.length   = LEN_W'(length);
    c.eligible = eligible;
    queue_of[b].push_back(c);
  endtask

  task automatic give_credit(input int amount);
    credit_in = 16'(amount);
    cycles(1);
    credit_in = '0;
  endtask

  task automatic wait_grants(input int n, input int limit);
    int waited;
    waited = 0;
    while (grant_bank.size() < n && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic remove_outstanding(input int b, input int tunnel);
    rq_done[b] = 1'b1;
    rq_done_tunnel[b*INDEX_W +: INDEX_W] = INDEX_W'(tunnel);
    cycles(1);
    rq_done[b] = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A finish before V must win over one after it (signed difference)
  task automatic test_signed_minimum();
    start_test("signed_minimum");
    give_credit(60000);

    // At V = 0 a finish 600 before V is 2^40 - 600 read unsigned
    add(3, 1, 40'hFF_FFFF_FDA8, 0, 1);
    add(1, 2, 40'd100, 0, 1);
    present(3);
    present(1);
    wait_grants(2, 40);
    check(grant_bank.size() == 2 && grant_bank[0] == 3, "finish before V at the wrap lost to one after V");
    cycles(20);
    remove_outstanding(3, 1);
    remove_outstanding(1, 2);
    grant_bank.delete();
    add(2, 7, 40'd2000, 1100, 1);
    auto_present = 1;
    wait_grants(1, 40);
    cycles(2);
    check(vt == 40'd1100, $sformatf("V after first grant is %0d, expected 1100", vt));
    cycles(20);
    add(0, 11, 40'd400, 64, 1);
    add(1, 12, 40'd2000, 64, 1);
    wait_grants(3, 60);
    check(grant_bank.size() == 3, "expected three grants");
    if (grant_bank.size() == 3) begin
      check(grant_bank[1] == 0, $sformatf("second grant to bank %0d, expected bank 0 (F before V)", grant_bank[1]));
      check(grant_bank[2] == 1, $sformatf("third grant to bank %0d, expected bank 1", grant_bank[2]));
    end
    end_test("signed_minimum");
  endtask

  // Equal finish tags are served round-robin. Credit for one grant at a
  // time makes every decision see all four banks tied.
  task automatic test_ties();
    start_test("ties_round_robin");
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        add(b, 16 * k + b, 40'd5000, 10, 1);
      end
    end
    auto_present = 1;
    cycles(20);
    give_credit(1);
    for (int k = 1; k < 12; k++) begin
      wait_grants(k, 40);
      cycles(20);
      give_credit(10);
    end
    wait_grants(12, 40);
    check(grant_bank.size() == 12, $sformatf("%0d grants, expected 12", grant_bank.size()));
    for (int k = 0; k < grant_bank.size(); k++) begin
      check(grant_bank[k] == k % BANKS, $sformatf("grant %0d to bank %0d, expected %0d", k, grant_bank[k], k % BANKS));
    end
    end_test("ties_round_robin");
  endtask

  // A candidate left on the port after its grant is never granted again
  task automatic test_no_double_grant();
    start_test("no_double_grant");
    give_credit(60000);
    hold_after_grant = 1;
    add(0, 3, 40'd100, 64, 1);
    present(0);
    cycles(40);
    check(grant_bank.size() == 1, $sformatf("%0d grants of one held candidate", grant_bank.size()));

    // A 1-bit sequence number: seq 1 granted, seq 0 withdrawn, seq 1 again
    hold_after_grant = 0;
    force_pending[0] = 1'b1;
    add(0, 4, 40'd200, 64, 0);
    present(0);
    cycles(10);
    cand_valid[0] = 1'b0;
    cycles(10);
    force_pending[0] = 1'b0;
    void'(queue_of[0].pop_front());
    add(0, 5, 40'd300, 64, 1);
    present(0);
    cycles(20);
    check(grant_bank.size() == 2, $sformatf("%0d grants, expected 2 after withdrawal", grant_bank.size()));
    if (grant_bank.size() == 2) begin
      check(grant_tunnel[1] == 5, "second grant is not the re-presented candidate");
    end
    end_test("no_double_grant");
  endtask

  // No grant without positive credit; a grant may take it negative
  task automatic test_credit();
    start_test("credit_exhaustion");
    for (int k = 0; k < 4; k++) begin
      add(1, k, 40'd1000 + 40'(k), 1000, 1);
    end
    auto_present = 1;
    cycles(50);
    check(grant_bank.size() == 0, "grant with zero credit");
    give_credit(100);
    cycles(30);
    check(grant_bank.size() == 1, $sformatf("%0d grants on 100 bytes of credit, expected 1", grant_bank.size()));
    check($signed(stat_credit) == -900, $sformatf("credit %0d, expected -900", $signed(stat_credit)));
    give_credit(901);
    cycles(30);
    check(grant_bank.size() == 2, $sformatf("%0d grants, expected 2", grant_bank.size()));
    check($signed(stat_credit) == -999, $sformatf("credit %0d, expected -999", $signed(stat_credit)));
    end_test("credit_exhaustion");
  endtask

  // Eight departures fill the queue while dep_ready is low
  task automatic test_queue_full();
    start_test("departure_queue_full");
    give_credit(60000);
    dep_ready = 1'b0;
    for (int k = 0; k < 5; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        add(b, 32 * b + k, 40'd100 * 40'(k + 1) + 40'(b), 10, 1);
      end
    end
    auto_present = 1;
    cycles(100);
    check(grant_bank.size() == DEP_QUEUE_DEPTH, $sformatf("%0d grants into a blocked queue, expected %0d",
                                                          grant_bank.size(), DEP_QUEUE_DEPTH));
    dep_ready = 1'b1;
    cycles(200);
    check(grant_bank.size() == 20, $sformatf("%0d grants after release, expected 20", grant_bank.size()));
    check(departures.size() == grant_bank.size(), "departures differ from grants in number");
    for (int k = 0; k < departures.size() && k < grant_bank.size(); k++) begin
      check(departures[k] == {grant_tunnel[k], 2'(grant_bank[k])},
            $sformatf("departure %0d is %h, expected %h", k, departures[k], {grant_tunnel[k], 2'(grant_bank[k])}));
    end
    end_test("departure_queue_full");
  endtask

  // With nothing eligible, V jumps to the earliest start tag and the
  // shaping candidate there is granted in the same decision
  task automatic test_jump_plain();
    start_test("jump_without_outstanding");
    give_credit(60000);
    add(1, 9, 40'd60000, 100, 0);
    present(1);
    shape_on[1]  = 1'b1;
    shape_tag[1] = 40'd50000;
    shape_on[2]  = 1'b1;
    shape_tag[2] = 40'd70000;
    force_pending[3] = 1'b1;
    cycles(60);
    check(vt == 40'd0, "jump while a bank is pending");
    check(grant_bank.size() == 0, "grant while a bank is pending");
    force_pending[3] = 1'b0;
    wait_grants(1, 60);
    check(grant_bank.size() == 1 && grant_bank[0] == 1, "shaping candidate not granted with the jump");
    cycles(2);
    check(vt == 40'd50100, $sformatf("V after jump and grant is %0d, expected 50100", vt));
    shape_on[1] = 1'b0;
    cycles(60);
    check(vt == 40'd60000, $sformatf("V is %0d, expected the granted tunnel's finish 60000", vt));
    remove_outstanding(1, 9);
    cycles(60);
    check(vt == 40'd70000, $sformatf("V after plain jump is %0d, expected 70000", vt));
    check(grant_bank.size() == 1, "grant without a candidate");
    shape_on[2]  = 1'b1;
    shape_tag[2] = 40'd60000;
    cycles(60);
    check(vt == 40'd70000, "jump moved V earlier");
    end_test("jump_without_outstanding");
  endtask

  // An outstanding departure's finish bounds the jump until its requeue
  task automatic test_jump_outstanding();
    start_test("jump_with_outstanding");
    give_credit(60000);
    add(0, 21, 40'd30000, 100, 1);
    auto_present = 1;
    wait_grants(1, 40);
    cycles(LOOP_CYCLES + 4);
    auto_present = 0;
    add(1, 9, 40'd60000, 100, 0);
    present(1);
    shape_on[1]  = 1'b1;
    shape_tag[1] = 40'd50000;
    cycles(80);
    check(vt == 40'd30000, $sformatf("V is %0d, expected a jump to the outstanding finish 30000", vt));
    check(grant_bank.size() == 1, "shaping candidate granted past an outstanding finish");
    remove_outstanding(0, 21);
    wait_grants(2, 100);
    cycles(2);
    check(grant_bank.size() == 2 && grant_bank[1] == 1, "shaping candidate not granted after the requeue");
    check(vt == 40'd50100, $sformatf("V is %0d, expected 50100", vt));
    end_test("jump_with_outstanding");
  endtask

  // A jump may not take V past the epoch mark plus 2^36
  task automatic test_scrub_guard();
    logic [TAG_W-1:0] far;
    start_test("scrub_guard");
    far = (TAG_W'(1) << 36) + 40'd5000;
    give_credit(60000);
    add(2, 9, far + 40'd1000, 100, 0);
    present(2);
    shape_on[2]  = 1'b1;
    shape_tag[2] = far;
    cycles(80);
    check(vt == (TAG_W'(1) << 36), $sformatf("V is %h, expected the limit %h", vt, TAG_W'(1) << 36));
    check(grant_bank.size() == 0, "grant beyond the scrub limit");
    for (int pass = 0; pass < 2; pass++) begin
      scrub_wrap = '1;
      cycles(1);
      scrub_wrap = '0;
      cycles(5);
      check(grant_bank.size() == 0 || pass == 1, "epoch ended after one wrap");
    end
    wait_grants(1, 80);
    cycles(2);
    check(grant_bank.size() == 1, "no grant after the epoch ended");
    check(vt == far + 40'd100, $sformatf("V is %h, expected %h", vt, far + 40'd100));
    end_test("scrub_guard");
  endtask

  // At most MAX_OUTSTANDING departures per bank await their requeue
  task automatic test_outstanding_limit();
    start_test("outstanding_limit");
    give_credit(60000);
    for (int k = 0; k < MAX_OUTSTANDING + 4; k++) begin
      add(3, 100 + k, 40'd1000 + 40'(k), 10, 1);
    end
    auto_present = 1;
    cycles(300);
    check(grant_bank.size() == MAX_OUTSTANDING, $sformatf("%0d grants without requeues, expected %0d",
                                                          grant_bank.size(), MAX_OUTSTANDING));
    remove_outstanding(3, 105);
    cycles(30);
    check(grant_bank.size() == MAX_OUTSTANDING + 1, $sformatf("%0d grants after one requeue, expected %0d",
                                                              grant_bank.size(), MAX_OUTSTANDING + 1));
    end_test("outstanding_limit");
  endtask


  // F of a departure in the release test: one near departure in table 0,
  // a mix of near, normal and far ones in the others
  function automatic logic [TAG_W-1:0] release_finish(input int b, input int s);
    bit near;
    bit far;
    near = (b == 0) ? (s == 14) : ((s + b) % 5 == 4);
    far  = !near && ((s + 2 * b) % 7 == 3);
    if (near) begin
      return TAG_W'(1500 + 30 * s);
    end
    else if (far) begin
      return TAG_W'(200 + s) << PACE_SHIFT;
    end
    return (TAG_W'(4 + 6 * s + b) << PACE_SHIFT) + TAG_W'(512);
  endfunction

  function automatic int unreleased();
    int count;
    count = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < MAX_OUTSTANDING; s++) begin
        if (entry_of[b][s].valid && !entry_of[b][s].released) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic wait_released(input int b, input int tunnel, input int limit);
    int waited;
    int s;
    waited = 0;
    s      = slot_of(b, tunnel);
    while (s >= 0 && !entry_of[b][s].released && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(s >= 0 && entry_of[b][s].released, $sformatf("bank %0d tunnel %0d not released in %0d cycles", b, tunnel, limit));
  endtask

  // Every slot of every table holds a transferred departure. Each release
  // must come in the cycle that the mark or RELEASE_LAG gives, for the right
  // tunnel, exactly once, and never after the entry's rq_done.
  task automatic test_table_release();
    int first;
    start_test("table_release");
    auto_sent = 1;
    give_credit(60000);

    // Fill all 64 slots
    for (int s = 0; s < MAX_OUTSTANDING; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        add(b, 16 * b + s, release_finish(b, s), 16, 1);
      end
    end
    auto_present = 1;
    wait_grants(BANKS * MAX_OUTSTANDING, 800);
    check(grant_bank.size() == BANKS * MAX_OUTSTANDING,
          $sformatf("%0d grants, expected %0d", grant_bank.size(), BANKS * MAX_OUTSTANDING));
    cycles(20);
    check(departures.size() == BANKS * MAX_OUTSTANDING, "departures not all taken");
    for (int s = 0; s < MAX_OUTSTANDING; s++) begin
      check(slot_of(1, 16 + s) == s, $sformatf("bank 1 tunnel %0d not in slot %0d", 16 + s, s));
    end

    // Requeues before the release free their slots, which the next grants
    // take lowest first
    remove_outstanding(1, 16 + 11);
    remove_outstanding(1, 16 + 3);
    remove_outstanding(1, 16 + 7);
    cycles(4);
    add(1, 100, TAG_W'(50) << PACE_SHIFT, 16, 1);
    add(1, 101, TAG_W'(2000), 16, 1);
    add(1, 102, TAG_W'(300) << PACE_SHIFT, 16, 1);
    wait_grants(BANKS * MAX_OUTSTANDING + 3, 100);
    cycles(10);
    check(slot_of(1, 100) == 3 && slot_of(1, 101) == 7 && slot_of(1, 102) == 11,
          $sformatf("refilled slots %0d %0d %0d, expected 3 7 11", slot_of(1, 100), slot_of(1, 101), slot_of(1, 102)));

    // The near departure of table 0 leaves after its release and its slot
    // takes another near one
    wait_released(0, 14, 300);
    remove_outstanding(0, 14);
    cycles(4);
    add(0, 200, vt + TAG_W'(600), 16, 1);
    wait_grants(BANKS * MAX_OUTSTANDING + 4, 100);
    cycles(10);
    check(slot_of(0, 200) == 14, $sformatf("table 0 refilled slot %0d, expected 14", slot_of(0, 200)));

    // Requeues after the release
    for (int s = 1; s < MAX_OUTSTANDING; s += 5) begin
      wait_released(3, 48 + s, 300);
      remove_outstanding(3, 48 + s);
    end

    // Far departures release about RELEASE_SPAN after their transfer
    for (int waited = 0; waited < 4000 && unreleased() > 0; waited += 50) begin
      cycles(50);
    end
    check(unreleased() == 0, $sformatf("%0d departures never released", unreleased()));
    cycles(40);

    // Requeues for every entry, then no release at all
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < MAX_OUTSTANDING; s++) begin
        if (entry_of[b][s].valid) begin
          remove_outstanding(b, entry_of[b][s].tunnel);
        end
      end
    end
    first = release_bank.size();
    cycles(40);
    check(release_bank.size() == first, "release after the requeue");
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < MAX_OUTSTANDING; s++) begin
        check(!entry_of[b][s].valid, $sformatf("bank %0d slot %0d still outstanding", b, s));
        check(entry_of[b][s].releases <= 1, $sformatf("bank %0d slot %0d released %0d times", b, s, entry_of[b][s].releases));
      end
    end
    $display("  %0d releases, last in cycle %0d", release_bank.size(), release_cycle[release_cycle.size() - 1]);
    end_test("table_release");
  endtask



  // Bank 1 holds 16 normal departures. Three long frames of bank 2 carry V
  // more than RELEASE_LAG units past most of them, which are then released
  // at their next visit, well before their marks.
  task automatic test_lag_release();
    start_test("lag_release");
    auto_sent = 1;
    give_credit(60000);
    for (int s = 0; s < MAX_OUTSTANDING; s++) begin
      add(1, 16 + s, TAG_W'(10 + 2 * s) << PACE_SHIFT, 16, 1);
    end
    auto_present = 1;
    wait_grants(MAX_OUTSTANDING, 300);
    cycles(20);
    for (int k = 0; k < 3; k++) begin
      add(2, 300 + k, vt + TAG_W'(1000), 60000, 1);
    end
    for (int k = 0; k < 4; k++) begin
      give_credit(65535);
    end
    wait_grants(MAX_OUTSTANDING + 3, 200);
    check(grant_bank.size() == MAX_OUTSTANDING + 3, "long frames not granted");
    cycles(60);
    check(release_bank.size() >= MAX_OUTSTANDING, $sformatf("%0d releases after V passed every F by RELEASE_LAG, expected at least %0d",
                                                          release_bank.size(), MAX_OUTSTANDING));
    for (int s = 0; s < MAX_OUTSTANDING; s++) begin
      check(entry_of[1][s].releases == 1, $sformatf("bank 1 slot %0d released %0d times", s, entry_of[1][s].releases));
    end
    end_test("lag_release");
  endtask

  // F of the departure with a rank in the held walk. The ranks are spread
  // over the banks and slots, and every F has bit 17 set.
  localparam logic [TAG_W-1:0] WALK_BASE = TAG_W'(32'h3_0000);
  localparam logic [TAG_W-1:0] WALK_STEP = TAG_W'(2048);

  function automatic int walk_rank(input int b, input int s);
    return ((s * BANKS + b) * 37) % (BANKS * MAX_OUTSTANDING);
  endfunction

  task automatic wait_time_change(input int limit);
    logic [TAG_W-1:0] previous;
    int               waited;
    previous = vt;
    waited = 0;
    while (vt == previous && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Held departures in all 64 slots bound every jump. V walks through their
  // F in order, standing at each until its requeue, while a shaping bank
  // waits far beyond. A fast grant waits while H lies before its S.
  task automatic test_held_walk();
    int               rank_bank [BANKS * MAX_OUTSTANDING];
    int               rank_slot [BANKS * MAX_OUTSTANDING];
    int               fast_bank;
    logic [TAG_W-1:0] finish;
    logic [TAG_W-1:0] fast_start;
    logic [TAG_W-1:0] fast_finish;
    logic [TAG_W-1:0] far_start;
    int               first;
    start_test("held_walk");
    auto_sent = 1;
    give_credit(60000);
    fast_finish = WALK_BASE + TAG_W'(32'h5_0000);
    far_start   = WALK_BASE + TAG_W'(32'h6_0000);

    // Fill all 64 slots, every departure far from V
    for (int s = 0; s < MAX_OUTSTANDING; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        rank_bank[walk_rank(b, s)] = b;
        rank_slot[walk_rank(b, s)] = s;
        add(b, 16 * b + s, WALK_BASE + WALK_STEP * TAG_W'(walk_rank(b, s)), 16, 1);
      end
    end
    auto_present = 1;
    wait_grants(BANKS * MAX_OUTSTANDING, 800);
    check(grant_bank.size() == BANKS * MAX_OUTSTANDING,
          $sformatf("%0d grants, expected %0d", grant_bank.size(), BANKS * MAX_OUTSTANDING));
    cycles(20);
    auto_present = 0;
    shape_on[0]  = 1'b1;
    shape_tag[0] = far_start;

    // Walk in order of F
    for (int r = 0; r < BANKS * MAX_OUTSTANDING && errors < 4; r++) begin
      finish = WALK_BASE + WALK_STEP * TAG_W'(r);
      wait_time_change(120);
      cycles(1);
      check(vt == finish, $sformatf("V at %h, expected the held F %h of bank %0d slot %0d", vt, finish, rank_bank[r], rank_slot[r]));
      if (r % 8 == 5) begin
        cycles(24);
        check(vt == finish, $sformatf("V left the held F %h before its requeue", finish));
      end

      // A shaping candidate of a bank with room, with S between this F and
      // the next, waits for the requeue and is then granted at its S
      if (r == 20) begin
        fast_bank  = rank_bank[r - 1];
        fast_start = finish + TAG_W'(1000);
        first      = grant_bank.size();
        add(fast_bank, 900, fast_finish, 500, 0);
        present(fast_bank);
        shape_on[fast_bank]  = 1'b1;
        shape_tag[fast_bank] = fast_start;
        cycles(30);
        check(grant_bank.size() == first, "fast grant past the held bound");
        check(vt == finish, $sformatf("V left the held F %h for a shaping start", finish));
        remove_outstanding(rank_bank[r], 16 * rank_bank[r] + rank_slot[r]);
        wait_grants(first + 1, 100);
        cycles(2);
        check(grant_bank.size() == first + 1 && grant_bank[first] == fast_bank,
              $sformatf("no fast grant to bank %0d after the requeue", fast_bank));
        check(vt == fast_start + TAG_W'(500), $sformatf("V %h after the fast grant, expected %h", vt, fast_start + TAG_W'(500)));
        shape_on[fast_bank] = 1'b0;
      end
      else begin
        remove_outstanding(rank_bank[r], 16 * rank_bank[r] + rank_slot[r]);
      end
    end

    // The fast grant's F, then the shaping start
    wait_time_change(120);
    cycles(1);
    check(vt == fast_finish, $sformatf("V at %h, expected the fast grant's F %h", vt, fast_finish));
    remove_outstanding(fast_bank, 900);
    wait_time_change(120);
    cycles(1);
    check(vt == far_start, $sformatf("V at %h, expected the shaping start %h", vt, far_start));
    $display("  walk ended in cycle %0d", cycle);
    end_test("held_walk");
  endtask

  // A near departure of bank 0, alone in slot 8, is passed by its pace. V
  // then moves on toward a far shaping start at line rate, never faster,
  // until the entry has left.
  task automatic test_pace_after_pass();
    int               start;
    int               slot;
    logic [TAG_W-1:0] base;
    start_test("pace_after_pass");
    auto_sent = 1;
    give_credit(60000);
    for (int k = 0; k < 8; k++) begin
      add(0, k, TAG_W'(32'h8000) + TAG_W'(1024 * k), 16, 1);
    end
    add(0, 8, TAG_W'(1200), 16, 1);
    auto_present = 1;
    wait_grants(9, 200);
    slot = slot_of(0, 8);
    check(slot == 8, $sformatf("tunnel 8 in slot %0d, expected 8", slot));
    for (int waited = 0; waited < 100 && slot >= 0 && !entry_of[0][slot].sent; waited++) begin
      cycles(1);
    end
    for (int k = 0; k < 8; k++) begin
      remove_outstanding(0, k);
    end

    base         = vt;
    start        = cycle;
    shape_on[1]  = 1'b1;
    shape_tag[1] = TAG_W'(40000);
    while (slot >= 0 && !entry_of[0][slot].released && cycle < start + 400) begin
      cycles(1);
      check(vt <= TAG_W'(1200) + TAG_W'(42 * (cycle - start)) + TAG_W'(375),
            $sformatf("V %0d more than line rate past the passed F 1200, %0d cycles on", vt, cycle - start));
    end
    check(vt > TAG_W'(1200), $sformatf("V %0d still at the passed F at its release", vt));
    cycles(20);
    remove_outstanding(0, 8);
    cycles(80);
    check(vt == TAG_W'(40000), $sformatf("V %0d after the requeue, expected the shaping start 40000", vt));
    end_test("pace_after_pass");
  endtask

  // V jumps to a held F while another departure with the same F, passed by
  // its pace, is still outstanding in table 3. The passed one must not end
  // the stand.
  task automatic test_stand_after_pass();
    logic [TAG_W-1:0] finish;
    int               slot;
    start_test("stand_after_pass");
    auto_sent = 1;
    give_credit(60000);
    finish = TAG_W'(332);
    add(3, 700, finish, 16, 1);
    present(3);
    wait_grants(1, 40);
    for (int waited = 0; waited < 40 && departures.size() == 0; waited++) begin
      cycles(1);
    end
    dep_ready = 1'b0;
    add(1, 500, finish, 16, 1);
    present(1);
    wait_grants(2, 40);
    slot = slot_of(3, 700);
    for (int waited = 0; waited < 40 && slot >= 0 && !entry_of[3][slot].sent; waited++) begin
      cycles(1);
    end
    check(slot >= 0 && entry_of[3][slot].sent, "departure of bank 3 not transferred");

    // The pass is noted within 55 cycles and the release comes after 113
    while (cycle < entry_of[3][slot].learned + 56) begin
      cycles(1);
    end
    shape_on[0]  = 1'b1;
    shape_tag[0] = TAG_W'(50000);
    wait_time_change(40);
    cycles(1);
    check(vt == finish, $sformatf("V at %0d, expected the held F %0d", vt, finish));
    for (int k = 0; k < 50; k++) begin
      cycles(1);
      check(vt == finish, $sformatf("V %0d left the F %0d still held by bank 1, %0d cycles after the stand began", vt, finish, k));
    end
    end_test("stand_after_pass");
  endtask

  initial begin
    failures = 0;
    rst_n    = 1'b0;
    test_signed_minimum();
    test_ties();
    test_no_double_grant();
    test_credit();
    test_queue_full();
    test_jump_plain();
    test_jump_outstanding();
    test_scrub_guard();
    test_outstanding_limit();
    test_table_release();
    test_lag_release();
    test_held_walk();
    test_pace_after_pass();
    test_stand_after_pass();
    if (failures == 0) begin
      $display("ALL PASS");
      $display("BENCH PASS");
      $finish;
    end
    else begin
      foreach (failed_tests[k]) begin
        $display("MISS %s", failed_tests[k]);
      end
      $display("BENCH FAIL");
      $fatal(1, "%0d tests failed", failures);
    end
  end

  initial begin
    #2000000;
    $display("BENCH FAIL");
    $fatal(1, "time-out");
  end

endmodule

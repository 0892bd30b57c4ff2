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
    .elig           (elig),
    .pending        (pending),
    .rq_done        (rq_done),
    .shape_valid    (shape_valid),
    .scrub_wrap     (scrub_wrap),
    .init_done      (init_done),
    .cand_tunnel    (cand_tunnel),
    .rq_done_tunnel (rq_done_tunnel),
    .cand_finish    (cand_finish),
    .shape_start    (shape_start),
    .cand_length    (cand_length),
    .grant_valid    (grant_valid),
    .vt             (vt),
    .dep_valid      (dep_valid),
    .dep_data       (dep_data),
    .dep_ready      (dep_ready),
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

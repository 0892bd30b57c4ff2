// ============================================================================
// shp_top_smoke_tb.sv  Smoke test of the shaper top level
// ============================================================================

module shp_top_smoke_tb;
  import shp_pkg::*;

  localparam int CLK_HALF      = 417;
  localparam int REG_CLK_HALF  = 2500;
  localparam int TUNNELS       = 16;
  localparam int FRAMES        = 3;
  localparam int REQUEUE_DELAY = 24;
  localparam logic [3:0] BASE  = 4'h3;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS        = 16'h0002;
  localparam logic [15:0] ADDR_DEPARTURES    = 16'h0006;
  localparam logic [15:0] ADDR_DROP_FOREIGN  = 16'h0007;
  localparam logic [15:0] ADDR_DROP_ACT_ZERO = 16'h0008;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  always #(CLK_HALF) clk = !clk;
  always #(REG_CLK_HALF) reg_clk = !reg_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   rst_n;
  logic                   reg_rst_n;
  logic                   act_valid;
  logic                   act_ready;
  logic [31:0]            act_data;
  logic                   rq_valid;
  logic                   rq_ready;
  logic [31:0]            rq_data;
  logic                   dep_valid;
  logic                   dep_ready;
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
    .dep_ready  (dep_ready),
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
  // Queue-manager model
  // ==========================================================================

  logic [31:0] act_words [$];
  logic [31:0] rq_words  [$];
  logic [31:0] rq_later  [$];
  longint      rq_due    [$];
  int          frames_left [int];
  bit          in_flight   [int];
  logic [31:0] paired_act  [int];
  int          departed_of [int];
  int          departures;
  int          requeues;
  longint      cycle;
  bit          qm_on;
  int          errors;
  int          failures;
  string       failed [$];

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  error at %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!qm_on) begin
      act_valid <= 1'b0;
      rq_valid  <= 1'b0;
    end
    else begin
      // A paired activation goes out in the same cycle as the requeue
      while (rq_later.size() > 0 && rq_due[0] <= cycle) begin
        int t;
        t = int'(rq_later[0][15:0]);
        if (paired_act.exists(t)) begin
          act_words.push_back(paired_act[t]);
          frames_left[t] = frames_left[t] + 1;
          paired_act.delete(t);
        end
        rq_words.push_back(rq_later.pop_front());
        void'(rq_due.pop_front());
      end

      // Activations and requeues, valid held until ready
      if (act_valid && act_ready) begin
        void'(act_words.pop_front());
      end
      if (act_words.size() > 0) begin
        act_valid <= 1'b1;
        act_data  <= act_words[0];
      end
      else begin
        act_valid <= 1'b0;
      end

      if (rq_valid && rq_ready) begin
        requeues++;
        void'(rq_words.pop_front());
      end
      if (rq_words.size() > 0) begin
        rq_valid <= 1'b1;
        rq_data  <= rq_words[0];
      end
      else begin
        rq_valid <= 1'b0;
      end

      // Departures answered by exactly one requeue each
      if (dep_valid && dep_ready) begin
        int t;
        t = int'(dep_data);
        departures++;
        departed_of[t] = departed_of.exists(t) ? departed_of[t] + 1 : 1;
        check(dep_data[15:12] == BASE, $sformatf("departure %h with a foreign base", dep_data));
        check(frames_left.exists(t), $sformatf("departure of unknown tunnel %h", dep_data));
        check(!in_flight.exists(t) || !in_flight[t], $sformatf("tunnel %h departed twice without a requeue", dep_data));
        in_flight[t] = 1;
        if (frames_left.exists(t)) begin
          frames_left[t] = frames_left[t] - 1;
          rq_later.push_back({(frames_left[t] > 0) ? 16'd200 : 16'd0, dep_data});
          rq_due.push_back(cycle + REQUEUE_DELAY);
        end
      end
    end
  end

  // A tunnel leaves flight when its requeue is sent
  always @(posedge clk) begin
    if (qm_on && rq_valid && rq_ready) begin
      in_flight[int'(rq_data[15:0])] = 0;
    end
  end

  always @(posedge clk) begin
    dep_ready <= ($urandom_range(0, 3) != 0);
  end

  // ==========================================================================
  // Register port model
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input int limit);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    while (!reg_ack && waited < limit) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    done  = reg_ack;
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack && waited < limit) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit done;
    reg_access(0, addr, '0, rdata, done, 2000);
    check(done, $sformatf("no acknowledge for a read of %h", addr));
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    bit done;
    logic [31:0] unused;
    reg_access(1, addr, wdata, unused, done, 2000);
    check(done, $sformatf("no acknowledge for a write of %h", addr));
  endtask

  function automatic logic [15:0] tunnel_addr(input logic [11:0] tunnel, input logic [2:0] field);
    return {1'b1, tunnel, field};
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic begin_check(input string name);
    $display("TEST %s", name);
    errors = 0;
  endtask

  task automatic end_check(input string name);
    if (errors == 0) begin
      $display("PASS %s", name);
    end
    else begin
      $display("FAIL %s (%0d errors)", name, errors);
      failures++;
      failed.push_back(name);
    end
  endtask

  task automatic wait_init(input int limit);
    int waited;
    waited = 0;
    while (!act_ready && waited < limit) begin
      clk_cycles(1);
      waited++;
    end
    check(act_ready && rq_ready, "ready not raised after initialization");
  endtask

  task automatic start_traffic(input int first);
    for (int k = 0; k < TUNNELS; k++) begin
      int t;
      t = {BASE, 12'(first + k)};
      frames_left[t] = FRAMES;
      in_flight[t]   = 0;
      act_words.push_back({16'(100 + 10 * k), 16'(t)});
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit busy;
    waited = 0;
    busy   = 1;
    while (busy && waited < limit) begin
      clk_cycles(1);
      waited++;
      busy = (act_words.size() > 0) || (rq_words.size() > 0) || (rq_later.size() > 0);
      foreach (frames_left[t]) begin
        if (frames_left[t] > 0) begin
          busy = 1;
        end
      end
    end
    check(!busy, $sformatf("traffic not drained after %0d cycles", limit));
  endtask

  task automatic clear_qm();
    act_words.delete();
    rq_words.delete();
    rq_later.delete();
    rq_due.delete();
    frames_left.delete();
    in_flight.delete();
    paired_act.delete();
    departed_of.delete();
    departures = 0;
    requeues   = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] value;

  task automatic test_bring_up();
    begin_check("bring_up");
    clk_cycles(3);
    check(!act_ready && !rq_ready, "ready high before initialization");
    reg_read(ADDR_ID, value);
    check(value == 32'h5348_5031, $sformatf("ID reads %h", value));
    reg_write_word(ADDR_CONFIG, {28'd0, BASE});
    reg_read(ADDR_CONFIG, value);
    check(value == {28'd0, BASE}, $sformatf("CONFIG reads %h", value));
    wait_init(2000);
    reg_read(ADDR_STATUS, value);
    check(value[0], "STATUS init_done low after initialization");
    end_check("bring_up");
  endtask

  task automatic test_traffic();
    begin_check("traffic");
    clear_qm();
    qm_on = 1;
    start_traffic(0);
    act_words.push_back({16'd64, 4'h5, 12'h004});
    act_words.push_back({16'd0, BASE, 12'h100});
    wait_drained(200000);
    check(departures == TUNNELS * FRAMES, $sformatf("%0d departures, expected %0d", departures, TUNNELS * FRAMES));
    check(requeues == TUNNELS * FRAMES, $sformatf("%0d requeues, expected %0d", requeues, TUNNELS * FRAMES));
    clk_cycles(50);
    reg_read(ADDR_DEPARTURES, value);
    check(value == TUNNELS * FRAMES, $sformatf("DEPARTURES reads %0d", value));
    reg_read(ADDR_DROP_FOREIGN, value);
    check(value == 1, $sformatf("DROP_FOREIGN reads %0d", value));
    reg_read(ADDR_DROP_ACT_ZERO, value);
    check(value == 1, $sformatf("DROP_ACT_ZERO reads %0d", value));
    reg_read(ADDR_STATUS, value);
    check(value[1], "STATUS departure queue empty is low after the drain");
    end_check("traffic");
  endtask

  task automatic test_tunnel_registers();
    begin_check("tunnel_registers");
    reg_read(tunnel_addr(12'h006, 3'd0), value);
    check(value == 32'(DEFAULT_WEIGHT), $sformatf("WEIGHT of an untouched tunnel reads %0d", value));
    reg_write_word(tunnel_addr(12'h006, 3'd0), 32'd777);
    reg_read(tunnel_addr(12'h006, 3'd0), value);
    check(value == 32'd777, $sformatf("WEIGHT reads %0d after a write of 777", value));
    reg_read(tunnel_addr(12'h001, 3'd1), value);
    check(value[1:0] == 2'(STATE_IDLE), $sformatf("STATE of a drained tunnel reads %0d", value[1:0]));
    end_check("tunnel_registers");
  endtask

  // A drain requeue and a new activation of the same tunnel meet in one
  // cycle; the requeue must be queued first, so the activation is taken
  task automatic test_same_cycle();
    int t;
    begin_check("same_cycle_requeue_first");
    clear_qm();
    t = {BASE, 12'h021};
    frames_left[t] = 1;
    in_flight[t]   = 0;
    paired_act[t]  = {16'd120, 16'(t)};
    act_words.push_back({16'd100, 16'(t)});
    wait_drained(20000);
    check(departed_of.exists(t) && departed_of[t] == 2, "tunnel not activated again after its drain requeue");
    reg_read(16'h0010 + 16'(t % 4), value);
    check(value == 0, $sformatf("DROP_ACT_BUSY reads %0d", value));
    end_check("same_cycle_requeue_first");
  endtask

  // reg_rst_n alone in each cycle of a transfer, then an access at once
  task automatic test_register_reset();
    begin_check("register_reset_alone");
    for (int delay = 0; delay < 12; delay++) begin
      @(posedge reg_clk);
      #1;
      reg_write = 1'b0;
      reg_addr  = tunnel_addr(12'h006, 3'd0);
      reg_req   = 1'b1;
      repeat (delay) @(posedge reg_clk);
      #1;
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      repeat (4) @(posedge reg_clk);
      #1;
      reg_rst_n = 1'b1;
      reg_write_word(ADDR_CONFIG, {28'd0, 4'(delay)});
      reg_read(ADDR_CONFIG, value);
      check(value == {28'd0, 4'(delay)}, $sformatf("delay %0d: CONFIG reads %h", delay, value));
      reg_read(tunnel_addr(12'h006, 3'd0), value);
      check(value == 32'd777, $sformatf("delay %0d: WEIGHT reads %0d", delay, value));
    end
    reg_write_word(ADDR_CONFIG, {28'd0, BASE});
    end_check("register_reset_alone");
  endtask

  // rst_n alone in mid-traffic; an activation and a register read wait
  // in the first cycle after it
  task automatic test_core_reset();
    bit done;
    logic [31:0] rdata;
    begin_check("core_reset_alone");
    clear_qm();
    start_traffic(32);
    clk_cycles(400);
    check(departures > 0, "no departures before the core reset");
    rst_n = 1'b0;
    qm_on = 0;
    clk_cycles(8);
    clear_qm();
    fork
      begin
        reg_access(0, ADDR_ID, '0, rdata, done, 40);
      end
      begin
        clk_cycles(2);
        rst_n = 1'b1;
      end
    join
    check(!done || (rdata == 32'h5348_5031), "register read across the core reset returned wrong data");
    qm_on = 1;
    frames_left[{BASE, 12'h040}] = 1;
    in_flight[{BASE, 12'h040}]   = 0;
    act_words.push_back({16'd300, BASE, 12'h040});
    clk_cycles(1);
    check(!act_ready, "act_ready high in the first cycle after the core reset");
    reg_read(ADDR_ID, value);
    check(value == 32'h5348_5031, $sformatf("ID reads %h after the core reset", value));
    reg_read(ADDR_CONFIG, value);
    check(value == 32'd0, $sformatf("CONFIG reads %h after the core reset", value));
    reg_write_word(ADDR_CONFIG, {28'd0, BASE});
    wait_init(2000);
    wait_drained(20000);
    check(departures == 1, $sformatf("%0d departures after the core reset, expected 1", departures));
    reg_read(tunnel_addr(12'h006, 3'd0), value);
    check(value == 32'(DEFAULT_WEIGHT), $sformatf("WEIGHT reads %0d after the core reset", value));
    end_check("core_reset_alone");
  endtask

  // Both resets at once
  task automatic test_both_resets();
    begin_check("both_resets");
    qm_on = 0;
    clear_qm();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    clk_cycles(40);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    reg_read(ADDR_ID, value);
    check(value == 32'h5348_5031, $sformatf("ID reads %h", value));
    reg_write_word(ADDR_CONFIG, {28'd0, BASE});
    wait_init(2000);
    qm_on = 1;
    start_traffic(64);
    wait_drained(200000);
    check(departures == TUNNELS * FRAMES, $sformatf("%0d departures, expected %0d", departures, TUNNELS * FRAMES));
    end_check("both_resets");
  endtask

  initial begin
    failures   = 0;
    cycle      = 0;
    qm_on      = 0;
    act_valid  = 1'b0;
    act_data   = '0;
    rq_valid   = 1'b0;
    rq_data    = '0;
    dep_ready  = 1'b1;
    egr_credit = 16'd1000;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    clk_cycles(40);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    test_bring_up();
    test_traffic();
    test_tunnel_registers();
    test_same_cycle();
    test_register_reset();
    test_core_reset();
    test_both_resets();

    if (failures == 0) begin
      $display("ALL PASS");
      $finish;
    end
    else begin
      foreach (failed[k]) begin
        $display("MISS %s", failed[k]);
      end
      $fatal(1, "%0d checks failed", failures);
    end
  end

  initial begin
    #2000000000;
    $fatal(1, "time-out");
  end

endmodule

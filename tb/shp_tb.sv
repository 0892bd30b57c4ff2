// ============================================================================
// shp_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module shp_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int  TUNNELS         = 4096;
  localparam int  SCRIPT_LINES    = 16384;
  localparam int  LOG_DEPTH       = 65536;
  localparam int  POOL_DEPTH      = 256;
  localparam int  FIFO_DEPTH      = 8192;
  localparam int  RAW_DEPTH       = 256;
  localparam real REG_PERIOD_NS   = 5.0;
  localparam int  CORE_RESET_MIN  = 8;
  localparam int  REG_RESET_MIN   = 4;
  localparam int  INIT_CYCLES     = 256;
  localparam int  CREDIT_DISCARD  = 5;
  localparam int  CREDIT_GAP      = 200;
  localparam int  REG_TIMEOUT     = 4000;
  localparam int  MAX_OUTSTANDING = 16;
  localparam int  PACE_SAMPLES    = 1024;
  localparam int  SCRUB_PASS_MIN  = 1024;
  localparam int  OFFER_TIMEOUT   = 20000;
  localparam int  DEP_SPACING     = 2;
  localparam real BYTE_TIME_NS    = 0.020;
  localparam longint CREDIT_LIMIT = 8388607;

  localparam logic [31:0] ID_VALUE = 32'h5348_5031;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CONFIG     = 16'h0001;
  localparam logic [15:0] REG_VTIME_LO   = 16'h0003;
  localparam logic [15:0] REG_VTIME_HI   = 16'h0004;
  localparam logic [15:0] REG_CREDIT     = 16'h0005;
  localparam logic [15:0] REG_DROP_RQ    = 16'h0014;

  // queue-manager view of a tunnel
  localparam byte QM_IDLE    = 0;
  localparam byte QM_QUEUED  = 1;
  localparam byte QM_ACTIVE  = 2;
  localparam byte QM_FLIGHT  = 3;
  localparam byte QM_REACT   = 4;

  // script operations
  localparam byte OP_END            = 8'h00;
  localparam byte OP_FRAMES         = 8'h01;
  localparam byte OP_ACT_RAW        = 8'h02;
  localparam byte OP_RQ_RAW         = 8'h03;
  localparam byte OP_CREDIT         = 8'h04;
  localparam byte OP_SETTLE         = 8'h05;
  localparam byte OP_EXPECT_COUNT   = 8'h06;
  localparam byte OP_EXPECT_PREFIX  = 8'h07;
  localparam byte OP_REG_WRITE      = 8'h08;
  localparam byte OP_REG_READ       = 8'h09;
  localparam byte OP_WAIT           = 8'h0A;
  localparam byte OP_HOLD_REQUEUE   = 8'h0B;
  localparam byte OP_REACTIVATE     = 8'h0C;
  localparam byte OP_FIGURE         = 8'h0D;
  localparam byte OP_WAIT_DEPARTED  = 8'h0E;
  localparam byte OP_DEP_READY      = 8'h0F;
  localparam byte OP_LATENCY        = 8'h10;
  localparam byte OP_CORE_RESET     = 8'h11;
  localparam byte OP_REG_READ_TIMED = 8'h12;
  localparam byte OP_DRAIN          = 8'h14;
  localparam byte OP_CASE           = 8'h16;
  localparam byte OP_FRAMES_RANGE   = 8'h17;
  localparam byte OP_WATCHDOG       = 8'h18;
  localparam byte OP_LOOP_WINDOW    = 8'h19;
  localparam byte OP_LOOP_FIGURES   = 8'h1A;
  localparam byte OP_REG_RESET      = 8'h1B;
  localparam byte OP_BOTH_RESET     = 8'h1C;
  localparam byte OP_REG_RESET_SWEEP  = 8'h1D;
  localparam byte OP_CORE_RESET_SWEEP = 8'h1E;
  localparam byte OP_EXPECT_STRAYS  = 8'h1F;
  localparam byte OP_EXPECT_READY_LOW = 8'h20;
  localparam byte OP_CREDIT_BOUND   = 8'h21;
  localparam byte OP_EXPECT_START_AT_V = 8'h22;
  localparam byte OP_EXPECT_SPAN    = 8'h23;
  localparam byte OP_RECORD_VTIME   = 8'h24;
  localparam byte OP_EXPECT_START_RECORDED = 8'h25;
  localparam byte OP_WEIGHT_RANGE   = 8'h26;
  localparam byte OP_EXPECT_DEPARTURE = 8'h27;
  localparam byte OP_EXPECT_VTIME_RECORDED = 8'h28;
  localparam byte OP_EXPECT_INTERVALS = 8'h29;
  localparam byte OP_RATE_START     = 8'h2A;
  localparam byte OP_EXPECT_RATE    = 8'h2B;
  localparam byte OP_WEIGHT_RACE    = 8'h2C;
  localparam byte OP_EXPECT_VTIME_WITHIN = 8'h2D;
  localparam byte OP_EXPECT_SERVED  = 8'h2E;
  localparam byte OP_MARK_DEPARTURE = 8'h2F;
  localparam byte OP_EXPECT_REG_CHANGE = 8'h30;
  localparam byte OP_EXPECT_BEHIND_HELD = 8'h31;
  localparam byte OP_EXPECT_GAPS_AFTER = 8'h32;
  localparam byte OP_EXPECT_VTIME_PACE = 8'h33;
  localparam byte OP_EXPECT_DEPARTED_BY = 8'h34;
  localparam byte OP_EXPECT_SCRUB_STEPS = 8'h35;
  localparam byte OP_EXPECT_STRAY_DROPS = 8'h36;
  localparam byte OP_FLOOD          = 8'h37;
  localparam byte OP_AT_STAND       = 8'h38;
  localparam byte OP_EXPECT_STAND_AT = 8'h39;
  localparam byte OP_PORT_HOLD      = 8'h3A;
  localparam byte OP_EXPECT_START_LAG = 8'h3B;
  localparam byte OP_CREDIT_CUT     = 8'h3C;
  localparam byte OP_EXPECT_CREDIT_LIMIT = 8'h3D;
  localparam byte OP_MARK_NUMBER    = 8'h3E;
  localparam byte OP_RESTART        = 8'h3F;
  localparam byte OP_FILL_RACE      = 8'h40;
  localparam byte OP_EXPECT_INTERVAL = 8'h41;
  localparam byte OP_EXPECT_CREDIT_AT_MOST = 8'h42;
  localparam byte OP_ROW_TAGS       = 8'h43;
  localparam byte OP_EXPECT_ROW     = 8'h44;
  localparam byte OP_ORDER_MEMBERS  = 8'h45;
  localparam byte OP_ORDER_TAGS     = 8'h46;
  localparam byte OP_EXPECT_ORDER   = 8'h47;
  localparam byte OP_EXPECT_GROUP_FIRST = 8'h48;
  localparam byte OP_LENGTH_DRAW    = 8'h49;
  localparam byte OP_FRAMES_DRAWN   = 8'h4A;
  localparam byte OP_EXPECT_CYCLE_WINDOW = 8'h4B;

  localparam int  ROW_DRAIN_STEPS   = 1;
  localparam int  ROW_ORDER         = 2;
  localparam int  ORDER_FRAMES      = 8;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns;
  string test_name;
  bit    register_first;
  int    seed;
  longint watchdog_cycles;
  bit    verbose;
  int    trace_tunnel;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        act_valid;
  logic        act_ready;
  logic [31:0] act_data;
  logic        rq_valid;
  logic        rq_ready;
  logic [31:0] rq_data;
  logic        dep_valid;
  logic        dep_ready;
  logic [15:0] dep_data;
  logic [15:0] egr_credit;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [60:0] scan_in;
  logic [60:0] scan_out;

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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [103:0] script [SCRIPT_LINES];

  // check results
  int     failures;
  longint cycle;
  bit     judge;

  // queue manager
  int     backlog        [TUNNELS];
  int     frame_length   [TUNNELS];
  int     head_length    [TUNNELS];
  byte    qm_state       [TUNNELS];
  int     departed       [TUNNELS];
  bit     requeue_held   [TUNNELS];
  int     react_target   [TUNNELS];
  int     react_distance [TUNNELS];
  int     react_length   [TUNNELS];
  longint react_cycle    [TUNNELS];
  logic [3:0] tunnel_base;

  logic [32:0] act_fifo [FIFO_DEPTH];
  int          act_head;
  int          act_tail;
  logic [31:0] raw_requeue [RAW_DEPTH];
  int          raw_head;
  int          raw_tail;

  int     pool_tunnel [POOL_DEPTH];
  longint pool_due    [POOL_DEPTH];
  bit     pool_used   [POOL_DEPTH];
  int     pool_count;
  int     react_count;
  int     latency_min;
  int     latency_max;

  // presented events
  bit     act_raw;
  bit     act_react;
  int     act_tunnel;
  bit     rq_raw;
  bit     rq_flood;
  int     flood_tunnel;
  int     flood_every;
  int     rq_tunnel;
  int     rq_length;
  logic   act_ready_seen;
  logic   rq_ready_seen;
  logic   dep_valid_seen;
  logic [15:0] dep_data_seen;
  longint act_low_cycles;
  longint rq_low_cycles;

  // departures and frames
  int     dep_total;
  longint dep_all;
  longint dep_last_cycle;
  int     bank_in_flight [4];
  longint frames_added;
  int     dep_log_tunnel [LOG_DEPTH];
  longint dep_log_cycle  [LOG_DEPTH];
  int     dep_log_length [LOG_DEPTH];

  // activations and requeues that gave a tunnel a frame, as taken at the port
  int     event_log_tunnel [LOG_DEPTH];
  longint event_log_cycle  [LOG_DEPTH];
  int     event_total;
  int     last_event [TUNNELS];

  // credit and departure-ready patterns
  int     credit_mode;
  longint credit_remaining;
  longint credit_given;
  longint bytes_departed;
  bit     credit_exact;
  real    line_bytes;
  longint credit_start_cycle;
  longint paced_bytes;
  longint paced_cycles;
  longint paced_step;
  int     ready_mode;
  int     ready_percent;
  int     port_hold_tunnel;
  bit     port_hold_offered;
  longint port_hold_cycle;

  // resets
  int     core_reset_request;
  int     core_reset_remaining;
  bit     core_reset_strays;
  bit     core_reset_credit;
  bit     core_reset_requeues_first;
  int     strays_waiting;
  bit     backlogged_at_reset [TUNNELS];
  bit     core_in_reset;
  longint core_reset_rise_cycle;
  realtime core_reset_fall_time;
  int     stray_count [4];
  int     stray_total;
  logic [31:0] stray_word [RAW_DEPTH];

  // frame lengths drawn for each tunnel from a seed of the script
  int          draw_seed;
  int          draw_low;
  int          draw_high;
  bit          draws_length [TUNNELS];
  logic [31:0] draw_state   [TUNNELS];

  // rate window
  longint rate_start_cycle;
  int     rate_start_departure;

  // V read back for later comparison
  logic [31:0] recorded_vtime_low;
  logic [31:0] recorded_vtime_high;
  longint      recorded_cycle;

  // transfer of a departure that later checks count from
  longint marked_cycle;

  // row of shaping buckets, with the tags of each tunnel's row frame and
  // the number of the requeue that filed it
  bit     row_member   [TUNNELS];
  longint row_start    [TUNNELS];
  longint row_finish   [TUNNELS];
  int     row_filed    [TUNNELS];
  int     last_requeue [TUNNELS];
  int     requeue_number;
  int     row_first;

  // tunnels held to F order from a first departure on, with the tags of
  // each one's next frame and the advance of every frame after it
  bit     order_member [TUNNELS];
  bit     order_known  [TUNNELS];
  longint order_start  [TUNNELS];
  longint order_step   [TUNNELS];
  int     order_event  [TUNNELS];
  int     order_first;
  int     order_event_first;

  // figures
  real    loop_interval [4];
  bit     loop_measured [4];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    failures++;
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  function automatic string port_status();
    return $sformatf("%0d departures, the last at cycle %0d, %0d frames and %0d requeues waiting, act %b/%b rq %b/%b dep %b/%b (valid/ready)",
                     dep_total, dep_total > 0 ? dep_log_cycle[(dep_total - 1) % LOG_DEPTH] : 0,
                     frames_added - dep_all, pool_count, act_valid, act_ready, rq_valid, rq_ready,
                     dep_valid, dep_ready);
  endfunction

  function automatic string tunnel_name(input int tunnel);
    return $sformatf("tunnel 0x%03h (bank %0d, index %0d)", tunnel, tunnel & 3, tunnel >> 2);
  endfunction

  // ==========================================================================
  // Setup
  // ==========================================================================

  initial begin
    period_ns = 0.833;
    test_name = "workload";
    seed = 1;
    verbose = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    register_first = $test$plusargs("register_first");
    trace_tunnel = -1;
    flood_tunnel = -1;
    flood_every = 0;
    port_hold_tunnel = -1;
    port_hold_offered = 1'b0;
    port_hold_cycle = 0;
    void'($value$plusargs("trace=%h", trace_tunnel));
    void'($urandom(seed));

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = register_first;
    reg_rst_n = 1'b0;
    act_valid = 1'b0;
    act_data = '0;
    rq_valid = 1'b0;
    rq_data = '0;
    dep_ready = 1'b0;
    egr_credit = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    failures = 0;
    cycle = 0;
    judge = 1'b0;
    watchdog_cycles = 400000;
    tunnel_base = 4'd0;
    latency_min = 4;
    latency_max = 24;
    credit_mode = 0;
    ready_mode = 0;
    ready_percent = 100;
    frames_added = 0;
    dep_all = 0;
    act_low_cycles = 0;
    rq_low_cycles = 0;
    core_reset_request = 0;
    core_reset_remaining = register_first ? 0 : CORE_RESET_MIN;
    core_reset_strays = 1'b0;
    core_reset_credit = 1'b0;
    core_reset_requeues_first = 1'b0;
    strays_waiting = 0;
    core_in_reset = 1'b1;
    core_reset_rise_cycle = 0;
    core_reset_fall_time = 0;
    rate_start_cycle = 0;
    rate_start_departure = 0;
    for (int bank = 0; bank < 4; bank++) begin
      stray_count[bank] = 0;
      loop_interval[bank] = 0.0;
      loop_measured[bank] = 1'b0;
    end
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      backlog[tunnel] = 0;
      frame_length[tunnel] = 0;
      head_length[tunnel] = 0;
      requeue_held[tunnel] = 1'b0;
      react_target[tunnel] = -1;
      react_distance[tunnel] = -1;
      react_length[tunnel] = 0;
      react_cycle[tunnel] = 0;
      backlogged_at_reset[tunnel] = 1'b0;
    end
    clear_scheduler_view();
    for (int line = 0; line < SCRIPT_LINES; line++)
      script[line] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, script);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.37 + 0.01 * ($urandom % 100));
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Scheduler-side view of the queue manager, cleared by every core reset
  task automatic clear_scheduler_view();
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      qm_state[tunnel] = QM_IDLE;
      departed[tunnel] = 0;
      row_member[tunnel] = 1'b0;
      last_requeue[tunnel] = 0;
      order_member[tunnel] = 1'b0;
      last_event[tunnel] = -1;
    end
    requeue_number = 0;
    row_first = 0;
    order_first = 0;
    order_event_first = 0;
    event_total = 0;
    act_head = 0;
    act_tail = 0;
    raw_head = 0;
    raw_tail = 0;
    for (int slot = 0; slot < POOL_DEPTH; slot++)
      pool_used[slot] = 1'b0;
    pool_count = 0;
    react_count = 0;
    act_raw = 1'b0;
    act_react = 1'b0;
    act_tunnel = 0;
    rq_raw = 1'b0;
    rq_flood = 1'b0;
    rq_tunnel = 0;
    rq_length = 0;
    act_ready_seen = 1'b0;
    rq_ready_seen = 1'b0;
    dep_valid_seen = 1'b0;
    dep_data_seen = '0;
    dep_total = 0;
    dep_last_cycle = -longint'(DEP_SPACING);
    for (int bank = 0; bank < 4; bank++)
      bank_in_flight[bank] = 0;
    credit_remaining = 0;
    credit_given = 0;
    bytes_departed = 0;
    credit_exact = 1'b1;
    line_bytes = 0.0;
    credit_start_cycle = 0;
    paced_step = 0;
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++)
      draws_length[tunnel] = 1'b0;
  endtask

  // ==========================================================================
  // Queue manager, departures and credit (clk falling edge)
  // ==========================================================================

  function automatic logic [31:0] event_word(input int tunnel, input int length);
    return {length[15:0], tunnel_base, tunnel[11:0]};
  endfunction

  // xorshift32 on a state seeded by the script's seed and the tunnel, as
  // gen_cases.py draws the same lengths for the model
  function automatic int next_length(input int tunnel);
    logic [31:0] state;
    state = draw_state[tunnel];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    draw_state[tunnel] = state;
    return draw_low + int'(state % 32'(draw_high - draw_low + 1));
  endfunction

  function automatic void log_event(input int tunnel);
    if (event_total < LOG_DEPTH) begin
      event_log_tunnel[event_total] = tunnel;
      event_log_cycle[event_total] = cycle;
    end
    last_event[tunnel] = event_total;
    event_total++;
  endfunction

  function automatic void push_activation(input int tunnel);
    act_fifo[act_tail % FIFO_DEPTH] = {1'b0, event_word(tunnel, frame_length[tunnel])};
    act_tail++;
    qm_state[tunnel] = QM_QUEUED;
  endfunction

  function automatic int pick_due_requeue();
    int chosen;
    int seen;
    chosen = -1;
    seen = 0;
    for (int slot = 0; slot < POOL_DEPTH; slot++) begin
      if (pool_used[slot] && pool_due[slot] <= cycle && !requeue_held[pool_tunnel[slot]]) begin
        seen++;
        if ($urandom % seen == 0)
          chosen = slot;
      end
    end
    return chosen;
  endfunction

  task automatic take_departure(input logic [15:0] word);
    int tunnel;
    int slot;
    tunnel = int'(word[11:0]);
    if (word[15:12] != tunnel_base) begin
      fail($sformatf("departure 0x%04h has base %0d, expected %0d", word, word[15:12], tunnel_base));
      return;
    end
    if (qm_state[tunnel] == QM_FLIGHT) begin
      fail($sformatf("second departure of %s without its requeue", tunnel_name(tunnel)));
      return;
    end
    if (qm_state[tunnel] != QM_ACTIVE || backlog[tunnel] <= 0) begin
      fail($sformatf("departure of %s, which is not backlogged (state %0d, backlog %0d)",
                     tunnel_name(tunnel), qm_state[tunnel], backlog[tunnel]));
      return;
    end
    if (cycle - dep_last_cycle < DEP_SPACING)
      fail($sformatf("departure of %s transferred %0d cycle after the one before, at least %0d apart",
                     tunnel_name(tunnel), cycle - dep_last_cycle, DEP_SPACING));
    dep_last_cycle = cycle;
    if (credit_exact && bytes_departed >= credit_given)
      fail($sformatf("departure of %s with %0d bytes departed against %0d bytes of credit",
                     tunnel_name(tunnel), bytes_departed, credit_given));
    bytes_departed += head_length[tunnel];
    bank_in_flight[tunnel & 3]++;
    if (bank_in_flight[tunnel & 3] > MAX_OUTSTANDING)
      fail($sformatf("departure of %s leaves %0d departures of bank %0d awaiting their requeue",
                     tunnel_name(tunnel), bank_in_flight[tunnel & 3], tunnel & 3));
    qm_state[tunnel] = QM_FLIGHT;
    backlog[tunnel]--;
    departed[tunnel]++;
    if (dep_total < LOG_DEPTH) begin
      dep_log_tunnel[dep_total] = tunnel;
      dep_log_cycle[dep_total] = cycle;
      dep_log_length[dep_total] = head_length[tunnel];
    end
    dep_total++;
    dep_all++;
    if (verbose)
      $display("cycle %0d departure %0d of %s", cycle, dep_total, tunnel_name(tunnel));
    slot = -1;
    for (int index = 0; index < POOL_DEPTH; index++) begin
      if (!pool_used[index] && slot < 0)
        slot = index;
    end
    if (slot < 0) begin
      fail("requeue pool full");
      return;
    end
    pool_used[slot] = 1'b1;
    pool_tunnel[slot] = tunnel;
    pool_due[slot] = cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
    pool_count++;
  endtask

  task automatic start_core_reset();
    int     kept_mode;
    longint unspent;
    core_reset_remaining = core_reset_request;
    core_reset_request = 0;
    core_in_reset = 1'b1;
    core_reset_fall_time = $realtime;
    rst_n = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      stray_count[bank] = 0;
    stray_total = 0;
    if (core_reset_strays) begin
      for (int slot = 0; slot < POOL_DEPTH; slot++) begin
        if (pool_used[slot] && stray_total < RAW_DEPTH) begin
          stray_word[stray_total] = event_word(pool_tunnel[slot],
            backlog[pool_tunnel[slot]] > 0 ? frame_length[pool_tunnel[slot]] : 0);
          stray_count[pool_tunnel[slot] & 3]++;
          stray_total++;
        end
      end
    end
    // The egress returns the credit that no transferred departure has used,
    // and a running pattern goes on, once the core is out of reset
    kept_mode = core_reset_credit ? credit_mode : 0;
    unspent = credit_given + credit_remaining - bytes_departed;
    clear_scheduler_view();
    if (kept_mode == 2 && unspent > 0)
      credit_remaining = unspent;
    tunnel_base = 4'd0;
    for (int index = 0; index < stray_total; index++) begin
      raw_requeue[raw_tail % RAW_DEPTH] = stray_word[index];
      raw_tail++;
    end
    strays_waiting = core_reset_requeues_first ? stray_total : 0;
    act_valid = 1'b0;
    rq_valid = 1'b0;
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      react_target[tunnel] = -1;
      react_distance[tunnel] = -1;
      backlogged_at_reset[tunnel] = backlog[tunnel] > 0;
      if (backlog[tunnel] > 0)
        push_activation(tunnel);
    end
    credit_mode = kept_mode;
  endtask

  always @(negedge clk) begin
    cycle++;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: %s", cycle, port_status()));
      $display("BENCH FAIL");
      $finish;
    end

    // core reset pin
    if (core_reset_request > 0 && core_reset_remaining == 0) begin
      start_core_reset();
    end else if (core_reset_remaining > 0) begin
      core_reset_remaining--;
      if (core_reset_remaining == 0) begin
        rst_n = 1'b1;
        core_reset_rise_cycle = cycle;
        core_in_reset = 1'b0;
        judge = 1'b1;
      end
    end

    // ports held in reset
    if (judge && !rst_n && $realtime - core_reset_fall_time > 6.0 * period_ns) begin
      if (act_ready !== 1'b0 || rq_ready !== 1'b0)
        fail("act_ready or rq_ready high while the core is in reset");
      if (dep_valid !== 1'b0)
        fail("dep_valid high while the core is in reset");
    end
    if (judge && rst_n && cycle - core_reset_rise_cycle < INIT_CYCLES) begin
      if (act_ready === 1'b1 || rq_ready === 1'b1)
        fail($sformatf("act_ready or rq_ready high %0d cycles after reset, before the table sweep can finish",
                       cycle - core_reset_rise_cycle));
    end

    if (judge && rst_n) begin
      if (trace_tunnel >= 0 && rq_valid && rq_ready_seen && rq_data[11:0] == trace_tunnel[11:0])
        $display("cycle %0d requeue 0x%08h taken", cycle, rq_data);
      if (trace_tunnel >= 0 && act_valid && act_ready_seen && act_data[11:0] == trace_tunnel[11:0])
        $display("cycle %0d activation 0x%08h taken", cycle, act_data);
      if (trace_tunnel >= 0 && dep_valid_seen && dep_ready && dep_data_seen[11:0] == trace_tunnel[11:0])
        $display("cycle %0d departure 0x%04h taken", cycle, dep_data_seen);

      // accepted events
      if (rq_valid && rq_ready_seen) begin
        if (rq_raw && !rq_flood && strays_waiting > 0)
          strays_waiting--;
        if (!rq_raw) begin
          bank_in_flight[rq_tunnel & 3]--;
          requeue_number++;
          last_requeue[rq_tunnel] = requeue_number;
          if (rq_length == 0) begin
            int target;
            target = react_target[rq_tunnel];
            react_target[rq_tunnel] = -1;
            if (target != rq_tunnel) begin
              if (backlog[rq_tunnel] > 0)
                push_activation(rq_tunnel);
              else
                qm_state[rq_tunnel] = QM_IDLE;
            end
            if (target >= 0 && qm_state[target] != QM_REACT) begin
              qm_state[target] = QM_REACT;
              react_count++;
            end
            if (target >= 0)
              react_cycle[target] = cycle + react_distance[target];
          end else begin
            qm_state[rq_tunnel] = QM_ACTIVE;
            head_length[rq_tunnel] = rq_length;
            log_event(rq_tunnel);
          end
        end
        rq_valid = 1'b0;
      end
      if (act_valid && act_ready_seen) begin
        if (!act_raw) begin
          head_length[act_tunnel] = int'(act_data[31:16]);
          log_event(act_tunnel);
        end
        if (act_react) begin
          if (qm_state[act_tunnel] != QM_REACT)
            fail($sformatf("reactivation of %s taken before its requeue", tunnel_name(act_tunnel)));
          else
            react_count--;
          qm_state[act_tunnel] = QM_ACTIVE;
          react_distance[act_tunnel] = -1;
          backlog[act_tunnel]++;
          frames_added++;
        end else if (!act_raw) begin
          qm_state[act_tunnel] = QM_ACTIVE;
        end
        act_valid = 1'b0;
        act_react = 1'b0;
      end

      // departures
      if (dep_valid_seen && dep_ready)
        take_departure(dep_data_seen);
      else if (dep_valid_seen && !dep_ready && (dep_valid !== 1'b1 || dep_data !== dep_data_seen))
        fail($sformatf("departure 0x%04h offered without dep_ready, then dep_valid %b with 0x%04h",
                       dep_data_seen, dep_valid, dep_data));

      // requeue choice
      if (!rq_valid) begin
        if (raw_head != raw_tail) begin
          rq_data = raw_requeue[raw_head % RAW_DEPTH];
          rq_raw = 1'b1;
          rq_flood = 1'b0;
          rq_valid = 1'b1;
          raw_head++;
        end else if (pool_count > 0) begin
          int slot;
          slot = pick_due_requeue();
          if (slot >= 0) begin
            int tunnel;
            int length;
            tunnel = pool_tunnel[slot];
            if (draws_length[tunnel] && backlog[tunnel] > 0)
              frame_length[tunnel] = next_length(tunnel);
            length = backlog[tunnel] > 0 ? frame_length[tunnel] : 0;
            if (length == 0 && react_target[tunnel] >= 0 && react_distance[react_target[tunnel]] == 0) begin
              int target;
              target = react_target[tunnel];
              // same-cycle activation goes out only when both ports will take it
              if (!act_valid && act_ready && rq_ready) begin
                act_data = event_word(target, react_length[target]);
                frame_length[target] = react_length[target];
                act_valid = 1'b1;
                act_raw = 1'b0;
                act_react = 1'b1;
                act_tunnel = target;
                if (target != tunnel) begin
                  qm_state[target] = QM_REACT;
                  react_count++;
                end
              end else begin
                slot = -1;
              end
            end
            if (slot >= 0) begin
              pool_used[slot] = 1'b0;
              pool_count--;
              rq_data = event_word(tunnel, length);
              rq_raw = 1'b0;
              rq_flood = 1'b0;
              rq_tunnel = tunnel;
              rq_length = length;
              rq_valid = 1'b1;
            end
          end
        end
      end

      // A flooded bank takes a stray requeue in one cycle of every
      // flood_every that no other requeue is due, which slows its idle scrub
      if (!rq_valid && flood_tunnel >= 0 && (flood_every <= 1 || cycle % flood_every == 0)) begin
        rq_data = event_word(flood_tunnel, 64);
        rq_raw = 1'b1;
        rq_flood = 1'b1;
        rq_valid = 1'b1;
      end

      // activation choice, after every requeue owed across a core reset
      // where the script asks for that order
      if (!act_valid && strays_waiting == 0) begin
        int react_tunnel;
        react_tunnel = -1;
        if (react_count > 0) begin
          for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
            if (qm_state[tunnel] == QM_REACT && react_distance[tunnel] > 0 &&
                cycle + 1 >= react_cycle[tunnel] && react_tunnel < 0)
              react_tunnel = tunnel;
          end
        end
        if (react_tunnel >= 0) begin
          frame_length[react_tunnel] = react_length[react_tunnel];
          act_data = event_word(react_tunnel, react_length[react_tunnel]);
          act_valid = 1'b1;
          act_raw = 1'b0;
          act_react = 1'b1;
          act_tunnel = react_tunnel;
        end else if (act_head != act_tail) begin
          logic [32:0] entry;
          entry = act_fifo[act_head % FIFO_DEPTH];
          act_head++;
          act_raw = entry[32];
          act_react = 1'b0;
          act_tunnel = int'(entry[11:0]);
          if (!entry[32])
            entry[31:16] = frame_length[act_tunnel][15:0];
          act_data = entry[31:0];
          act_valid = 1'b1;
        end
      end

      // departure ready pattern
      case (ready_mode)
        0: dep_ready = 1'b1;
        1: dep_ready = ($urandom % 100) < ready_percent;
        default: dep_ready = 1'b0;
      endcase

      // a departure of the held tunnel waits at the port
      if (port_hold_tunnel >= 0 && dep_valid === 1'b1 && dep_data[11:0] == port_hold_tunnel[11:0]) begin
        dep_ready = 1'b0;
        if (!port_hold_offered)
          port_hold_cycle = cycle;
        port_hold_offered = 1'b1;
      end

      // egress credit, none in the cycles after a core reset that may discard it
      if (cycle - core_reset_rise_cycle <= CREDIT_DISCARD)
        egr_credit = '0;
      else case (credit_mode)
        1: begin
          egr_credit = 16'hFFFF;
          credit_exact = 1'b0;
        end
        // egress drained at line rate, one byte every BYTE_TIME_NS
        3: begin
          line_bytes += period_ns / BYTE_TIME_NS;
          egr_credit = 16'($rtoi(line_bytes));
          line_bytes -= real'(egr_credit);
          credit_exact = 1'b0;
        end
        // a whole number of bytes every few cycles, spread over them
        4: begin
          paced_step++;
          egr_credit = 16'((paced_bytes * paced_step) / paced_cycles - (paced_bytes * (paced_step - 1)) / paced_cycles);
          if (paced_step == paced_cycles)
            paced_step = 0;
          credit_exact = 1'b0;
        end
        2: begin
          if (credit_remaining > 0) begin
            egr_credit = credit_remaining > 65535 ? 16'hFFFF : 16'(credit_remaining);
            credit_remaining -= egr_credit;
            credit_given += egr_credit;
          end else begin
            egr_credit = '0;
          end
        end
        default: egr_credit = '0;
      endcase

      if (act_valid && !act_ready)
        act_low_cycles++;
      if (rq_valid && !rq_ready)
        rq_low_cycles++;
    end else begin
      act_valid = 1'b0;
      rq_valid = 1'b0;
      dep_ready = 1'b0;
      egr_credit = '0;
    end

    act_ready_seen = act_ready;
    rq_ready_seen = rq_ready;
    dep_valid_seen = judge && rst_n ? dep_valid : 1'b0;
    dep_data_seen = dep_data;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // reg_ack must stay low while the core is held in reset
  always @(posedge reg_ack) begin
    if (judge && !rst_n && $realtime - core_reset_fall_time > 25.0)
      fail("reg_ack raised while the core is in reset");
  end

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output int cycles);
    cycles = 0;
    rdata = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack === 1'b1)
        break;
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("no acknowledge for register 0x%04h after %0d reg_clk cycles", address, cycles));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack === 1'b0)
        break;
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("reg_ack for 0x%04h stays high after reg_req fell", address));
        return;
      end
    end
  endtask

  task automatic reg_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int cycles;
    reg_transfer(1'b1, address, data, rdata, cycles);
    if (address == REG_CONFIG)
      tunnel_base = data[3:0];
  endtask

  task automatic reg_read_checked(input logic [15:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask);
    logic [31:0] rdata;
    int cycles;
    reg_transfer(1'b0, address, '0, rdata, cycles);
    if (verbose)
      $display("cycle %0d register 0x%04h reads 0x%08h", cycle, address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h%s",
                     address, rdata, expected, mask,
                     address[15] ? $sformatf(" (%s field %0d)", tunnel_name(int'(address[14:3])), address[2:0]) : ""));
  endtask

  // The register is read until it turns from one value to the next, which
  // must happen between earliest and latest cycles after the marked
  // departure. The time is known to within one read (about 60 cycles).
  task automatic expect_reg_change(input logic [15:0] address, input logic [15:0] old_value,
                                   input logic [15:0] new_value, input longint earliest, input longint latest);
    logic [31:0] rdata;
    int          cycles;
    longint      start;
    forever begin
      start = cycle;
      reg_transfer(1'b0, address, '0, rdata, cycles);
      if (rdata === 32'(new_value)) begin
        if (cycle < marked_cycle + earliest)
          fail($sformatf("register 0x%04h already reads 0x%08h %0d cycles after the marked departure, expected from %0d on",
                         address, rdata, cycle - marked_cycle, earliest));
        else if (verbose)
          $display("cycle %0d register 0x%04h reads 0x%08h, %0d cycles after the marked departure",
                   cycle, address, rdata, cycle - marked_cycle);
        return;
      end
      if (rdata !== 32'(old_value)) begin
        fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h or then 0x%08h", address, rdata, old_value, new_value));
        return;
      end
      if (start > marked_cycle + latest) begin
        fail($sformatf("register 0x%04h still reads 0x%08h %0d cycles after the marked departure, expected 0x%08h by %0d",
                       address, rdata, start - marked_cycle, new_value, latest));
        return;
      end
    end
  endtask

  // The tunnel's departure waits at the port, so the selector has not
  // learnt of its transfer and its pace has not begun. It is neither passed
  // nor released, and its F stays put, so V must read at or behind it.
  task automatic expect_behind_held(input int tunnel, input int samples, input int gap);
    logic [31:0] vtime;
    logic [31:0] finish;
    int          cycles;
    int          beyond;
    int          closest;
    int          taken_before;
    longint      started;
    started = cycle;
    while (!port_hold_offered && cycle - started <= OFFER_TIMEOUT)
      @(posedge clk);
    if (port_hold_tunnel != tunnel || !port_hold_offered) begin
      fail($sformatf("no departure of %s waits at the port after %0d cycles", tunnel_name(tunnel), OFFER_TIMEOUT));
      return;
    end
    taken_before = departed[tunnel];
    closest = int'(32'h8000_0000);
    for (int sample = 0; sample < samples; sample++) begin
      reg_transfer(1'b0, REG_VTIME_LO, '0, vtime, cycles);
      reg_transfer(1'b0, 16'h8000 | 16'(tunnel << 3) | 16'd4, '0, finish, cycles);
      if (departed[tunnel] != taken_before || dep_valid !== 1'b1 || dep_data[11:0] != tunnel[11:0]) begin
        fail($sformatf("departure of %s left the port during the hold", tunnel_name(tunnel)));
        return;
      end
      beyond = int'(vtime - finish);
      if (beyond > closest)
        closest = beyond;
      if (verbose)
        $display("cycle %0d V 0x%08h, held F of %s 0x%08h", cycle, vtime, tunnel_name(tunnel), finish);
      if (beyond > 0) begin
        fail($sformatf("V reads 0x%08h, %0d past the held F 0x%08h of %s, whose departure has waited at the port for %0d cycles (sample %0d of %0d)",
                       vtime, beyond, finish, tunnel_name(tunnel), cycle - port_hold_cycle, sample + 1, samples));
        return;
      end
      wait_cycles(gap);
    end
    $display("V stayed at or behind the held F of %s in %0d samples over %0d cycles at the port, at closest %0d short of it",
             tunnel_name(tunnel), samples, cycle - port_hold_cycle, -closest);
  endtask

  // V is read before the tunnel's S, and S only grows, so the lag found is
  // at least the lag of the time of the V read
  task automatic expect_start_lag(input int tunnel, input int gap, input longint limit, input longint duration);
    logic [31:0] vtime;
    logic [31:0] start;
    int          cycles;
    int          samples;
    longint      lag;
    longint      largest;
    longint      started;
    started = cycle;
    samples = 0;
    largest = 0;
    while (cycle - started < duration) begin
      reg_transfer(1'b0, REG_VTIME_LO, '0, vtime, cycles);
      reg_transfer(1'b0, 16'h8000 | 16'(tunnel << 3) | 16'd2, '0, start, cycles);
      samples++;
      lag = longint'(int'(vtime - start));
      if (lag > largest)
        largest = lag;
      if (verbose)
        $display("cycle %0d V 0x%08h, S of %s 0x%08h, %0d behind", cycle, vtime, tunnel_name(tunnel), start, lag);
      if (lag > limit) begin
        fail($sformatf("S of %s reads 0x%08h, %0d behind V (0x%08h read before it), limit %0d, in sample %0d after %0d cycles",
                       tunnel_name(tunnel), start, lag, vtime, limit, samples, cycle - started));
        return;
      end
      wait_cycles(gap);
    end
    $display("S of %s trailed V by at most %0d in %0d samples over %0d cycles (limit %0d)",
             tunnel_name(tunnel), largest, samples, cycle - started, limit);
  endtask

  // Gaps between the departures that follow the tunnel's next departure
  task automatic expect_gaps_after(input int tunnel, input int count, input int most, input int timeout);
    longint start;
    longint gap;
    longint longest;
    int     first;
    int     earlier_count;
    start = cycle;
    earlier_count = departed[tunnel];
    while (departed[tunnel] == earlier_count && cycle - start <= timeout)
      @(posedge clk);
    if (departed[tunnel] == earlier_count) begin
      fail($sformatf("%s has not departed within %0d cycles", tunnel_name(tunnel), timeout));
      return;
    end
    first = -1;
    for (int index = (dep_total < LOG_DEPTH ? dep_total : LOG_DEPTH) - 1; index >= 0 && first < 0; index--)
      if (dep_log_tunnel[index] == tunnel)
        first = index;
    start = dep_log_cycle[first];
    while (dep_total <= first + count && cycle - start <= timeout)
      @(posedge clk);
    longest = 0;
    for (int index = first; index < first + count && index + 1 < dep_total && index + 1 < LOG_DEPTH; index++) begin
      gap = dep_log_cycle[index + 1] - dep_log_cycle[index];
      if (gap > longest)
        longest = gap;
      if (gap > longint'(most)) begin
        fail($sformatf("departure %0d of %s came %0d cycles after the one before, %0d departures after %s, limit %0d",
                       index + 1, tunnel_name(dep_log_tunnel[index + 1]), gap, index + 1 - first,
                       tunnel_name(tunnel), most));
        return;
      end
    end
    if (dep_total <= first + count) begin
      fail($sformatf("only %0d of %0d departures within %0d cycles after %s, limit %0d cycles between two",
                     dep_total - 1 - first, count, timeout, tunnel_name(tunnel), most));
      return;
    end
    $display("%0d departures after %s, at most %0d cycles apart (limit %0d)", count, tunnel_name(tunnel), longest, most);
  endtask

  // V is read back to back. The value is sampled somewhere inside its
  // transfer, so each pair of reads is held to the line count C (125 byte
  // times in 3 cycles) from the start of the earlier transfer to the end of
  // the later one, plus the allowance. Each pair must also have advanced
  // by C from the end of the earlier transfer to the start of the later
  // one, less the floor.
  task automatic expect_vtime_pace(input longint first_cycle, input longint last_cycle, input longint allowance,
                                   input longint floor);
    logic [31:0] value [PACE_SAMPLES];
    longint      began [PACE_SAMPLES];
    longint      ended [PACE_SAMPLES];
    int          samples;
    int          cycles;
    longint      advance;
    longint      allowed;
    longint      needed;
    longint      least_margin;
    real         rate;
    real         fastest;
    while (cycle < marked_cycle + first_cycle)
      @(posedge clk);
    samples = 0;
    while (cycle < marked_cycle + last_cycle && samples < PACE_SAMPLES) begin
      began[samples] = cycle;
      reg_transfer(1'b0, REG_VTIME_LO, '0, value[samples], cycles);
      ended[samples] = cycle;
      samples++;
    end
    if (samples < 2) begin
      fail($sformatf("%0d reads of V between %0d and %0d cycles after the marked departure", samples, first_cycle, last_cycle));
      return;
    end
    fastest = 0.0;
    for (int later_read = 1; later_read < samples; later_read++) begin
      rate = real'(value[later_read] - value[later_read - 1]) / real'(began[later_read] - began[later_read - 1]);
      if (rate > fastest)
        fastest = rate;
    end
    least_margin = 64'h7fffffffffffffff;
    for (int later_read = 1; later_read < samples; later_read++) begin
      for (int earlier = 0; earlier < later_read; earlier++) begin
        advance = longint'(value[later_read] - value[earlier]);
        allowed = (125 * (ended[later_read] - began[earlier]) + 2) / 3 + allowance;
        if (advance > allowed) begin
          fail($sformatf("V advanced %0d byte times in at most %0d cycles (%0d to %0d after the marked departure), line rate allows %0d; fastest read pair %0.2f byte times a cycle",
                         advance, ended[later_read] - began[earlier], began[earlier] - marked_cycle,
                         ended[later_read] - marked_cycle, allowed, fastest));
          return;
        end
        if (began[later_read] > ended[earlier]) begin
          needed = (125 * (began[later_read] - ended[earlier])) / 3 - floor;
          if (advance - needed < least_margin)
            least_margin = advance - needed;
          if (advance < needed) begin
            fail($sformatf("V advanced %0d byte times in at least %0d cycles (%0d to %0d after the marked departure), line rate needs %0d",
                           advance, began[later_read] - ended[earlier], ended[earlier] - marked_cycle,
                           began[later_read] - marked_cycle, needed));
            return;
          end
        end
      end
    end
    $display("V kept to line rate less %0d byte times over every pair of reads, with %0d to spare", floor, least_margin);
    $display("V advanced %0d byte times over %0d reads in %0d cycles, %0.2f byte times a cycle, fastest read pair %0.2f",
             longint'(value[samples - 1] - value[0]), samples, ended[samples - 1] - began[0],
             real'(value[samples - 1] - value[0]) / real'(ended[samples - 1] - began[0]), fastest);
  endtask


  // V is read as HI, LO, HI, and a read whose two HI agree gives V at the
  // LO read, since V only grows. Every such V must lie within the scrub
  // limit of its time: 2^36 from the V recorded after more than one epoch
  // of standing still, and 2^36 and one frame more for each epoch that can
  // have ended since, each lasting at least one scrub pass. V read twice in
  // a row at one value while the tunnel still has frames stands at the
  // limit, and each such stand must lie exactly 2^36 beyond the one before.
  task automatic expect_scrub_steps(input int tunnel, input int departures, input int least, input longint length);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] high_again;
    logic [39:0] base;
    logic [39:0] value;
    logic [39:0] previous;
    logic [39:0] stand;
    logic [39:0] advance;
    longint      started;
    longint      read_cycle;
    longint      allowed;
    int          cycles;
    int          stands;
    int          samples;
    int          left_before;
    int          previous_departed;
    bit          have_previous;
    bit          have_stand;
    base = {recorded_vtime_high[7:0], recorded_vtime_low};
    started = cycle;
    stands = 0;
    samples = 0;
    have_previous = 1'b0;
    have_stand = 1'b0;
    while (departed[tunnel] < departures) begin
      if (cycle - started > 400000) begin
        fail($sformatf("%s departed %0d of %0d times in %0d cycles", tunnel_name(tunnel), departed[tunnel],
                       departures, cycle - started));
        return;
      end
      left_before = departures - departed[tunnel];
      reg_transfer(1'b0, REG_VTIME_HI, '0, high, cycles);
      read_cycle = cycle;
      reg_transfer(1'b0, REG_VTIME_LO, '0, low, cycles);
      reg_transfer(1'b0, REG_VTIME_HI, '0, high_again, cycles);
      if (high[7:0] != high_again[7:0]) begin
        have_previous = 1'b0;
        continue;
      end
      samples++;
      value = {high[7:0], low};
      advance = value - base;
      allowed = (longint'(1) << 36) + (1 + (read_cycle - recorded_cycle) / SCRUB_PASS_MIN) * ((longint'(1) << 36) + length) + length;
      if (verbose)
        $display("cycle %0d V 0x%010h, %0d past the recorded V, %0d frames of %s left", cycle, value, advance, left_before,
                 tunnel_name(tunnel));
      if (longint'(advance) > allowed) begin
        fail($sformatf("V reads 0x%010h, %0d past the V recorded %0d cycles before, the scrub limit allows %0d",
                       value, advance, read_cycle - recorded_cycle, allowed));
        return;
      end
      if (have_previous && value == previous && previous_departed == departed[tunnel]) begin
        if (!have_stand || value != stand) begin
          if (have_stand && value - stand != 40'(longint'(1) << 36)) begin
            fail($sformatf("V stands at 0x%010h, %0d past its stand before at 0x%010h, expected exactly 2^36",
                           value, value - stand, stand));
            return;
          end
          stand = value;
          have_stand = 1'b1;
          stands++;
        end
      end
      previous = value;
      previous_departed = departures - left_before;
      have_previous = 1'b1;
    end
    if (stands < least)
      fail($sformatf("V stood at %0d scrub limits in %0d reads while %s was backlogged, expected at least %0d",
                     stands, samples, tunnel_name(tunnel), least));
    else
      $display("V stood at %0d scrub limits, each 2^36 past the one before, in %0d reads over %0d cycles",
               stands, samples, cycle - started);
  endtask

  // V read as HI, LO, HI, valid when both HI agree, since V only grows
  task automatic read_vtime_whole(output logic [39:0] value, output bit whole);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] high_again;
    int          cycles;
    reg_transfer(1'b0, REG_VTIME_HI, '0, high, cycles);
    reg_transfer(1'b0, REG_VTIME_LO, '0, low, cycles);
    reg_transfer(1'b0, REG_VTIME_HI, '0, high_again, cycles);
    whole = high[7:0] == high_again[7:0];
    value = {high[7:0], low};
  endtask

  // Waits until V reads the same twice in a row with no departure between,
  // and records that value
  task automatic at_stand(input longint timeout);
    logic [39:0] value;
    logic [39:0] previous;
    longint      started;
    longint      read_cycle;
    int          departures_before;
    bit          whole;
    bit          have_previous;
    started = cycle;
    have_previous = 1'b0;
    forever begin
      if (cycle - started > timeout) begin
        fail($sformatf("V did not stand still in %0d cycles", timeout));
        return;
      end
      departures_before = dep_total;
      read_cycle = cycle;
      read_vtime_whole(value, whole);
      if (whole && have_previous && value == previous && departures_before == dep_total) begin
        recorded_vtime_low = value[31:0];
        recorded_vtime_high = {24'h0, value[39:32]};
        recorded_cycle = read_cycle;
        if (verbose)
          $display("cycle %0d V stands at 0x%010h", cycle, value);
        return;
      end
      have_previous = whole && departures_before == dep_total;
      previous = value;
    end
  endtask

  // V must stand at exactly the recorded V plus the advance, and no read
  // before that may find it beyond
  task automatic expect_stand_at(input logic [39:0] advance, input longint timeout);
    logic [39:0] base;
    logic [39:0] value;
    logic [39:0] previous;
    logic [39:0] beyond;
    longint      started;
    int          departures_before;
    bit          whole;
    bit          have_previous;
    base = {recorded_vtime_high[7:0], recorded_vtime_low};
    started = cycle;
    have_previous = 1'b0;
    forever begin
      if (cycle - started > timeout) begin
        fail($sformatf("V did not stand at 0x%010h, %0d past the recorded V, in %0d cycles", base + advance, advance, timeout));
        return;
      end
      departures_before = dep_total;
      read_vtime_whole(value, whole);
      if (!whole) begin
        have_previous = 1'b0;
        continue;
      end
      beyond = value - base;
      if (verbose)
        $display("cycle %0d V 0x%010h, %0d past the recorded V", cycle, value, beyond);
      if (beyond > advance) begin
        fail($sformatf("V reads 0x%010h, %0d past the recorded V, beyond the scrub limit %0d past it",
                       value, beyond, advance));
        return;
      end
      if (have_previous && value == previous && beyond == advance && departures_before == dep_total) begin
        $display("V stood at the scrub limit 0x%010h, %0d cycles after the recorded V", value, cycle - recorded_cycle);
        return;
      end
      have_previous = departures_before == dep_total;
      previous = value;
    end
  endtask

  // Departures granted since the egress stopped have each taken their own
  // length, and one granted in the last cycle of returned credit took it
  // from the saturated count, so the count must read the limit less a whole
  // number of those frames
  task automatic expect_credit_limit(input int cut, input int length);
    logic [31:0] rdata;
    int          cycles;
    longint      short_by;
    reg_transfer(1'b0, REG_CREDIT, '0, rdata, cycles);
    short_by = CREDIT_LIMIT - longint'(signed'(rdata));
    if (short_by < 0 || short_by % length != 0 || short_by / length > dep_total - cut)
      fail($sformatf("credit reads %0d, %0d short of the limit %0d, which is not a whole number of %0d-byte frames up to the %0d departures since the egress stopped",
                     signed'(rdata), short_by, CREDIT_LIMIT, length, dep_total - cut));
    else if (verbose)
      $display("cycle %0d credit reads %0d, %0d frames short of the limit", cycle, signed'(rdata), short_by / length);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // Quiet: nothing left to send except requeues that the script holds back
  function automatic bit queue_manager_quiet();
    bit quiet;
    quiet = act_head == act_tail && raw_head == raw_tail && react_count == 0 && !act_valid && !rq_valid;
    if (pool_count > 0)
      for (int slot = 0; slot < POOL_DEPTH; slot++)
        if (pool_used[slot] && !requeue_held[pool_tunnel[slot]])
          quiet = 1'b0;
    return quiet;
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle(input int expected, input int hold, input int timeout);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (dep_total > expected) begin
        fail($sformatf("%0d departures, the model expects %0d; last was %s",
                       dep_total, expected, tunnel_name(dep_log_tunnel[(dep_total - 1) % LOG_DEPTH])));
        return;
      end
      if (dep_total == expected && queue_manager_quiet())
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("%0d departures after %0d cycles, the model expects %0d; %s", dep_total, timeout, expected, port_status()));
        return;
      end
    end
    repeat (hold) begin
      @(posedge clk);
      if (dep_total != expected) begin
        fail($sformatf("departure of %s beyond the %0d that the model expects",
                       tunnel_name(dep_log_tunnel[(dep_total - 1) % LOG_DEPTH]), expected));
        return;
      end
    end
  endtask

  task automatic wait_departed(input int count, input int timeout);
    longint start;
    start = cycle;
    while (dep_total < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("only %0d of %0d departures after %0d cycles; %s", dep_total, count, timeout, port_status()));
        return;
      end
    end
  endtask

  task automatic drain(input int timeout);
    longint start;
    int     shown;
    start = cycle;
    forever begin
      @(posedge clk);
      if (frames_added == dep_all && queue_manager_quiet())
        break;
      if (cycle - start > timeout) begin
        shown = 0;
        for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
          if ((backlog[tunnel] != 0 || qm_state[tunnel] != QM_IDLE) && shown < 8) begin
            fail($sformatf("%s not drained after %0d cycles: %0d frames left, state %0d",
                           tunnel_name(tunnel), timeout, backlog[tunnel], qm_state[tunnel]));
            shown++;
          end
        end
        fail($sformatf("%0d frames given and %0d departed", frames_added, dep_all));
        return;
      end
    end
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++)
      if (backlog[tunnel] != 0 || qm_state[tunnel] != QM_IDLE)
        fail($sformatf("%s left with %0d frames in state %0d after the drain",
                       tunnel_name(tunnel), backlog[tunnel], qm_state[tunnel]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int length, input bit strays, input bit credit, input bit requeues_first);
    core_reset_strays = strays;
    core_reset_credit = credit;
    core_reset_requeues_first = requeues_first;
    core_reset_request = length;
    wait (core_in_reset === 1'b1);
    wait (rst_n === 1'b1);
  endtask

  // Reset of the register side alone; reg_req falls with it, since its source
  // sits in the same clock domain
  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic check_after_core_reset();
    reg_read_checked(REG_VTIME_LO, 32'h0, 32'hFFFF_FFFF);
    reg_read_checked(16'h0005, 32'h0, 32'hFFFF_FFFF);
    reg_read_checked(16'h0006, 32'h0, 32'hFFFF_FFFF);
    reg_read_checked(16'h0007, 32'h0, 32'hFFFF_FFFF);
    reg_read_checked(16'h0008, 32'h0, 32'hFFFF_FFFF);
    for (int bank = 0; bank < 4; bank++) begin
      reg_read_checked(16'h0010 + 16'(bank), 32'h0, 32'hFFFF_FFFF);
      reg_read_checked(REG_DROP_RQ + 16'(bank), 32'(stray_count[bank]), 32'hFFFF_FFFF);
      reg_read_checked(16'h0018 + 16'(bank), 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  // Both resets at their minimum lengths, each followed by an access in its
  // first cycle: an activation on the core side and an ID read on the other
  task automatic both_resets(input int core_length, input int reg_length, input int probe_tunnel);
    logic [31:0] rdata;
    int cycles;
    frame_length[probe_tunnel] = 64;
    fork
      begin
        @(posedge clk);
        core_reset_strays = 1'b0;
        core_reset_credit = 1'b0;
        core_reset_requeues_first = 1'b0;
        core_reset_request = core_length;
        backlog[probe_tunnel] += 1;
        frames_added++;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (reg_length) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_transfer(1'b0, REG_ID, '0, rdata, cycles);
        if (rdata !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the register reset gave 0x%08h", rdata));
      end
    join
    while (qm_state[probe_tunnel] == QM_QUEUED && cycle - core_reset_rise_cycle < 4000)
      @(posedge clk);
    if (qm_state[probe_tunnel] == QM_QUEUED)
      fail($sformatf("activation of %s raised at reset release never accepted", tunnel_name(probe_tunnel)));
    else if (verbose)
      $display("cycle %0d activation accepted %0d cycles after rst_n rose", cycle, cycle - core_reset_rise_cycle);
  endtask

  // A register reset in every reg_clk cycle of a per-tunnel read, each
  // followed in its first cycle by a write to another tunnel
  task automatic reg_reset_sweep(input int victim, input int other, input int depth);
    logic [31:0] rdata;
    logic [31:0] victim_weight;
    logic [31:0] value;
    int cycles;
    int length;
    victim_weight = 32'd333;
    reg_write_checked(16'h8000 | 16'(victim << 3), victim_weight);
    reg_transfer(1'b0, 16'h8000 | 16'(victim << 3), '0, rdata, length);
    if (rdata !== victim_weight)
      fail($sformatf("weight of %s read 0x%08h before the sweep", tunnel_name(victim), rdata));
    if (depth > 0)
      length = depth;
    for (int step = 0; step <= length + 1; step++) begin
      value = 32'd1000 + 32'(step);
      @(negedge reg_clk);
      reg_write = (step % 3) == 2;
      reg_addr = (step % 3) == 1 ? REG_ID : 16'h8000 | 16'(victim << 3);
      reg_wdata = 32'd500 + 32'(step);
      reg_req = 1'b1;
      for (int wait_step = 0; wait_step < step; wait_step++) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1)
          reg_req = 1'b0;
      end
      if (reg_write && reg_req === 1'b0)
        victim_weight = reg_wdata;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (REG_RESET_MIN) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_transfer(1'b1, 16'h8000 | 16'(other << 3), value, rdata, cycles);
      reg_transfer(1'b0, 16'h8000 | 16'(other << 3), '0, rdata, cycles);
      if (rdata !== value)
        fail($sformatf("reset in cycle %0d of a transfer: write of %0d to %s in the first cycle after reads %0d",
                       step, value, tunnel_name(other), rdata));
      reg_transfer(1'b0, 16'h8000 | 16'(victim << 3), '0, rdata, cycles);
      if (rdata !== victim_weight && !((step % 3) == 2 && rdata === 32'd500 + 32'(step)))
        fail($sformatf("reset in cycle %0d of a transfer: weight of %s reads %0d, expected %0d",
                       step, tunnel_name(victim), rdata, victim_weight));
      victim_weight = rdata;
      reg_transfer(1'b0, REG_ID, '0, rdata, cycles);
      if (rdata !== ID_VALUE)
        fail($sformatf("reset in cycle %0d of a transfer: ID reads 0x%08h", step, rdata));
    end
  endtask

  // A core reset in every reg_clk cycle of a per-tunnel read; the read must
  // end with the weight from before the reset or the default
  task automatic core_reset_sweep(input int victim, input int depth, input int core_length);
    logic [31:0] rdata;
    logic [31:0] previous;
    int cycles;
    bit acked;
    previous = 32'd777;
    for (int step = 0; step <= depth; step++) begin
      reg_write_checked(16'h8000 | 16'(victim << 3), previous);
      @(negedge reg_clk);
      reg_write = 1'b0;
      reg_addr = 16'h8000 | 16'(victim << 3);
      reg_req = 1'b1;
      acked = 1'b0;
      rdata = '0;
      for (int wait_step = 0; wait_step < step; wait_step++) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1 && !acked) begin
          acked = 1'b1;
          rdata = reg_rdata;
          reg_req = 1'b0;
        end
      end
      core_reset_strays = 1'b0;
      core_reset_credit = 1'b0;
      core_reset_requeues_first = 1'b0;
      core_reset_request = core_length;
      wait (core_in_reset === 1'b1);
      cycles = 0;
      while (!acked && cycles < REG_TIMEOUT) begin
        @(negedge reg_clk);
        cycles++;
        if (reg_ack === 1'b1) begin
          acked = 1'b1;
          rdata = reg_rdata;
          reg_req = 1'b0;
        end
      end
      if (!acked)
        fail($sformatf("core reset in cycle %0d of a read: no acknowledge", step));
      else if (rdata !== previous && rdata !== 32'd4096)
        fail($sformatf("core reset in cycle %0d of a read: weight %0d, expected %0d or the default",
                       step, rdata, previous));
      while (reg_ack === 1'b1 && cycles < 2 * REG_TIMEOUT) begin
        @(negedge reg_clk);
        cycles++;
      end
      wait (core_in_reset === 1'b0);
      wait_cycles(INIT_CYCLES + 64);
      reg_read_checked(16'h8000 | 16'(victim << 3), 32'd4096, 32'hFFFF_FFFF);
    end
  endtask

  // A weight write raced against a grant and a requeue. The op starts at a
  // falling edge of reg_clk, and reg_req rises at the next one. Credit for
  // one grant and the release of a held requeue follow the start by the
  // given clk cycles.
  task automatic weight_race(input int tunnel, input int requeued, input logic [31:0] weight,
                             input int credit_delay, input int release_delay, input int credit);
    @(negedge reg_clk);
    fork
      reg_write_checked(16'h8000 | 16'(tunnel << 3), weight);
      begin
        repeat (credit_delay) @(posedge clk);
        credit_remaining += credit;
        credit_mode = 2;
      end
      begin
        repeat (release_delay) @(posedge clk);
        requeue_held[requeued] = 1'b0;
      end
    join
  endtask

  // A weight write raced against activations of three tunnels, four apart,
  // and credit for a grant. Both follow the start by the given clk cycles.
  task automatic fill_race(input int tunnel, input int first_fill, input logic [15:0] weight, input int length,
                           input int credit_delay, input int fill_delay, input int credit);
    @(negedge reg_clk);
    fork
      reg_write_checked(16'h8000 | 16'(tunnel << 3), 32'(weight));
      begin
        repeat (credit_delay) @(posedge clk);
        credit_remaining += credit;
        credit_mode = 2;
      end
      begin
        repeat (fill_delay) @(posedge clk);
        for (int k = 0; k < 3; k++) begin
          backlog[first_fill + 4 * k] += 1;
          frame_length[first_fill + 4 * k] = length;
          frames_added += 1;
          if (qm_state[first_fill + 4 * k] == QM_IDLE)
            push_activation(first_fill + 4 * k);
        end
      end
    join
  endtask

  // ==========================================================================
  // Checks on the departure log
  // ==========================================================================

  function automatic int prefix_count(input int length, input int tunnel);
    int count;
    count = 0;
    for (int index = 0; index < length && index < LOG_DEPTH; index++)
      if (dep_log_tunnel[index] == tunnel)
        count++;
    return count;
  endfunction

  function automatic real interval(input int first, input int last);
    if (last <= first || last >= dep_total || last >= LOG_DEPTH)
      return -1.0;
    return real'(dep_log_cycle[last] - dep_log_cycle[first]) / real'(last - first);
  endfunction

  // A tunnel owed one frame every `advance` byte times must depart at least
  // frames - tolerance times within the window of `frames` such frame times
  // that opens at RATE_START
  task automatic expect_rate(input int tunnel, input longint advance, input int frames, input int tolerance);
    real    frame_cycles;
    longint window_end;
    int     seen;
    int     index;
    frame_cycles = real'(advance) * BYTE_TIME_NS / period_ns;
    window_end = rate_start_cycle + longint'($ceil(real'(frames) * frame_cycles));
    seen = 0;
    index = rate_start_departure;
    forever begin
      while (index < dep_total && index < LOG_DEPTH && dep_log_cycle[index] <= window_end) begin
        if (dep_log_tunnel[index] == tunnel)
          seen++;
        index++;
      end
      if (cycle > window_end || index >= LOG_DEPTH)
        break;
      @(posedge clk);
    end
    if (seen < frames - tolerance)
      fail($sformatf("%s departed %0d times in the %0d cycles of its rate window, owed %0d (one frame every %0.1f cycles) less %0d",
                     tunnel_name(tunnel), seen, window_end - rate_start_cycle, frames, frame_cycles, tolerance));
    else
      $display("rate %s: %0d frames in the %0d cycles of its rate window, owed %0d less %0d",
               tunnel_name(tunnel), seen, window_end - rate_start_cycle, frames, tolerance);
  endtask

  // The credit count is read every `gap` cycles until the departure log
  // reaches the last departure, and no read may exceed the limit
  task automatic expect_credit_at_most(input longint limit, input int last_departure, input int gap);
    logic [31:0] rdata;
    int          cycles;
    int          samples;
    longint      count;
    longint      largest;
    longint      started;
    started = cycle;
    samples = 0;
    largest = -longint'(CREDIT_LIMIT);
    while (dep_total < last_departure) begin
      if (cycle - started > 400000) begin
        fail($sformatf("only %0d of %0d departures while the credit count was read", dep_total, last_departure));
        return;
      end
      reg_transfer(1'b0, REG_CREDIT, '0, rdata, cycles);
      samples++;
      count = longint'(signed'(rdata));
      if (count > largest)
        largest = count;
      if (count > limit) begin
        fail($sformatf("credit reads %0d after %0d departures, limit %0d (read %0d, %0d cycles after the first)",
                       count, dep_total, limit, samples, cycle - started));
        return;
      end
      wait_cycles(gap);
    end
    $display("credit read at most %0d in %0d reads over %0d cycles (limit %0d)", largest, samples, cycle - started, limit);
  endtask

  // Over the cycles from `offset` to `offset + span` after the credit
  // started, the departures transferred must come at most `most_milli`
  // thousandths of a cycle apart on average, counted as the workload's
  // figure is. With `credit_limit` above 0 CREDIT is also read every
  // CREDIT_GAP cycles through the window, and no read may exceed the limit.
  task automatic expect_cycle_window(input longint offset, input longint span, input int most_milli, input int credit_limit);
    logic [31:0] rdata;
    int          cycles;
    int          samples;
    int          first;
    int          last;
    longint      count;
    longint      largest;
    longint      largest_cycle;
    longint      window_start;
    longint      window_end;
    real         value;
    window_start = credit_start_cycle + offset;
    window_end = window_start + span;
    samples = 0;
    largest = -longint'(CREDIT_LIMIT);
    largest_cycle = 0;
    while (cycle < window_start)
      @(posedge clk);
    while (cycle < window_end) begin
      if (credit_limit > 0) begin
        reg_transfer(1'b0, REG_CREDIT, '0, rdata, cycles);
        count = longint'(signed'(rdata));
        samples++;
        if (count > largest) begin
          largest = count;
          largest_cycle = cycle - credit_start_cycle;
        end
        wait_cycles(CREDIT_GAP);
      end else begin
        @(posedge clk);
      end
    end

    first = -1;
    last = -1;
    for (int index = 0; index < dep_total && index < LOG_DEPTH; index++) begin
      if (dep_log_cycle[index] >= window_start && dep_log_cycle[index] < window_end) begin
        if (first < 0)
          first = index;
        last = index;
      end
    end
    value = first >= 0 && last > first ? interval(first, last) : -1.0;
    $display("cycles %0d to %0d after the credit: departures %0d to %0d, %0.3f cycles apart on average (limit %0.3f)",
             offset, offset + span, first, last, value, real'(most_milli) / 1000.0);
    if (credit_limit > 0)
      $display("credit read at most %0d in %0d reads over the window, %0d cycles after the credit (limit %0d)",
               largest, samples, largest_cycle, credit_limit);
    if (value < 0.0 || value > real'(most_milli) / 1000.0)
      fail($sformatf("departures %0d to %0d came %0.3f cycles apart on average, limit %0.3f",
                     first, last, value, real'(most_milli) / 1000.0));
    if (credit_limit > 0 && largest > longint'(credit_limit))
      fail($sformatf("credit reads %0d at cycle %0d after the credit, limit %0d", largest, largest_cycle, credit_limit));
  endtask

  // ==========================================================================
  // Drain of a row of shaping buckets
  // ==========================================================================

  function automatic longint fine_bucket(input longint tag);
    return tag >>> 10;
  endfunction

  // Reads V back until every tunnel of the row has departed with its row
  // frame, then checks the order of those departures. V at a departure is
  // at most the value of the first read that starts after it, since V only
  // grows. The row frames have one length, and a grant moves V by at least
  // that length and leaves it at or after the granted S, which gives V a
  // lower bound at each grant from V_start.
  task automatic expect_row(input int check, input longint length, input longint allowance, input int timeout);
    int          granted_order [$];
    int          position [TUNNELS];
    int          log_index [TUNNELS];
    longint      read_cycle [$];
    longint      read_value [$];
    int          members;
    int          scanned;
    longint      started;
    longint      read_started;
    logic [31:0] rdata;
    int          cycles;
    longint      vtime_start;
    longint      lower;
    longint      largest;
    longint      lowest;
    longint      highest;
    string       first_message;

    members = 0;
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      position[tunnel] = -1;
      if (row_member[tunnel])
        members++;
    end
    scanned = row_first;
    started = cycle;
    forever begin
      while (scanned < dep_total && scanned < LOG_DEPTH) begin
        if (row_member[dep_log_tunnel[scanned]] && position[dep_log_tunnel[scanned]] < 0) begin
          position[dep_log_tunnel[scanned]] = granted_order.size();
          log_index[dep_log_tunnel[scanned]] = scanned;
          granted_order.push_back(dep_log_tunnel[scanned]);
        end
        scanned++;
      end
      read_started = cycle;
      reg_transfer(1'b0, REG_VTIME_LO, '0, rdata, cycles);
      read_cycle.push_back(read_started);
      read_value.push_back(longint'(rdata));
      if (granted_order.size() == members)
        break;
      if (cycle - started > timeout) begin
        fail($sformatf("%0d of the %0d row frames departed after %0d cycles", granted_order.size(), members, timeout));
        return;
      end
    end
    vtime_start = longint'({recorded_vtime_high[7:0], recorded_vtime_low});
    first_message = "";
    if (recorded_vtime_high[7:0] != 8'h00) begin
      fail($sformatf("V is 0x%010h where the row check reads V[31:0] alone", vtime_start));
      return;
    end
    $display("row of %0d tunnels departed by cycle %0d, V read %0d times from 0x%0h to 0x%0h",
             members, dep_log_cycle[scanned - 1], read_value.size(), vtime_start, read_value[read_value.size() - 1]);

    // One tunnel between set-asides. A drain reads its bucket in list
    // order, newest filing first, and a tunnel of
    // bucket a that departs after a tunnel of a later bucket c, whose F lies
    // in a later fine bucket, was read after the drain of c began. A later
    // bucket is drained only once V has passed it. Between two reads of one
    // drain at most one later bucket may therefore be drained.
    if (check == ROW_DRAIN_STEPS) begin
      largest = 0;
      lowest = -1;
      highest = -1;
      for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
        if (row_member[tunnel] && (lowest < 0 || fine_bucket(row_start[tunnel]) < lowest))
          lowest = fine_bucket(row_start[tunnel]);
        if (row_member[tunnel] && fine_bucket(row_start[tunnel]) > highest)
          highest = fine_bucket(row_start[tunnel]);
      end
      for (longint bucket = lowest; bucket <= highest; bucket++) begin
        int list [$];
        for (int tunnel = 0; tunnel < TUNNELS; tunnel++)
          if (row_member[tunnel] && fine_bucket(row_start[tunnel]) == bucket)
            list.push_back(tunnel);
        list.rsort() with (row_filed[item]);
        for (int step = 0; step + 1 < list.size(); step++) begin
          int     earlier;
          int     later;
          longint first_drained;
          longint last_drained;
          longint upper;
          int     witness;
          earlier = list[step];
          later = list[step + 1];
          upper = -1;
          for (int read = 0; read < read_value.size() && upper < 0; read++)
            if (read_cycle[read] >= dep_log_cycle[log_index[earlier]])
              upper = read_value[read];
          first_drained = fine_bucket(upper) > bucket + 1 ? fine_bucket(upper) : bucket + 1;
          last_drained = -1;
          witness = -1;
          for (int index = 0; index < position[later]; index++) begin
            int other;
            other = granted_order[index];
            if (fine_bucket(row_start[other]) > bucket && fine_bucket(row_finish[other]) > fine_bucket(row_finish[later])
                && fine_bucket(row_start[other]) > last_drained) begin
              last_drained = fine_bucket(row_start[other]);
              witness = other;
            end
          end
          if (last_drained - first_drained + 1 > largest)
            largest = last_drained - first_drained + 1;
          if (last_drained - first_drained + 1 > 1 && first_message == "")
            first_message = $sformatf("bucket %0d read %s after %s with the drains of buckets %0d to %0d between: V was at most 0x%0h at the grant of %s, and %s departed after %s of bucket %0d; one tunnel between set-asides allows one",
                                      bucket, tunnel_name(later), tunnel_name(earlier), first_drained, last_drained, upper,
                                      tunnel_name(earlier), tunnel_name(later), tunnel_name(witness), last_drained);
        end
      end
      if (first_message != "")
        fail($sformatf("%s (at most %0d drains between two reads in the row)", first_message, largest));
      else
        $display("row drains: at most %0d later buckets drained between two reads of one bucket (at most 1)", largest);
    end

    // F order within one fine bucket among waiting eligible tunnels. A
    // tunnel counts as eligible once V has passed the end of its S's fine
    // bucket by the allowance for the transfer of that bucket.
    if (check == ROW_ORDER) begin
      largest = 0;
      lower = vtime_start;
      for (int index = 0; index < granted_order.size(); index++) begin
        int granted;
        granted = granted_order[index];
        if (index > 0)
          lower += length;
        if (row_start[granted] > lower)
          lower = row_start[granted];
        for (int rest = index + 1; rest < granted_order.size(); rest++) begin
          int     waiting;
          longint behind;
          waiting = granted_order[rest];
          if (lower < ((fine_bucket(row_start[waiting]) + 1) << 10) + allowance)
            continue;
          behind = fine_bucket(row_finish[granted]) - fine_bucket(row_finish[waiting]);
          if (behind > largest)
            largest = behind;
          if (behind > 1 && first_message == "")
            first_message = $sformatf("row departure %0d is %s with F = 0x%0h at V of at least 0x%0h, while %s (S = 0x%0h, F = 0x%0h) waits eligible: %0d fine buckets out of F order, at most 1",
                                      index + 1, tunnel_name(granted), row_finish[granted], lower, tunnel_name(waiting),
                                      row_start[waiting], row_finish[waiting], behind);
        end
      end
      if (first_message != "")
        fail($sformatf("%s (up to %0d in the row)", first_message, largest));
      else
        $display("row order: F at most %0d fine buckets after a waiting eligible tunnel's (at most 1)", largest);
    end
  endtask

  // ==========================================================================
  // F order of each bank's departures
  // ==========================================================================

  function automatic void order_register(input int tunnel, input bit known, input longint start, input longint step);
    order_member[tunnel] = 1'b1;
    order_known[tunnel] = known;
    order_start[tunnel] = start;
    order_step[tunnel] = step;
    order_event[tunnel] = qm_state[tunnel] == QM_ACTIVE ? last_event[tunnel] : -1;
    order_first = dep_total;
    order_event_first = event_total;
  endfunction

  // Holds every departure of a member after the first departure of the
  // check to F order within one fine bucket, against each member of its
  // bank that waits eligible. A member's frames after that departure
  // advance its tags by one step each, so its tags follow from those of
  // its next frame, given by the script or derived from the F read back
  // once the member has drained. A frame counts as eligible from the
  // departure that comes filing_cycles after its activation or requeue
  // was taken, and once V has passed the end of its S's fine bucket by the
  // transfer of the tunnels filed after it into that bucket and one
  // presentation. That time is ahead_cycles a tunnel and present_cycles,
  // taken as V at grants_per_ten grants in 10 cycles of up to longest bytes.
  // V at each departure is at least V at the one before plus its length,
  // and at least the departing frame's S.
  task automatic expect_order(input int ahead_cycles, input int present_cycles, input int grants_per_ten,
                              input longint longest, input longint filing_cycles);
    int          count [TUNNELS];
    int          done [TUNNELS];
    int          frames [TUNNELS];
    int          frame_event [TUNNELS * ORDER_FRAMES];
    int          ahead [TUNNELS * ORDER_FRAMES];
    int          bank_members [4][$];
    int          last;
    int          checked;
    int          cycles;
    logic [31:0] finish_low;
    logic [31:0] finish_high;
    longint      finish;
    longint      lower;
    longint      largest;
    string       first_message;

    last = dep_total;
    if (last > LOG_DEPTH || event_total > LOG_DEPTH) begin
      fail($sformatf("%0d departures and %0d frame events exceed the log of %0d", last, event_total, LOG_DEPTH));
      return;
    end
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      count[tunnel] = 0;
      done[tunnel] = 0;
      frames[tunnel] = 0;
      if (order_member[tunnel])
        bank_members[tunnel & 3].push_back(tunnel);
    end
    for (int index = order_first; index < last; index++)
      if (order_member[dep_log_tunnel[index]])
        count[dep_log_tunnel[index]]++;

    // tags from the F read back after the drain
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      if (!order_member[tunnel] || order_known[tunnel])
        continue;
      if (count[tunnel] == 0 || backlog[tunnel] != 0 || qm_state[tunnel] != QM_IDLE) begin
        fail($sformatf("%s has %0d departures and %0d frames left, so its tags cannot be derived",
                       tunnel_name(tunnel), count[tunnel], backlog[tunnel]));
        return;
      end
      reg_transfer(1'b0, 16'h8000 | 16'(tunnel << 3) | 16'd4, '0, finish_low, cycles);
      reg_transfer(1'b0, 16'h8000 | 16'(tunnel << 3) | 16'd5, '0, finish_high, cycles);
      finish = longint'({finish_high[7:0], finish_low});
      order_start[tunnel] = finish - count[tunnel] * order_step[tunnel];
      if (order_start[tunnel] < 0) begin
        fail($sformatf("%s reads F = 0x%0h after %0d frames of %0d, which gives a first S below 0",
                       tunnel_name(tunnel), finish, count[tunnel], order_step[tunnel]));
        return;
      end
    end

    // the activation or requeue that gave each frame
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      if (order_member[tunnel] && order_event[tunnel] >= 0) begin
        frame_event[tunnel * ORDER_FRAMES] = order_event[tunnel];
        frames[tunnel] = 1;
      end
    end
    for (int index = order_event_first; index < event_total; index++) begin
      int tunnel;
      tunnel = event_log_tunnel[index];
      if (!order_member[tunnel])
        continue;
      if (frames[tunnel] == ORDER_FRAMES) begin
        fail($sformatf("%s has more than %0d frames in the order check", tunnel_name(tunnel), ORDER_FRAMES));
        return;
      end
      frame_event[tunnel * ORDER_FRAMES + frames[tunnel]] = index;
      frames[tunnel]++;
    end
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      if (order_member[tunnel] && frames[tunnel] < count[tunnel]) begin
        fail($sformatf("%s departed %0d times on %0d frames", tunnel_name(tunnel), count[tunnel], frames[tunnel]));
        return;
      end
    end

    // Tunnels ahead of a frame in its shaping bucket: those of its bank
    // filed into the same fine bucket after it, since a list is filled at
    // its head and drained from there
    for (int bank = 0; bank < 4; bank++) begin
      for (int member = 0; member < bank_members[bank].size(); member++) begin
        int tunnel;
        tunnel = bank_members[bank][member];
        for (int frame = 0; frame < count[tunnel]; frame++) begin
          longint bucket;
          bucket = fine_bucket(order_start[tunnel] + frame * order_step[tunnel]);
          ahead[tunnel * ORDER_FRAMES + frame] = 0;
          for (int other_member = 0; other_member < bank_members[bank].size(); other_member++) begin
            int other;
            other = bank_members[bank][other_member];
            if (other == tunnel)
              continue;
            for (int other_frame = 0; other_frame < count[other]; other_frame++)
              if (fine_bucket(order_start[other] + other_frame * order_step[other]) == bucket
                  && frame_event[other * ORDER_FRAMES + other_frame] > frame_event[tunnel * ORDER_FRAMES + frame])
                ahead[tunnel * ORDER_FRAMES + frame]++;
          end
        end
      end
    end

    largest = 0;
    checked = 0;
    lower = 0;
    first_message = "";
    for (int index = order_first; index < last; index++) begin
      int     granted;
      int     bank;
      longint granted_start;
      longint granted_finish;
      granted = dep_log_tunnel[index];
      bank = granted & 3;
      if (index > order_first)
        lower += dep_log_length[index - 1];
      if (!order_member[granted])
        continue;
      granted_start = order_start[granted] + done[granted] * order_step[granted];
      granted_finish = granted_start + order_step[granted];
      if (granted_start > lower)
        lower = granted_start;
      for (int member = 0; member < bank_members[bank].size(); member++) begin
        int     waiting;
        int     frame;
        longint start;
        longint eligible_by;
        longint behind;
        waiting = bank_members[bank][member];
        frame = done[waiting];
        if (waiting == granted || frame >= count[waiting])
          continue;
        if (dep_log_cycle[index] < event_log_cycle[frame_event[waiting * ORDER_FRAMES + frame]] + filing_cycles)
          continue;
        start = order_start[waiting] + frame * order_step[waiting];
        eligible_by = ((fine_bucket(start) + 1) << 10)
                      + longint'((ahead[waiting * ORDER_FRAMES + frame] * ahead_cycles + present_cycles) * grants_per_ten + 9) / 10 * longest;
        if (lower < eligible_by)
          continue;
        checked++;
        behind = fine_bucket(granted_finish) - fine_bucket(start + order_step[waiting]);
        if (behind > largest)
          largest = behind;
        if (behind > 1 && first_message == "")
          first_message = $sformatf("departure %0d is %s with F = 0x%0h at V of at least 0x%0h, while %s (S = 0x%0h, F = 0x%0h, %0d filed after it in its bucket) waits eligible from V = 0x%0h: %0d fine buckets out of F order, at most 1",
                                    index + 1, tunnel_name(granted), granted_finish, lower, tunnel_name(waiting), start,
                                    start + order_step[waiting], ahead[waiting * ORDER_FRAMES + frame], eligible_by, behind);
      end
      done[granted]++;
    end
    if (first_message != "")
      fail($sformatf("%s (up to %0d over %0d departures)", first_message, largest, last - order_first));
    else
      $display("F order: at most %0d fine buckets after a waiting eligible tunnel over %0d departures, %0d pairs (at most 1)",
               largest, last - order_first, checked);
  endtask

  // Every tunnel of the first group leaves with its next frame before any
  // tunnel of the second group leaves with its own
  task automatic expect_group_first(input int first_start, input int first_count, input int second_start,
                                    input int second_count, input int stride);
    bit seen [TUNNELS];
    int waiting;
    int oldest;
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++)
      seen[tunnel] = 1'b0;
    waiting = first_count;
    for (int index = order_first; index < dep_total && index < LOG_DEPTH; index++) begin
      int tunnel;
      tunnel = dep_log_tunnel[index];
      if (seen[tunnel])
        continue;
      seen[tunnel] = 1'b1;
      if (tunnel >= first_start && tunnel < first_start + first_count * stride && (tunnel - first_start) % stride == 0)
        waiting--;
      if (tunnel >= second_start && tunnel < second_start + second_count * stride && (tunnel - second_start) % stride == 0
          && waiting > 0) begin
        oldest = -1;
        for (int number = 0; number < first_count && oldest < 0; number++)
          if (!seen[first_start + number * stride])
            oldest = first_start + number * stride;
        fail($sformatf("departure %0d is %s while %0d of the first group still wait, among them %s",
                       index + 1, tunnel_name(tunnel), waiting, tunnel_name(oldest)));
        return;
      end
    end
    if (waiting > 0)
      fail($sformatf("%0d of the first group never left", waiting));
    else
      $display("group order: all %0d of the first group left before any of the second", first_count);
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  // Between the phases of a combined run the bench state and both resets
  // return to their power-on values, so that each phase runs as it would
  // alone. The resets start a quarter period after a falling edge to avoid
  // the countdown at that edge, which keeps them no shorter than at power-on.
  task automatic restart_phase();
    @(negedge clk);
    #(period_ns / 4.0);
    judge = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_request = 0;
    core_reset_remaining = CORE_RESET_MIN;
    core_reset_strays = 1'b0;
    core_reset_credit = 1'b0;
    core_reset_requeues_first = 1'b0;
    strays_waiting = 0;
    stray_total = 0;
    cycle = 0;
    watchdog_cycles = 400000;
    tunnel_base = 4'd0;
    latency_min = 4;
    latency_max = 24;
    credit_mode = 0;
    ready_mode = 0;
    ready_percent = 100;
    flood_tunnel = -1;
    flood_every = 0;
    port_hold_tunnel = -1;
    port_hold_offered = 1'b0;
    port_hold_cycle = 0;
    frames_added = 0;
    dep_all = 0;
    act_low_cycles = 0;
    rq_low_cycles = 0;
    core_reset_rise_cycle = 0;
    rate_start_cycle = 0;
    rate_start_departure = 0;
    for (int bank = 0; bank < 4; bank++) begin
      stray_count[bank] = 0;
      loop_interval[bank] = 0.0;
      loop_measured[bank] = 1'b0;
    end
    for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
      backlog[tunnel] = 0;
      frame_length[tunnel] = 0;
      head_length[tunnel] = 0;
      requeue_held[tunnel] = 1'b0;
      react_target[tunnel] = -1;
      react_distance[tunnel] = -1;
      react_length[tunnel] = 0;
      react_cycle[tunnel] = 0;
      backlogged_at_reset[tunnel] = 1'b0;
    end
    clear_scheduler_view();
    act_valid = 1'b0;
    rq_valid = 1'b0;
    dep_ready = 1'b0;
    egr_credit = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (REG_RESET_MIN) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (rst_n === 1'b1);
  endtask

  task automatic run_line(input logic [103:0] line, output bit done);
    logic [7:0]  op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] rdata;
    int          cycles;
    real         value;
    op = line[103:96];
    a = line[95:64];
    b = line[63:32];
    c = line[31:0];
    done = 1'b0;
    case (op)
      OP_END: done = 1'b1;

      OP_FRAMES: begin
        @(posedge clk);
        backlog[a] += int'(b);
        frame_length[a] = int'(c);
        frames_added += b;
        if (qm_state[a] == QM_IDLE)
          push_activation(int'(a));
      end

      OP_FRAMES_RANGE: begin
        @(posedge clk);
        for (int index = 0; index < int'(b); index++) begin
          int tunnel;
          tunnel = int'(a[31:16]) + index * int'(a[15:0]);
          backlog[tunnel] += int'(c[31:16]);
          frame_length[tunnel] = int'(c[15:0]);
          frames_added += c[31:16];
          if (qm_state[tunnel] == QM_IDLE)
            push_activation(tunnel);
        end
      end

      OP_ACT_RAW: begin
        @(posedge clk);
        act_fifo[act_tail % FIFO_DEPTH] = {1'b1, a};
        act_tail++;
      end

      OP_RQ_RAW: begin
        @(posedge clk);
        raw_requeue[raw_tail % RAW_DEPTH] = a;
        raw_tail++;
      end

      OP_CREDIT: begin
        @(posedge clk);
        credit_mode = int'(a);
        credit_start_cycle = cycle;
        if (a == 2)
          credit_remaining += b;
        if (a == 4) begin
          paced_bytes = longint'(b);
          paced_cycles = longint'(c);
          paced_step = 0;
        end
      end

      OP_LENGTH_DRAW: begin
        draw_seed = int'(a);
        draw_low = int'(b);
        draw_high = int'(c);
      end

      OP_FRAMES_DRAWN: begin
        @(posedge clk);
        for (int index = 0; index < int'(b); index++) begin
          int tunnel;
          tunnel = int'(a[31:16]) + index * int'(a[15:0]);
          draws_length[tunnel] = 1'b1;
          draw_state[tunnel] = 32'(draw_seed) * 32'h9E3779B1 + 32'(tunnel + 1) * 32'h85EBCA6B;
          if (draw_state[tunnel] == '0)
            draw_state[tunnel] = 32'd1;
          backlog[tunnel] += int'(c);
          frame_length[tunnel] = next_length(tunnel);
          frames_added += c;
          if (qm_state[tunnel] == QM_IDLE)
            push_activation(tunnel);
        end
      end

      OP_EXPECT_CYCLE_WINDOW: expect_cycle_window(longint'(a), longint'(b), int'(c[31:16]), int'(c[15:0]));

      OP_SETTLE: settle(int'(a), int'(b), int'(c));

      OP_WAIT_DEPARTED: wait_departed(int'(a), int'(c));

      OP_EXPECT_COUNT: begin
        if (departed[a] != int'(b))
          fail($sformatf("%s departed %0d times, the model expects %0d", tunnel_name(int'(a)), departed[a], b));
      end

      OP_EXPECT_PREFIX: begin
        int count;
        wait_departed(int'(a), 50000);
        count = prefix_count(int'(a), int'(b));
        if (count < int'(c[31:16]) || count > int'(c[15:0]))
          fail($sformatf("%s has %0d of the first %0d departures, the model allows %0d to %0d",
                         tunnel_name(int'(b)), count, a, c[31:16], c[15:0]));
        else if (verbose)
          $display("%s has %0d of the first %0d departures (%0d to %0d)",
                   tunnel_name(int'(b)), count, a, c[31:16], c[15:0]);
      end

      OP_REG_WRITE: reg_write_checked(a[15:0], b);

      OP_REG_READ: reg_read_checked(a[15:0], b, c);

      OP_REG_READ_TIMED: begin
        reg_transfer(1'b0, a[15:0], '0, rdata, cycles);
        if (cycles > int'(b))
          fail($sformatf("read of 0x%04h took %0d reg_clk cycles, limit %0d", a[15:0], cycles, b));
        else if (verbose)
          $display("read of 0x%04h took %0d reg_clk cycles", a[15:0], cycles);
      end

      OP_WAIT: wait_cycles(longint'(a));

      OP_HOLD_REQUEUE: begin
        @(posedge clk);
        requeue_held[a] = b[0];
      end

      OP_REACTIVATE: begin
        @(posedge clk);
        react_target[a] = int'(c[31:16]);
        react_distance[c[31:16]] = int'(b);
        react_length[c[31:16]] = int'(c[15:0]);
      end

      OP_DEP_READY: begin
        @(posedge clk);
        ready_mode = int'(a);
        ready_percent = int'(b);
      end

      OP_LATENCY: begin
        @(posedge clk);
        latency_min = int'(a);
        latency_max = int'(b);
      end

      OP_WATCHDOG: watchdog_cycles = longint'(a);

      OP_CASE: $display("cycle %0d case %0d", cycle, a);

      OP_FIGURE: begin
        wait_departed(int'(c) + 1, 50000);
        value = interval(int'(b), int'(c));
        case (a)
          0: $display("FIGURE departure_interval_cycles %0.3f", value);
          1: $display("FIGURE wide_departure_interval_cycles %0.3f", value);
          default: $display("FIGURE interval_%0d_cycles %0.3f", a, value);
        endcase
      end

      // The loop of one bank is its longest gap in the window, and its
      // throughput the departures per cycle over the whole window
      OP_LOOP_WINDOW: begin
        longint longest_gap;
        wait_departed(int'(c) + 1, 50000);
        loop_interval[a] = interval(int'(b), int'(c));
        loop_measured[a] = 1'b1;
        longest_gap = 0;
        for (int index = int'(b); index < int'(c) && index + 1 < LOG_DEPTH; index++)
          if (dep_log_cycle[index + 1] - dep_log_cycle[index] > longest_gap)
            longest_gap = dep_log_cycle[index + 1] - dep_log_cycle[index];
        $display("FIGURE commit_loop_cycles_bank%0d %0d", a, longest_gap);
        $display("FIGURE departures_per_cycle_bank%0d %0.4f", a,
                 loop_interval[a] > 0.0 ? 1.0 / loop_interval[a] : 0.0);
      end

      OP_EXPECT_INTERVALS: begin
        longint gap;
        wait_departed(int'(b) + 1, 50000);
        for (int index = int'(a); index < int'(b) && index + 1 < LOG_DEPTH && index + 1 < dep_total; index++) begin
          gap = dep_log_cycle[index + 1] - dep_log_cycle[index];
          if (gap < longint'(c[31:16]) || gap > longint'(c[15:0])) begin
            fail($sformatf("departure %0d of %s came %0d cycles after the one before, expected %0d to %0d",
                           index + 1, tunnel_name(dep_log_tunnel[index + 1]), gap, c[31:16], c[15:0]));
            break;
          end
        end
      end

      OP_LOOP_FIGURES: begin
        real largest;
        real smallest;
        largest = 0.0;
        smallest = 1.0e9;
        for (int bank = 0; bank < 4; bank++) begin
          if (!loop_measured[bank] || loop_interval[bank] < 0.0)
            fail($sformatf("no departure interval measured for bank %0d", bank));
          if (loop_interval[bank] > largest)
            largest = loop_interval[bank];
          if (loop_interval[bank] < smallest)
            smallest = loop_interval[bank];
        end
        $display("FIGURE commit_loop_cycles %0.3f", largest);
        $display("FIGURE commit_loop_spread_cycles %0.3f", largest - smallest);
      end

      OP_CORE_RESET: begin
        core_reset(int'(a), b[0], b[2], b[3]);
        if (b[1]) begin
          reg_transfer(1'b0, REG_VTIME_LO, '0, rdata, cycles);
          if (rdata !== 32'h0)
            fail($sformatf("VTIME_LO read in the first cycle after the core reset gave 0x%08h", rdata));
        end
      end

      OP_REG_RESET: begin
        reg_reset(int'(a));
        reg_transfer(1'b0, REG_ID, '0, rdata, cycles);
        if (rdata !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the register reset gave 0x%08h", rdata));
      end

      OP_BOTH_RESET: both_resets(int'(a), int'(b), int'(c));

      OP_REG_RESET_SWEEP: reg_reset_sweep(int'(a), int'(b), int'(c));

      OP_CORE_RESET_SWEEP: core_reset_sweep(int'(a), int'(b), int'(c));

      OP_EXPECT_STRAYS: check_after_core_reset();

      OP_EXPECT_READY_LOW: begin
        if (act_low_cycles + rq_low_cycles < longint'(a))
          fail($sformatf("event ports refused only %0d cycles, expected back-pressure of at least %0d",
                         act_low_cycles + rq_low_cycles, a));
        $display("event ports held off for %0d activation and %0d requeue cycles", act_low_cycles, rq_low_cycles);
      end

      OP_CREDIT_BOUND: begin
        if (!credit_exact)
          fail("credit bound asked for after unlimited credit");
        else if (bytes_departed < credit_given)
          fail($sformatf("departures stopped at %0d bytes with %0d bytes of credit", bytes_departed, credit_given));
      end

      OP_EXPECT_START_AT_V: begin
        logic [31:0] vtime;
        logic [31:0] start;
        reg_transfer(1'b0, REG_VTIME_LO, '0, vtime, cycles);
        reg_transfer(1'b0, 16'h8000 | 16'(a << 3) | 16'd2, '0, start, cycles);
        if (start !== vtime - b)
          fail($sformatf("%s starts at 0x%08h, V is 0x%08h after its %0d-byte departure",
                         tunnel_name(int'(a)), start, vtime, b));
      end

      OP_EXPECT_SPAN: begin
        logic [31:0] start;
        logic [31:0] finish;
        reg_transfer(1'b0, 16'h8000 | 16'(a << 3) | 16'd2, '0, start, cycles);
        reg_transfer(1'b0, 16'h8000 | 16'(a << 3) | 16'd4, '0, finish, cycles);
        if (finish - start !== b)
          fail($sformatf("%s has F - S = %0d, expected %0d", tunnel_name(int'(a)), finish - start, b));
      end

      OP_RECORD_VTIME: begin
        recorded_cycle = cycle;
        reg_transfer(1'b0, REG_VTIME_LO, '0, recorded_vtime_low, cycles);
        reg_transfer(1'b0, REG_VTIME_LO + 16'd1, '0, recorded_vtime_high, cycles);
      end

      OP_EXPECT_START_RECORDED: begin
        logic [31:0] start_low;
        logic [31:0] start_high;
        reg_transfer(1'b0, 16'h8000 | 16'(a << 3) | 16'd2, '0, start_low, cycles);
        reg_transfer(1'b0, 16'h8000 | 16'(a << 3) | 16'd3, '0, start_high, cycles);
        if (start_low !== recorded_vtime_low || start_high !== recorded_vtime_high)
          fail($sformatf("%s starts at 0x%02h_%08h, V was 0x%02h_%08h when it was activated",
                         tunnel_name(int'(a)), start_high[7:0], start_low,
                         recorded_vtime_high[7:0], recorded_vtime_low));
      end

      OP_WEIGHT_RANGE: begin
        for (int index = 0; index < int'(b); index++)
          reg_write_checked(16'h8000 | 16'((int'(a[31:16]) + index * int'(a[15:0])) << 3), c);
      end

      OP_EXPECT_DEPARTURE: begin
        wait_departed(int'(a) + 1, 50000);
        if (int'(a) >= LOG_DEPTH)
          fail($sformatf("departure %0d lies beyond the departure log", a));
        else if (dep_total > int'(a) && dep_log_tunnel[a] != int'(b))
          fail($sformatf("departure %0d is %s, the model expects %s",
                         a, tunnel_name(dep_log_tunnel[a]), tunnel_name(int'(b))));
      end

      OP_EXPECT_VTIME_RECORDED: begin
        logic [31:0] vtime_low;
        logic [31:0] vtime_high;
        logic [39:0] expected;
        reg_transfer(1'b0, REG_VTIME_LO, '0, vtime_low, cycles);
        reg_transfer(1'b0, REG_VTIME_LO + 16'd1, '0, vtime_high, cycles);
        expected = {recorded_vtime_high[7:0], recorded_vtime_low} + 40'(a);
        if ({vtime_high[7:0], vtime_low} !== expected)
          fail($sformatf("V reads 0x%02h_%08h, expected 0x%02h_%08h, %0d past the recorded value",
                         vtime_high[7:0], vtime_low, expected[39:32], expected[31:0], a));
      end

      OP_EXPECT_VTIME_WITHIN: begin
        logic [31:0] vtime_low;
        logic [31:0] vtime_high;
        logic [39:0] lowest;
        logic [39:0] beyond;
        reg_transfer(1'b0, REG_VTIME_LO, '0, vtime_low, cycles);
        reg_transfer(1'b0, REG_VTIME_LO + 16'd1, '0, vtime_high, cycles);
        lowest = {recorded_vtime_high[7:0], recorded_vtime_low} + 40'(a);
        beyond = {vtime_high[7:0], vtime_low} - lowest;
        if (beyond > 40'(b))
          fail($sformatf("V reads 0x%02h_%08h, expected 0x%02h_%08h to %0d beyond it",
                         vtime_high[7:0], vtime_low, lowest[39:32], lowest[31:0], b));
      end

      OP_EXPECT_SERVED: begin
        int missed;
        missed = 0;
        for (int tunnel = 0; tunnel < TUNNELS; tunnel++) begin
          if (backlogged_at_reset[tunnel] && departed[tunnel] == 0) begin
            if (missed < 8)
              fail($sformatf("%s had a backlog at the core reset and has not departed since", tunnel_name(tunnel)));
            missed++;
          end
        end
      end

      OP_MARK_DEPARTURE: begin
        marked_cycle = -1;
        for (int index = (dep_total < LOG_DEPTH ? dep_total : LOG_DEPTH) - 1; index >= 0 && marked_cycle < 0; index--)
          if (dep_log_tunnel[index] == int'(a))
            marked_cycle = dep_log_cycle[index];
        if (marked_cycle < 0)
          fail($sformatf("%s has not departed", tunnel_name(int'(a))));
      end

      OP_EXPECT_SCRUB_STEPS: expect_scrub_steps(int'(a), int'(b), int'(c[31:16]), longint'(c[15:0]));

      OP_FLOOD: begin
        @(posedge clk);
        flood_tunnel = b[0] ? int'(a) : -1;
        flood_every = int'(c);
      end

      OP_AT_STAND: at_stand(longint'(c));

      OP_EXPECT_STAND_AT: expect_stand_at({b[7:0], a}, longint'(c));

      OP_EXPECT_STRAY_DROPS: begin
        if (stray_total != int'(a))
          fail($sformatf("%0d requeues owed at the core reset, the script expects %0d", stray_total, a));
        for (int bank = 0; bank < 4; bank++)
          reg_read_checked(REG_DROP_RQ + 16'(bank), 32'(stray_count[bank]), 32'hFFFF_FFFF);
      end

      OP_EXPECT_REG_CHANGE: expect_reg_change(a[15:0], b[31:16], b[15:0], longint'(a[31:16]), longint'(c));

      OP_EXPECT_BEHIND_HELD: expect_behind_held(int'(a), int'(b), int'(c));

      OP_PORT_HOLD: begin
        @(negedge clk);
        port_hold_tunnel = b[0] ? int'(a) : -1;
        port_hold_offered = 1'b0;
      end

      OP_EXPECT_START_LAG: expect_start_lag(int'(a[15:0]), int'(a[31:16]), longint'(b), longint'(c));

      OP_CREDIT_CUT: begin
        wait_departed(int'(a), 50000);
        wait_cycles(longint'(b));
        credit_mode = 0;
      end

      OP_EXPECT_CREDIT_LIMIT: expect_credit_limit(int'(a), int'(b));

      OP_MARK_NUMBER: begin
        if (int'(a) < 1 || int'(a) > dep_total || int'(a) > LOG_DEPTH)
          fail($sformatf("departure %0d is not in the log of %0d departures", a, dep_total));
        else
          marked_cycle = dep_log_cycle[a - 1];
      end

      OP_EXPECT_GAPS_AFTER: expect_gaps_after(int'(a), int'(b), int'(c[15:0]), int'(c[31:16]));

      OP_EXPECT_VTIME_PACE: expect_vtime_pace(longint'(a), longint'(b), longint'(c[15:0]), longint'(c[31:16]));

      OP_EXPECT_DEPARTED_BY: begin
        while (dep_total < int'(a) && cycle <= marked_cycle + longint'(b))
          @(posedge clk);
        if (dep_total < int'(a))
          fail($sformatf("%0d departures %0d cycles after the marked departure, expected %0d by then",
                         dep_total, cycle - marked_cycle, a));
        else
          $display("departure %0d came %0d cycles after the marked departure (limit %0d)",
                   a, dep_log_cycle[a - 1] - marked_cycle, b);
      end

      OP_DRAIN: drain(int'(a));

      OP_RATE_START: begin
        @(posedge clk);
        rate_start_cycle = cycle;
        rate_start_departure = dep_total;
      end

      OP_WEIGHT_RACE: weight_race(int'(a[15:0]), int'(a[31:16]), b, int'(c[31:24]), int'(c[23:16]), int'(c[15:0]));

      OP_EXPECT_RATE: expect_rate(int'(a), longint'(b), int'(c[31:16]), int'(c[15:0]));

      OP_RESTART: restart_phase();

      OP_EXPECT_INTERVAL: begin
        wait_departed(int'(b) + 1, 100000);
        value = interval(int'(a), int'(b));
        if (value < 0.0 || value > real'(c) / 1000.0)
          fail($sformatf("departures %0d to %0d came %0.3f cycles apart on average, limit %0.3f",
                         a, b, value, real'(c) / 1000.0));
        else
          $display("departures %0d to %0d came %0.3f cycles apart on average (limit %0.3f)",
                   a, b, value, real'(c) / 1000.0);
      end

      OP_EXPECT_CREDIT_AT_MOST: expect_credit_at_most(longint'(signed'(a)), int'(b), int'(c));

      OP_ROW_TAGS: begin
        row_member[a] = 1'b1;
        row_start[a] = longint'(b);
        row_finish[a] = longint'(c);
        row_filed[a] = last_requeue[a];
        row_first = dep_total;
      end

      OP_EXPECT_ROW: expect_row(int'(a[15:0]), longint'(a[31:16]), longint'(b), int'(c));

      OP_ORDER_MEMBERS: begin
        for (int index = 0; index < int'(b); index++)
          order_register(int'(a[31:16]) + index * int'(a[15:0]), 1'b0, 0, longint'(c));
      end

      OP_ORDER_TAGS: order_register(int'(a), 1'b1, longint'(b), longint'(c));

      OP_EXPECT_ORDER: expect_order(int'(a[31:24]), int'(a[23:16]), int'(a[15:0]), longint'(b), longint'(c));

      OP_EXPECT_GROUP_FIRST: expect_group_first(int'(a[31:16]), int'(a[15:0]), int'(b[31:16]), int'(b[15:0]), int'(c));

      OP_FILL_RACE: fill_race(int'(a[15:0]), int'(a[31:16]), b[15:0], int'(b[31:16]), int'(c[31:24]), int'(c[23:16]), int'(c[15:0]));

      default: fail($sformatf("unknown script operation 0x%02h", op));
    endcase
  endtask

  initial begin
    bit done;
    int line;
    // Power-on reset of both domains at their minimum lengths. With
    // +register_first the core runs unreset from its start state until the
    // register side has left its own reset, and only then takes its reset.
    #0.001;
    repeat (REG_RESET_MIN) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (register_first) begin
      core_reset_request = CORE_RESET_MIN;
      wait (core_in_reset === 1'b1 && rst_n === 1'b0);
    end
    wait (rst_n === 1'b1);
    if (script[0] == '0) begin
      fail($sformatf("no script lines read for test %s", test_name));
    end else begin
      line = 0;
      done = 1'b0;
      while (!done && line < SCRIPT_LINES) begin
        run_line(script[line], done);
        line++;
      end
      if (!done)
        fail("script has no end");
    end

    $display("run %s seed %0d: %0d departures, %0d frames, %0d cycles, %0d failed checks",
             test_name, seed, dep_all, frames_added, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

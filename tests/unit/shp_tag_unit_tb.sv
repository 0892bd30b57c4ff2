// ============================================================================
// shp_tag_unit_tb.sv  Unit testbench of the tag arithmetic
// ============================================================================

module shp_tag_unit_tb;

  localparam int CONTEXT_W  = 12;
  localparam int MAX_ERRORS = 20;

  localparam logic [39:0] HALF_RANGE = 40'h80_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  int checks = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("MISMATCH %s", message);
      end
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [39:0] model_start(input logic [1:0] rule, input logic [39:0] stored_finish, input logic [39:0] virtual_time);
    logic [39:0] difference;
    difference = virtual_time - stored_finish;
    if (rule == 2'd0) begin
      return virtual_time;
    end
    if (rule == 2'd1 && !difference[39]) begin
      return virtual_time;
    end
    return stored_finish;
  endfunction

  function automatic logic [39:0] model_finish(input logic [39:0] start, input logic [15:0] length, input logic [19:0] weight);
    logic [39:0] product;
    product = 40'(length) * 40'(weight);
    return start + product;
  endfunction

  // ==========================================================================
  // Prefix adder instances
  // ==========================================================================

  logic [39:0] add40_a;
  logic [39:0] add40_b;
  logic        add40_carry_in;
  logic [39:0] add40_sum;
  logic        add40_carry_out;

  logic [7:0]  add8_a;
  logic [7:0]  add8_b;
  logic        add8_carry_in;
  logic [7:0]  add8_sum;
  logic        add8_carry_out;

  logic [12:0] add13_a;
  logic [12:0] add13_b;
  logic        add13_carry_in;
  logic [12:0] add13_sum;
  logic        add13_carry_out;

  shp_prefix_add #(.WIDTH(40)) u_add40 (
    .a         (add40_a),
    .b         (add40_b),
    .carry_in  (add40_carry_in),
    .sum       (add40_sum),
    .carry_out (add40_carry_out)
  );

  shp_prefix_add #(.WIDTH(8)) u_add8 (
    .a         (add8_a),
    .b         (add8_b),
    .carry_in  (add8_carry_in),
    .sum       (add8_sum),
    .carry_out (add8_carry_out)
  );

  shp_prefix_add #(.WIDTH(13)) u_add13 (
    .a         (add13_a),
    .b         (add13_b),
    .carry_in  (add13_carry_in),
    .sum       (add13_sum),
    .carry_out (add13_carry_out)
  );

  task automatic check_add40(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [40:0] expected;
    add40_a        = a;
    add40_b        = b;
    add40_carry_in = carry_in;
    #0.1;
    expected = 41'(a) + 41'(b) + 41'(carry_in);
    check({add40_carry_out, add40_sum} == expected, $sformatf("add40 %h + %h + %0d: got %h, expected %h", a, b, carry_in, {add40_carry_out, add40_sum}, expected));
  endtask

  task automatic check_add13(input logic [12:0] a, input logic [12:0] b, input logic carry_in);
    logic [13:0] expected;
    add13_a        = a;
    add13_b        = b;
    add13_carry_in = carry_in;
    #0.1;
    expected = 14'(a) + 14'(b) + 14'(carry_in);
    check({add13_carry_out, add13_sum} == expected, $sformatf("add13 %h + %h + %0d: got %h, expected %h", a, b, carry_in, {add13_carry_out, add13_sum}, expected));
  endtask

  // ==========================================================================
  // Multiplier instance
  // ==========================================================================

  logic [15:0] mul_length;
  logic [19:0] mul_weight;
  logic [35:0] mul_sum_row;
  logic [35:0] mul_carry_row;
  logic        mul_overflow;

  shp_booth_mul u_mul (
    .length    (mul_length),
    .weight    (mul_weight),
    .sum_row   (mul_sum_row),
    .carry_row (mul_carry_row),
    .overflow  (mul_overflow)
  );

  task automatic check_mul(input logic [15:0] length, input logic [19:0] weight);
    logic [36:0] rows;
    logic [36:0] expected;
    mul_length = length;
    mul_weight = weight;
    #0.1;
    rows     = 37'(mul_sum_row) + 37'(mul_carry_row);
    expected = 37'(length) * 37'(weight);
    check(rows[35:0] == expected[35:0] && rows[36] == mul_overflow, $sformatf("mul %h x %h: rows %h overflow %0d, expected %h", length, weight, rows, mul_overflow, expected));
  endtask

  // ==========================================================================
  // Tag unit instance
  // ==========================================================================

  logic                 in_valid = 1'b0;
  logic [1:0]           in_rule;
  logic [39:0]          in_stored_finish;
  logic [15:0]          in_length;
  logic [19:0]          in_weight;
  logic [39:0]          vt;
  logic [CONTEXT_W-1:0] in_context;
  logic                 out_valid;
  logic [39:0]          out_start;
  logic [39:0]          out_finish;
  logic [CONTEXT_W-1:0] out_context;

  shp_tag_unit #(
    .CONTEXT_W (CONTEXT_W)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_rule          (in_rule),
    .in_stored_finish (in_stored_finish),
    .in_length        (in_length),
    .in_weight        (in_weight),
    .vt               (vt),
    .in_context       (in_context),
    .out_valid        (out_valid),
    .out_start        (out_start),
    .out_finish       (out_finish),
    .out_context      (out_context)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    bit                   valid;
    logic [39:0]          start;
    logic [39:0]          finish;
    logic [CONTEXT_W-1:0] context_value;
  } expected_t;

  expected_t expected_pipe [3];
  int        results = 0;
  bit        monitor_on = 1'b0;

  // Outputs are read before this edge updates them, so they belong to the
  // operation taken three edges earlier.
  always @(posedge clk) begin
    if (monitor_on) begin
      check(out_valid == expected_pipe[2].valid, $sformatf("out_valid %0d, expected %0d at %0t", out_valid, expected_pipe[2].valid, $time));
      if (out_valid && expected_pipe[2].valid) begin
        results++;
        check(out_start == expected_pipe[2].start, $sformatf("out_start %h, expected %h (context %h)", out_start, expected_pipe[2].start, expected_pipe[2].context_value));
        check(out_finish == expected_pipe[2].finish, $sformatf("out_finish %h, expected %h (context %h)", out_finish, expected_pipe[2].finish, expected_pipe[2].context_value));
        check(out_context == expected_pipe[2].context_value, $sformatf("out_context %h, expected %h", out_context, expected_pipe[2].context_value));
      end
    end

    expected_pipe[2] = expected_pipe[1];
    expected_pipe[1] = expected_pipe[0];
    expected_pipe[0].valid   = in_valid;
    expected_pipe[0].start   = model_start(in_rule, in_stored_finish, vt);
    expected_pipe[0].finish  = model_finish(expected_pipe[0].start, in_length, in_weight);
    expected_pipe[0].context_value = in_context;

    if (!rst_n) begin
      expected_pipe[0].valid = 1'b0;
      expected_pipe[1].valid = 1'b0;
      expected_pipe[2].valid = 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [CONTEXT_W-1:0] sequence_number = '0;

  function automatic logic [39:0] random_tag();
    return {8'($urandom_range(255, 0)), $urandom()};
  endfunction

  // Inputs change on the falling edge. Virtual time changes every cycle, so
  // a stage that read it late would fail.
  task automatic drive(input bit valid, input logic [1:0] rule, input logic [39:0] stored_finish, input logic [15:0] length, input logic [19:0] weight, input logic [39:0] virtual_time);
    in_valid         = valid;
    in_rule          = rule;
    in_stored_finish = stored_finish;
    in_length        = length;
    in_weight        = weight;
    vt               = virtual_time;
    in_context       = sequence_number;
    sequence_number  = sequence_number + 1'b1;
    @(negedge clk);
  endtask

  task automatic drive_idle();
    drive(1'b0, 2'($urandom()), random_tag(), 16'($urandom()), 20'($urandom()), random_tag());
  endtask

  task automatic drive_random(input int valid_percent);
    bit valid;
    valid = $urandom_range(99, 0) < valid_percent;
    drive(valid, 2'($urandom()), random_tag(), 16'($urandom()), 20'($urandom()), random_tag());
  endtask

  logic [15:0] corner_lengths [8] = '{16'h0000, 16'h0001, 16'h0002, 16'h7FFF, 16'h8000, 16'hAAAA, 16'h5555, 16'hFFFF};
  logic [19:0] corner_weights [8] = '{20'h00000, 20'h00001, 20'h00003, 20'h7FFFF, 20'h80000, 20'hAAAAA, 20'h55555, 20'hFFFFF};
  logic [39:0] corner_offsets [9] = '{40'h0, 40'h1, 40'hFF_FFFF_FFFF, 40'h7F_FFFF_FFFF, 40'h80_0000_0000, 40'h80_0000_0001, 40'h7F_FFFF_FFFE, 40'h00_1000_0000, 40'hFF_F000_0000};

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int expected_results;

    // Prefix adder, 8 bits exhaustive
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        for (int carry_in = 0; carry_in < 2; carry_in++) begin
          add8_a        = 8'(a);
          add8_b        = 8'(b);
          add8_carry_in = 1'(carry_in);
          #0.1;
          check({add8_carry_out, add8_sum} == 9'(a + b + carry_in), $sformatf("add8 %0d + %0d + %0d: got %0d", a, b, carry_in, {add8_carry_out, add8_sum}));
        end
      end
    end

    // Prefix adder, 40 and 13 bits
    check_add40('1, 40'h1, 1'b0);
    check_add40('1, '0, 1'b1);
    check_add40('1, '1, 1'b1);
    check_add40(HALF_RANGE, HALF_RANGE, 1'b0);
    check_add40(40'h55_5555_5555, 40'hAA_AAAA_AAAA, 1'b1);
    for (int position = 0; position < 40; position++) begin
      check_add40(('1 >> position), 40'h1, 1'b0);
      check_add40(40'h1 << position, ~(40'h1 << position), 1'b1);
    end
    for (int trial = 0; trial < 200000; trial++) begin
      check_add40(random_tag(), random_tag(), 1'($urandom()));
      check_add13(13'($urandom()), 13'($urandom()), 1'($urandom()));
    end

    // Multiplier, every length against corner and random weights
    for (int length = 0; length < 65536; length++) begin
      for (int index = 0; index < 8; index++) begin
        check_mul(16'(length), corner_weights[index]);
      end
      check_mul(16'(length), 20'($urandom()));
    end

    // Multiplier, every weight against corner lengths
    for (int weight = 0; weight < 1048576; weight++) begin
      check_mul(16'hFFFF, 20'(weight));
      check_mul(16'h8000, 20'(weight));
      check_mul(16'($urandom()), 20'(weight));
    end

    // Tag unit reset
    @(negedge clk);
    drive_idle();
    drive_idle();
    rst_n = 1'b1;
    monitor_on = 1'b1;
    drive_idle();
    drive_idle();
    drive_idle();

    // Single operation, then its latency
    drive(1'b1, 2'd2, 40'h12_3456_789A, 16'd1500, 20'd4096, 40'h0);
    repeat (5) begin
      drive_idle();
    end

    // Start rule corners around the bit-39 window
    for (int rule = 0; rule < 4; rule++) begin
      for (int index = 0; index < 9; index++) begin
        logic [39:0] base;
        base = random_tag();
        drive(1'b1, 2'(rule), base + corner_offsets[index], 16'($urandom()), 20'($urandom()), base);
        drive(1'b1, 2'(rule), base, 16'($urandom()), 20'($urandom()), base + corner_offsets[index]);
      end
    end

    // Product corners, with finish tags wrapping past 2^40
    for (int length_index = 0; length_index < 8; length_index++) begin
      for (int weight_index = 0; weight_index < 8; weight_index++) begin
        drive(1'b1, 2'd2, 40'hFF_FFFF_FFFF - 40'($urandom_range(3, 0)), corner_lengths[length_index], corner_weights[weight_index], random_tag());
        drive(1'b1, 2'd0, random_tag(), corner_lengths[length_index], corner_weights[weight_index], 40'hFF_F000_0000 + 40'($urandom()));
      end
    end

    // Back to back
    repeat (20000) begin
      drive_random(100);
    end

    // Random gaps
    repeat (20000) begin
      drive_random(60);
    end

    // Reset with operations in flight
    for (int cycle = 0; cycle < 4; cycle++) begin
      repeat (4) begin
        drive_random(100);
      end
      repeat (cycle) begin
        drive_random(100);
      end
      rst_n = 1'b0;
      drive_random(100);
      rst_n = 1'b1;
      drive_random(100);
      drive_random(100);
    end

    // Drain
    repeat (6) begin
      drive_idle();
    end
    monitor_on = 1'b0;

    // Every accepted operation must have been compared
    expected_results = 1 + 4 * 9 * 2 + 8 * 8 * 2 + 20000;
    check(results >= expected_results, $sformatf("only %0d tag unit results compared, at least %0d expected", results, expected_results));

    if (errors == 0 && checks > 0) begin
      $display("PASS shp_tag_unit_tb: %0d checks, %0d tag unit results", checks, results);
      $finish;
    end
    else begin
      $display("FAIL shp_tag_unit_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1, "tag unit testbench failed");
    end
  end

endmodule

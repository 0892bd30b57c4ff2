// ============================================================================
// shp_wheel.sv  Occupancy bitmap, summary and bucket search
// ============================================================================

module shp_wheel #(
  parameter  int BUCKETS     = 1024,
  localparam int BUCKET_BITS = $clog2(BUCKETS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   set_valid,
  input  logic [BUCKET_BITS-1:0] set_bucket,
  input  logic                   pop_valid,
  input  logic [BUCKET_BITS-1:0] pop_bucket,
  input  logic                   drain_valid,
  input  logic [BUCKET_BITS-1:0] drain_bucket,

  input  logic [BUCKET_BITS-1:0] probe_bucket,
  input  logic [BUCKET_BITS-1:0] target_bucket,
  output logic                   target_occupied,
  input  logic [BUCKET_BITS-1:0] current_bucket,
  input  logic                   current_moved,
  output logic                   current_occupied,
  output logic                   empty,

  input  logic [BUCKET_BITS-1:0] search_start,
  output logic                   result_valid,
  output logic                   found,
  output logic [BUCKET_BITS-1:0] found_bucket,
  output logic [BUCKET_BITS-1:0] found_start
);

  localparam int GROUPS     = BUCKETS / 32;
  localparam int GROUP_BITS = BUCKET_BITS - 5;

  logic [BUCKETS-1:0] bitmap;
  logic [BUCKETS-1:0] bitmap_next;
  logic [GROUPS-1:0]  summary;
  logic [GROUPS-1:0]  summary_next;

  // Lowest set bit of a word, as a tree over bytes
  function automatic logic [4:0] first_of_word(input logic [31:0] bits);
    logic [3:0]      byte_hit;
    logic [3:0][2:0] byte_first;
    logic [1:0]      byte_index;

    for (int b = 0; b < 4; b++) begin
      byte_hit[b]   = |bits[8*b +: 8];
      byte_first[b] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*b + i]) begin
          byte_first[b] = 3'(i);
        end
      end
    end
    if (byte_hit[0]) begin
      byte_index = 2'd0;
    end
    else if (byte_hit[1]) begin
      byte_index = 2'd1;
    end
    else if (byte_hit[2]) begin
      byte_index = 2'd2;
    end
    else begin
      byte_index = 2'd3;
    end
    first_of_word = {byte_index, byte_first[byte_index]};
  endfunction

  function automatic logic [GROUP_BITS-1:0] first_of_groups(input logic [GROUPS-1:0] bits);
    first_of_groups = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_groups = GROUP_BITS'(i);
      end
    end
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic seen;

    seen = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      lowest_group[i] = bits[i] && !seen;
      seen            = seen || bits[i];
    end
  endfunction

  function automatic logic [31:0] group_word(input logic [BUCKETS-1:0] bits, input logic [GROUPS-1:0] select);
    group_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_word = group_word | ({32{select[g]}} & bits[32*g +: 32]);
    end
  endfunction

  // ==========================================================================
  // Update requests
  // ==========================================================================

  // Requests are registered here, one cycle after their decision, to keep
  // the filing and pop decisions off the bitmap. Each bucket is also
  // registered as a one-hot group and bit, so that the bitmap and summary
  // updates need no decoder. The probes see a request as already done.
  logic                   set_request;
  logic [BUCKET_BITS-1:0] set_request_bucket;
  logic [GROUPS-1:0]      set_group;
  logic [31:0]            set_bit;
  logic                   pop_request;
  logic [BUCKET_BITS-1:0] pop_request_bucket;
  logic [GROUPS-1:0]      pop_group;
  logic [31:0]            pop_bit;
  logic                   drain_request;
  logic [BUCKET_BITS-1:0] drain_request_bucket;
  logic [GROUPS-1:0]      drain_group;
  logic [31:0]            drain_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_request   <= 1'b0;
      pop_request   <= 1'b0;
      drain_request <= 1'b0;
    end
    else begin
      set_request   <= set_valid;
      pop_request   <= pop_valid;
      drain_request <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_request_bucket   <= set_bucket;
    set_group            <= GROUPS'(1) << set_bucket[BUCKET_BITS-1:5];
    set_bit              <= 32'd1 << set_bucket[4:0];
    pop_request_bucket   <= pop_bucket;
    pop_group            <= GROUPS'(1) << pop_bucket[BUCKET_BITS-1:5];
    pop_bit              <= 32'd1 << pop_bucket[4:0];
    drain_request_bucket <= drain_bucket;
    drain_group          <= GROUPS'(1) << drain_bucket[BUCKET_BITS-1:5];
    drain_bit            <= 32'd1 << drain_bucket[4:0];
  end

  // ==========================================================================
  // Bitmap and summary
  // ==========================================================================

  always_comb begin
    logic [31:0] pop_mask;
    logic [31:0] drain_mask;
    logic [31:0] set_mask;

    pop_mask   = pop_request ? pop_bit : '0;
    drain_mask = drain_request ? drain_bit : '0;
    set_mask   = set_request ? set_bit : '0;
    for (int g = 0; g < GROUPS; g++) begin
      bitmap_next[32*g +: 32] = (bitmap[32*g +: 32] & ~({32{pop_group[g]}} & pop_mask) & ~({32{drain_group[g]}} & drain_mask))
                              | ({32{set_group[g]}} & set_mask);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_summary
    assign summary_next[g] = |bitmap_next[32*g +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap  <= '0;
      summary <= '0;
    end
    else begin
      bitmap  <= bitmap_next;
      summary <= summary_next;
    end
  end

  // The current bucket's bit is read a cycle early, then brought up to date
  // with the requests of that cycle. A bucket that has just moved is not
  // known yet and reads as empty.
  logic                   current_bit;
  logic                   last_set;
  logic                   last_pop;
  logic                   last_drain;
  logic [BUCKET_BITS-1:0] last_set_bucket;
  logic [BUCKET_BITS-1:0] last_pop_bucket;
  logic [BUCKET_BITS-1:0] last_drain_bucket;
  logic                   current_before_now;

  always_ff @(posedge clk) begin
    current_bit       <= bitmap[current_bucket];
    last_set          <= set_request;
    last_pop          <= pop_request;
    last_drain        <= drain_request;
    last_set_bucket   <= set_request_bucket;
    last_pop_bucket   <= pop_request_bucket;
    last_drain_bucket <= drain_request_bucket;
  end

  assign current_before_now = (last_set && last_set_bucket == current_bucket)
                           || (current_bit && !(last_pop && last_pop_bucket == current_bucket)
                               && !(last_drain && last_drain_bucket == current_bucket));
  assign current_occupied   = !current_moved
                           && ((current_before_now || (set_request && set_request_bucket == current_bucket))
                               && !(pop_request && pop_request_bucket == current_bucket)
                               && !(drain_request && drain_request_bucket == current_bucket));
  assign empty            = ~|summary;

  // The group word of the probe bucket is registered and the target's bit
  // picked from it a cycle later, so the target bucket must equal the probe
  // bucket of the cycle before.
  logic [31:0] target_word;
  logic        target_before_now;

  always_ff @(posedge clk) begin
    target_word <= bitmap[32*probe_bucket[BUCKET_BITS-1:5] +: 32];
  end

  assign target_before_now = (last_set && last_set_bucket == target_bucket)
                          || (target_word[target_bucket[4:0]] && !(last_pop && last_pop_bucket == target_bucket)
                              && !(last_drain && last_drain_bucket == target_bucket));
  assign target_occupied   = (target_before_now || (set_request && set_request_bucket == target_bucket))
                          && !(pop_request && pop_request_bucket == target_bucket)
                          && !(drain_request && drain_request_bucket == target_bucket);

  // ==========================================================================
  // Search, first stage
  // ==========================================================================

  // The ring search from the start bucket is split into the start group
  // (bits at or above the start bit), the groups above it, and a wrap to
  // the first occupied group, so no rotator is needed. The start is
  // registered as a one-hot group and as masks of the groups after it and
  // of the bits from it, so that no bit of the start drives the whole
  // bitmap's multiplexer.
  logic [BUCKET_BITS-1:0] start;
  logic [GROUPS-1:0]      start_select;
  logic [GROUPS-1:0]      start_after;
  logic [31:0]            start_from;
  logic [31:0]            start_word;
  logic [31:0]            start_word_above;
  logic [GROUPS-1:0]      groups_above;

  always_ff @(posedge clk) begin
    start        <= search_start;
    start_select <= GROUPS'(1) << search_start[BUCKET_BITS-1:5];
    start_after  <= {GROUPS{1'b1}} << (32'(search_start[BUCKET_BITS-1:5]) + 1);
    start_from   <= {32{1'b1}} << search_start[4:0];
  end

  assign start_word       = group_word(bitmap, start_select);
  assign start_word_above = start_word & start_from;
  assign groups_above     = summary & start_after;

  logic                   first_same_hit;
  logic [4:0]             first_same_bit;
  logic                   first_above_hit;
  logic                   first_any_hit;
  logic [GROUPS-1:0]      second_select;
  logic [GROUP_BITS-1:0]  second_group;
  logic [BUCKET_BITS-1:0] first_start;

  always_ff @(posedge clk) begin
    first_same_hit  <= |start_word_above;
    first_same_bit  <= first_of_word(start_word_above);
    first_above_hit <= |groups_above;
    first_any_hit   <= |summary;
    second_select   <= |groups_above ? lowest_group(groups_above) : lowest_group(summary);
    second_group    <= |groups_above ? first_of_groups(groups_above) : first_of_groups(summary);
    first_start     <= start;
  end

  // ==========================================================================
  // Search, second stage
  // ==========================================================================

  // A group emptied since the first stage gives no hit and an invalid
  // result, and the caller waits for the next one.
  logic [31:0] second_word;

  assign second_word = group_word(bitmap, second_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      found        <= 1'b0;
    end
    else begin
      result_valid <= first_same_hit || !first_any_hit || |second_word;
      found        <= first_same_hit || (first_any_hit && |second_word);
    end
  end

  always_ff @(posedge clk) begin
    if (first_same_hit) begin
      found_bucket <= {first_start[BUCKET_BITS-1:5], first_same_bit};
    end
    else begin
      found_bucket <= {second_group, first_of_word(second_word)};
    end
    found_start <= first_start;
  end

  // A current bucket never moves past an occupied bucket
  logic [BUCKET_BITS-1:0] current_before;

  always_ff @(posedge clk) begin
    current_before <= current_bucket;
  end

  function automatic logic passes_occupied(input logic [BUCKETS-1:0] bits, input logic [BUCKET_BITS-1:0] from,
                                           input logic [BUCKET_BITS-1:0] to);
    passes_occupied = 1'b0;
    for (int i = 0; i < BUCKETS; i++) begin
      if (bits[i] && BUCKET_BITS'(BUCKET_BITS'(i) - from) < BUCKET_BITS'(to - from)) begin
        passes_occupied = 1'b1;
      end
    end
  endfunction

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

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen && current_bucket != current_before) begin
      assert (!passes_occupied(bitmap, current_before, current_bucket))
        else $display("%m move %0d -> %0d passes occupied at %t", current_before, current_bucket, $time);
    end
  end

  // Pops, drains and filing never meet on one bucket in one cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(set_request && pop_request && set_request_bucket == pop_request_bucket));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(set_request && drain_request && set_request_bucket == drain_request_bucket));
`endif

endmodule

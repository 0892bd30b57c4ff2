// ============================================================================
// shp_qm_if.sv  Queue-manager pin registers, skid buffers, departure stage
// ============================================================================

module shp_qm_if
  import shp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               init_all,
  input  logic [3:0]         tunnel_base,

  input  logic               act_valid,
  output logic               act_ready,
  input  logic [31:0]        act_data,
  input  logic               rq_valid,
  output logic               rq_ready,
  input  logic [31:0]        rq_data,
  output logic               dep_valid,
  input  logic               dep_ready,
  output logic [15:0]        dep_data,

  output logic               rq_head_valid,
  output logic [31:0]        rq_head_data,
  input  logic               rq_head_taken,
  output logic               act_head_valid,
  output logic [31:0]        act_head_data,
  input  logic               act_head_taken,

  input  logic               selector_dep_valid,
  input  logic [INDEX_W+1:0] selector_dep_data,
  output logic               selector_dep_ready,
  output logic               dep_sent,

  output logic               activation,
  output logic               departure_empty
);

  // Channel 0 carries requeues and channel 1 activations.
  localparam int CHANNELS = 2;

  // Ready is a flop, so two transfers can already be under way when it
  // falls, and the head is consumed one cycle after it is written. Three
  // entries keep ready high at one transfer per cycle.
  localparam int SKID_DEPTH = 3;

  logic [CHANNELS-1:0]   pin_valid;
  logic [31:0]           pin_data [CHANNELS];
  logic [CHANNELS-1:0]   shown_ready;
  logic [CHANNELS-1:0]   ready;
  logic [CHANNELS-1:0]   transfer;
  logic [CHANNELS-1:0]   head_taken;

  logic [SKID_DEPTH-1:0] skid_valid [CHANNELS];
  logic [31:0]           skid_data  [CHANNELS][SKID_DEPTH];
  logic [SKID_DEPTH-1:0] kept_valid [CHANNELS];
  logic [SKID_DEPTH-1:0] skid_write [CHANNELS];
  logic [SKID_DEPTH-1:0] next_valid [CHANNELS];
  logic [CHANNELS-1:0]   room_ahead;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid   <= '0;
      shown_ready <= '0;
    end
    else begin
      pin_valid[0] <= rq_valid;
      pin_valid[1] <= act_valid;
      shown_ready  <= ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data[0] <= rq_data;
    pin_data[1] <= act_data;
  end

  assign transfer   = pin_valid & shown_ready;
  assign head_taken = {act_head_taken, rq_head_taken};

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      kept_valid[c] = head_taken[c] ? (skid_valid[c] >> 1) : skid_valid[c];
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (i == 0) begin
          skid_write[c][i] = transfer[c] && !kept_valid[c][0];
        end
        else begin
          skid_write[c][i] = transfer[c] && !kept_valid[c][i] && kept_valid[c][i-1];
        end
      end
      next_valid[c] = kept_valid[c] | skid_write[c];
    end
  end

  // Room for one more transfer beyond those already allowed
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (ready[c]) begin
        room_ahead[c] = !next_valid[c][SKID_DEPTH-2];
      end
      else begin
        room_ahead[c] = !next_valid[c][SKID_DEPTH-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= '0;
      activation <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        skid_valid[c] <= '0;
      end
    end
    else begin
      ready      <= init_all ? room_ahead : '0;
      activation <= transfer[1] || (|skid_valid[1]);
      for (int c = 0; c < CHANNELS; c++) begin
        skid_valid[c] <= next_valid[c];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [31:0] stored;

      shp_clock_gate u_gate (
        .clk         (clk),
        .enable      (skid_write[c][i] || (head_taken[c] && skid_valid[c][i])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (i == SKID_DEPTH - 1) begin : g_tail
        always_ff @(posedge entry_clk) begin
          stored <= pin_data[c];
        end
      end
      else begin : g_body
        always_ff @(posedge entry_clk) begin
          stored <= skid_write[c][i] ? pin_data[c] : skid_data[c][i+1];
        end
      end

      assign skid_data[c][i] = stored;
    end
  end

  assign rq_ready       = ready[0];
  assign act_ready      = ready[1];
  assign rq_head_valid  = skid_valid[0][0];
  assign rq_head_data   = skid_data[0][0];
  assign act_head_valid = skid_valid[1][0];
  assign act_head_data  = skid_data[1][0];

  // ==========================================================================
  // Departure output stage
  // ==========================================================================

  // dep_ready goes straight into the output stage, so dep_valid and dep_data
  // hold until the transfer. Only the load select of the head register
  // depends on it, to keep the 330 ps input budget.

  // The head stays empty for the cycle after each transfer, so departures
  // leave at most one every 2 cycles even when the spare and the queue's
  // head have backed up behind a stall.

  logic               current_valid;
  logic [INDEX_W+1:0] current_data;
  logic               spare_valid;
  logic [INDEX_W+1:0] spare_data;
  logic [3:0]         base_copy;
  logic               intake;
  logic               load_current;
  logic               refill_valid;
  logic [INDEX_W+1:0] refill_data;
  logic               next_current_valid;
  logic               next_spare_valid;

  assign intake       = selector_dep_valid && selector_dep_ready;
  assign load_current = !current_valid || dep_ready;
  assign refill_valid = !current_valid && (spare_valid || intake);
  assign refill_data  = spare_valid ? spare_data : selector_dep_data;
  assign dep_valid    = current_valid;
  assign dep_data     = {base_copy, current_data};

  always_comb begin
    next_current_valid = load_current ? refill_valid : current_valid;

    if (current_valid) begin
      next_spare_valid = spare_valid || intake;
    end
    else begin
      next_spare_valid = spare_valid && intake;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid      <= 1'b0;
      spare_valid        <= 1'b0;
      selector_dep_ready <= 1'b0;
      dep_sent           <= 1'b0;
    end
    else begin
      current_valid      <= next_current_valid;
      spare_valid        <= next_spare_valid;
      selector_dep_ready <= !next_spare_valid;
      dep_sent           <= current_valid && dep_ready;
    end
  end

  // Spare loads on every intake; its valid bit says whether the copy is used
  always_ff @(posedge clk) begin
    base_copy <= tunnel_base;
    if (load_current) begin
      current_data <= refill_data;
    end
    if (intake) begin
      spare_data <= selector_dep_data;
    end
  end

  assign departure_empty = !current_valid && !spare_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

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
    if (rst_n === 1'b1 && reset_seen) begin
      assert (!(transfer[0] && (&kept_valid[0])));
      assert (!(transfer[1] && (&kept_valid[1])));
    end
  end
`endif

endmodule

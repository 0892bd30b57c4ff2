// ============================================================================
// shp_outstanding.sv  Departures of one bank awaiting requeue
// ============================================================================

module shp_outstanding
  import shp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   insert,
  input  logic [INDEX_W-1:0]     insert_tunnel,
  input  logic [TAG_W-1:0]       insert_finish,
  input  logic                   remove,
  input  logic [INDEX_W-1:0]     remove_tunnel,
  input  logic [MAX_OUTSTANDING-1:0] scan_slot,
  input  logic                   send,
  input  logic [SLOT_W-1:0]      send_slot,
  input  logic [MARK_W-1:0]      send_distance,
  input  logic                   send_span,
  input  logic                   send_short,
  input  logic                   send_coming,
  input  logic [MARK_W-1:0]      line_count,
  input  logic [MARK_W-1:0]      mark_base,
  input  logic [MARK_W-1:0]      hold_base,
  input  logic [TAG_W-1:0]       virtual_time,

  output logic                   room,
  output logic [SLOT_W-1:0]      free_index,
  output logic                   held_valid,
  output logic [TAG_W-1:0]       held_finish,
  output logic                   released_any,
  output logic                   passed_any,
  output logic                   removed_paced,
  output logic                   stand_passed,
  output logic                   release_valid,
  output logic [INDEX_W-1:0]     release_tunnel
);

  localparam int ENTRIES = MAX_OUTSTANDING;

  typedef enum logic [1:0] {
    STAGE_UNSENT      = 2'd0,
    STAGE_TRANSFERRED = 2'd1,
    STAGE_SENT        = 2'd2,
    STAGE_SPAN_PASSED = 2'd3
  } stage_t;

  logic [ENTRIES-1:0] entry_valid;
  logic [INDEX_W-1:0] entry_tunnel [ENTRIES];
  logic [TAG_W-1:0]   entry_finish [ENTRIES];
  logic [MARK_W-1:0]  entry_mark   [ENTRIES];
  logic [ENTRIES-1:0] entry_span;
  logic [LEAD_W-1:0]  entry_lead   [ENTRIES];
  logic [ENTRIES-1:0] entry_released;
  logic [ENTRIES-1:0] entry_passed;
  stage_t             entry_stage  [ENTRIES];

  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] send_hit;
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] match;

  // ==========================================================================
  // Slot allocation and removal
  // ==========================================================================

  always_comb begin
    free_slot  = '0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_slot    = '0;
        free_slot[i] = 1'b1;
        free_index   = SLOT_W'(i);
      end
    end
  end

  assign write_slot = insert ? free_slot : '0;
  assign next_valid = (entry_valid & ~match) | write_slot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i]    = remove && entry_valid[i] && (entry_tunnel[i] == remove_tunnel);
      send_hit[i] = send && (send_slot == SLOT_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      room          <= 1'b1;
      released_any  <= 1'b0;
      passed_any    <= 1'b0;
      removed_paced <= 1'b0;
    end
    else begin
      entry_valid   <= next_valid;
      room          <= !(&next_valid);
      released_any  <= |(entry_valid & entry_released);
      passed_any    <= |(entry_valid & ~entry_released & entry_passed);
      removed_paced <= |(match & (entry_released | entry_passed));
    end
  end

  // ==========================================================================
  // Scan read and release
  // ==========================================================================

  logic               scanned_valid;
  logic [1:0]         scanned_stage;
  logic [TAG_W-1:0]   scanned_finish;
  logic [MARK_W-1:0]  scanned_mark;
  logic               scanned_span;
  logic [LEAD_W-1:0]  scanned_lead;
  logic               scanned_released;
  logic               scanned_passed;
  logic [INDEX_W-1:0] scanned_tunnel;
  logic               marking;
  logic [MARK_W-1:0]  new_mark;
  logic [MARK_W-1:0]  mark_distance;
  logic               mark_passed;
  logic               scanned_short;
  logic [MARK_W-1:0]  lead_distance;
  logic [LEAD_W-1:0]  new_lead;
  logic [MARK_W-1:0]  pace_distance;
  logic               pace_passed;
  logic               releasing;
  logic               release_now;
  stage_t             scanned_next;

  assign scanned_valid    = |(entry_valid & scan_slot);
  assign scanned_span     = |(entry_span & scan_slot);
  assign scanned_released = |(entry_released & scan_slot);
  assign scanned_passed   = |(entry_passed & scan_slot);

  always_comb begin
    scanned_stage  = '0;
    scanned_finish = '0;
    scanned_mark   = '0;
    scanned_tunnel = '0;
    scanned_lead   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      scanned_lead   = scanned_lead   | (entry_lead[i]   & {LEAD_W{scan_slot[i]}});
      scanned_stage  = scanned_stage  | (entry_stage[i]  & {2{scan_slot[i]}});
      scanned_finish = scanned_finish | (entry_finish[i] & {TAG_W{scan_slot[i]}});
      scanned_mark   = scanned_mark   | (entry_mark[i]   & {MARK_W{scan_slot[i]}});
      scanned_tunnel = scanned_tunnel | (entry_tunnel[i] & {INDEX_W{scan_slot[i]}});
    end
  end

  // The transfer writes the distance from V to F into the mark. The first
  // visit after the transfer turns it into the low bits of the line count
  // at which the departure's pace passes F, one unit late so that it never
  // precedes the count at the transfer. It then lies at most 2^(MARK_W-1)
  // units ahead of the count, so its distance reads correctly until the
  // release.
  assign mark_distance = line_count - scanned_mark;
  assign mark_passed   = !mark_distance[MARK_W-1];
  assign marking       = scanned_valid && scanned_stage == STAGE_TRANSFERRED && !send_coming;

  // A departure whose F lay within RELEASE_HOLD units of V at its transfer
  // is held for RELEASE_HOLD all the same. The transfer writes its pass
  // point, the count at which line rate has carried V past F, in place of
  // the distance. The first visit writes the mark and keeps the pass point
  // as a lead before it, and every visit that finds the count at or past
  // the pass point notes the entry passed. It is still released at the
  // mark.
  assign scanned_short = scanned_lead != '0;
  assign new_mark      = scanned_short ? hold_base : mark_base + scanned_mark;
  assign lead_distance = hold_base - scanned_mark;
  assign new_lead      = !scanned_short ? '0
                       : (lead_distance > MARK_W'({LEAD_W{1'b1}})) ? '1 : lead_distance[LEAD_W-1:0];
  assign pace_distance = line_count - scanned_mark + MARK_W'(scanned_lead);
  assign pace_passed   = scanned_short && (scanned_stage == STAGE_TRANSFERRED ? mark_passed
                                           : scanned_stage == STAGE_SENT && !pace_distance[MARK_W-1]);

  // The mark is written in the cycle after the visit, to keep the add off
  // the entries' load. The slot is next visited a pass later.
  logic               mark_write;
  logic [ENTRIES-1:0] mark_slot;
  logic [MARK_W-1:0]  mark_value;
  logic [LEAD_W-1:0]  mark_lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_write <= 1'b0;
    end
    else begin
      mark_write <= marking;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot  <= scan_slot;
    mark_value <= new_mark;
    mark_lead  <= new_lead;
  end

  always_comb begin
    scanned_next = stage_t'(scanned_stage);
    releasing    = 1'b0;
    case (stage_t'(scanned_stage))
      // The marks share one write port with the transfers, which go first
      STAGE_TRANSFERRED: begin
        if (!send_coming) begin
          scanned_next = STAGE_SENT;
        end
      end
      STAGE_SENT: begin
        if (mark_passed && scanned_span) begin
          scanned_next = STAGE_SPAN_PASSED;
        end
        else if (mark_passed) begin
          releasing = !scanned_released;
        end
      end
      // One more visit carries the line count past the full span
      STAGE_SPAN_PASSED: begin
        releasing = !scanned_released;
      end
      default: begin
      end
    endcase
  end

  // A held departure bounds jumps by its F while neither V nor its pace has
  // passed it, and one found released in this visit still does. A passed F
  // is noted, because it paces V until the entry leaves.
  logic             held;
  logic             passed_now;
  logic [TAG_W-1:0] finish_lag;

  assign finish_lag  = scanned_finish - virtual_time;
  assign passed_now  = finish_lag[TAG_W-1] || pace_passed;
  assign held        = !scanned_released && !scanned_passed;
  assign held_valid  = scanned_valid && held && !passed_now;
  assign held_finish = scanned_finish;

  // Release on a lag of more than RELEASE_LAG units behind V, exact for a
  // power of two from the bits of the same difference
  localparam int LAG_SHIFT = $clog2(RELEASE_LAG) + PACE_SHIFT;

  logic lag_exceeded;
  logic lag_release;

  assign lag_exceeded = finish_lag[TAG_W-1] && !(&finish_lag[TAG_W-2:LAG_SHIFT]);
  assign lag_release  = lag_exceeded && !scanned_released && stage_t'(scanned_stage) != STAGE_UNSENT;
  assign release_now  = releasing || lag_release;

  // The F that V stands at is noted passed by its pace, so the stand ends
  // now rather than when the pass publishes the pair without it
  assign stand_passed = scanned_valid && held && pace_passed && (scanned_finish == virtual_time);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= scanned_valid && release_now;
    end
  end

  always_ff @(posedge clk) begin
    release_tunnel <= scanned_tunnel;
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic               entry_clk;
    logic               mark_clk;
    logic [INDEX_W-1:0] stored_tunnel;
    logic [TAG_W-1:0]   stored_finish;
    logic [MARK_W-1:0]  stored_mark;
    logic               stored_span;
    logic [LEAD_W-1:0]  stored_lead;
    stage_t             stored_stage;
    logic               stored_released;
    logic               stored_passed;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    shp_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (send_hit[i] || (mark_write && mark_slot[i])),
      .test_enable (scan_en),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_tunnel <= insert_tunnel;
      stored_finish <= insert_finish;
    end

    always_ff @(posedge mark_clk) begin
      stored_mark <= send ? send_distance : mark_value;
      stored_lead <= send ? {LEAD_W{send_short}} : mark_lead;
      if (send) begin
        stored_span <= send_span;
      end
    end

    always_ff @(posedge clk) begin
      if (write_slot[i]) begin
        stored_stage    <= STAGE_UNSENT;
        stored_released <= 1'b0;
        stored_passed   <= 1'b0;
      end
      else begin
        if (send_hit[i]) begin
          stored_stage <= STAGE_TRANSFERRED;
        end
        else if (scan_slot[i]) begin
          stored_stage <= scanned_next;
        end
        if (scan_slot[i] && release_now) begin
          stored_released <= 1'b1;
        end
        if (scan_slot[i] && passed_now) begin
          stored_passed <= 1'b1;
        end
      end
    end

    assign entry_tunnel[i]   = stored_tunnel;
    assign entry_finish[i]   = stored_finish;
    assign entry_mark[i]     = stored_mark;
    assign entry_span[i]     = stored_span;
    assign entry_lead[i]     = stored_lead;
    assign entry_stage[i]    = stored_stage;
    assign entry_released[i] = stored_released;
    assign entry_passed[i]   = stored_passed;
  end

endmodule

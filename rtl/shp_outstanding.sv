// ============================================================================
// shp_outstanding.sv  Departures of one bank awaiting requeue
// ============================================================================

module shp_outstanding
  import shp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               insert,
  input  logic [INDEX_W-1:0] insert_tunnel,
  input  logic [TAG_W-1:0]   insert_finish,
  input  logic               remove,
  input  logic [INDEX_W-1:0] remove_tunnel,

  output logic               room,
  output logic               earliest_valid,
  output logic [TAG_W-1:0]   earliest_finish,
  output logic               current
);

  localparam int ENTRIES = MAX_OUTSTANDING;

  logic [ENTRIES-1:0] entry_valid;
  logic [INDEX_W-1:0] entry_tunnel [ENTRIES];
  logic [TAG_W-1:0]   entry_finish [ENTRIES];

  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] entry_clk;

  logic [ENTRIES-1:0] scan_slot;
  logic               scan_last;
  logic               scanned_valid;
  logic [TAG_W-1:0]   scanned_finish;
  logic               partial_valid;
  logic [TAG_W-1:0]   partial_finish;
  logic               fold_valid;
  logic [TAG_W-1:0]   fold_finish;
  logic               changed;
  logic               pass_clean;

  function automatic logic precedes(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] difference;
    difference = a - b;
    return difference[TAG_W-1];
  endfunction

  // ==========================================================================
  // Slot allocation and removal
  // ==========================================================================

  always_comb begin
    free_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign write_slot = insert ? free_slot : '0;
  assign next_valid = (entry_valid & ~match) | write_slot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = remove && entry_valid[i] && (entry_tunnel[i] == remove_tunnel);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      room        <= 1'b1;
    end
    else begin
      entry_valid <= next_valid;
      room        <= !(&next_valid);
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [INDEX_W-1:0] stored_tunnel;
    logic [TAG_W-1:0]   stored_finish;

    always_ff @(posedge entry_clk[i]) begin
      stored_tunnel <= insert_tunnel;
      stored_finish <= insert_finish;
    end

    assign entry_tunnel[i] = stored_tunnel;
    assign entry_finish[i] = stored_finish;
  end

  // ==========================================================================
  // Earliest finish scan
  // ==========================================================================

  // One entry is folded per cycle and the result is published at the end of
  // each pass. The published value is current only after a whole pass with
  // no insert or removal, and the selector takes no jump before that. This
  // keeps the candidates' finish tags and the grant out of the search. A
  // change in the last cycle of a pass lands in time for the next pass.

  // The scan position is one-hot, to keep a decoder out of the read
  assign scan_last     = scan_slot[ENTRIES-1];
  assign scanned_valid = |(entry_valid & scan_slot);
  assign changed       = insert || (|match);

  always_comb begin
    scanned_finish = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      scanned_finish = scanned_finish | (entry_finish[i] & {TAG_W{scan_slot[i]}});
    end
  end

  always_comb begin
    fold_valid = partial_valid || scanned_valid;
    if (partial_valid && (!scanned_valid || !precedes(scanned_finish, partial_finish))) begin
      fold_finish = partial_finish;
    end
    else begin
      fold_finish = scanned_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot      <= ENTRIES'(1);
      partial_valid  <= 1'b0;
      pass_clean     <= 1'b1;
      earliest_valid <= 1'b0;
      current        <= 1'b1;
    end
    else begin
      scan_slot     <= {scan_slot[ENTRIES-2:0], scan_slot[ENTRIES-1]};
      partial_valid <= fold_valid && !scan_last;

      if (scan_last) begin
        earliest_valid <= fold_valid;
        pass_clean     <= 1'b1;
        current        <= pass_clean && !changed;
      end
      else begin
        pass_clean     <= pass_clean && !changed;
        current        <= current && !changed;
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_finish <= fold_finish;
    if (scan_last) begin
      earliest_finish <= fold_finish;
    end
  end

endmodule

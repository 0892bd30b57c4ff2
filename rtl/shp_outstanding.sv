// ============================================================================
// shp_outstanding.sv  Departures of one bank awaiting requeue
// ============================================================================

module shp_outstanding
  import shp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               offered,
  input  logic               insert,
  input  logic [INDEX_W-1:0] insert_tunnel,
  input  logic [TAG_W-1:0]   insert_finish,
  input  logic               remove,
  input  logic [INDEX_W-1:0] remove_tunnel,

  output logic               room,
  output logic               earliest_valid,
  output logic [TAG_W-1:0]   earliest_finish
);

  localparam int ENTRIES = MAX_OUTSTANDING;

  logic [ENTRIES-1:0] entry_valid;
  logic [INDEX_W-1:0] entry_tunnel [ENTRIES];
  logic [TAG_W-1:0]   entry_finish [ENTRIES];

  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] write_slot;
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
  logic               merged_valid;
  logic [TAG_W-1:0]   merged_finish;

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
  assign room       = !(&entry_valid);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = remove && entry_valid[i] && (entry_tunnel[i] == remove_tunnel);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      entry_valid <= (entry_valid & ~match) | write_slot;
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
  // each pass. Removals wait for the next pass. Every candidate on offer is
  // folded into both the running pass and the published value, whether it is
  // granted or not, which keeps the grant out of this path. The published
  // finish is therefore never later than the true earliest one.

  // The scan position is one-hot, to keep a decoder out of the read
  assign scan_last     = scan_slot[ENTRIES-1];
  assign scanned_valid = |(entry_valid & scan_slot);

  always_comb begin
    scanned_finish = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      scanned_finish = scanned_finish | (entry_finish[i] & {TAG_W{scan_slot[i]}});
    end
  end

  always_comb begin
    logic take_partial;
    logic take_scanned;
    take_partial = partial_valid
                && (!scanned_valid || !precedes(scanned_finish, partial_finish))
                && (!offered || !precedes(insert_finish, partial_finish));
    take_scanned = scanned_valid
                && (!offered || !precedes(insert_finish, scanned_finish));
    fold_valid = partial_valid || scanned_valid || offered;
    if (take_partial) begin
      fold_finish = partial_finish;
    end
    else if (take_scanned) begin
      fold_finish = scanned_finish;
    end
    else begin
      fold_finish = insert_finish;
    end
  end

  always_comb begin
    merged_valid = earliest_valid || offered;
    if (earliest_valid && (!offered || !precedes(insert_finish, earliest_finish))) begin
      merged_finish = earliest_finish;
    end
    else begin
      merged_finish = insert_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slot      <= ENTRIES'(1);
      partial_valid  <= 1'b0;
      earliest_valid <= 1'b0;
    end
    else begin
      scan_slot      <= {scan_slot[ENTRIES-2:0], scan_slot[ENTRIES-1]};
      partial_valid  <= fold_valid && !scan_last;
      earliest_valid <= scan_last ? fold_valid : merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_finish  <= fold_finish;
    earliest_finish <= scan_last ? fold_finish : merged_finish;
  end

endmodule

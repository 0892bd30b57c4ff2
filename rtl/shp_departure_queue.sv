// ============================================================================
// shp_departure_queue.sv  Selector departure queue with flop head
// ============================================================================

module shp_departure_queue
  import shp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [INDEX_W+1:0]   push_data,
  input  logic                 pop,

  output logic                 head_valid,
  output logic [INDEX_W+1:0]   head_data,
  output logic                 full
);

  localparam int DEPTH  = DEP_QUEUE_DEPTH;
  localparam int WIDTH  = INDEX_W + 2;

  // Entry 0 is the head. Occupancy is kept as a thermometer, so
  // entry_valid[0] is a flop as well.
  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  logic             ready_seen;
  logic             shown;
  logic             presented;
  logic             shift;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] entry_load;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // The pop port is registered before the queue moves, and the head is
  // shifted out one cycle after its transfer. The head is withdrawn for
  // that one cycle, so that it is not taken twice. This is the only gate
  // between the pop port and a flop.

  assign shift         = ready_seen && shown;
  assign shifted_valid = shift ? (entry_valid >> 1) : entry_valid;
  assign next_valid    = shifted_valid | write_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_slot[i] = push && !shifted_valid[0];
      end
      else begin
        write_slot[i] = push && !shifted_valid[i] && shifted_valid[i-1];
      end
      entry_load[i] = write_slot[i] || (shift && entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      ready_seen  <= 1'b0;
      shown       <= 1'b0;
      presented   <= 1'b0;
    end
    else begin
      entry_valid <= next_valid;
      ready_seen  <= pop;
      shown       <= presented;
      presented   <= next_valid[0] && !(presented && pop);
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    if (i == DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk[i]) begin
        stored <= push_data;
      end
    end
    else begin : g_body
      always_ff @(posedge entry_clk[i]) begin
        stored <= write_slot[i] ? push_data : entry_data[i+1];
      end
    end

    assign entry_data[i] = stored;
  end

  assign head_valid = presented;
  assign head_data  = entry_data[0];
  assign full       = entry_valid[DEPTH-1];

endmodule

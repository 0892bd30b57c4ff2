// ============================================================================
// shp_bank_intake.sv  Bank event buffer and credit return
// ============================================================================

module shp_bank_intake #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ev_valid,
  input  logic [WIDTH-1:0] ev_data,
  output logic             ev_credit,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take,
  input  logic [9:0]       probe_index,
  output logic             probe_requeue,
  output logic             activation
);

  localparam int POINTER_W = $clog2(DEPTH);

  localparam logic [2:0] KIND_ACTIVATE = 3'd1;
  localparam logic [2:0] KIND_REQUEUE  = 3'd2;

  logic                 arrival_valid;
  logic [WIDTH-1:0]     arrival_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W:0]   activations;
  logic                 activation_arriving;
  logic                 activation_leaving;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end
    else begin
      arrival_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= ev_data;
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= arrival_data;
    end

    assign storage[i] = entry_data;
  end

  // ==========================================================================
  // Pointers and credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      activations   <= '0;
      ev_credit     <= 1'b0;
    end
    else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count       <= count + (POINTER_W+1)'(arrival_valid) - (POINTER_W+1)'(head_take);
      activations <= activations + (POINTER_W+1)'(activation_arriving) - (POINTER_W+1)'(activation_leaving);
      ev_credit <= head_take;
    end
  end

  assign head_valid = count != '0;
  assign head_data  = storage[read_pointer];

  // ==========================================================================
  // Activations and requeues held
  // ==========================================================================

  assign activation_arriving = arrival_valid && arrival_data[47:45] == KIND_ACTIVATE;
  assign activation_leaving  = head_take && head_data[47:45] == KIND_ACTIVATE;
  assign activation          = (activations != '0) || activation_arriving;

  always_comb begin
    probe_requeue = arrival_valid && arrival_data[47:45] == KIND_REQUEUE && arrival_data[41:32] == probe_index;
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_W-1:0] place;
      place = POINTER_W'(i) - read_pointer;
      if ((POINTER_W+1)'(place) < count && storage[i][47:45] == KIND_REQUEUE && storage[i][41:32] == probe_index) begin
        probe_requeue = 1'b1;
      end
    end
  end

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

  // The top sends only on credit, so an arrival always finds a free slot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) arrival_valid |-> count < (POINTER_W+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) head_take |-> head_valid);
`endif

endmodule

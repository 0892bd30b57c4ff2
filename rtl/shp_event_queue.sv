// ============================================================================
// shp_event_queue.sv  Per-bank event queue with intake credits
// ============================================================================

module shp_event_queue
  import shp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rq_write,
  input  logic [47:0] rq_event,
  output logic        rq_accept,
  input  logic        act_write,
  input  logic [47:0] act_event,
  output logic        act_accept,
  input  logic        reg_write,
  input  logic [47:0] reg_event,
  output logic        reg_accept,

  output logic        ev_valid,
  output logic [47:0] ev_data,
  input  logic        ev_credit,

  output logic        activation
);

  localparam int DEPTH     = EVQ_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int CREDIT_W  = $clog2(INTAKE_DEPTH + 1);

  // The bank raises pending two cycles after ev_valid at the latest, so the
  // activation flag is held for that long after each activation is sent, to
  // leave no gap between the two.
  localparam int BUSY_HOLD = 3;

  localparam logic [2:0] KIND_ACTIVATE = 3'd1;

  logic [47:0]          entry_data [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [CREDIT_W-1:0]  credit;
  logic [COUNT_W-1:0]   activations;
  logic                 activation_sent;
  logic [BUSY_HOLD-1:0] sent_history;

  logic [COUNT_W-1:0]   free;
  logic [POINTER_W-1:0] act_pointer;
  logic [POINTER_W-1:0] reg_pointer;
  logic [DEPTH-1:0]     load_rq;
  logic [DEPTH-1:0]     load_act;
  logic [DEPTH-1:0]     load_reg;
  logic [1:0]           written;
  logic                 send;

  // ==========================================================================
  // Write ports in order: requeue, activation, register
  // ==========================================================================

  assign free       = COUNT_W'(DEPTH) - count;
  assign rq_accept  = rq_write && (free >= COUNT_W'(1));
  assign act_accept = act_write && (free >= COUNT_W'(1) + COUNT_W'(rq_accept));
  assign reg_accept = reg_write && (free >= COUNT_W'(1) + COUNT_W'(rq_accept) + COUNT_W'(act_accept));

  assign act_pointer = write_pointer + POINTER_W'(rq_accept);
  assign reg_pointer = act_pointer + POINTER_W'(act_accept);
  assign written     = 2'(rq_accept) + 2'(act_accept) + 2'(reg_accept);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_rq[i]  = rq_accept && (write_pointer == POINTER_W'(i));
      load_act[i] = act_accept && (act_pointer == POINTER_W'(i));
      load_reg[i] = reg_accept && (reg_pointer == POINTER_W'(i));
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [47:0] stored;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_rq[i] || load_act[i] || load_reg[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (load_rq[i]) begin
        stored <= rq_event;
      end
      else if (load_act[i]) begin
        stored <= act_event;
      end
      else begin
        stored <= reg_event;
      end
    end

    assign entry_data[i] = stored;
  end

  // ==========================================================================
  // Send to the bank on credits
  // ==========================================================================

  assign send = (count != '0) && (credit != '0);

  // Activations held or just sent
  logic activation_leaving;

  assign activation_leaving = send && entry_data[read_pointer][47:45] == KIND_ACTIVATE;
  assign activation_sent    = ev_valid && ev_data[47:45] == KIND_ACTIVATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= CREDIT_W'(INTAKE_DEPTH);
      ev_valid      <= 1'b0;
      activations   <= '0;
      sent_history  <= '0;
      activation    <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + POINTER_W'(written);
      read_pointer  <= read_pointer + POINTER_W'(send);
      count         <= count + COUNT_W'(written) - COUNT_W'(send);
      credit        <= credit + CREDIT_W'(ev_credit) - CREDIT_W'(send);
      ev_valid      <= send;
      activations   <= activations + COUNT_W'(act_accept) - COUNT_W'(activation_leaving);
      sent_history  <= {sent_history[BUSY_HOLD-2:0], activation_sent};
      activation    <= (activations != '0) || activation_sent || (|sent_history);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ev_data <= entry_data[read_pointer];
    end
  end

endmodule

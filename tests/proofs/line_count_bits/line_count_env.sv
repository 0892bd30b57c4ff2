// ============================================================================
// line_count_env.sv  Selector beside the mutant's line count, for the proof
// ============================================================================

module line_count_env
  import shp_pkg::*;
(
  input  logic                        rst_n,
  input  logic [BANKS-1:0]            cand_valid,
  input  logic [BANKS-1:0]            cand_seq,
  input  logic [BANKS-1:0]            cand_last,
  input  logic [BANKS-1:0]            elig,
  input  logic [BANKS-1:0]            pending,
  input  logic [BANKS-1:0]            rq_done,
  input  logic [BANKS-1:0]            shape_valid,
  input  logic [BANKS-1:0]            shape_below,
  input  logic [BANKS-1:0]            cand_more,
  input  logic [BANKS-1:0]            scrub_wrap,
  input  logic [BANKS-1:0]            init_done,
  input  logic [BANKS*INDEX_W-1:0]    cand_tunnel,
  input  logic [BANKS*INDEX_W-1:0]    rq_done_tunnel,
  input  logic [BANKS*TAG_W-1:0]      cand_finish,
  input  logic [BANKS*TAG_W-1:0]      shape_start,
  input  logic [BANKS*LEN_W-1:0]      cand_length,
  input  logic                        dep_ready,
  input  logic                        dep_sent,
  input  logic [15:0]                 credit_in
);

  // Global clock of the solver, and clk at half its rate
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  logic [SEL_SCAN_CHAINS-1:0] scan_out;
  logic [BANKS-1:0]           grant_valid;
  logic [TAG_W-1:0]           vt;
  logic [BANKS-1:0]           release_valid;
  logic [BANKS*INDEX_W-1:0]   release_tunnel;
  logic                       dep_valid;
  logic [INDEX_W+1:0]         dep_data;
  logic [23:0]                stat_credit;
  logic                       stat_departure;

  shp_selector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .cand_valid     (cand_valid),
    .cand_seq       (cand_seq),
    .cand_last      (cand_last),
    .elig           (elig),
    .pending        (pending),
    .rq_done        (rq_done),
    .shape_valid    (shape_valid),
    .shape_below    (shape_below),
    .cand_more      (cand_more),
    .scrub_wrap     (scrub_wrap),
    .init_done      (init_done),
    .cand_tunnel    (cand_tunnel),
    .rq_done_tunnel (rq_done_tunnel),
    .cand_finish    (cand_finish),
    .shape_start    (shape_start),
    .cand_length    (cand_length),
    .grant_valid    (grant_valid),
    .vt             (vt),
    .release_valid  (release_valid),
    .release_tunnel (release_tunnel),
    .dep_valid      (dep_valid),
    .dep_data       (dep_data),
    .dep_ready      (dep_ready),
    .dep_sent       (dep_sent),
    .credit_in      (credit_in),
    .stat_credit    (stat_credit),
    .stat_departure (stat_departure)
  );

  // ==========================================================================
  // The mutant's count, with bit 22 of the sum held at 1
  // ==========================================================================

  logic [TAG_W-1:0] mutant_count;

  always @(posedge clk) begin
    if (!dut.reset_n) begin
      mutant_count <= '0;
    end
    else begin
      mutant_count <= (mutant_count + (dut.line_phase == 2'd0 ? TAG_W'(41) : TAG_W'(42))) | (TAG_W'(1) << 22);
    end
  end

  // ==========================================================================
  // The run starts in reset, and rst_n changes only at a rising edge of clk
  // ==========================================================================

  logic first = 1'b1;
  logic clk_was;
  logic rst_was;
  logic reset_done = 1'b0;

  always @(posedge formal_clock) begin
    first   <= 1'b0;
    clk_was <= clk;
    rst_was <= rst_n;
  end

  always @(posedge clk) begin
    if (!dut.reset_n) begin
      reset_done <= 1'b1;
    end
  end

  always @* begin
    if (first) begin
      assume (!clk);
`ifndef NO_RESET
      assume (!rst_n);
`endif
    end
    if (!first && !(clk && !clk_was)) begin
      assume (rst_n == rst_was);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The selector reads line_count in bits 7 to 17 only
  always @* begin
`ifdef NO_RESET
    if (!first) begin
`else
    if (!first && reset_done) begin
`endif
      assert (dut.line_count[21:0] == mutant_count[21:0]);
    end
  end

  always @* begin
    if (!first && reset_done) begin
      cover (dut.line_count[22] != mutant_count[22]);
    end
  end

endmodule

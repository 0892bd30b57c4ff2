// ============================================================================
// shp_tag_unit.sv  Start and finish tag pipeline
// ============================================================================

module shp_tag_unit
  import shp_pkg::*;
#(
  parameter int CONTEXT_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [1:0]           in_rule,
  input  logic [TAG_W-1:0]     in_stored_finish,
  input  logic [LEN_W-1:0]     in_length,
  input  logic [WEIGHT_W-1:0]  in_weight,
  input  logic [TAG_W-1:0]     vt,
  input  logic [CONTEXT_W-1:0] in_context,
  output logic                 out_valid,
  output logic [TAG_W-1:0]     out_start,
  output logic [TAG_W-1:0]     out_finish,
  output logic [CONTEXT_W-1:0] out_context
);

  logic                 stage1_valid;
  logic [1:0]           stage1_rule;
  logic [TAG_W-1:0]     stage1_stored_finish;
  logic [35:0]          stage1_sum_row;
  logic [35:0]          stage1_carry_row;
  logic                 stage1_overflow;
  logic [TAG_W-1:0]     stage1_vt;
  logic [CONTEXT_W-1:0] stage1_context;

  logic                 stage2_valid;
  logic [TAG_W-1:0]     stage2_start;
  logic [TAG_W-1:0]     stage2_sum_row;
  logic [TAG_W-2:0]     stage2_carry_row;
  logic [CONTEXT_W-1:0] stage2_context;

  logic                 stage3_valid;
  logic [TAG_W-1:0]     stage3_start;
  logic [TAG_W-1:0]     stage3_finish;
  logic [CONTEXT_W-1:0] stage3_context;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // ==========================================================================
  // Stage 1: product rows
  // ==========================================================================

  logic [35:0] product_sum_row;
  logic [35:0] product_carry_row;
  logic        product_overflow;

  shp_booth_mul u_product (
    .length    (in_length),
    .weight    (in_weight),
    .sum_row   (product_sum_row),
    .carry_row (product_carry_row),
    .overflow  (product_overflow)
  );

  always_ff @(posedge clk) begin
    stage1_rule          <= in_rule;
    stage1_stored_finish <= in_stored_finish;
    stage1_sum_row       <= product_sum_row;
    stage1_carry_row     <= product_carry_row;
    stage1_overflow      <= product_overflow;
    stage1_vt            <= vt;
    stage1_context       <= in_context;
  end

  // ==========================================================================
  // Stage 2: start tag and finish rows
  // ==========================================================================

  logic [TAG_W-1:0] order_difference;
  logic             vt_precedes_finish;
  logic             take_finish;
  logic [TAG_W-1:0] start_tag;
  logic [TAG_W-1:0] addend_sum_row;
  logic [TAG_W-1:0] addend_carry_row;
  logic [TAG_W-1:0] finish_sum_row;
  logic [TAG_W-2:0] finish_carry_row;

  // Order by bit 39 of vt - stored finish
  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_order (
    .a         (stage1_vt),
    .b         (~stage1_stored_finish),
    .carry_in  (1'b1),
    .sum       (order_difference),
    .carry_out ()
  );

  assign vt_precedes_finish = order_difference[TAG_W-1];

  // Rule 3 is not used and takes the stored finish like rule 2
  assign take_finish = stage1_rule[1] | (stage1_rule[0] & vt_precedes_finish);
  assign start_tag   = take_finish ? stage1_stored_finish : stage1_vt;

  // An overflow of the product rows is taken back by adding -2^36
  assign addend_sum_row   = {4'b0000, stage1_sum_row};
  assign addend_carry_row = {{4{stage1_overflow}}, stage1_carry_row};

  // Start plus both rows, reduced to two rows. The carry row is held one
  // place low, and its top bit would fall beyond the tag, so it is dropped.
  assign finish_sum_row   = start_tag ^ addend_sum_row ^ addend_carry_row;
  assign finish_carry_row = (start_tag[TAG_W-2:0] & addend_sum_row[TAG_W-2:0]) | (start_tag[TAG_W-2:0] & addend_carry_row[TAG_W-2:0]) | (addend_sum_row[TAG_W-2:0] & addend_carry_row[TAG_W-2:0]);

  always_ff @(posedge clk) begin
    stage2_start     <= start_tag;
    stage2_sum_row   <= finish_sum_row;
    stage2_carry_row <= finish_carry_row;
    stage2_context   <= stage1_context;
  end

  // ==========================================================================
  // Stage 3: finish tag
  // ==========================================================================

  logic [TAG_W-1:0] finish_tag;

  shp_prefix_add #(
    .WIDTH (TAG_W)
  ) u_finish (
    .a         (stage2_sum_row),
    .b         ({stage2_carry_row, 1'b0}),
    .carry_in  (1'b0),
    .sum       (finish_tag),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    stage3_start   <= stage2_start;
    stage3_finish  <= finish_tag;
    stage3_context <= stage2_context;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign out_valid   = stage3_valid;
  assign out_start   = stage3_start;
  assign out_finish  = stage3_finish;
  assign out_context = stage3_context;

endmodule

// ============================================================================
// shp_sync_2ff.sv  Two-flop synchronizer
// ============================================================================

module shp_sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule

// ============================================================================
// port_before_declaration.sv  Bad input of the declaration check
// ============================================================================

module port_before_declaration (
  input  logic       clk,
  input  logic [7:0] value,
  output logic [7:0] result
);

  declaration_sink u_sink (
    .clk    (clk),
    .value  (early_value),
    .result (result)
  );

  logic [7:0] early_value;

  always_ff @(posedge clk) begin
    early_value <= value;
  end

endmodule

module declaration_sink (
  input  logic       clk,
  input  logic [7:0] value,
  output logic [7:0] result
);

  always_ff @(posedge clk) begin
    result <= value;
  end

endmodule

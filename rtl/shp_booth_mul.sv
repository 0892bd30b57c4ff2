// ============================================================================
// shp_booth_mul.sv  Radix-4 Booth multiplier to two carry-save rows
// ============================================================================

module shp_booth_mul (
  input  logic [15:0] length,
  input  logic [19:0] weight,
  output logic [35:0] sum_row,
  output logic [35:0] carry_row,
  output logic        overflow
);

  localparam int DIGITS = 9;
  localparam int PART_W = 21;

  // One bit above the product, so that the rows also give their own carry
  localparam int ROW_W = 37;

  logic [18:0]       multiplier;
  logic [21:0]       multiplicand;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [PART_W-1:0] partial [DIGITS];
  logic [ROW_W-1:0]  row     [DIGITS];

  // ==========================================================================
  // Booth recoding
  // ==========================================================================

  assign multiplier   = {2'b00, length, 1'b0};
  assign multiplicand = {1'b0, weight, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    assign one[digit]      = multiplier[2*digit+1] ^ multiplier[2*digit];
    assign two[digit]      = (multiplier[2*digit+2] & ~multiplier[2*digit+1] & ~multiplier[2*digit]) | (~multiplier[2*digit+2] & multiplier[2*digit+1] & multiplier[2*digit]);
    assign negative[digit] = multiplier[2*digit+2];
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    for (genvar j = 0; j < PART_W; j++) begin : g_bit
      assign partial[digit][j] = ((one[digit] & multiplicand[j+1]) | (two[digit] & multiplicand[j])) ^ negative[digit];
    end
  end

  // ==========================================================================
  // Row placement
  // ==========================================================================

  // Each signed row carries its inverted sign and a constant one above it,
  // and the first row folds the constants of its own sign extension. The
  // +1 of a negated row sits in the gap at the foot of the next row.
  assign row[0] = ROW_W'({~negative[0], negative[0], negative[0], partial[0]});

  for (genvar digit = 1; digit < DIGITS - 1; digit++) begin : g_row
    assign row[digit] = ROW_W'({1'b1, ~negative[digit], partial[digit], 1'b0, negative[digit-1]}) << (2 * digit - 2);
  end

  // The top digit only sees length[15] and zeros, so it is never negative
  assign row[DIGITS-1] = ROW_W'({partial[DIGITS-1][19:0], 1'b0, negative[DIGITS-2]}) << (2 * (DIGITS - 1) - 2);

  // ==========================================================================
  // Carry-save reduction, 9 to 6 to 4 to 3 to 2 rows
  // ==========================================================================

  function automatic logic [ROW_W-1:0] majority(input logic [ROW_W-1:0] x, input logic [ROW_W-1:0] y, input logic [ROW_W-1:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  logic [ROW_W-1:0] level1 [6];
  logic [ROW_W-1:0] level2 [4];
  logic [ROW_W-1:0] level3 [3];
  logic [ROW_W-1:0] full_sum_row;
  logic [ROW_W-1:0] full_carry_row;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1[2*group]   = row[3*group] ^ row[3*group+1] ^ row[3*group+2];
    assign level1[2*group+1] = majority(row[3*group], row[3*group+1], row[3*group+2]) << 1;
  end

  assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
  assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
  assign level2[3] = majority(level1[3], level1[4], level1[5]) << 1;

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
  assign level3[2] = level2[3];

  assign full_sum_row   = level3[0] ^ level3[1] ^ level3[2];
  assign full_carry_row = majority(level3[0], level3[1], level3[2]) << 1;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The rows are exact modulo 2^37 and the product is below 2^36, so bit 36
  // of their sum is zero. The carry out of bits 35:0 is therefore the XOR of
  // the two rows' bit 36.
  assign sum_row   = full_sum_row[35:0];
  assign carry_row = full_carry_row[35:0];
  assign overflow  = full_sum_row[36] ^ full_carry_row[36];

endmodule

// ============================================================================
// shp_prefix_add.sv  Han-Carlson parallel prefix adder
// ============================================================================

module shp_prefix_add #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Odd-bit levels at distances 2, 4, 8 and on, up to the last below WIDTH
  localparam int ODD_LEVELS = $clog2(WIDTH) - 1;

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] first_generate;
  logic [WIDTH-1:0] first_propagate;
  logic [WIDTH-1:0] odd_generate;
  logic [WIDTH-1:0] prefix;

  // ==========================================================================
  // Bit generate and propagate
  // ==========================================================================

  // The carry in is merged into the generate of bit 0, so every prefix
  // that reaches bit 0 already includes it.
  assign bit_generate[0]  = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
  assign bit_propagate[0] = a[0] ^ b[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    assign bit_generate[i]  = a[i] & b[i];
    assign bit_propagate[i] = a[i] ^ b[i];
  end

  // ==========================================================================
  // First Brent-Kung level
  // ==========================================================================

  for (genvar i = 0; i < WIDTH; i++) begin : g_first
    if (i % 2 == 1) begin : g_odd
      assign first_generate[i]  = bit_generate[i] | (bit_propagate[i] & bit_generate[i-1]);
      assign first_propagate[i] = bit_propagate[i] & bit_propagate[i-1];
    end
    else begin : g_even
      assign first_generate[i]  = bit_generate[i];
      assign first_propagate[i] = bit_propagate[i];
    end
  end

  // ==========================================================================
  // Kogge-Stone levels on odd bits
  // ==========================================================================

  for (genvar level = 1; level <= ODD_LEVELS; level++) begin : g_odd_level
    localparam int DISTANCE = 1 << level;

    logic [WIDTH-1:0] previous_generate;
    logic [WIDTH-1:0] previous_propagate;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    if (level == 1) begin : g_from_first
      assign previous_generate  = first_generate;
      assign previous_propagate = first_propagate;
    end
    else begin : g_from_level
      assign previous_generate  = g_odd_level[level-1].group_generate;
      assign previous_propagate = g_odd_level[level-1].group_propagate;
    end

    for (genvar i = 0; i < WIDTH; i++) begin : g_cell
      if (i % 2 == 1 && i - DISTANCE >= 1) begin : g_combine
        assign group_generate[i]  = previous_generate[i] | (previous_propagate[i] & previous_generate[i-DISTANCE]);
        assign group_propagate[i] = previous_propagate[i] & previous_propagate[i-DISTANCE];
      end
      else begin : g_pass
        assign group_generate[i]  = previous_generate[i];
        assign group_propagate[i] = previous_propagate[i];
      end
    end
  end

  if (ODD_LEVELS == 0) begin : g_no_odd_level
    assign odd_generate = first_generate;
  end
  else begin : g_odd_result
    assign odd_generate = g_odd_level[ODD_LEVELS].group_generate;
  end

  // ==========================================================================
  // Last Brent-Kung level on even bits
  // ==========================================================================

  for (genvar i = 0; i < WIDTH; i++) begin : g_last
    if (i % 2 == 0 && i >= 2) begin : g_even
      assign prefix[i] = bit_generate[i] | (bit_propagate[i] & odd_generate[i-1]);
    end
    else begin : g_done
      assign prefix[i] = odd_generate[i];
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  assign sum[0] = bit_propagate[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = bit_propagate[i] ^ prefix[i-1];
  end

  assign carry_out = prefix[WIDTH-1];

endmodule

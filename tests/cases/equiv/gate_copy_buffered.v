// ============================================================================
// gate_copy_buffered.v  Clock gate copy whose enable passes a hold buffer
// ============================================================================

module gate_copy_buffered (clk, en, se, d, q);
  input clk, en, se, d;
  output [1:0] q;
  wire clk_a, clk_b, en_held, gclk, gclk_copy;

 BUFx2_ASAP7_75t_L edge_delay1 (.A(clk),
    .Y(clk_a));
 BUFx2_ASAP7_75t_L edge_delay2 (.A(clk),
    .Y(clk_b));
 ICGx4_ASAP7_75t_SL \u_gate.u_icg  (.ENA(en),
    .GCLK(gclk),
    .SE(se),
    .CLK(clk_a));
 BUFx4_ASAP7_75t_R hold1 (.A(en),
    .Y(en_held));
 ICGx4_ASAP7_75t_SL \u_gate.u_icg_copy  (.ENA(en_held),
    .GCLK(gclk_copy),
    .SE(se),
    .CLK(clk_b));
 DFFHQNx1_ASAP7_75t_R \q0_reg  (.CLK(gclk),
    .D(d),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \q1_reg  (.CLK(gclk_copy),
    .D(d),
    .QN(q[1]));
endmodule

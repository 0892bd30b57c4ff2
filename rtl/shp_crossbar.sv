// ============================================================================
// shp_crossbar.sv  Steering of activations and requeues to banks
// ============================================================================

module shp_crossbar
  import shp_pkg::*;
(
  input  logic [3:0]       tunnel_base,

  input  logic             rq_head_valid,
  input  logic [31:0]      rq_head_data,
  output logic             rq_head_taken,
  input  logic             act_head_valid,
  input  logic [31:0]      act_head_data,
  output logic             act_head_taken,

  output logic [BANKS-1:0] rq_write,
  output logic [BANKS-1:0] act_write,
  output logic [47:0]      rq_event,
  output logic [47:0]      act_event,
  input  logic [BANKS-1:0] rq_accept,
  input  logic [BANKS-1:0] act_accept,

  output logic [1:0]       drop_foreign,
  output logic             drop_act_zero
);

  localparam logic [2:0] KIND_ACTIVATION = 3'd1;
  localparam logic [2:0] KIND_REQUEUE    = 3'd2;

  logic [15:0] rq_tunnel;
  logic [15:0] rq_length;
  logic [15:0] act_tunnel;
  logic [15:0] act_length;
  logic        rq_foreign;
  logic        act_foreign;
  logic        act_zero;
  logic        rq_steer;
  logic        act_steer;

  assign {rq_length, rq_tunnel}   = rq_head_data;
  assign {act_length, act_tunnel} = act_head_data;

  // ==========================================================================
  // Drops
  // ==========================================================================

  assign rq_foreign  = rq_head_valid && (rq_tunnel[15:12] != tunnel_base);
  assign act_foreign = act_head_valid && (act_tunnel[15:12] != tunnel_base);
  assign act_zero    = act_head_valid && !act_foreign && (act_length == '0);
  assign rq_steer    = rq_head_valid && !rq_foreign;
  assign act_steer   = act_head_valid && !act_foreign && !act_zero;

  assign drop_foreign  = 2'(rq_foreign) + 2'(act_foreign);
  assign drop_act_zero = act_zero;

  // ==========================================================================
  // Steering by tunnel[1:0]
  // ==========================================================================

  // Each queue accepts the requeue on its first write port and the
  // activation on its second, so a requeue is queued first when both reach
  // one bank in one cycle.

  assign rq_event  = {KIND_REQUEUE, 3'd0, rq_tunnel[11:2], 16'd0, rq_length};
  assign act_event = {KIND_ACTIVATION, 3'd0, act_tunnel[11:2], 16'd0, act_length};

  always_comb begin
    rq_write  = '0;
    act_write = '0;
    rq_write[rq_tunnel[1:0]]   = rq_steer;
    act_write[act_tunnel[1:0]] = act_steer;
  end

  assign rq_head_taken  = rq_foreign || (rq_steer && rq_accept[rq_tunnel[1:0]]);
  assign act_head_taken = act_foreign || act_zero || (act_steer && act_accept[act_tunnel[1:0]]);

endmodule

// ============================================================================
// shp_reg_frontend.sv  Register port handshake on reg_clk
// ============================================================================

module shp_reg_frontend (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    FRONT_IDLE    = 2'd0,
    FRONT_REQUEST = 2'd1,
    FRONT_ACK     = 2'd2
  } front_state_t;

  front_state_t state;
  logic         req_seen;
  logic         ack_synced;
  logic         pin_clk;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Address, data and direction are sampled only while idle, so the same
  // registers hold them stable for the core while the request is up.

  shp_clock_gate u_pin_gate (
    .clk         (reg_clk),
    .enable      (state == FRONT_IDLE),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    held_write <= reg_write;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end
    else begin
      req_seen <= reg_req;
    end
  end

  // ==========================================================================
  // Acknowledge from the core
  // ==========================================================================

  shp_sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_synced)
  );

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  // A request is raised only once the core's acknowledge is low, so an
  // acknowledge left over from before a reset of this side alone can never
  // answer the next request.

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state         <= FRONT_IDLE;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end
    else begin
      case (state)
        FRONT_IDLE: begin
          if (req_seen && !ack_synced) begin
            state         <= FRONT_REQUEST;
            request_level <= 1'b1;
          end
        end
        FRONT_REQUEST: begin
          if (ack_synced) begin
            state         <= FRONT_ACK;
            request_level <= 1'b0;
            reg_ack       <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            state   <= FRONT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end
    else if ((state == FRONT_REQUEST) && ack_synced) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule

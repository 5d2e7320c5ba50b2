// ============================================================================
// reg_port.sv  Register port and core request handshake
// ============================================================================

module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_in_reset,
  input  logic        irq_core,
  input  logic        branch_a_on,
  input  logic        branch_b_on,
  output logic        plan_select
);

  localparam logic [11:0] ADDR_ID   = 12'h000;
  localparam logic [11:0] ADDR_PLAN = 12'h001;
  localparam logic [31:0] ID_VALUE  = 32'h41584D31;

  typedef enum logic [2:0] {
    ST_IDLE    = 3'd0,
    ST_HOLD    = 3'd1,
    ST_REQUEST = 3'd2,
    ST_CHECK   = 3'd3,
    ST_ACK     = 3'd4
  } state_t;

  state_t      state;
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic        core_req_q;
  logic        core_we_q;
  logic [11:0] core_addr_q;
  logic [31:0] core_wdata_q;
  logic        core_ack_sync;
  logic        irq_sync;
  logic        branch_a_sync;
  logic        branch_b_sync;
  logic [1:0]  check_count;
  logic        local_access;
  logic        plan_write;
  logic [31:0] local_rdata;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= reg_req;
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;
  assign reg_irq   = irq_q;

  // ----------------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------------

  // The acknowledge reads as high during reset, so no forwarded access
  // starts until the core side has been sampled idle.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  // Reset at power-up only, so that a read just after a reset of this port
  // shows the plan mux's branches as they are.
  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     ({irq_core, branch_b_on, branch_a_on}),
    .q     ({irq_sync, branch_b_sync, branch_a_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  // ----------------------------------------------------------------------------
  // Local registers
  // ----------------------------------------------------------------------------

  assign local_access = (addr_q[11:1] == ADDR_ID[11:1]);
  assign plan_write   = (state == ST_IDLE) && req_q && we_q && (addr_q == ADDR_PLAN);

  always_comb begin
    if (addr_q[0]) begin
      local_rdata = {26'd0, branch_b_sync, branch_a_sync, 3'd0, plan_select};
    end else begin
      local_rdata = ID_VALUE;
    end
  end

  // Plan select survives a register port reset and is cleared only at power-up.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      plan_select <= 1'b0;
    end else if (plan_write) begin
      plan_select <= wdata_q[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Access sequencer
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      check_count  <= 2'd0;
      ack_q        <= 1'b0;
      rdata_q      <= '0;
      core_req_q   <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (req_q && local_access) begin
            ack_q   <= 1'b1;
            rdata_q <= local_rdata;
            state   <= ST_ACK;
          end else if (req_q) begin
            state <= ST_HOLD;
          end
        end

        // The previous acknowledge must be seen low first, also after a
        // reset of this port. The core holds it high from when it sees that
        // reset until it has dropped the access that the reset cut.
        ST_HOLD: begin
          if (!core_in_reset && !core_ack_sync) begin
            core_req_q <= 1'b1;
            state      <= ST_REQUEST;
          end
        end

        ST_REQUEST: begin
          if (core_in_reset) begin
            core_req_q <= 1'b0;
            state      <= ST_HOLD;
          end else if (core_ack_sync) begin
            rdata_q     <= core_rdata;
            check_count <= 2'd2;
            state       <= ST_CHECK;
          end
        end

        // A core reset asserted before the read data was taken reaches this
        // port up to three cycles later, so the acknowledge waits that long.
        // The access is then issued again and performed once after the reset.
        ST_CHECK: begin
          if (core_in_reset) begin
            core_req_q <= 1'b0;
            state      <= ST_HOLD;
          end else if (check_count == 2'd0) begin
            ack_q <= 1'b1;
            state <= ST_ACK;
          end else begin
            check_count <= check_count - 2'd1;
          end
        end

        ST_ACK: begin
          if (!req_q) begin
            ack_q      <= 1'b0;
            core_req_q <= 1'b0;
            state      <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // No reset, so that a reset of this port leaves them unchanged while the
  // core may still sample them behind its synchronized request. They are
  // loaded only in idle, a reg_clk cycle or more after the request fell.
  always_ff @(posedge clk) begin
    if ((state == ST_IDLE) && req_q && !local_access) begin
      core_we_q    <= we_q;
      core_addr_q  <= addr_q;
      core_wdata_q <= wdata_q;
    end
  end

  assign core_req   = core_req_q;
  assign core_we    = core_we_q;
  assign core_addr  = core_addr_q;
  assign core_wdata = core_wdata_q;

endmodule

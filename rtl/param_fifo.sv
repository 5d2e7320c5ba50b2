// =============================================================================
// param_fifo.sv : per-burst parameter sets, reservation and FIFO
// =============================================================================

module param_fifo
  import axm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Reservation
  input  logic          reserve,
  input  logic          cancel,
  input  logic          release_set,
  output logic          set_available,

  // Queue
  input  logic          push,
  input  burst_params_t push_params,
  input  logic          pop,
  output logic          head_valid,
  output burst_params_t head_params
);

  localparam int POINTER_WIDTH = $clog2(PARAM_SETS);

  burst_params_t            entries [PARAM_SETS];
  logic [POINTER_WIDTH-1:0] write_ptr_q;
  logic [POINTER_WIDTH-1:0] read_ptr_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic [POINTER_WIDTH:0]   reserved_q;
  logic                     popping;
  logic [PARAM_SETS-1:0]    entry_clk;

  // ---------------------------------------------------------------------------
  // Reservation count
  // ---------------------------------------------------------------------------

  // Start, cancel and release may meet in one cycle (a restart is both).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + (POINTER_WIDTH+1)'(reserve) - (POINTER_WIDTH+1)'(cancel)
                    - (POINTER_WIDTH+1)'(release_set);
    end
  end

  assign set_available = (reserved_q < (POINTER_WIDTH+1)'(PARAM_SETS));

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  assign popping = pop && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (popping) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(popping);
    end
  end

  // One clock gate per entry replaces the hold multiplexers.
  for (genvar e = 0; e < PARAM_SETS; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr_q == POINTER_WIDTH'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    burst_params_t entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= push_params;
    end

    assign entries[e] = entry_q;
  end

  assign head_valid  = (count_q != '0);
  assign head_params = entries[read_ptr_q];

  // Every set pushed was reserved, so the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (count_q < (POINTER_WIDTH+1)'(PARAM_SETS)));
  assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, reserved_q} + (POINTER_WIDTH+2)'(reserve)) >= ((POINTER_WIDTH+2)'(cancel) + (POINTER_WIDTH+2)'(release_set)));

endmodule

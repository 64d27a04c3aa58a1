// ============================================================================
// spr_vertical_sequencer.sv  output rows, window shifts and original reads
// ============================================================================

module spr_vertical_sequencer #(
  parameter int ENGINE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slot,

  input  logic [3:0]        complete_rows,
  input  logic signed [2:0] context_best_dx [2],
  input  logic signed [2:0] context_best_dy [2],
  input  logic [2:0]        context_org_slot [2],

  output logic              rotate,
  output logic              shift_one,
  output logic              shift_eight,
  output logic [3:0]        freed_rows,

  output logic              output_valid,
  output logic [3:0]        output_row,
  output logic [1:0]        output_group,
  output logic              output_context,
  output logic [4:0]        output_candidate,
  output logic [3:0]        output_quarter,
  output logic [3:0]        output_mirror,
  output logic [3:0]        output_half,

  output logic              org_rd_valid,
  output logic [6:0]        org_rd_addr,
  output logic              org_release
);

  // Output rows start only in the cycle in which the engine may show an
  // original read, so each row's original word arrives just in time.
  localparam logic [1:0] StartSlot = 2'(2 * (ENGINE & 1));

  // ==========================================================================
  // State
  // ==========================================================================

  // After the last group of a row the sequencer waits for the window shift
  // (one row, or a whole candidate when need_eight_q is set) and then for
  // the start slot.
  logic       run_q;
  logic       loaded_q;
  logic       need_eight_q;
  logic [3:0] row_q;
  logic [1:0] group_q;
  logic       context_q;
  logic [4:0] candidate_q;

  // ==========================================================================
  // Window operations
  // ==========================================================================

  logic       end_of_row;
  logic       want_one;
  logic       want_eight;
  logic       loaded_next;
  logic       start_next;
  logic       context_next;
  logic [4:0] candidate_next;
  logic [3:0] row_next;

  always_comb begin
    end_of_row  = run_q && group_q == 2'd3;
    want_one    = (end_of_row && row_q != 4'd15) || (!run_q && !loaded_q && !need_eight_q);
    want_eight  = (end_of_row && row_q == 4'd15) || (!run_q && !loaded_q && need_eight_q);
    shift_one   = want_one && complete_rows >= 4'd1;
    shift_eight = want_eight && complete_rows >= 4'd8;
    rotate      = run_q && group_q != 2'd3;
    // freed_rows counts the rows that a shift will free within the next two
    // cycles for certain. A shift waits only for complete rows, and a
    // complete row stays complete until it moves.
    if ((run_q && group_q != 2'd0 && row_q != 4'd15 && complete_rows >= 4'd1) ||
        (!run_q && !loaded_q && !need_eight_q && complete_rows >= 4'd1))
      freed_rows = 4'd1;
    else if ((run_q && group_q != 2'd0 && row_q == 4'd15 && complete_rows >= 4'd8) ||
             (!run_q && !loaded_q && need_eight_q && complete_rows >= 4'd8))
      freed_rows = 4'd8;
    else
      freed_rows = 4'd0;
    loaded_next = shift_one || shift_eight || (loaded_q && !run_q);
    start_next  = loaded_next && (slot + 2'd1 == StartSlot);

    context_next   = context_q;
    candidate_next = candidate_q;
    if (shift_eight) begin
      if (candidate_q == 5'd16) begin
        context_next   = !context_q;
        candidate_next = '0;
      end else begin
        candidate_next = candidate_q + 5'd1;
      end
    end
    row_next = shift_eight ? 4'd0 : (shift_one ? row_q + 4'd1 : row_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      loaded_q     <= 1'b0;
      need_eight_q <= 1'b1;
      row_q        <= 4'd15;
      group_q      <= '0;
      context_q    <= 1'b1;
      candidate_q  <= 5'd16;
    end else begin
      context_q   <= context_next;
      candidate_q <= candidate_next;
      row_q       <= row_next;
      if (start_next) begin
        run_q    <= 1'b1;
        loaded_q <= 1'b0;
        group_q  <= '0;
      end else if (run_q && group_q != 2'd3) begin
        group_q <= group_q + 2'd1;
      end else begin
        run_q    <= 1'b0;
        loaded_q <= loaded_next;
        if (end_of_row)
          need_eight_q <= row_q == 4'd15;
      end
    end
  end

  // ==========================================================================
  // Candidate phase
  // ==========================================================================

  logic signed [2:0] dx_next;
  logic signed [2:0] dy_next;

  spr_candidate_offset u_offset (
    .candidate (candidate_next),
    .best_dx   (context_best_dx[context_next]),
    .best_dy   (context_best_dy[context_next]),
    .dx        (dx_next),
    .dy        (dy_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_quarter <= '0;
      output_mirror  <= '0;
      output_half    <= '0;
    end else if (shift_eight) begin
      // Each filter column gets its own copy of the phase selects, to split
      // the fan-out.
      output_quarter <= {4{dy_next[1:0] == 2'd1}};
      output_mirror  <= {4{dy_next[1:0] == 2'd3}};
      output_half    <= {4{dy_next[1:0] == 2'd2}};
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign output_valid     = run_q;
  assign output_row       = row_q;
  assign output_group     = group_q;
  assign output_context   = context_q;
  assign output_candidate = candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      org_rd_valid <= 1'b0;
      org_rd_addr  <= '0;
      org_release  <= 1'b0;
    end else begin
      org_rd_valid <= start_next;
      org_rd_addr  <= {context_org_slot[context_next], row_next};
      org_release  <= start_next && candidate_next == 5'd16 && row_next == 4'd15;
    end
  end

endmodule

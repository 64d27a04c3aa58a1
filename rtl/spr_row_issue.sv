// ============================================================================
// spr_row_issue.sv  horizontal filter row issue and window space
// ============================================================================

module spr_row_issue (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        entry_allocate,
  input  logic [1:0]        entry_valid,
  input  logic [1:0]        entry_full,
  input  logic [1:0]        entry_context,
  input  logic [4:0]        entry_candidate [2],
  input  logic [3:0]        entry_index     [2],
  output logic [1:0]        entry_release,

  input  logic [2:0]        context_ox      [2],
  input  logic [2:0]        context_oy      [2],
  input  logic [1:0]        context_decided,
  input  logic signed [2:0] context_best_dx [2],
  input  logic signed [2:0] context_best_dy [2],

  input  logic              shift_one,
  input  logic              shift_eight,
  input  logic [3:0]        freed_rows,

  output logic              select_valid,
  output logic              select_entry,
  output logic              select_parity,
  output logic [1:0]        select_word,
  output logic [2:0]        select_fine,

  output logic              filter_valid,
  output logic [7:0]        filter_quarter,
  output logic [7:0]        filter_mirror,
  output logic [7:0]        filter_half,

  output logic              window_write,
  output logic              window_upper
);

  localparam int WindowRows = 8;

  // ==========================================================================
  // Entry rows
  // ==========================================================================

  // The rows that each entry's candidate uses are worked out a cycle ahead
  // and held in registers. An entry is never used in the cycle after its
  // allocation, because its data takes longer to arrive.
  logic       current_q  [2];
  logic       known_q    [2];
  logic       used_q     [2][2];
  logic [3:0] column_q   [2];
  logic [1:0] phase_q    [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              owner;
    logic signed [2:0] dx;
    logic signed [2:0] dy;
    logic [1:0]        offset;
    logic [4:0]        first_row;
    logic [4:0]        last_row;

    assign owner = entry_context[e];

    spr_candidate_offset u_offset (
      .candidate (entry_candidate[e]),
      .best_dx   (context_best_dx[owner]),
      .best_dy   (context_best_dy[owner]),
      .dx        (dx),
      .dy        (dy)
    );

    // Rows count from the first footprint row read. The candidate uses 23
    // rows from offset 0, 1 or 2.
    assign offset    = {1'b0, context_oy[owner][0]} + (dy[2] ? 2'd0 : 2'd1);
    assign first_row = {3'd0, offset};
    assign last_row  = {3'd0, offset} + 5'd22;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_q[e] <= 1'b0;
        known_q[e]   <= 1'b0;
        used_q[e][0] <= 1'b0;
        used_q[e][1] <= 1'b0;
        column_q[e]  <= '0;
        phase_q[e]   <= '0;
      end else begin
        current_q[e] <= !entry_allocate[e];
        known_q[e]   <= (entry_candidate[e] < 5'd9) || context_decided[owner];
        for (int p = 0; p < 2; p++)
          used_q[e][p] <= ({entry_index[e], p[0]} >= first_row) && ({entry_index[e], p[0]} <= last_row);
        column_q[e]  <= {1'b0, context_ox[owner]} + (dx[2] ? 4'd0 : 4'd1);
        phase_q[e]   <= dx[1:0];
      end
    end
  end

  // ==========================================================================
  // Head entry
  // ==========================================================================

  logic       head_q;
  logic       next_parity_q;
  logic [3:0] commit_q;
  logic       second_q;

  logic       ready;
  logic       take_even;
  logic       take_odd;
  logic       row_found;
  logic       last_row;
  logic       blocked;
  logic       issue;
  logic       release_head;

  always_comb begin
    ready        = entry_valid[head_q] && current_q[head_q] && known_q[head_q];
    take_even    = !next_parity_q && used_q[head_q][0];
    take_odd     = !take_even && used_q[head_q][1];
    row_found    = take_even || take_odd;
    last_row     = take_odd || !used_q[head_q][1];
    blocked      = second_q;
    // A row is written two cycles after its issue, after any shift that is
    // certain by now, so the rows that shift frees count as space.
    issue        = ready && row_found && entry_full[head_q] &&
                   ({1'b0, commit_q} < 5'(WindowRows) + {1'b0, freed_rows}) && !blocked;
    release_head = ready && ((issue && last_row) || !row_found);
  end

  always_comb begin
    entry_release         = '0;
    entry_release[head_q] = release_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q        <= 1'b0;
      next_parity_q <= 1'b0;
      commit_q      <= '0;
    end else begin
      if (release_head) begin
        head_q        <= !head_q;
        next_parity_q <= 1'b0;
      end else if (issue) begin
        next_parity_q <= 1'b1;
      end
      commit_q <= commit_q + {3'd0, issue} - {3'd0, shift_one} - (shift_eight ? 4'd8 : 4'd0);
    end
  end

  // ==========================================================================
  // Selection, filter and write stages
  // ==========================================================================

  // The first half of a row is selected in the cycle of its issue, straight
  // from the head entry. The second half follows from registers.
  logic       second_entry_q;
  logic       second_parity_q;
  logic [1:0] second_word_q;
  logic [2:0] second_fine_q;
  logic [1:0] second_phase_q;
  logic [1:0] select_phase;
  logic       select_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q        <= 1'b0;
      second_entry_q  <= 1'b0;
      second_parity_q <= 1'b0;
      second_word_q   <= '0;
      second_fine_q   <= '0;
      second_phase_q  <= '0;
    end else begin
      second_q <= issue;
      if (issue) begin
        second_entry_q  <= head_q;
        second_parity_q <= take_odd;
        second_word_q   <= {1'b0, column_q[head_q][3]} + 2'd1;
        second_fine_q   <= column_q[head_q][2:0];
        second_phase_q  <= phase_q[head_q];
      end
    end
  end

  always_comb begin
    select_valid  = issue || second_q;
    select_upper  = second_q;
    if (second_q) begin
      select_entry  = second_entry_q;
      select_parity = second_parity_q;
      select_word   = second_word_q;
      select_fine   = second_fine_q;
      select_phase  = second_phase_q;
    end else begin
      select_entry  = head_q;
      select_parity = take_odd;
      select_word   = {1'b0, column_q[head_q][3]};
      select_fine   = column_q[head_q][2:0];
      select_phase  = phase_q[head_q];
    end
  end

  logic filter_upper_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid   <= 1'b0;
      filter_quarter <= '0;
      filter_mirror  <= '0;
      filter_half    <= '0;
      filter_upper_q <= 1'b0;
      window_write   <= 1'b0;
      window_upper   <= 1'b0;
    end else begin
      filter_valid   <= select_valid;
      // Each filter column gets its own copy of the phase selects, to split
      // the fan-out.
      filter_quarter <= {8{select_phase == 2'd1}};
      filter_mirror  <= {8{select_phase == 2'd3}};
      filter_half    <= {8{select_phase == 2'd2}};
      filter_upper_q <= select_upper;
      window_write   <= filter_valid;
      window_upper   <= filter_upper_q;
    end
  end

endmodule

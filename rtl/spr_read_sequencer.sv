// ============================================================================
// spr_read_sequencer.sv  reference reads and row-pair entry state
// ============================================================================

module spr_read_sequencer #(
  parameter int ENGINE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] slot,

  input  logic       unit_start,
  input  logic       unit_context,
  input  logic [3:0] unit_fp,
  input  logic [2:0] unit_ox,
  input  logic [2:0] unit_oy,
  input  logic       release_q,

  input  logic [1:0] entry_release,
  output logic [1:0] entry_allocate,
  output logic [1:0] entry_valid,
  output logic [1:0] entry_full,
  output logic [1:0] entry_context,
  output logic [4:0] entry_candidate [2],
  output logic [3:0] entry_index     [2],

  output logic       write_valid,
  output logic       write_entry,
  output logic [1:0] write_word,

  output logic       ref_rd_valid,
  output logic [7:0] ref_rd_addr,
  output logic       fp_release,
  output logic [3:0] fp_release_id,

  output logic       has_unit
);

  // ==========================================================================
  // Unit being read
  // ==========================================================================

  logic       context_q;
  logic [3:0] fp_q;
  logic [1:0] last_column_q;
  logic [1:0] first_pair_q;
  logic [3:0] last_index_q;
  logic       released_q;
  logic [4:0] candidate_q;
  logic [3:0] index_q;
  logic       next_entry_q;

  // ==========================================================================
  // Job in progress
  // ==========================================================================

  logic       job_active_q;
  logic [1:0] job_word_q;
  logic [3:0] job_pair_q;
  logic [3:0] job_fp_q;
  logic [1:0] job_last_column_q;
  logic       job_entry_q;
  logic       job_final_q;

  // ==========================================================================
  // Job start
  // ==========================================================================

  logic       entry_free;
  logic       release_ok;
  logic       start;
  logic       final_job;
  logic [3:0] start_pair;

  // release_q goes straight into the read decision, so a release seen in
  // one cycle shows the first read of candidate 9 in the next.
  assign entry_free = !entry_valid[next_entry_q] || entry_release[next_entry_q];
  assign release_ok = (candidate_q != 5'd9) || (index_q != 4'd0) || released_q || release_q;
  assign start      = has_unit && (!job_active_q || job_word_q == 2'd3) && entry_free && release_ok;
  assign final_job  = (candidate_q == 5'd16) && (index_q == last_index_q);
  assign start_pair = {2'b00, first_pair_q} + index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_unit      <= 1'b0;
      context_q     <= 1'b0;
      fp_q          <= '0;
      last_column_q <= '0;
      first_pair_q  <= '0;
      last_index_q  <= '0;
      released_q    <= 1'b0;
      candidate_q   <= '0;
      index_q       <= '0;
      next_entry_q  <= 1'b0;
    end else begin
      if (unit_start) begin
        has_unit      <= 1'b1;
        context_q     <= unit_context;
        fp_q          <= unit_fp;
        last_column_q <= (unit_ox == 3'd0) ? 2'd2 : 2'd3;
        first_pair_q  <= unit_oy[2:1];
        last_index_q  <= unit_oy[0] ? 4'd12 : 4'd11;
        released_q    <= 1'b0;
        candidate_q   <= '0;
        index_q       <= '0;
      end else begin
        if (release_q)
          released_q <= 1'b1;
        if (start) begin
          if (index_q == last_index_q) begin
            index_q     <= '0;
            candidate_q <= candidate_q + 5'd1;
          end else begin
            index_q <= index_q + 4'd1;
          end
          if (final_job)
            has_unit <= 1'b0;
        end
      end
      if (start)
        next_entry_q <= !next_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active_q      <= 1'b0;
      job_word_q        <= '0;
      job_pair_q        <= '0;
      job_fp_q          <= '0;
      job_last_column_q <= '0;
      job_entry_q       <= 1'b0;
      job_final_q       <= 1'b0;
    end else if (start) begin
      job_active_q      <= 1'b1;
      job_word_q        <= '0;
      job_pair_q        <= start_pair;
      job_fp_q          <= fp_q;
      job_last_column_q <= last_column_q;
      job_entry_q       <= next_entry_q;
      job_final_q       <= final_job;
    end else if (job_active_q) begin
      job_word_q <= job_word_q + 2'd1;
      if (job_word_q == 2'd3)
        job_active_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Entry table
  // ==========================================================================

  logic       return_valid_q [3];
  logic       return_read_q  [3];
  logic       return_entry_q [3];
  logic [1:0] return_word_q  [3];
  logic       return_last_q  [3];

  always_comb begin
    entry_allocate               = '0;
    entry_allocate[next_entry_q] = start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_full    <= '0;
      entry_context <= '0;
      for (int e = 0; e < 2; e++) begin
        entry_candidate[e] <= '0;
        entry_index[e]     <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (entry_release[e])
          entry_valid[e] <= 1'b0;
        if (return_valid_q[2] && return_last_q[2] && return_entry_q[2] == e[0])
          entry_full[e] <= 1'b1;
      end
      if (start) begin
        entry_valid[next_entry_q]     <= 1'b1;
        entry_full[next_entry_q]      <= 1'b0;
        entry_context[next_entry_q]   <= context_q;
        entry_candidate[next_entry_q] <= candidate_q;
        entry_index[next_entry_q]     <= index_q;
      end
    end
  end

  // ==========================================================================
  // Word shown next cycle
  // ==========================================================================

  logic       word_next;
  logic [1:0] word_index;
  logic [3:0] word_pair;
  logic [3:0] word_fp;
  logic [1:0] word_last_column;
  logic       word_entry;
  logic       word_final;
  logic [1:0] column;
  logic [1:0] column_after;
  logic       column_valid;
  logic       last_valid_word;

  always_comb begin
    word_next        = start || (job_active_q && job_word_q != 2'd3);
    word_index       = start ? 2'd0 : job_word_q + 2'd1;
    word_pair        = start ? start_pair : job_pair_q;
    word_fp          = start ? fp_q : job_fp_q;
    word_last_column = start ? last_column_q : job_last_column_q;
    word_entry       = start ? next_entry_q : job_entry_q;
    word_final       = start ? final_job : job_final_q;
    column           = 2'(ENGINE) + slot + 2'd1 - word_pair[1:0];
    column_after     = column + 2'd1;
    column_valid     = column <= word_last_column;
    // Only block column 3 can be idle, so the last read of a row pair is
    // word 3 or word 2.
    last_valid_word  = column_valid &&
                       ((word_index == 2'd3) ||
                        (word_index == 2'd2 && column_after > word_last_column));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_rd_valid  <= 1'b0;
      ref_rd_addr   <= '0;
      fp_release    <= 1'b0;
      fp_release_id <= '0;
    end else begin
      ref_rd_valid  <= word_next && column_valid;
      ref_rd_addr   <= {word_fp, word_pair};
      fp_release    <= word_next && word_final && last_valid_word;
      fp_release_id <= word_fp;
    end
  end

  // ==========================================================================
  // Return tags
  // ==========================================================================

  // Stage 0 is the cycle the read is shown, stage 1 the cycle its data
  // arrives and stage 2 the cycle the data register holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        return_valid_q[s] <= 1'b0;
        return_read_q[s]  <= 1'b0;
        return_entry_q[s] <= 1'b0;
        return_word_q[s]  <= '0;
        return_last_q[s]  <= 1'b0;
      end
    end else begin
      return_valid_q[0] <= word_next;
      return_read_q[0]  <= word_next && column_valid;
      return_entry_q[0] <= word_entry;
      return_word_q[0]  <= column;
      return_last_q[0]  <= word_index == 2'd3;
      for (int s = 1; s < 3; s++) begin
        return_valid_q[s] <= return_valid_q[s-1];
        return_read_q[s]  <= return_read_q[s-1];
        return_entry_q[s] <= return_entry_q[s-1];
        return_word_q[s]  <= return_word_q[s-1];
        return_last_q[s]  <= return_last_q[s-1];
      end
    end
  end

  assign write_valid = return_read_q[2];
  assign write_entry = return_entry_q[2];
  assign write_word  = return_word_q[2];

endmodule

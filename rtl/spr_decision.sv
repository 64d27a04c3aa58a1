// ============================================================================
// spr_decision.sv  candidate costs, half-pel decision and final choice
// ============================================================================

module spr_decision (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               satd_valid,
  input  logic [16:0]        satd_value,
  input  logic               satd_context,
  input  logic [4:0]         satd_candidate,

  input  logic [1:0]         context_clear,
  input  logic [1:0]         context_pred_known,
  input  logic signed [16:0] context_base_x [2],
  input  logic signed [16:0] context_base_y [2],
  input  logic [31:0]        context_lambda [2],
  input  logic [4:0]         context_tag    [2],

  output logic [1:0]         context_decided,
  output logic signed [2:0]  context_best_dx [2],
  output logic signed [2:0]  context_best_dy [2],

  output logic               done_valid,
  output logic               done_context,
  output logic [4:0]         done_tag,
  output logic signed [2:0]  done_dx,
  output logic signed [2:0]  done_dy,
  output logic [23:0]        done_cost
);

  // ==========================================================================
  // SATD store
  // ==========================================================================

  // Candidate c waits in entry c mod 9 until it is compared.
  logic [16:0] stored_q [9];
  logic [8:0]  stored_valid_q;

  function automatic logic [3:0] entry_of(input logic [4:0] candidate);
    return (candidate >= 5'd9) ? 4'(candidate - 5'd9) : candidate[3:0];
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // A step scores one candidate, or two when the SATD of the second is
  // already stored, which is the case when the predictor comes late. The
  // rate terms are worked out ahead, so the step waits in its last stage
  // for the SATD of its first candidate.
  logic              issue_context_q;
  logic [4:0]        issue_candidate_q;
  logic              issue;
  logic              issue_pair;
  logic [4:0]        second_candidate;

  logic              vector_valid_q;
  logic              rate_valid_q;
  logic              term_valid_q;
  logic              compare;
  logic              advance_rate;
  logic              advance_vector;
  logic              advance_issue;

  assign second_candidate = issue_candidate_q + 5'd1;
  assign issue_pair       = issue_candidate_q != 5'd8 && issue_candidate_q != 5'd16 &&
                            stored_valid_q[entry_of(second_candidate)];
  assign advance_rate     = !term_valid_q || compare;
  assign advance_vector   = !rate_valid_q || advance_rate;
  assign advance_issue    = !vector_valid_q || advance_vector;
  assign issue            = advance_issue && context_pred_known[issue_context_q] &&
                            (issue_candidate_q < 5'd9 || context_decided[issue_context_q]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_context_q   <= 1'b0;
      issue_candidate_q <= '0;
    end else if (issue) begin
      if (issue_candidate_q == 5'd16 || (issue_pair && second_candidate == 5'd16)) begin
        issue_context_q   <= !issue_context_q;
        issue_candidate_q <= '0;
      end else begin
        issue_candidate_q <= issue_candidate_q + (issue_pair ? 5'd2 : 5'd1);
      end
    end
  end

  // ==========================================================================
  // Vector differences
  // ==========================================================================

  logic signed [2:0] lane_dx [2];
  logic signed [2:0] lane_dy [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    spr_candidate_offset u_offset (
      .candidate ((l == 0) ? issue_candidate_q : second_candidate),
      .best_dx   (context_best_dx[issue_context_q]),
      .best_dy   (context_best_dy[issue_context_q]),
      .dx        (lane_dx[l]),
      .dy        (lane_dy[l])
    );
  end

  logic               vector_context_q;
  logic [4:0]         vector_candidate_q;
  logic               vector_pair_q;
  logic [31:0]        vector_lambda_q;
  logic signed [17:0] vector_x_q  [2];
  logic signed [17:0] vector_y_q  [2];
  logic signed [2:0]  vector_dx_q [2];
  logic signed [2:0]  vector_dy_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      vector_valid_q <= 1'b0;
    else if (advance_issue)
      vector_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue && advance_issue) begin
      vector_context_q   <= issue_context_q;
      vector_candidate_q <= issue_candidate_q;
      vector_pair_q      <= issue_pair;
      vector_lambda_q    <= context_lambda[issue_context_q];
      for (int l = 0; l < 2; l++) begin
        vector_x_q[l]  <= 18'(context_base_x[issue_context_q]) + 18'(lane_dx[l]);
        vector_y_q[l]  <= 18'(context_base_y[issue_context_q]) + 18'(lane_dy[l]);
        vector_dx_q[l] <= lane_dx[l];
        vector_dy_q[l] <= lane_dy[l];
      end
    end
  end

  // ==========================================================================
  // Rate of each lane
  // ==========================================================================

  // The signed exp-Golomb length of v is 2 * bits(|v|) + 1, so the rate of
  // a candidate is twice bits(|mvdx|) + bits(|mvdy|) + 1.
  function automatic logic [4:0] size_bits(input logic signed [17:0] value);
    logic [17:0] size;
    size      = value[17] ? 18'(-value) : 18'(value);
    size_bits = '0;
    for (int b = 0; b < 18; b++)
      if (size[b])
        size_bits = 5'(b + 1);
  endfunction

  logic [5:0] lane_half_rate [2];

  always_comb begin
    for (int l = 0; l < 2; l++)
      lane_half_rate[l] = 6'(size_bits(vector_x_q[l])) + 6'(size_bits(vector_y_q[l])) + 6'd1;
  end

  logic              rate_context_q;
  logic [4:0]        rate_candidate_q;
  logic              rate_pair_q;
  logic [31:0]       rate_lambda_q;
  logic [5:0]        rate_half_q [2];
  logic signed [2:0] rate_dx_q   [2];
  logic signed [2:0] rate_dy_q   [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      rate_valid_q <= 1'b0;
    else if (advance_vector)
      rate_valid_q <= vector_valid_q;
  end

  always_ff @(posedge clk) begin
    if (vector_valid_q && advance_vector) begin
      rate_context_q   <= vector_context_q;
      rate_candidate_q <= vector_candidate_q;
      rate_pair_q      <= vector_pair_q;
      rate_lambda_q    <= vector_lambda_q;
      rate_half_q      <= lane_half_rate;
      rate_dx_q        <= vector_dx_q;
      rate_dy_q        <= vector_dy_q;
    end
  end

  // ==========================================================================
  // Rate terms
  // ==========================================================================

  // (lambda * rate) >> 16 with rate = 2 * half rate.
  logic [37:0] product [2];

  always_comb begin
    for (int l = 0; l < 2; l++)
      product[l] = 38'(rate_lambda_q) * 38'(rate_half_q[l]);
  end

  logic              term_context_q;
  logic [4:0]        term_candidate_q;
  logic              term_pair_q;
  logic [22:0]       term_q      [2];
  logic signed [2:0] term_dx_q   [2];
  logic signed [2:0] term_dy_q   [2];
  logic              term_have_q;
  logic [16:0]       term_satd_q [2];

  // The stored SATDs of a step are read as it enters its last stage; a
  // first SATD that arrives later comes straight from the SATD register.
  logic [3:0]  rate_first_entry;
  logic [3:0]  rate_second_entry;
  logic        rate_bypass;

  assign rate_first_entry  = entry_of(rate_candidate_q);
  assign rate_second_entry = entry_of(rate_candidate_q + 5'd1);
  assign rate_bypass       = satd_valid && satd_context == rate_context_q && satd_candidate == rate_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      term_valid_q <= 1'b0;
    else if (advance_rate)
      term_valid_q <= rate_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_have_q <= 1'b0;
    end else if (rate_valid_q && advance_rate) begin
      term_have_q <= stored_valid_q[rate_first_entry] || rate_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_valid_q && advance_rate) begin
      term_context_q   <= rate_context_q;
      term_candidate_q <= rate_candidate_q;
      term_pair_q      <= rate_pair_q;
      term_q[0]        <= product[0][37:15];
      term_q[1]        <= product[1][37:15];
      term_dx_q        <= rate_dx_q;
      term_dy_q        <= rate_dy_q;
      term_satd_q[0]   <= stored_valid_q[rate_first_entry] ? stored_q[rate_first_entry] : satd_value;
      term_satd_q[1]   <= stored_q[rate_second_entry];
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  logic              bypass;
  logic [16:0]       first_satd;
  logic [23:0]       first_cost;
  logic [23:0]       second_cost;
  logic              first_wins;
  logic              second_wins;
  logic [23:0]       best_cost_q;
  logic signed [2:0] best_dx_q;
  logic signed [2:0] best_dy_q;
  logic [23:0]       chosen_cost;
  logic signed [2:0] chosen_dx;
  logic signed [2:0] chosen_dy;

  // Ties keep the earlier candidate, so the first lane wins over the best
  // so far only when it is strictly lower, and the second lane likewise
  // over whichever of those two is kept.
  always_comb begin
    bypass       = satd_valid && satd_context == term_context_q && satd_candidate == term_candidate_q;
    first_satd   = term_have_q ? term_satd_q[0] : satd_value;
    compare      = term_valid_q && (term_have_q || bypass);
    first_cost   = 24'(first_satd) + 24'(term_q[0]);
    second_cost  = 24'(term_satd_q[1]) + 24'(term_q[1]);
    first_wins   = term_candidate_q == 5'd0 || first_cost < best_cost_q;
    second_wins  = term_pair_q && (first_wins ? second_cost < first_cost : second_cost < best_cost_q);
    if (second_wins) begin
      chosen_cost = second_cost;
      chosen_dx   = term_dx_q[1];
      chosen_dy   = term_dy_q[1];
    end else if (first_wins) begin
      chosen_cost = first_cost;
      chosen_dx   = term_dx_q[0];
      chosen_dy   = term_dy_q[0];
    end else begin
      chosen_cost = best_cost_q;
      chosen_dx   = best_dx_q;
      chosen_dy   = best_dy_q;
    end
  end

  logic [4:0] last_candidate;

  assign last_candidate = term_pair_q ? term_candidate_q + 5'd1 : term_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid_q <= '0;
    end else begin
      if (rate_valid_q && advance_rate) begin
        stored_valid_q[rate_first_entry] <= 1'b0;
        if (rate_pair_q)
          stored_valid_q[rate_second_entry] <= 1'b0;
      end
      if (satd_valid && !(compare && bypass) && !(rate_valid_q && advance_rate && rate_bypass))
        stored_valid_q[entry_of(satd_candidate)] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (satd_valid)
      stored_q[entry_of(satd_candidate)] <= satd_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_cost_q     <= '0;
      best_dx_q       <= '0;
      best_dy_q       <= '0;
      context_decided <= '0;
      for (int k = 0; k < 2; k++) begin
        context_best_dx[k] <= '0;
        context_best_dy[k] <= '0;
      end
      done_valid   <= 1'b0;
      done_context <= 1'b0;
      done_tag     <= '0;
      done_dx      <= '0;
      done_dy      <= '0;
      done_cost    <= '0;
    end else begin
      done_valid <= 1'b0;
      for (int k = 0; k < 2; k++)
        if (context_clear[k])
          context_decided[k] <= 1'b0;
      if (compare) begin
        best_cost_q <= chosen_cost;
        best_dx_q   <= chosen_dx;
        best_dy_q   <= chosen_dy;
        if (last_candidate == 5'd8) begin
          context_decided[term_context_q] <= 1'b1;
          context_best_dx[term_context_q] <= chosen_dx;
          context_best_dy[term_context_q] <= chosen_dy;
        end
        if (last_candidate == 5'd16) begin
          done_valid   <= 1'b1;
          done_context <= term_context_q;
          done_tag     <= context_tag[term_context_q];
          done_dx      <= chosen_dx;
          done_dy      <= chosen_dy;
          done_cost    <= chosen_cost;
        end
      end
    end
  end

endmodule

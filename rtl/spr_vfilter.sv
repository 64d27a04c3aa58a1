// ============================================================================
// spr_vfilter.sv  vertical 8-tap filter, rounding and clipping
// ============================================================================

module spr_vfilter (
  input  logic        clk,
  input  logic        valid,
  input  logic        round_valid,
  input  logic [3:0]  quarter,
  input  logic [3:0]  mirror,
  input  logic [3:0]  half,
  input  logic [14:0] taps [8][4],
  output logic [7:0]  prediction [4]
);

  // ==========================================================================
  // Carry-save sums
  // ==========================================================================

  // The constant removes the 64 * 6120 that the offset intermediates add and
  // adds the rounding: ((sum >> 6) + 32) >> 6 equals (sum + 2048) >> 12.
  localparam logic [31:0] Constant = 32'(2048 - 64 * 6120);

  logic [22:0] sum     [4];
  logic [22:0] carry   [4];
  logic [22:0] sum_q   [4];
  logic [22:0] carry_q [4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [14:0] column [8];

    for (genvar i = 0; i < 8; i++) begin : g_tap
      assign column[i] = taps[i][c];
    end

    spr_filter_terms #(
      .INPUT_WIDTH (15),
      .WIDTH       (23),
      .CONSTANT    (Constant)
    ) u_terms (
      .samples (column),
      .quarter (quarter[c]),
      .mirror  (mirror[c]),
      .half    (half[c]),
      .sum     (sum[c]),
      .carry   (carry[c])
    );
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      sum_q   <= sum;
      carry_q <= carry;
    end
  end

  // ==========================================================================
  // Rounding and clip
  // ==========================================================================

  logic signed [22:0] total   [4];
  logic signed [10:0] rounded [4];
  logic [7:0]         clipped [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      total[c]   = sum_q[c] + carry_q[c];
      rounded[c] = total[c][22:12];
      if (rounded[c] < 0)
        clipped[c] = 8'd0;
      else if (rounded[c] > 11'sd255)
        clipped[c] = 8'd255;
      else
        clipped[c] = rounded[c][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid)
      prediction <= clipped;
  end

endmodule

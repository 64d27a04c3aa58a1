// ============================================================================
// spr_hfilter.sv  horizontal 8-tap filter, eight intermediates a cycle
// ============================================================================

module spr_hfilter (
  input  logic        clk,
  input  logic        valid,
  input  logic [7:0]  quarter,
  input  logic [7:0]  mirror,
  input  logic [7:0]  half,
  input  logic [7:0]  samples [15],
  output logic [14:0] intermediate [8]
);

  // Intermediates lie in -6120 to 22440; they are kept as 15-bit values
  // offset by 6120, which the vertical filter removes as a constant because
  // the taps of every phase add up to 64.
  localparam logic [31:0] Offset = 32'd6120;

  logic [14:0] sum     [8];
  logic [14:0] carry   [8];
  logic [14:0] sum_q   [8];
  logic [14:0] carry_q [8];

  for (genvar c = 0; c < 8; c++) begin : g_column
    logic [7:0] taps [8];

    for (genvar i = 0; i < 8; i++) begin : g_tap
      assign taps[i] = samples[c+i];
    end

    spr_filter_terms #(
      .INPUT_WIDTH (8),
      .WIDTH       (15),
      .CONSTANT    (Offset)
    ) u_terms (
      .samples (taps),
      .quarter (quarter[c]),
      .mirror  (mirror[c]),
      .half    (half[c]),
      .sum     (sum[c]),
      .carry   (carry[c])
    );

    // The final addition runs in the cycle the window takes the result.
    assign intermediate[c] = sum_q[c] + carry_q[c];
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      sum_q   <= sum;
      carry_q <= carry;
    end
  end

endmodule

// ============================================================================
// spr_satd.sv  difference, 4x4 Hadamard and candidate SATD
// ============================================================================

module spr_satd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gated_clk,

  input  logic         issue_valid,
  input  logic [3:0]   issue_row,
  input  logic [1:0]   issue_group,
  input  logic         issue_context,
  input  logic [4:0]   issue_candidate,
  output logic         round_valid,

  input  logic [7:0]   prediction [4],
  input  logic         org_rd_valid,
  input  logic [127:0] org_rd_data,

  output logic         satd_valid,
  output logic [16:0]  satd_value,
  output logic         satd_context,
  output logic [4:0]   satd_candidate
);

  // ==========================================================================
  // Tags
  // ==========================================================================

  // Stage 0 is the window read, 2 the prediction register, 3 the row
  // transform, 4 the block coefficients, 5 the block sum.
  logic       valid_q     [1:5];
  logic [3:0] row_q       [1:5];
  logic [1:0] group_q     [1:5];
  logic       context_q   [1:5];
  logic [4:0] candidate_q [1:5];
  logic       org_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        valid_q[s]     <= 1'b0;
        row_q[s]       <= '0;
        group_q[s]     <= '0;
        context_q[s]   <= 1'b0;
        candidate_q[s] <= '0;
      end
      org_return_q <= 1'b0;
    end else begin
      valid_q[1]     <= issue_valid;
      row_q[1]       <= issue_row;
      group_q[1]     <= issue_group;
      context_q[1]   <= issue_context;
      candidate_q[1] <= issue_candidate;
      for (int s = 2; s <= 5; s++) begin
        valid_q[s]     <= valid_q[s-1] && (s != 4 || row_q[s-1][1:0] == 2'd3);
        row_q[s]       <= row_q[s-1];
        group_q[s]     <= group_q[s-1];
        context_q[s]   <= context_q[s-1];
        candidate_q[s] <= candidate_q[s-1];
      end
      org_return_q <= org_rd_valid;
    end
  end

  assign round_valid = valid_q[1];

  // ==========================================================================
  // Original row
  // ==========================================================================

  logic [127:0] org_q;

  always_ff @(posedge gated_clk) begin
    if (org_return_q)
      org_q <= org_rd_data;
  end

  // ==========================================================================
  // Difference and row transform
  // ==========================================================================

  logic signed [8:0]  difference [4];
  logic signed [10:0] row_pair   [4];
  logic signed [10:0] row_coeff  [4];

  always_comb begin
    for (int c = 0; c < 4; c++)
      difference[c] = $signed({1'b0, org_q[32*group_q[2] + 8*c +: 8]}) - $signed({1'b0, prediction[c]});
    row_pair[0]  = 11'(difference[0]) + 11'(difference[1]);
    row_pair[1]  = 11'(difference[0]) - 11'(difference[1]);
    row_pair[2]  = 11'(difference[2]) + 11'(difference[3]);
    row_pair[3]  = 11'(difference[2]) - 11'(difference[3]);
    row_coeff[0] = row_pair[0] + row_pair[2];
    row_coeff[1] = row_pair[1] + row_pair[3];
    row_coeff[2] = row_pair[0] - row_pair[2];
    row_coeff[3] = row_pair[1] - row_pair[3];
  end

  logic signed [10:0] row_q3 [4];

  always_ff @(posedge gated_clk) begin
    if (valid_q[2])
      row_q3 <= row_coeff;
  end

  // ==========================================================================
  // Earlier rows of the block
  // ==========================================================================

  // Rows of one block column are four outputs apart, so taps 3, 7 and 11
  // hold rows 2, 1 and 0 when row 3 is in the row register.
  logic signed [10:0] delay_q [12][4];

  always_ff @(posedge gated_clk) begin
    if (valid_q[3]) begin
      delay_q[0] <= row_q3;
      for (int k = 1; k < 12; k++)
        delay_q[k] <= delay_q[k-1];
    end
  end

  // ==========================================================================
  // Column transform and magnitudes
  // ==========================================================================

  logic signed [12:0] column_pair [4][4];
  logic signed [12:0] coeff       [4][4];
  logic [11:0]        magnitude   [16];
  logic [15:0]        negative;

  // |c| is taken as c with its bits flipped when negative, plus one for each
  // negative coefficient, which the block sum adds as a count.

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_pair[0][j] = 13'(delay_q[11][j]) + 13'(delay_q[7][j]);
      column_pair[1][j] = 13'(delay_q[11][j]) - 13'(delay_q[7][j]);
      column_pair[2][j] = 13'(delay_q[3][j])  + 13'(row_q3[j]);
      column_pair[3][j] = 13'(delay_q[3][j])  - 13'(row_q3[j]);
      coeff[0][j] = column_pair[0][j] + column_pair[2][j];
      coeff[1][j] = column_pair[1][j] + column_pair[3][j];
      coeff[2][j] = column_pair[0][j] - column_pair[2][j];
      coeff[3][j] = column_pair[1][j] - column_pair[3][j];
      for (int i = 0; i < 4; i++) begin
        negative[4*i+j]  = coeff[i][j][12];
        magnitude[4*i+j] = coeff[i][j][11:0] ^ {12{coeff[i][j][12]}};
      end
    end
  end

  logic [11:0] magnitude_q [16];
  logic [15:0] negative_q;

  always_ff @(posedge gated_clk) begin
    if (valid_q[3] && row_q[3][1:0] == 2'd3) begin
      magnitude_q <= magnitude;
      negative_q  <= negative;
    end
  end

  // ==========================================================================
  // Block sum and candidate total
  // ==========================================================================

  logic [15:0] block_sum;

  always_comb begin
    block_sum = '0;
    for (int k = 0; k < 16; k++)
      block_sum = block_sum + 16'(magnitude_q[k]) + 16'(negative_q[k]);
  end

  logic [15:0] block_q;

  always_ff @(posedge gated_clk) begin
    if (valid_q[4])
      block_q <= block_sum;
  end

  // (sum + 1) >> 1 of each block is added as sum >> 1 with bit 0 as carry.
  logic first_block;
  logic last_block;

  assign first_block = row_q[5] == 4'd3  && group_q[5] == 2'd0;
  assign last_block  = row_q[5] == 4'd15 && group_q[5] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      satd_value     <= '0;
      satd_valid     <= 1'b0;
      satd_context   <= 1'b0;
      satd_candidate <= '0;
    end else begin
      satd_valid <= valid_q[5] && last_block;
      if (valid_q[5]) begin
        satd_value     <= (first_block ? 17'd0 : satd_value) + 17'(block_q[15:1]) + 17'(block_q[0]);
        satd_context   <= context_q[5];
        satd_candidate <= candidate_q[5];
      end
    end
  end

endmodule

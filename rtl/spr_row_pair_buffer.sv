// ============================================================================
// spr_row_pair_buffer.sv  reference words and half-row selection
// ============================================================================

module spr_row_pair_buffer (
  input  logic         clk,

  input  logic [127:0] ref_rd_data,
  input  logic         write_valid,
  input  logic         write_entry,
  input  logic [1:0]   write_word,

  input  logic         select_valid,
  input  logic         select_entry,
  input  logic         select_parity,
  input  logic [1:0]   select_word,
  input  logic [2:0]   select_fine,

  output logic [7:0]   samples [15]
);

  // ==========================================================================
  // Data register and entries
  // ==========================================================================

  // The read data arrives late in its cycle, so it goes straight into a
  // register with nothing in front.
  logic [127:0] data_q;

  always_ff @(posedge clk)
    data_q <= ref_rd_data;

  logic [127:0] word_q [2][4];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++)
      for (int w = 0; w < 4; w++)
        if (write_valid && write_entry == e[0] && write_word == w[1:0])
          word_q[e][w] <= data_q;
  end

  // ==========================================================================
  // Half-row selection
  // ==========================================================================

  logic [7:0] row    [32];
  logic [7:0] window [24];
  logic [7:0] fine   [15];

  always_comb begin
    for (int w = 0; w < 4; w++)
      for (int c = 0; c < 8; c++)
        row[8*w+c] = select_parity ? word_q[select_entry][w][64+8*c +: 8]
                                   : word_q[select_entry][w][8*c +: 8];
    for (int k = 0; k < 24; k++) begin
      case (select_word)
        2'd0:    window[k] = row[k];
        2'd1:    window[k] = row[k+8];
        default: window[k] = (k < 16) ? row[k+16] : 8'd0;
      endcase
    end
    for (int k = 0; k < 15; k++)
      fine[k] = window[k + 32'(select_fine)];
  end

  always_ff @(posedge clk) begin
    if (select_valid)
      samples <= fine;
  end

endmodule

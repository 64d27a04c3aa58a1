// ============================================================================
// spr_window.sv  intermediate rows between the two filter passes
// ============================================================================

module spr_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gated_clk,

  input  logic        write,
  input  logic        write_upper,
  input  logic [14:0] write_data [8],

  input  logic        rotate,
  input  logic        shift_one,
  input  logic        shift_eight,

  output logic [3:0]  complete_rows,
  output logic [14:0] taps [8][4]
);

  // ==========================================================================
  // Fill count
  // ==========================================================================

  // Rows are written in order, one half a cycle, at the first free row of
  // the fill region counted after this cycle's shift. The row is chosen
  // from a one-hot form of the count, so the shift only moves a select.
  logic [8:0] count_onehot;
  logic [8:0] target_onehot;

  always_comb begin
    count_onehot                = '0;
    count_onehot[complete_rows] = 1'b1;
    if (shift_eight)
      target_onehot = count_onehot >> 8;
    else if (shift_one)
      target_onehot = count_onehot >> 1;
    else
      target_onehot = count_onehot;
  end

  // The row issue counts on shifts that it foresaw. A write with no free row
  // would be lost.
  assert property (@(posedge clk) disable iff (!rst_n) write |-> |target_onehot[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      complete_rows <= '0;
    else
      complete_rows <= complete_rows - {3'd0, shift_one} - (shift_eight ? 4'd8 : 4'd0)
                     + {3'd0, write && write_upper};
  end

  // ==========================================================================
  // Fill region
  // ==========================================================================

  logic [14:0] fill_q [8][16];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int h = 0; h < 2; h++) begin
        if (write && target_onehot[i] && write_upper == h[0]) begin
          for (int c = 0; c < 8; c++)
            fill_q[i][8*h+c] <= write_data[c];
        end else if (shift_one && i < 7) begin
          for (int c = 0; c < 8; c++)
            fill_q[i][8*h+c] <= fill_q[i+1][8*h+c];
        end
      end
    end
  end

  // ==========================================================================
  // Read region
  // ==========================================================================

  // The read region turns by four columns every cycle of an output row, so
  // the vertical filter always reads columns 0 to 3. A row ends three turns
  // on, and the shift that follows makes the fourth turn as the rows move
  // up. A row from the fill region comes in unturned.
  logic [14:0] read_q [8][16];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 7; k++) begin
        if (shift_eight)
          read_q[k][j] <= fill_q[k][j];
        else if (shift_one)
          read_q[k][j] <= read_q[k+1][(j+4)%16];
        else if (rotate)
          read_q[k][j] <= read_q[k][(j+4)%16];
      end
      if (shift_eight)
        read_q[7][j] <= fill_q[7][j];
      else if (shift_one)
        read_q[7][j] <= fill_q[0][j];
      else if (rotate)
        read_q[7][j] <= read_q[7][(j+4)%16];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 4; j++)
        taps[k][j] = read_q[k][j];
  end

endmodule

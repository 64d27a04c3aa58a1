// ============================================================================
// spr_tb_passthru.sv  pass-through bus stimulus and check
// ============================================================================

`timescale 1ns/1ps

module spr_tb_passthru (
  input  logic         clk,
  input  logic [31:0]  seed,
  output logic [263:0] pt_in_data,
  input  logic [263:0] pt_out_data,
  output int           checked,
  output int           errors
);

  logic [263:0] sent [0:2];
  logic [31:0]  random_state;
  int           filled;

  initial begin
    pt_in_data   = '0;
    filled       = 0;
    checked      = 0;
    errors       = 0;
  end

  // The bus has no reset, so it is judged from the fourth edge on
  always @(posedge clk) begin
    logic [31:0]  state;
    logic [263:0] word;

    state = filled == 0 ? (seed | 32'h1) : random_state;
    if (filled >= 3) begin
      checked++;
      if (pt_out_data !== sent[2]) begin
        if (errors < 5) begin
          $display("ERROR passthru: at %t expected %h got %h", $realtime, sent[2], pt_out_data);
        end
        errors++;
      end
    end else begin
      filled++;
    end

    for (int k = 0; k < 9; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      word[32 * k +: 32] = state;
    end
    random_state <= state;
    pt_in_data   <= word;
    sent[2]      <= sent[1];
    sent[1]      <= sent[0];
    sent[0]      <= word;
  end

endmodule

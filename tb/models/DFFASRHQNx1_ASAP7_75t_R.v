// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v  simulation model of the set/reset flip-flop
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  QN,
  D,
  RESETN,
  SETN,
  CLK
);

  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  // Set wins when both are asserted, as in the cell's Liberty view
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end

endmodule

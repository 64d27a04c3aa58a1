// ============================================================================
// spr_reset_sync.sv  reset synchronizer, asynchronous assert
// ============================================================================

module spr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n,
  output logic rst_registered_n
);

  logic first_qn;
  logic first_q;
  logic second_qn;

  // The cell has only an inverted output and RESETN drives QN high, so each
  // stage samples a one and the stage outputs are inverted back.
  DFFASRHQNx1_ASAP7_75t_R u_sync_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_sync_second (
    .CLK    (clk),
    .D      (first_q),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  assign rst_n = ~second_qn;

  // Registers that the other clock domain samples reset from this copy, so
  // that all their bits change together at an edge of this clock
  always_ff @(posedge clk) begin
    rst_registered_n <= rst_n;
  end

endmodule

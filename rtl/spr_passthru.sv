// ============================================================================
// spr_passthru.sv  two register stages of the pass-through bus
// ============================================================================

module spr_passthru (
  input  logic         clk,
  input  logic [263:0] pt_in_data,
  output logic [263:0] pt_out_data
);

  logic [263:0] stage_west_q;
  logic [263:0] stage_east_q;

  // No reset and no enable, so the bus is unaffected by either reset
  always_ff @(posedge clk) begin
    stage_west_q <= pt_in_data;
    stage_east_q <= stage_west_q;
  end

  assign pt_out_data = stage_east_q;

endmodule

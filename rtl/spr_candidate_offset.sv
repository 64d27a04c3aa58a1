// ============================================================================
// spr_candidate_offset.sv  quarter-sample offset of a candidate
// ============================================================================

module spr_candidate_offset (
  input  logic [4:0]        candidate,
  input  logic signed [2:0] best_dx,
  input  logic signed [2:0] best_dy,
  output logic signed [2:0] dx,
  output logic signed [2:0] dy
);

  // Candidates 1 to 8 form the half-pel ring in raster order, and 9 to 16
  // the quarter-pel ring around the best of the first nine.
  always_comb begin
    case (candidate)
      5'd1:    {dx, dy} = {-3'sd2, -3'sd2};
      5'd2:    {dx, dy} = { 3'sd0, -3'sd2};
      5'd3:    {dx, dy} = { 3'sd2, -3'sd2};
      5'd4:    {dx, dy} = {-3'sd2,  3'sd0};
      5'd5:    {dx, dy} = { 3'sd2,  3'sd0};
      5'd6:    {dx, dy} = {-3'sd2,  3'sd2};
      5'd7:    {dx, dy} = { 3'sd0,  3'sd2};
      5'd8:    {dx, dy} = { 3'sd2,  3'sd2};
      5'd9:    {dx, dy} = {best_dx - 3'sd1, best_dy - 3'sd1};
      5'd10:   {dx, dy} = {best_dx,         best_dy - 3'sd1};
      5'd11:   {dx, dy} = {best_dx + 3'sd1, best_dy - 3'sd1};
      5'd12:   {dx, dy} = {best_dx - 3'sd1, best_dy};
      5'd13:   {dx, dy} = {best_dx + 3'sd1, best_dy};
      5'd14:   {dx, dy} = {best_dx - 3'sd1, best_dy + 3'sd1};
      5'd15:   {dx, dy} = {best_dx,         best_dy + 3'sd1};
      5'd16:   {dx, dy} = {best_dx + 3'sd1, best_dy + 3'sd1};
      default: {dx, dy} = 6'd0;
    endcase
  end

endmodule

// ============================================================================
// spr_tb_source.sv  descriptor and original-row link drivers
// ============================================================================

`timescale 1ns/1ps

module spr_tb_source #(
  parameter int MAX_UNITS = 4096
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         is_valid,
  input  logic         is_ready,
  output logic [63:0]  is_data,
  output logic         org_valid,
  input  logic         org_ready,
  output logic [127:0] org_data,

  input  logic [31:0]  seed,
  input  int           descriptor_pct,
  input  int           row_pct,
  input  int           restart_unit,
  input  int           limit_unit,
  input  int           programmed_picture,
  input  logic         hold_first,
  input  int           coincide_unit,
  input  logic         coincide_go,

  output int           descriptor_index,
  output int           row_index,
  output logic         holding
);

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [63:0]  descriptor   [0:MAX_UNITS - 1];
  logic [127:0] row          [0:16 * MAX_UNITS - 1];
  int           unit_picture [0:MAX_UNITS - 1];
  realtime      accept_time  [0:MAX_UNITS - 1];
  int           unit_count;
  int           picture_count;

  // Cases are appended. A picture opens at a first flag and at the first
  // unit of each case.
  task automatic append(input string descriptor_file, input string row_file,
                        input int offset, input int units);
    $readmemh(descriptor_file, descriptor, offset, offset + units - 1);
    $readmemh(row_file, row, 16 * offset, 16 * (offset + units) - 1);
    descriptor[offset][52] = 1'b1;
    unit_count    = offset + units;
    picture_count = 0;
    for (int n = 0; n < unit_count; n++) begin
      if (descriptor[n][52]) begin
        picture_count++;
      end
      unit_picture[n] = picture_count - 1;
    end
    for (int n = offset; n < unit_count; n++) begin
      accept_time[n] = -1.0;
    end
  endtask

  function automatic logic opens_picture(input int n);
    return descriptor[n][52];
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  logic [31:0] random_state;

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  initial begin
    unit_count       = 0;
    picture_count    = 0;
    is_valid         = 1'b0;
    is_data          = '0;
    org_valid        = 1'b0;
    org_data         = '0;
    descriptor_index = 0;
    row_index        = 0;
    holding          = 1'b0;
  end

  // A raised valid stays up, with its data, until taken. A first descriptor
  // waits until its picture's settings are written and the test lets it go,
  // because the registers are copied at its acceptance. The descriptor
  // coincide_unit goes only with coincide_go, which marks the edge where a
  // register write is taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_valid         <= 1'b0;
      org_valid        <= 1'b0;
      descriptor_index <= restart_unit;
      row_index        <= 16 * restart_unit;
      holding          <= 1'b0;
      random_state     <= seed | 32'h1;
    end else begin
      logic [31:0] state;
      int          next_descriptor;
      int          next_row;
      logic        allowed;

      state           = random_state;
      next_descriptor = descriptor_index;
      next_row        = row_index;

      // descriptor link
      if (is_valid && is_ready) begin
        accept_time[descriptor_index] = $realtime;
        next_descriptor = descriptor_index + 1;
      end
      allowed = next_descriptor < unit_count && next_descriptor < limit_unit;
      holding <= 1'b0;
      if (allowed && opens_picture(next_descriptor)) begin
        allowed = programmed_picture == unit_picture[next_descriptor] && !hold_first;
      end
      if (allowed && next_descriptor == coincide_unit) begin
        allowed = coincide_go;
        holding <= !coincide_go;
      end
      state = step(state);
      if (!is_valid || is_ready) begin
        is_valid <= allowed && (next_descriptor == coincide_unit || int'(state % 100) < descriptor_pct);
        is_data  <= descriptor[next_descriptor];
      end

      // original link
      if (org_valid && org_ready) begin
        next_row = row_index + 1;
      end
      allowed = next_row < 16 * unit_count && next_row < 16 * limit_unit;
      state = step(state);
      if (!org_valid || org_ready) begin
        org_valid <= allowed && int'(state % 100) < row_pct;
        org_data  <= row[next_row];
      end

      descriptor_index <= next_descriptor;
      row_index        <= next_row;
      random_state     <= state;
    end
  end

endmodule

// ============================================================================
// spr_tb_scoreboard.sv  mode-decision sink and result checks
// ============================================================================

`timescale 1ns/1ps

module spr_tb_scoreboard #(
  parameter int MAX_UNITS = 4096
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        md_valid,
  output logic        md_ready,
  input  logic [63:0] md_data,

  input  logic [31:0] seed,
  input  int          ready_pct,
  input  logic        hold_ready,
  input  logic        ready_waits,
  input  int          restart_unit,
  input  int          engines,

  output int          result_index,
  output int          results_since_reset,
  output int          pictures_since_reset,
  output int          errors
);

  // --------------------------------------------------------------------------
  // Expected results
  // --------------------------------------------------------------------------

  logic [63:0] expected   [0:MAX_UNITS - 1];
  logic [63:0] descriptor [0:MAX_UNITS - 1];
  longint      arrival    [0:MAX_UNITS - 1];
  int          unit_count;
  int          checked;
  int          stalled;

  task automatic append(input string descriptor_file, input string expect_file,
                        input int offset, input int units);
    $readmemh(descriptor_file, descriptor, offset, offset + units - 1);
    $readmemh(expect_file, expected, offset, offset + units - 1);
    unit_count = offset + units;
    for (int n = offset; n < unit_count; n++) begin
      arrival[n] = -1;
    end
  endtask

  function automatic string fields(input logic [63:0] word);
    return $sformatf("mv (%0d, %0d) cost %0d mvp %0d range %0d ref %0d",
                     $signed(word[15:0]), $signed(word[31:16]), word[55:32],
                     word[56], word[57], word[59:58]);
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
  // Sink and checks
  // --------------------------------------------------------------------------

  longint      cycle;
  logic        result_held;
  logic [63:0] result_data_held;

  initial begin
    unit_count           = 0;
    checked              = 0;
    stalled              = 0;
    errors               = 0;
    cycle                = 0;
    md_ready             = 1'b0;
    result_index         = 0;
    results_since_reset  = 0;
    pictures_since_reset = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_ready             <= 1'b0;
      result_held          <= 1'b0;
      result_index         <= restart_unit;
      results_since_reset  <= 0;
      pictures_since_reset <= 0;
      random_state         <= seed | 32'h1;
    end else begin
      logic [31:0] state;
      state = random_state;

      // valid held with its data until taken
      if (result_held && (md_valid !== 1'b1 || md_data !== result_data_held)) begin
        $display("ERROR md: result %0d valid or data changed before it was taken at %t",
                 result_index, $realtime);
        errors++;
      end
      result_held      <= md_valid === 1'b1 && !md_ready;
      result_data_held <= md_data;
      if (md_valid === 1'b1 && !md_ready) begin
        stalled++;
      end

      // result transfer
      if (md_valid && md_ready) begin
        if (result_index >= unit_count) begin
          $display("ERROR md: result beyond the %0d expected at %t: %s",
                   unit_count, $realtime, fields(md_data));
          errors++;
        end else begin
          checked++;
          arrival[result_index] = cycle;
          if (md_data !== expected[result_index]) begin
            $display("ERROR md: result %0d (unit %0d,%0d, engine %0d) at %t",
                     result_index, descriptor[result_index][42:34], descriptor[result_index][51:43],
                     engines > 0 ? (results_since_reset % engines) : 0, $realtime);
            $display("ERROR md:   expected %h  %s", expected[result_index], fields(expected[result_index]));
            $display("ERROR md:   got      %h  %s", md_data, fields(md_data));
            errors++;
          end
          if (descriptor[result_index][53]) begin
            pictures_since_reset <= pictures_since_reset + 1;
          end
        end
        result_index        <= result_index + 1;
        results_since_reset <= results_since_reset + 1;
      end

      // ready: at random, or with ready_waits raised only after md_valid is
      // seen high and lowered after each transfer, as a partner may do
      // (interface 1)
      state = step(state);
      if (ready_waits) begin
        md_ready <= !hold_ready && md_valid === 1'b1 && !md_ready && int'(state % 100) < ready_pct;
      end else begin
        md_ready <= !hold_ready && int'(state % 100) < ready_pct;
      end
      random_state <= state;
    end
  end

endmodule

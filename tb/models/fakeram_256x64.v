// ============================================================================
// fakeram_256x64.v  simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  localparam WIDTH = 64;
  localparam DEPTH = 256;

  output reg [WIDTH-1:0] rd_out;
  input      [7:0]       addr_in;
  input                  we_in;
  input      [WIDTH-1:0] wd_in;
  input                  clk;
  input                  ce_in;

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  integer         word;

  // An access with an unknown address, write enable or chip enable may have
  // written any word, so the whole array becomes unknown. A write cycle
  // returns the old word.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (word = 0; word < DEPTH; word = word + 1)
          memory[word] <= {WIDTH{1'bx}};
        rd_out <= {WIDTH{1'bx}};
      end
      else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end
    else begin
      if (we_in !== 1'b0)
        for (word = 0; word < DEPTH; word = word + 1)
          memory[word] <= {WIDTH{1'bx}};
      rd_out <= {WIDTH{1'bx}};
    end
  end

endmodule

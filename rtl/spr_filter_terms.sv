// ============================================================================
// spr_filter_terms.sv  8-tap luma filter as one carry-save sum
// ============================================================================

module spr_filter_terms #(
  parameter int          INPUT_WIDTH = 8,
  parameter int          WIDTH       = 16,
  parameter logic [31:0] CONSTANT    = '0
) (
  input  logic [INPUT_WIDTH-1:0] samples [8],
  input  logic                   quarter,
  input  logic                   mirror,
  input  logic                   half,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  // ==========================================================================
  // Terms
  // ==========================================================================

  // Each tap is split into signed powers of two. Phase 3 is phase 1 on the
  // mirrored taps, and phase 0 (no quarter, half or mirror) leaves 64 times
  // tap 3. A negative term x << s is added as the inverted sample shifted,
  // and the constant takes the remaining (2^INPUT_WIDTH - 1) << s. The
  // negative taps of phases 1 to 3 add up to 24 in magnitude.
  localparam logic [WIDTH-1:0] Full      = WIDTH'((64'd1 << INPUT_WIDTH) - 64'd1);
  localparam logic [WIDTH-1:0] Phase0    = WIDTH'(CONSTANT);
  localparam logic [WIDTH-1:0] Phase123  = WIDTH'(CONSTANT) - WIDTH'(24) * Full;

  function automatic logic [WIDTH-1:0] term(input logic [INPUT_WIDTH-1:0] value, input int shift);
    return WIDTH'(value) << shift;
  endfunction

  function automatic logic [WIDTH-1:0] inverse(input logic [INPUT_WIDTH-1:0] value, input int shift);
    logic [INPUT_WIDTH-1:0] flipped;
    flipped = ~value;
    return WIDTH'(flipped) << shift;
  endfunction

  logic [WIDTH-1:0] operand [15];
  logic             quarter_or_half;

  assign quarter_or_half = quarter || mirror || half;

  always_comb begin
    operand[0]  = mirror ? inverse(samples[7], 0) : quarter_or_half ? inverse(samples[0], 0) : '0;
    operand[1]  = mirror ? term(samples[6], 2)    : quarter_or_half ? term(samples[1], 2)    : '0;
    operand[2]  = mirror ? inverse(samples[5], 3) : quarter_or_half ? inverse(samples[2], 3) : '0;
    operand[3]  = mirror ? inverse(samples[5], 1) : quarter_or_half ? inverse(samples[2], 1) : '0;
    operand[4]  = mirror ? term(samples[4], 6)    : half ? term(samples[3], 5)    : term(samples[3], 6);
    operand[5]  = mirror ? inverse(samples[4], 3) : quarter ? inverse(samples[3], 3) : half ? term(samples[3], 3)    : '0;
    operand[6]  = mirror ? term(samples[4], 1)    : quarter ? term(samples[3], 1)    : half ? term(samples[4], 5)    : '0;
    operand[7]  = mirror ? term(samples[3], 4)    : quarter ? term(samples[4], 4)    : half ? term(samples[4], 3)    : '0;
    operand[8]  = mirror ? term(samples[3], 0)    : quarter ? term(samples[4], 0)    : half ? inverse(samples[2], 0) : '0;
    operand[9]  = mirror ? inverse(samples[2], 2) : quarter ? inverse(samples[5], 2) : half ? inverse(samples[5], 3) : '0;
    operand[10] = mirror ? inverse(samples[2], 0) : quarter ? inverse(samples[5], 0) : half ? inverse(samples[5], 1) : '0;
    operand[11] = mirror ? term(samples[1], 0)    : quarter ? term(samples[6], 0)    : half ? inverse(samples[5], 0) : '0;
    operand[12] = half ? term(samples[6], 2)    : '0;
    operand[13] = half ? inverse(samples[7], 0) : '0;
    operand[14] = quarter_or_half ? Phase123 : Phase0;
  end

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  logic [WIDTH-1:0] level1 [10];
  logic [WIDTH-1:0] level2 [7];
  logic [WIDTH-1:0] level3 [5];
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];

  function automatic logic [WIDTH-1:0] parity(input logic [WIDTH-1:0] a, b, c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, b, c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g]   = parity(operand[3*g], operand[3*g+1], operand[3*g+2]);
      level1[2*g+1] = majority(operand[3*g], operand[3*g+1], operand[3*g+2]);
    end
    for (int g = 0; g < 3; g++) begin
      level2[2*g]   = parity(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = parity(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = majority(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level4[0] = parity(level3[0], level3[1], level3[2]);
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    level5[0] = parity(level4[0], level4[1], level4[2]);
    level5[1] = majority(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    sum       = parity(level5[0], level5[1], level5[2]);
    carry     = majority(level5[0], level5[1], level5[2]);
  end

endmodule

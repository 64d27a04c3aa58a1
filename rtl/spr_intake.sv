// ============================================================================
// spr_intake.sv  descriptor checks, tags, footprints and neighbours
// ============================================================================

module spr_intake #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        is_valid,
  output logic                        is_ready,
  input  logic [63:0]                 is_data,

  output logic                        shadow_sample,
  output logic                        shadow_load,
  output logic                        shadow_index,
  input  logic [8:0]                  sample_width,
  input  logic [1:0][8:0]             shadow_width,
  output logic                        range_event,

  input  logic [NUM_ENGINES-1:0]      fp_release,
  input  logic [NUM_ENGINES-1:0][3:0] fp_release_id,

  output logic                        fetch_valid,
  input  logic                        fetch_ready,
  output logic [3:0]                  fetch_fp,
  output logic [1:0]                  fetch_ref,
  output logic [12:0]                 fetch_bx,
  output logic [12:0]                 fetch_by,

  input  logic [NUM_ENGINES-1:0]      queue_full,
  input  logic                        line_queue_full,

  output logic                        accept_valid,
  output logic [1:0]                  accept_engine,
  output logic [4:0]                  accept_tag,
  output logic [3:0]                  accept_fp,
  output logic [2:0]                  accept_ox,
  output logic [2:0]                  accept_oy,
  output logic                        accept_set,
  output logic [12:0]                 accept_vector_x,
  output logic [12:0]                 accept_vector_y,
  output logic [1:0]                  accept_ref,
  output logic                        accept_range,
  output logic                        accept_last,
  output logic                        accept_left_valid,
  output logic [4:0]                  accept_left_tag,
  output logic [1:0]                  accept_above_mode,
  output logic [4:0]                  accept_above_tag,
  output logic [1:0]                  accept_right_mode,
  output logic [4:0]                  accept_right_tag,
  output logic [8:0]                  accept_column,
  output logic [5:0]                  accept_row,

  output logic                        line_push,
  output logic [7:0]                  line_push_word,
  output logic [4:0]                  line_push_even_tag,
  output logic [4:0]                  line_push_odd_tag,
  output logic                        line_push_single,

  input  logic                        result_sent,
  input  logic                        result_set,
  output logic                        busy
);

  // Neighbour modes
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] TAG  = 2'd1;
  localparam logic [1:0] LINE = 2'd2;

  localparam logic signed [15:0] VECTOR_LIMIT = 16'sd16380;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    PLACE,
    ALLOCATE
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   transfer;
  logic   fire;

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  logic [15:0] hold_mvx_q;
  logic [15:0] hold_mvy_q;
  logic [1:0]  hold_ref_q;
  logic [8:0]  hold_x_q;
  logic [8:0]  hold_y_q;
  logic        hold_first_q;
  logic        hold_last_q;
  logic        ready_q;

  assign transfer = is_valid & ready_q;

  always_ff @(posedge clk) begin
    if (transfer) begin
      hold_mvx_q   <= is_data[15:0];
      hold_mvy_q   <= is_data[31:16];
      hold_ref_q   <= is_data[33:32];
      hold_x_q     <= is_data[42:34];
      hold_y_q     <= is_data[51:43];
      hold_first_q <= is_data[52];
      hold_last_q  <= is_data[53];
    end
  end

  // The settings are sampled with every descriptor, so that a first unit
  // that waits for its shadow set still takes the values of its own
  // acceptance.
  assign shadow_sample = transfer;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:     if (transfer) state_next = CHECK;
      CHECK:    state_next = PLACE;
      PLACE:    state_next = ALLOCATE;
      ALLOCATE: if (fire) state_next = IDLE;
      default:  state_next = IDLE;
    endcase
  end

  // Units in flight, from the descriptor transfer to the result transfer
  logic [4:0] flight_q;
  logic [4:0] flight_next;

  assign flight_next = flight_q + {4'd0, transfer} - {4'd0, result_sent};

  // Ready resets high, so that the first descriptor can transfer at the
  // first edge after the reset is released. No descriptor transfers in a
  // cycle that ends in IDLE, so the count needs no sum on the md_ready path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      flight_q <= 5'd0;
      ready_q  <= 1'b1;
    end
    else begin
      state_q  <= state_next;
      flight_q <= flight_next;
      ready_q  <= (state_next == IDLE) & (result_sent | ~flight_q[4]);
    end
  end

  assign is_ready = ready_q;

  // Busy flag
  // It is read from axi_clk, so it has no reset and takes the count's next
  // value at every edge. A reset then cannot change it between edges, and
  // the read gates it while the registered copy of the reset is low.
  logic busy_q;

  always_ff @(posedge clk) begin
    busy_q <= flight_next != 5'd0;
  end

  assign busy = busy_q;

  // ==========================================================================
  // Check stage
  // ==========================================================================

  // Clamped component in whole samples
  function automatic logic [12:0] clamp_component(input logic [15:0] value);
    logic signed [15:0] number;
    number = signed'(value);
    if (number > VECTOR_LIMIT)
      return 13'd4095;
    else if (number < -VECTOR_LIMIT)
      return -13'd4095;
    else
      return value[14:2];
  endfunction

  function automatic logic out_of_range(input logic [15:0] value);
    logic signed [15:0] number;
    number = signed'(value);
    return (value[1:0] != 2'd0) | (number > VECTOR_LIMIT) | (number < -VECTOR_LIMIT);
  endfunction

  // z-scan index within the CTU
  function automatic logic [3:0] z_index(input logic [1:0] column, input logic [1:0] row);
    return {row[1], column[1], row[0], column[0]};
  endfunction

  logic        after_reset_q;
  logic        current_set_q;
  logic [5:0]  row_q;
  logic        first;
  logic        target_set;
  logic        unit_set;
  logic [8:0]  width;
  logic [12:0] mvx;
  logic [12:0] mvy;
  logic        range_flag;
  logic [1:0]  local_x;
  logic [1:0]  local_y;
  logic        new_row;
  logic        last_column;

  assign first      = hold_first_q | after_reset_q;
  assign target_set = ~after_reset_q & ~current_set_q;
  assign unit_set   = first ? target_set : current_set_q;
  assign width      = first ? sample_width : shadow_width[current_set_q];

  assign mvx        = clamp_component(hold_mvx_q);
  assign mvy        = clamp_component(hold_mvy_q);
  assign range_flag = out_of_range(hold_mvx_q) | out_of_range(hold_mvy_q);

  assign local_x     = hold_x_q[1:0];
  assign local_y     = hold_y_q[1:0];
  assign new_row     = first | ((hold_x_q == 9'd0) & (local_y == 2'd0));
  assign last_column = hold_x_q == width - 9'd1;

  // ==========================================================================
  // Neighbour tags
  // ==========================================================================

  // Tags of the current CTU by local row and column, and of the right column
  // of the previous CTU. The right column is copied when a CTU opens, so the
  // first unit of a CTU still finds its left neighbour in the current table.
  logic [3:0][3:0][4:0] table_q;
  logic [3:0][4:0]      previous_q;

  logic       left_valid;
  logic [4:0] left_tag;
  logic [1:0] above_mode;
  logic [4:0] above_tag;
  logic [1:0] right_mode;
  logic [4:0] right_tag;
  logic [1:0] right_x;
  logic [1:0] above_y;

  assign right_x = local_x + 2'd1;
  assign above_y = local_y - 2'd1;

  always_comb begin
    left_valid = hold_x_q != 9'd0;
    if (local_x != 2'd0)
      left_tag = table_q[local_y][local_x - 2'd1];
    else if (local_y == 2'd0)
      left_tag = table_q[0][3];
    else
      left_tag = previous_q[local_y];

    above_tag = table_q[above_y][local_x];
    if (hold_y_q == 9'd0)
      above_mode = NONE;
    else if (local_y == 2'd0)
      above_mode = LINE;
    else
      above_mode = TAG;

    // Inside the CTU the above-right unit is coded only when it comes
    // earlier in z-scan order; in the next CTU it is never coded.
    right_tag = table_q[above_y][right_x];
    if ((hold_y_q == 9'd0) | (hold_x_q + 9'd1 >= width))
      right_mode = NONE;
    else if (local_y == 2'd0)
      right_mode = LINE;
    else if ((local_x != 2'd3) & (z_index(right_x, above_y) < z_index(local_x, local_y)))
      right_mode = TAG;
    else
      right_mode = NONE;
  end

  // ==========================================================================
  // Allocation stage
  // ==========================================================================

  logic [12:0] unit_mvx_q;
  logic [12:0] unit_mvy_q;
  logic [1:0]  unit_ref_q;
  logic        unit_range_q;
  logic        unit_last_q;
  logic        unit_first_q;
  logic        unit_set_q;
  logic [12:0] unit_bx_q;
  logic [12:0] unit_by_q;
  logic [2:0]  unit_ox_q;
  logic [2:0]  unit_oy_q;
  logic [8:0]  unit_x_q;
  logic [8:0]  unit_y_q;
  logic [5:0]  unit_row_q;
  logic        unit_left_valid_q;
  logic [4:0]  unit_left_tag_q;
  logic [1:0]  unit_above_mode_q;
  logic [4:0]  unit_above_tag_q;
  logic [1:0]  unit_right_mode_q;
  logic [4:0]  unit_right_tag_q;
  logic        unit_pair_q;
  logic        unit_single_q;
  logic        range_event_q;

  always_ff @(posedge clk) begin
    if (state_q == CHECK) begin
      unit_mvx_q        <= mvx;
      unit_mvy_q        <= mvy;
      unit_ref_q        <= hold_ref_q;
      unit_range_q      <= range_flag;
      unit_last_q       <= hold_last_q;
      unit_first_q      <= first;
      unit_set_q        <= unit_set;
      unit_x_q          <= hold_x_q;
      unit_y_q          <= hold_y_q;
      unit_row_q        <= new_row ? row_q + 6'd1 : row_q;
      unit_left_valid_q <= left_valid;
      unit_left_tag_q   <= left_tag;
      unit_above_mode_q <= above_mode;
      unit_above_tag_q  <= above_tag;
      unit_right_mode_q <= right_mode;
      unit_right_tag_q  <= right_tag;
      unit_pair_q       <= (local_y == 2'd3) & (hold_x_q[0] | last_column);
      unit_single_q     <= ~hold_x_q[0];
    end
  end

  // Sample (x0 - 4, y0 - 4) of the integer position, from the clamped vector
  logic [14:0] x_corner;
  logic [14:0] y_corner;

  assign x_corner = {2'b00, unit_x_q, 4'd0} + {{2{unit_mvx_q[12]}}, unit_mvx_q} - 15'd4;
  assign y_corner = {2'b00, unit_y_q, 4'd0} + {{2{unit_mvy_q[12]}}, unit_mvy_q} - 15'd4;

  always_ff @(posedge clk) begin
    if (state_q == PLACE) begin
      unit_bx_q <= 13'(signed'(x_corner) >>> 3);
      unit_by_q <= 13'(signed'(y_corner) >>> 3);
      unit_ox_q <= x_corner[2:0];
      unit_oy_q <= y_corner[2:0];
    end
  end

  // The range event has a fixed delay from the descriptor transfer, so that
  // a clear of RANGE_ERR at the transfer edge is always seen before the set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      range_event_q <= 1'b0;
    else
      range_event_q <= (state_q == CHECK) & range_flag;
  end

  assign range_event = range_event_q;

  // Footprints
  logic [15:0] free_q;
  logic [15:0] released;
  logic [3:0]  lowest_free;

  always_comb begin
    released = 16'd0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (fp_release[engine])
        released[fp_release_id[engine]] = 1'b1;
    end
  end

  always_comb begin
    lowest_free = 4'd0;
    for (int fp = 15; fp >= 0; fp--) begin
      if (free_q[fp])
        lowest_free = 4'(fp);
    end
  end

  // Shadow sets in use
  logic [1:0][4:0] set_count_q;
  logic            set_free;

  assign set_free = set_count_q[target_set] == 5'd0;

  // Engine and tag sequence
  logic [1:0] engine_q;
  logic [4:0] tag_q;

  always_comb begin
    fetch_valid = (state_q == ALLOCATE)
                & (free_q != 16'd0)
                & ~queue_full[engine_q]
                & ~(unit_pair_q & line_queue_full)
                & (~unit_first_q | set_free);
  end

  assign fire = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q        <= 16'hFFFF;
      set_count_q   <= '0;
      engine_q      <= 2'd0;
      tag_q         <= 5'd0;
      row_q         <= 6'd0;
      current_set_q <= 1'b0;
      after_reset_q <= 1'b1;
    end
    else begin
      free_q <= (free_q & ~({15'd0, fire} << lowest_free)) | released;

      for (int set = 0; set < 2; set++) begin
        set_count_q[set] <= set_count_q[set]
                          + {4'd0, fire & (unit_set_q == set[0])}
                          - {4'd0, result_sent & (result_set == set[0])};
      end

      if (fire) begin
        engine_q      <= (engine_q == 2'(NUM_ENGINES - 1)) ? 2'd0 : engine_q + 2'd1;
        tag_q         <= tag_q + 5'd1;
        row_q         <= unit_row_q;
        current_set_q <= unit_set_q;
        after_reset_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      if ((unit_x_q[1:0] == 2'd0) & (unit_y_q[1:0] == 2'd0)) begin
        for (int row = 0; row < 4; row++) begin
          previous_q[row] <= table_q[row][3];
        end
      end
      table_q[unit_y_q[1:0]][unit_x_q[1:0]] <= tag_q;
    end
  end

  // ==========================================================================
  // Outputs of an accepted unit
  // ==========================================================================

  assign fetch_fp  = lowest_free;
  assign fetch_ref = unit_ref_q;
  assign fetch_bx  = unit_bx_q;
  assign fetch_by  = unit_by_q;

  assign shadow_load  = fire & unit_first_q;
  assign shadow_index = unit_set_q;

  assign accept_valid      = fire;
  assign accept_engine     = engine_q;
  assign accept_tag        = tag_q;
  assign accept_fp         = lowest_free;
  assign accept_ox         = unit_ox_q;
  assign accept_oy         = unit_oy_q;
  assign accept_set        = unit_set_q;
  assign accept_vector_x   = unit_mvx_q;
  assign accept_vector_y   = unit_mvy_q;
  assign accept_ref        = unit_ref_q;
  assign accept_range      = unit_range_q;
  assign accept_last       = unit_last_q;
  assign accept_left_valid = unit_left_valid_q;
  assign accept_left_tag   = unit_left_tag_q;
  assign accept_above_mode = unit_above_mode_q;
  assign accept_above_tag  = unit_above_tag_q;
  assign accept_right_mode = unit_right_mode_q;
  assign accept_right_tag  = unit_right_tag_q;
  assign accept_column     = unit_x_q;
  assign accept_row        = unit_row_q;

  // Pair word of the above line, pushed by its odd unit or by an even unit
  // in the last column
  assign line_push          = fire & unit_pair_q;
  assign line_push_word     = unit_x_q[8:1];
  assign line_push_even_tag = unit_single_q ? tag_q : unit_left_tag_q;
  assign line_push_odd_tag  = tag_q;
  assign line_push_single   = unit_single_q;

endmodule

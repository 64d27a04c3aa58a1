// ============================================================================
// spr_predictor.sv  AMVP predictor and above-line memory
// ============================================================================

module spr_predictor #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    slot,

  input  logic                          line_push,
  input  logic [7:0]                    line_push_word,
  input  logic [4:0]                    line_push_even_tag,
  input  logic [4:0]                    line_push_odd_tag,
  input  logic                          line_push_single,
  input  logic [5:0]                    line_push_row,
  output logic                          line_queue_full,

  input  logic [NUM_ENGINES-1:0]        current_valid,
  input  logic [NUM_ENGINES-1:0][4:0]   current_tag,
  input  logic [NUM_ENGINES-1:0][14:0]  current_mvx,
  input  logic [NUM_ENGINES-1:0][14:0]  current_mvy,
  input  logic [NUM_ENGINES-1:0][1:0]   current_ref,
  input  logic [NUM_ENGINES-1:0]        current_left_valid,
  input  logic [NUM_ENGINES-1:0][4:0]   current_left_tag,
  input  logic [NUM_ENGINES-1:0][1:0]   current_above_mode,
  input  logic [NUM_ENGINES-1:0][4:0]   current_above_tag,
  input  logic [NUM_ENGINES-1:0][1:0]   current_right_mode,
  input  logic [NUM_ENGINES-1:0][4:0]   current_right_tag,
  input  logic [NUM_ENGINES-1:0][8:0]   current_column,
  input  logic [NUM_ENGINES-1:0][5:0]   current_row,
  input  logic [NUM_ENGINES-1:0]        unit_take,
  input  logic [NUM_ENGINES-1:0]        release_q,
  output logic [NUM_ENGINES-1:0]        line_ready,

  input  logic [31:0][14:0]             status_x,
  input  logic [31:0][14:0]             status_y,
  input  logic [31:0][1:0]              status_ref,
  input  logic [31:0]                   status_done,

  output logic [NUM_ENGINES-1:0]        pred_valid,
  output logic [16:0]                   pred_base_x,
  output logic [16:0]                   pred_base_y,

  output logic                          mvp_valid,
  output logic [3:0]                    mvp_tag,
  output logic                          mvp_index
);

  localparam logic [1:0] LINE = 2'd2;

  localparam int PAIR_DEPTH = 8;

  // ==========================================================================
  // Pair write queue
  // ==========================================================================

  logic [PAIR_DEPTH-1:0][7:0] pair_word_q;
  logic [PAIR_DEPTH-1:0][4:0] pair_even_q;
  logic [PAIR_DEPTH-1:0][4:0] pair_odd_q;
  logic [PAIR_DEPTH-1:0]      pair_single_q;
  logic [PAIR_DEPTH-1:0][5:0] pair_row_q;
  logic [3:0]                 pair_write_q;
  logic [3:0]                 pair_read_q;
  logic [2:0]                 head;
  logic                       pair_empty;
  logic                       pair_ready;
  logic                       pair_pop;

  assign head            = pair_read_q[2:0];
  assign pair_empty      = pair_write_q == pair_read_q;
  assign line_queue_full = (pair_write_q - pair_read_q) == 4'(PAIR_DEPTH);
  assign pair_ready      = ~pair_empty
                         & status_done[pair_even_q[head]]
                         & (pair_single_q[head] | status_done[pair_odd_q[head]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write_q <= 4'd0;
      pair_read_q  <= 4'd0;
    end
    else begin
      if (line_push)
        pair_write_q <= pair_write_q + 4'd1;
      if (pair_pop)
        pair_read_q <= pair_read_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      pair_word_q[pair_write_q[2:0]]   <= line_push_word;
      pair_even_q[pair_write_q[2:0]]   <= line_push_even_tag;
      pair_odd_q[pair_write_q[2:0]]    <= line_push_odd_tag;
      pair_single_q[pair_write_q[2:0]] <= line_push_single;
      pair_row_q[pair_write_q[2:0]]    <= line_push_row;
    end
  end

  // ==========================================================================
  // Above-line reads
  // ==========================================================================

  // A word is final once every earlier pair has been written: the queue is
  // empty, its head has reached the reader's own CTU row or a later one (a
  // later picture does not wait for this one), or the head is still in the
  // row above but past the word. Pairs leave the queue in input order, so the
  // head alone tells. Rows in flight lie within 16 of each other, so the
  // 6-bit row difference is unambiguous.
  logic [NUM_ENGINES-1:0] line_needed;
  logic [NUM_ENGINES-1:0] line_final;
  logic [NUM_ENGINES-1:0] line_ready_q;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      logic [7:0] last_word;
      logic [5:0] distance;
      last_word   = current_column[engine][8:1]
                  + {7'd0, (current_right_mode[engine] == LINE) & current_column[engine][0]};
      distance    = pair_row_q[head] - current_row[engine];
      line_needed[engine] = current_valid[engine]
                          & ~line_ready_q[engine]
                          & ((current_above_mode[engine] == LINE)
                           | (current_right_mode[engine] == LINE));
      line_final[engine]  = pair_empty
                          | ~distance[5]
                          | ((distance == 6'h3F) & (pair_word_q[head] > last_word));
    end
  end

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_WAIT
  } read_state_t;

  read_state_t read_state_q;
  logic [1:0]  read_engine_q;
  logic        read_above_q;
  logic        read_right_q;
  logic [8:0]  read_column_q;
  logic        read_issue;
  logic        read_issue_right;
  logic [7:0]  read_address;
  logic        read_found;
  logic [1:0]  read_pick;

  // The candidates are registered to keep the finality compare off the
  // pick. Finality never reverts, and a read just finished is masked by its
  // ready flag.
  logic [NUM_ENGINES-1:0] line_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      line_candidate_q <= '0;
    else
      line_candidate_q <= line_needed & line_final;
  end

  always_comb begin
    read_found = 1'b0;
    read_pick  = 2'd0;
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--) begin
      if (line_candidate_q[engine] & ~line_ready_q[engine]) begin
        read_found = 1'b1;
        read_pick  = 2'(engine);
      end
    end
  end

  // Reads are issued for even slots, in the edge before them
  assign read_issue       = (read_state_q == READ_ISSUE) & slot[0];
  assign read_issue_right = ~read_above_q;
  assign read_address     = read_issue_right ? 8'((read_column_q + 9'd1) >> 1)
                                             : read_column_q[8:1];

  // Capture pipeline, two edges from the issue to the data
  logic       capture_one_q;
  logic       capture_one_right_q;
  logic       capture_one_last_q;
  logic       capture_two_q;
  logic       capture_two_right_q;
  logic       capture_two_last_q;
  logic       read_last;

  assign read_last = read_issue_right | ~read_right_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q  <= READ_IDLE;
      read_engine_q <= 2'd0;
      read_above_q  <= 1'b0;
      read_right_q  <= 1'b0;
      capture_one_q <= 1'b0;
      capture_two_q <= 1'b0;
    end
    else begin
      case (read_state_q)
        READ_IDLE: begin
          if (read_found) begin
            read_state_q  <= READ_ISSUE;
            read_engine_q <= read_pick;
            read_above_q  <= current_above_mode[read_pick] == LINE;
            read_right_q  <= current_right_mode[read_pick] == LINE;
          end
        end
        READ_ISSUE: begin
          if (read_issue) begin
            if (read_last)
              read_state_q <= READ_WAIT;
            read_above_q <= 1'b0;
          end
        end
        READ_WAIT: begin
          if (capture_two_q & capture_two_last_q)
            read_state_q <= READ_IDLE;
        end
        default: read_state_q <= READ_IDLE;
      endcase
      capture_one_q <= read_issue;
      capture_two_q <= capture_one_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((read_state_q == READ_IDLE) & read_found)
      read_column_q <= current_column[read_pick];
  end

  always_ff @(posedge clk) begin
    capture_one_right_q <= read_issue_right;
    capture_one_last_q  <= read_last;
    capture_two_right_q <= capture_one_right_q;
    capture_two_last_q  <= capture_one_last_q;
  end

  // ==========================================================================
  // Above-line memory
  // ==========================================================================

  // The pair is gathered from the status in two cycles, even entry first,
  // and written for the next odd slot
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ODD,
    WRITE_ISSUE
  } write_state_t;

  write_state_t write_state_q;
  logic         memory_enable_q;
  logic         memory_write_q;
  logic [7:0]   memory_address_q;
  logic [63:0]  memory_data_q;
  logic [63:0]  memory_read;
  logic         write_issue;
  logic [4:0]   gather_tag;
  logic [31:0]  gather_entry;

  assign write_issue  = (write_state_q == WRITE_ISSUE) & ~slot[0];
  assign pair_pop     = write_issue;
  assign gather_tag   = (write_state_q == WRITE_IDLE) ? pair_even_q[head] : pair_odd_q[head];
  assign gather_entry = {status_ref[gather_tag], status_y[gather_tag], status_x[gather_tag]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
    end
    else begin
      case (write_state_q)
        WRITE_IDLE:  if (pair_ready) write_state_q <= WRITE_ODD;
        WRITE_ODD:   write_state_q <= WRITE_ISSUE;
        WRITE_ISSUE: if (write_issue) write_state_q <= WRITE_IDLE;
        default:     write_state_q <= WRITE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((write_state_q == WRITE_IDLE) & pair_ready)
      memory_data_q[31:0] <= gather_entry;
    if (write_state_q == WRITE_ODD)
      memory_data_q[63:32] <= gather_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      memory_write_q  <= 1'b0;
    end
    else begin
      memory_enable_q <= write_issue | read_issue;
      memory_write_q  <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue)
      memory_address_q <= pair_word_q[head];
    else if (read_issue)
      memory_address_q <= read_address;
  end

  spr_sram_256x64 u_line (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable_q),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data (memory_data_q),
    .read_data  (memory_read)
  );

  // Entries of the engine being read
  logic [NUM_ENGINES-1:0][31:0] line_above_q;
  logic [NUM_ENGINES-1:0][31:0] line_right_q;
  logic                         above_odd;
  logic                         right_odd;
  logic [31:0]                  above_entry;
  logic [31:0]                  right_entry;

  assign above_odd   = read_column_q[0];
  assign right_odd   = ~read_column_q[0];
  assign above_entry = above_odd ? memory_read[63:32] : memory_read[31:0];
  assign right_entry = right_odd ? memory_read[63:32] : memory_read[31:0];

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (capture_two_q & (read_engine_q == 2'(engine))) begin
        if (capture_two_right_q)
          line_right_q[engine] <= right_entry;
        else
          line_above_q[engine] <= above_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (!rst_n)
        line_ready_q[engine] <= 1'b0;
      else if (unit_take[engine])
        line_ready_q[engine] <= 1'b0;
      else if (capture_two_q & capture_two_last_q & (read_engine_q == 2'(engine)))
        line_ready_q[engine] <= 1'b1;
    end
  end

  assign line_ready = line_ready_q;

  // ==========================================================================
  // Predictor
  // ==========================================================================

  // One unit at a time over seven steps, with one read port into the
  // status. Units are released far more rarely than that, so the step
  // registers are shared.
  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_RIGHT,
    STEP_ABOVE,
    STEP_LEFT,
    STEP_LIST,
    STEP_DIFFERENCE,
    STEP_RATE,
    STEP_CHOICE
  } step_t;

  step_t                  step_q;
  logic [1:0]             engine_q;
  logic [1:0]             turn_q;
  logic [NUM_ENGINES-1:0] predicted_q;
  logic [NUM_ENGINES-1:0] eligible;
  logic                   pick_found;
  logic [1:0]             pick;

  assign eligible = release_q & current_valid & ~predicted_q & ~unit_take;

  // Round robin from the engine after the last one served
  always_comb begin
    pick_found = 1'b0;
    pick       = 2'd0;
    for (int offset = NUM_ENGINES - 1; offset >= 0; offset--) begin
      logic [2:0] candidate;
      candidate = {1'b0, turn_q} + 3'(offset);
      if (candidate >= 3'(NUM_ENGINES))
        candidate = candidate - 3'(NUM_ENGINES);
      if (eligible[candidate[1:0]]) begin
        pick_found = 1'b1;
        pick       = candidate[1:0];
      end
    end
  end

  // Neighbour read, above-right first since it takes precedence for B
  logic [4:0]  neighbour_tag;
  logic [31:0] neighbour_entry;
  logic [31:0] right_value;
  logic [31:0] above_value;
  logic [1:0]  unit_ref;
  logic        left_usable;
  logic        above_usable;
  logic        right_usable;

  always_comb begin
    case (step_q)
      STEP_RIGHT: neighbour_tag = current_right_tag[engine_q];
      STEP_ABOVE: neighbour_tag = current_above_tag[engine_q];
      default:    neighbour_tag = current_left_tag[engine_q];
    endcase
  end

  assign neighbour_entry = {status_ref[neighbour_tag], status_y[neighbour_tag], status_x[neighbour_tag]};
  assign right_value     = (current_right_mode[engine_q] == LINE) ? line_right_q[engine_q] : neighbour_entry;
  assign above_value     = (current_above_mode[engine_q] == LINE) ? line_above_q[engine_q] : neighbour_entry;
  assign unit_ref        = current_ref[engine_q];

  assign left_usable  = current_left_valid[engine_q] & (neighbour_entry[31:30] == unit_ref);
  assign above_usable = (current_above_mode[engine_q] != 2'd0) & (above_value[31:30] == unit_ref);
  assign right_usable = (current_right_mode[engine_q] != 2'd0) & (right_value[31:30] == unit_ref);

  // Four 17-bit values carry the candidates A and B, then the list, then
  // the differences from 4 * integer vector
  logic [3:0][16:0] value_q;
  logic             first_usable_q;
  logic             second_usable_q;
  logic [3:0][5:0]  length_q;
  logic             index_q;
  logic [16:0]      vector_x;
  logic [16:0]      vector_y;
  logic             same;

  assign vector_x = {{2{current_mvx[engine_q][14]}}, current_mvx[engine_q]};
  assign vector_y = {{2{current_mvy[engine_q][14]}}, current_mvy[engine_q]};
  assign same     = (value_q[0] == value_q[2]) & (value_q[1] == value_q[3]);

  // Length of the signed exp-Golomb code, 2 * floor(log2 |v|) + 3, or 1 for
  // zero
  function automatic logic [5:0] code_length(input logic [16:0] value);
    logic [16:0] magnitude;
    logic [5:0]  length;
    magnitude = value[16] ? -value : value;
    length    = 6'd1;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (magnitude[bit_index])
        length = 6'(2 * bit_index + 3);
    end
    return length;
  endfunction

  always_ff @(posedge clk) begin
    case (step_q)
      STEP_RIGHT: begin
        second_usable_q <= right_usable;
        value_q[2]      <= {{2{right_value[14]}}, right_value[14:0]};
        value_q[3]      <= {{2{right_value[29]}}, right_value[29:15]};
      end
      STEP_ABOVE: begin
        if (~second_usable_q) begin
          second_usable_q <= above_usable;
          value_q[2]      <= {{2{above_value[14]}}, above_value[14:0]};
          value_q[3]      <= {{2{above_value[29]}}, above_value[29:15]};
        end
      end
      STEP_LEFT: begin
        first_usable_q <= left_usable;
        value_q[0]     <= {{2{neighbour_entry[14]}}, neighbour_entry[14:0]};
        value_q[1]     <= {{2{neighbour_entry[29]}}, neighbour_entry[29:15]};
      end
      STEP_LIST: begin
        if (first_usable_q) begin
          if (~second_usable_q | same) begin
            value_q[2] <= 17'd0;
            value_q[3] <= 17'd0;
          end
        end
        else begin
          value_q[0] <= second_usable_q ? value_q[2] : 17'd0;
          value_q[1] <= second_usable_q ? value_q[3] : 17'd0;
          value_q[2] <= 17'd0;
          value_q[3] <= 17'd0;
        end
      end
      STEP_DIFFERENCE: begin
        value_q[0] <= vector_x - value_q[0];
        value_q[1] <= vector_y - value_q[1];
        value_q[2] <= vector_x - value_q[2];
        value_q[3] <= vector_y - value_q[3];
      end
      STEP_RATE: begin
        for (int index = 0; index < 4; index++) begin
          length_q[index] <= code_length(value_q[index]);
        end
      end
      STEP_CHOICE: begin
        index_q <= ({1'b0, length_q[2]} + {1'b0, length_q[3]})
                 < ({1'b0, length_q[0]} + {1'b0, length_q[1]});
      end
      default: begin
      end
    endcase
  end

  logic [NUM_ENGINES-1:0] pred_valid_q;
  logic                   mvp_valid_q;
  logic [3:0]             mvp_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q       <= STEP_IDLE;
      engine_q     <= 2'd0;
      turn_q       <= 2'd0;
      predicted_q  <= '0;
      pred_valid_q <= '0;
      mvp_valid_q  <= 1'b0;
    end
    else begin
      pred_valid_q <= '0;
      mvp_valid_q  <= 1'b0;
      case (step_q)
        STEP_IDLE: begin
          if (pick_found) begin
            step_q   <= STEP_RIGHT;
            engine_q <= pick;
            turn_q   <= (pick == 2'(NUM_ENGINES - 1)) ? 2'd0 : pick + 2'd1;
          end
        end
        STEP_RIGHT:      step_q <= STEP_ABOVE;
        STEP_ABOVE:      step_q <= STEP_LEFT;
        STEP_LEFT:       step_q <= STEP_LIST;
        STEP_LIST:       step_q <= STEP_DIFFERENCE;
        STEP_DIFFERENCE: step_q <= STEP_RATE;
        STEP_RATE:       step_q <= STEP_CHOICE;
        STEP_CHOICE: begin
          step_q                 <= STEP_IDLE;
          pred_valid_q[engine_q] <= 1'b1;
          mvp_valid_q            <= 1'b1;
        end
        default: step_q <= STEP_IDLE;
      endcase

      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (unit_take[engine])
          predicted_q[engine] <= 1'b0;
        else if ((step_q == STEP_IDLE) & pick_found & (pick == 2'(engine)))
          predicted_q[engine] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == STEP_CHOICE)
      mvp_tag_q <= current_tag[engine_q][3:0];
  end

  assign pred_valid  = pred_valid_q;
  assign pred_base_x = index_q ? value_q[2] : value_q[0];
  assign pred_base_y = index_q ? value_q[3] : value_q[1];
  assign mvp_valid   = mvp_valid_q;
  assign mvp_tag     = mvp_tag_q;
  assign mvp_index   = index_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // An engine takes its next unit only after the quarter-pel reads of the
  // current one, long after its predictor and above-line reads
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((step_q != STEP_IDLE) & unit_take[engine_q]))
        else $error("unit taken while its predictor is formed");
      assert (!((read_state_q != READ_IDLE) & unit_take[read_engine_q]))
        else $error("unit taken while its above line is read");
    end
  end

endmodule

// ============================================================================
// spr_scheduler.sv  engine queues, final-vector status and release
// ============================================================================

module spr_scheduler #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          accept_valid,
  input  logic [1:0]                    accept_engine,
  input  logic [4:0]                    accept_tag,
  input  logic [3:0]                    accept_fp,
  input  logic [2:0]                    accept_ox,
  input  logic [2:0]                    accept_oy,
  input  logic                          accept_set,
  input  logic [12:0]                   accept_vector_x,
  input  logic [12:0]                   accept_vector_y,
  input  logic [1:0]                    accept_ref,
  input  logic                          accept_left_valid,
  input  logic [4:0]                    accept_left_tag,
  input  logic [1:0]                    accept_above_mode,
  input  logic [4:0]                    accept_above_tag,
  input  logic [1:0]                    accept_right_mode,
  input  logic [4:0]                    accept_right_tag,
  input  logic [8:0]                    accept_column,
  input  logic [5:0]                    accept_row,
  output logic [NUM_ENGINES-1:0]        queue_full,

  input  logic                          fp_done_valid,
  input  logic [3:0]                    fp_done_id,
  input  logic [1:0][31:0]              shadow_lambda,
  input  logic [NUM_ENGINES-1:0]        org_unit_ready,

  output logic [NUM_ENGINES-1:0]        unit_valid,
  input  logic [NUM_ENGINES-1:0]        unit_ready,
  output logic [NUM_ENGINES-1:0][4:0]   unit_tag,
  output logic [NUM_ENGINES-1:0][3:0]   unit_fp,
  output logic [NUM_ENGINES-1:0][2:0]   unit_ox,
  output logic [NUM_ENGINES-1:0][2:0]   unit_oy,
  output logic [NUM_ENGINES-1:0][31:0]  unit_lambda,
  output logic [NUM_ENGINES-1:0]        unit_take,

  input  logic [NUM_ENGINES-1:0]        done_valid,
  input  logic [NUM_ENGINES-1:0][4:0]   done_tag,
  input  logic [NUM_ENGINES-1:0][2:0]   done_dx,
  input  logic [NUM_ENGINES-1:0][2:0]   done_dy,

  input  logic [NUM_ENGINES-1:0]        line_ready,
  output logic [NUM_ENGINES-1:0]        release_q,

  output logic [NUM_ENGINES-1:0]        current_valid,
  output logic [NUM_ENGINES-1:0][4:0]   current_tag,
  output logic [NUM_ENGINES-1:0][14:0]  current_mvx,
  output logic [NUM_ENGINES-1:0][14:0]  current_mvy,
  output logic [NUM_ENGINES-1:0][1:0]   current_ref,
  output logic [NUM_ENGINES-1:0]        current_left_valid,
  output logic [NUM_ENGINES-1:0][4:0]   current_left_tag,
  output logic [NUM_ENGINES-1:0][1:0]   current_above_mode,
  output logic [NUM_ENGINES-1:0][4:0]   current_above_tag,
  output logic [NUM_ENGINES-1:0][1:0]   current_right_mode,
  output logic [NUM_ENGINES-1:0][4:0]   current_right_tag,
  output logic [NUM_ENGINES-1:0][8:0]   current_column,
  output logic [NUM_ENGINES-1:0][5:0]   current_row,

  output logic [31:0][14:0]             status_x,
  output logic [31:0][14:0]             status_y,
  output logic [31:0][1:0]              status_ref,
  output logic [31:0]                   status_done
);

  localparam logic [1:0] TAG  = 2'd1;
  localparam logic [1:0] LINE = 2'd2;

  // Units in flight are consecutive in tag order, so an engine never holds
  // more than its share of the 16 and the queue is sized to that share.
  localparam int QUEUE_DEPTH = (NUM_ENGINES >= 4) ? 4 : 8;
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);

  typedef logic [INDEX_BITS:0] pointer_t;

  // ==========================================================================
  // Footprints written
  // ==========================================================================

  logic [15:0] written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 16'd0;
    end
    else begin
      if (fp_done_valid)
        written_q[fp_done_id] <= 1'b1;
      if (accept_valid)
        written_q[accept_fp] <= 1'b0;
    end
  end

  // ==========================================================================
  // Engine queues
  // ==========================================================================

  // An entry lives from acceptance to the engine's done pulse. The write
  // pointer leads, the offer pointer marks the next unit to hand over and the
  // done pointer the oldest unit not yet done.
  logic [NUM_ENGINES-1:0]       done_ok;
  logic [NUM_ENGINES-1:0][14:0] final_x;
  logic [NUM_ENGINES-1:0][14:0] final_y;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine

    logic [QUEUE_DEPTH-1:0][4:0]  tag_q;
    logic [QUEUE_DEPTH-1:0][3:0]  fp_q;
    logic [QUEUE_DEPTH-1:0][2:0]  ox_q;
    logic [QUEUE_DEPTH-1:0][2:0]  oy_q;
    logic [QUEUE_DEPTH-1:0]       set_q;
    logic [QUEUE_DEPTH-1:0][12:0] mvx_q;
    logic [QUEUE_DEPTH-1:0][12:0] mvy_q;
    logic [QUEUE_DEPTH-1:0][1:0]  ref_q;
    logic [QUEUE_DEPTH-1:0]       left_valid_q;
    logic [QUEUE_DEPTH-1:0][4:0]  left_tag_q;
    logic [QUEUE_DEPTH-1:0][1:0]  above_mode_q;
    logic [QUEUE_DEPTH-1:0][4:0]  above_tag_q;
    logic [QUEUE_DEPTH-1:0][1:0]  right_mode_q;
    logic [QUEUE_DEPTH-1:0][4:0]  right_tag_q;
    logic [QUEUE_DEPTH-1:0][8:0]  column_q;
    logic [QUEUE_DEPTH-1:0][5:0]  row_q;

    pointer_t               write_q;
    pointer_t               offer_q;
    pointer_t               done_q;
    logic [INDEX_BITS-1:0]  offer_index;
    logic [INDEX_BITS-1:0]  done_index;
    logic                   push;
    logic                   take;
    logic                   pending;

    assign push        = accept_valid & (accept_engine == 2'(engine));
    assign take        = unit_valid[engine] & unit_ready[engine];
    assign offer_index = offer_q[INDEX_BITS-1:0];
    assign done_index  = done_q[INDEX_BITS-1:0];
    assign pending     = offer_q != write_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= '0;
        offer_q <= '0;
        done_q  <= '0;
      end
      else begin
        if (push)
          write_q <= write_q + pointer_t'(1);
        if (take)
          offer_q <= offer_q + pointer_t'(1);
        if (done_valid[engine])
          done_q <= done_q + pointer_t'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        tag_q[write_q[INDEX_BITS-1:0]]        <= accept_tag;
        fp_q[write_q[INDEX_BITS-1:0]]         <= accept_fp;
        ox_q[write_q[INDEX_BITS-1:0]]         <= accept_ox;
        oy_q[write_q[INDEX_BITS-1:0]]         <= accept_oy;
        set_q[write_q[INDEX_BITS-1:0]]        <= accept_set;
        mvx_q[write_q[INDEX_BITS-1:0]]        <= accept_vector_x;
        mvy_q[write_q[INDEX_BITS-1:0]]        <= accept_vector_y;
        ref_q[write_q[INDEX_BITS-1:0]]        <= accept_ref;
        left_valid_q[write_q[INDEX_BITS-1:0]] <= accept_left_valid;
        left_tag_q[write_q[INDEX_BITS-1:0]]   <= accept_left_tag;
        above_mode_q[write_q[INDEX_BITS-1:0]] <= accept_above_mode;
        above_tag_q[write_q[INDEX_BITS-1:0]]  <= accept_above_tag;
        right_mode_q[write_q[INDEX_BITS-1:0]] <= accept_right_mode;
        right_tag_q[write_q[INDEX_BITS-1:0]]  <= accept_right_tag;
        column_q[write_q[INDEX_BITS-1:0]]     <= accept_column;
        row_q[write_q[INDEX_BITS-1:0]]        <= accept_row;
      end
    end

    assign queue_full[engine] = (write_q - done_q) == pointer_t'(QUEUE_DEPTH);

    // Offer
    assign unit_valid[engine]  = pending & written_q[fp_q[offer_index]] & org_unit_ready[engine];
    assign unit_tag[engine]    = tag_q[offer_index];
    assign unit_fp[engine]     = fp_q[offer_index];
    assign unit_ox[engine]     = ox_q[offer_index];
    assign unit_oy[engine]     = oy_q[offer_index];
    assign unit_lambda[engine] = shadow_lambda[set_q[offer_index]];
    assign unit_take[engine]   = take;

    // Latest unit taken, copied so that the release compare starts from
    // registers
    logic        current_valid_q;
    logic [4:0]  current_tag_q;
    logic [12:0] current_mvx_q;
    logic [12:0] current_mvy_q;
    logic [1:0]  current_ref_q;
    logic        current_left_valid_q;
    logic [4:0]  current_left_tag_q;
    logic [1:0]  current_above_mode_q;
    logic [4:0]  current_above_tag_q;
    logic [1:0]  current_right_mode_q;
    logic [4:0]  current_right_tag_q;
    logic [8:0]  current_column_q;
    logic [5:0]  current_row_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        current_valid_q <= 1'b0;
      else if (take)
        current_valid_q <= 1'b1;
      else if (done_valid[engine] & (done_q + pointer_t'(1) == offer_q))
        current_valid_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (take) begin
        current_tag_q        <= tag_q[offer_index];
        current_mvx_q        <= mvx_q[offer_index];
        current_mvy_q        <= mvy_q[offer_index];
        current_ref_q        <= ref_q[offer_index];
        current_left_valid_q <= left_valid_q[offer_index];
        current_left_tag_q   <= left_tag_q[offer_index];
        current_above_mode_q <= above_mode_q[offer_index];
        current_above_tag_q  <= above_tag_q[offer_index];
        current_right_mode_q <= right_mode_q[offer_index];
        current_right_tag_q  <= right_tag_q[offer_index];
        current_column_q     <= column_q[offer_index];
        current_row_q        <= row_q[offer_index];
      end
    end

    assign current_valid[engine]      = current_valid_q;
    assign current_tag[engine]        = current_tag_q;
    assign current_mvx[engine]        = {current_mvx_q, 2'b00};
    assign current_mvy[engine]        = {current_mvy_q, 2'b00};
    assign current_ref[engine]        = current_ref_q;
    assign current_left_valid[engine] = current_left_valid_q;
    assign current_left_tag[engine]   = current_left_tag_q;
    assign current_above_mode[engine] = current_above_mode_q;
    assign current_above_tag[engine]  = current_above_tag_q;
    assign current_right_mode[engine] = current_right_mode_q;
    assign current_right_tag[engine]  = current_right_tag_q;
    assign current_column[engine]     = current_column_q;
    assign current_row[engine]        = current_row_q;

    // Vector of the oldest unit not yet done, kept in a register so that the
    // done pulse meets only a select on its way into the status. The vector
    // has its two low bits clear, so the offset fills them and a negative
    // offset takes one from the rest.
    logic [INDEX_BITS-1:0] done_next;
    logic [12:0]           oldest_x_q;
    logic [12:0]           oldest_y_q;
    logic [12:0]           oldest_x_less;
    logic [12:0]           oldest_y_less;

    assign done_next = done_index + INDEX_BITS'(done_valid[engine]);

    always_ff @(posedge clk) begin
      if (push & (write_q[INDEX_BITS-1:0] == done_next)) begin
        oldest_x_q <= accept_vector_x;
        oldest_y_q <= accept_vector_y;
      end
      else begin
        oldest_x_q <= mvx_q[done_next];
        oldest_y_q <= mvy_q[done_next];
      end
    end

    assign oldest_x_less   = oldest_x_q - 13'd1;
    assign oldest_y_less   = oldest_y_q - 13'd1;
    assign final_x[engine] = {done_dx[engine][2] ? oldest_x_less : oldest_x_q, done_dx[engine][1:0]};
    assign final_y[engine] = {done_dy[engine][2] ? oldest_y_less : oldest_y_q, done_dy[engine][1:0]};
    assign done_ok[engine] = ~done_valid[engine] | (done_tag[engine] == tag_q[done_index]);

  end

  // ==========================================================================
  // Status of final vectors
  // ==========================================================================

  // Indexed by tag. An entry is opened at acceptance and closed by the done
  // pulse of its engine. With four engines the tag of engine e is always
  // e mod 4, so each entry has a single writer.
  logic [31:0][NUM_ENGINES-1:0] status_write;

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (NUM_ENGINES == 4)
          status_write[entry][engine] = (entry % 4 == engine)
                                      & done_valid[engine]
                                      & (done_tag[engine][4:2] == 3'(entry / 4));
        else
          status_write[entry][engine] = done_valid[engine] & (done_tag[engine] == 5'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (!rst_n) begin
        status_done[entry] <= 1'b0;
      end
      else begin
        if (accept_valid & (accept_tag == 5'(entry)))
          status_done[entry] <= 1'b0;
        if (|status_write[entry])
          status_done[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (accept_valid & (accept_tag == 5'(entry)))
        status_ref[entry] <= accept_ref;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (status_write[entry][engine]) begin
          status_x[entry] <= final_x[engine];
          status_y[entry] <= final_y[engine];
        end
      end
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // One compare stage between the status write and the registered release,
  // cleared when the engine takes its next unit.
  logic [NUM_ENGINES-1:0] release_next;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      logic left_ok;
      logic above_ok;
      logic right_ok;
      logic line_ok;
      left_ok  = ~current_left_valid[engine] | status_done[current_left_tag[engine]];
      above_ok = (current_above_mode[engine] != TAG) | status_done[current_above_tag[engine]];
      right_ok = (current_right_mode[engine] != TAG) | status_done[current_right_tag[engine]];
      line_ok  = ((current_above_mode[engine] != LINE) & (current_right_mode[engine] != LINE))
               | line_ready[engine];
      release_next[engine] = current_valid[engine] & left_ok & above_ok & right_ok & line_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_q <= '0;
    else
      release_q <= release_next & ~unit_take;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Engines report their units in the order they took them
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (&done_ok)
        else $error("done tag out of order");
  end

endmodule

// ============================================================================
// spr_result.sv  result reorder and mode-decision link
// ============================================================================

module spr_result #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          count_rst_n,

  input  logic                          accept_valid,
  input  logic [3:0]                    accept_tag,
  input  logic                          accept_range,
  input  logic                          accept_last,
  input  logic                          accept_set,

  input  logic                          mvp_valid,
  input  logic [3:0]                    mvp_tag,
  input  logic                          mvp_index,

  input  logic [NUM_ENGINES-1:0]        done_valid,
  input  logic [NUM_ENGINES-1:0][4:0]   done_tag,
  input  logic [NUM_ENGINES-1:0][23:0]  done_cost,

  input  logic [31:0][14:0]             status_x,
  input  logic [31:0][14:0]             status_y,
  input  logic [31:0][1:0]              status_ref,

  output logic                          md_valid,
  input  logic                          md_ready,
  output logic [63:0]                   md_data,

  output logic                          result_sent,
  output logic                          result_set,
  output logic [31:0]                   pic_count,
  output logic [31:0]                   unit_count
);

  // ==========================================================================
  // Reorder entries
  // ==========================================================================

  // Sixteen entries by the low tag bits, since at most 16 units are in
  // flight. The vector and reference index stay in the status ring.
  logic [15:0]       entry_done_q;
  logic [15:0][23:0] entry_cost_q;
  logic [15:0]       entry_mvp_q;
  logic [15:0]       entry_range_q;
  logic [15:0]       entry_last_q;
  logic [15:0]       entry_set_q;
  logic [4:0]        head_q;
  logic [3:0]        head;
  logic              load;

  assign head = head_q[3:0];

  // With four engines the tag of engine e is always e mod 4, so each entry
  // has a single writer
  logic [15:0][NUM_ENGINES-1:0] entry_write;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (NUM_ENGINES == 4)
          entry_write[entry][engine] = (entry % 4 == engine)
                                     & done_valid[engine]
                                     & (done_tag[engine][3:2] == 2'(entry / 4));
        else
          entry_write[entry][engine] = done_valid[engine] & (done_tag[engine][3:0] == 4'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!rst_n) begin
        entry_done_q[entry] <= 1'b0;
      end
      else begin
        if (load & (head == 4'(entry)))
          entry_done_q[entry] <= 1'b0;
        if (|entry_write[entry])
          entry_done_q[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (accept_valid & (accept_tag == 4'(entry))) begin
        entry_range_q[entry] <= accept_range;
        entry_last_q[entry]  <= accept_last;
        entry_set_q[entry]   <= accept_set;
      end
      if (mvp_valid & (mvp_tag == 4'(entry)))
        entry_mvp_q[entry] <= mvp_index;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (entry_write[entry][engine])
          entry_cost_q[entry] <= done_cost[engine];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic        valid_q;
  logic [63:0] data_q;
  logic        last_q;
  logic        set_q;
  logic        transfer;
  logic [14:0] head_x;
  logic [14:0] head_y;

  assign transfer = valid_q & md_ready;
  assign load     = entry_done_q[head] & (~valid_q | md_ready);
  assign head_x   = status_x[head_q];
  assign head_y   = status_y[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      head_q  <= 5'd0;
    end
    else begin
      if (load) begin
        valid_q <= 1'b1;
        head_q  <= head_q + 5'd1;
      end
      else if (md_ready) begin
        valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= {4'd0,
                 status_ref[head_q],
                 entry_range_q[head],
                 entry_mvp_q[head],
                 entry_cost_q[head],
                 head_y[14], head_y,
                 head_x[14], head_x};
      last_q <= entry_last_q[head];
      set_q  <= entry_set_q[head];
    end
  end

  assign md_valid = valid_q;
  assign md_data  = data_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Counted in 16-bit halves, so that the carry into the upper half is a
  // compare beside the lower increment rather than after it
  logic [1:0][15:0] pic_count_q;
  logic [1:0][15:0] unit_count_q;

  // The counters are read from axi_clk, so they reset from the registered
  // copy of the reset. No result transfers at the edge after the release,
  // when the copy is still low, because valid_q is still clear then.
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      pic_count_q  <= '0;
      unit_count_q <= '0;
    end
    else if (transfer) begin
      unit_count_q[0] <= unit_count_q[0] + 16'd1;
      if (&unit_count_q[0])
        unit_count_q[1] <= unit_count_q[1] + 16'd1;
      if (last_q) begin
        pic_count_q[0] <= pic_count_q[0] + 16'd1;
        if (&pic_count_q[0])
          pic_count_q[1] <= pic_count_q[1] + 16'd1;
      end
    end
  end

  assign result_sent = transfer;
  assign result_set  = set_q;
  assign pic_count   = pic_count_q;
  assign unit_count  = unit_count_q;

endmodule

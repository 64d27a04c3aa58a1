// ============================================================================
// spr_fetch.sv  reference fetch requests and return writes
// ============================================================================

module spr_fetch (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fetch_valid,
  output logic              fetch_ready,
  input  logic [3:0]        fetch_fp,
  input  logic [1:0]        fetch_ref,
  input  logic [12:0]       fetch_bx,
  input  logic [12:0]       fetch_by,

  output logic              ref_req_valid,
  input  logic              ref_req_ready,
  output logic [47:0]       ref_req_data,

  input  logic              ref_rsp_valid,
  output logic              ref_rsp_ready,
  input  logic [127:0]      ref_rsp_data,

  output logic [3:0]        wr_valid,
  output logic [3:0][7:0]   wr_addr,
  output logic [3:0][127:0] wr_data,
  input  logic [3:0]        wr_accept,

  output logic              fp_done_valid,
  output logic [3:0]        fp_done_id
);

  // ==========================================================================
  // Footprint order queue
  // ==========================================================================

  logic [15:0][3:0] order_fp_q;
  logic [3:0]       order_write_q;
  logic [3:0]       order_read_q;
  logic [4:0]       order_count_q;
  logic [4:0]       order_count_next;
  logic             order_push;
  logic             order_pop;
  logic [3:0]       head_fp;

  assign order_push       = fetch_valid & fetch_ready;
  assign head_fp          = order_fp_q[order_read_q];
  assign order_count_next = order_count_q + {4'd0, order_push} - {4'd0, order_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= 4'd0;
      order_read_q  <= 4'd0;
      order_count_q <= 5'd0;
    end
    else begin
      if (order_push)
        order_write_q <= order_write_q + 4'd1;
      if (order_pop)
        order_read_q <= order_read_q + 4'd1;
      order_count_q <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order_fp_q[order_write_q] <= fetch_fp;
  end

  // ==========================================================================
  // Block requests
  // ==========================================================================

  logic        active_q;
  logic [1:0]  column_q;
  logic [1:0]  row_q;
  logic [1:0]  base_ref_q;
  logic [12:0] base_x_q;
  logic [12:0] base_y_q;
  logic        request_valid_q;
  logic [27:0] request_data_q;
  logic        request_load;
  logic        request_last;

  // Footprints are taken one at a time, and never more than the queue holds
  assign fetch_ready  = ~active_q & ~order_count_q[4];
  assign request_load = active_q & (~request_valid_q | ref_req_ready);
  assign request_last = (column_q == 2'd3) & (row_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      column_q <= 2'd0;
      row_q    <= 2'd0;
    end
    else if (order_push) begin
      active_q <= 1'b1;
      column_q <= 2'd0;
      row_q    <= 2'd0;
    end
    else if (request_load) begin
      column_q <= column_q + 2'd1;
      if (column_q == 2'd3)
        row_q <= row_q + 2'd1;
      if (request_last)
        active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      base_ref_q <= fetch_ref;
      base_x_q   <= fetch_bx;
      base_y_q   <= fetch_by;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid_q <= 1'b0;
    else if (request_load)
      request_valid_q <= 1'b1;
    else if (ref_req_ready)
      request_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_data_q[12:0]  <= base_x_q + {11'd0, column_q};
      request_data_q[25:13] <= base_y_q + {11'd0, row_q};
      request_data_q[27:26] <= base_ref_q;
    end
  end

  assign ref_req_valid = request_valid_q;
  assign ref_req_data  = {20'd0, request_data_q};

  // ==========================================================================
  // Return beats
  // ==========================================================================

  logic [5:0]        beat_q;
  logic              draining_q;
  logic              draining_next;
  logic              rsp_ready_q;
  logic              rsp_ready_next;
  logic              ready_if_taken;
  logic              ready_if_idle;
  logic              beat_take;
  logic [5:0]        following_beat;
  logic [1:0]        beat_bank;
  logic [1:0]        following_bank;
  logic [7:0]        beat_address;
  logic [3:0]        pending_kept;
  logic [3:0]        pending_valid_q;
  logic [3:0]        pending_valid_next;
  logic [3:0][7:0]   pending_addr_q;
  logic [3:0][127:0] pending_data_q;
  logic              done_q;
  logic [3:0]        done_id_q;

  // Beat k of block (r, c) is word (c, 4r + k), in bank (c + k) mod 4
  assign beat_take      = ref_rsp_valid & rsp_ready_q;
  assign following_beat = beat_q + 6'd1;
  assign beat_bank      = beat_q[3:2] + beat_q[1:0];
  assign following_bank = following_beat[3:2] + following_beat[1:0];
  assign beat_address   = {head_fp, beat_q[5:4], beat_q[1:0]};

  // A footprint is done once the last beat is in and every pending word has
  // been written.
  assign order_pop = draining_q & ~|pending_valid_q;

  always_comb begin
    if (draining_q)
      draining_next = |pending_valid_q;
    else
      draining_next = beat_take & (beat_q == 6'd63);
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pending_kept[bank]       = pending_valid_q[bank] & ~wr_accept[bank];
      pending_valid_next[bank] = pending_kept[bank] | (beat_take & (beat_bank == bank[1:0]));
    end
  end

  // Both outcomes of the beat handshake are prepared without ref_rsp_valid,
  // which arrives late from the fabric and only selects one. Successive
  // beats never share a bank, so a taken beat cannot block the next one.
  assign ready_if_taken = (beat_q != 6'd63)
                        & (order_count_next != 5'd0)
                        & ~pending_kept[following_bank];
  assign ready_if_idle  = ~draining_next
                        & (order_count_next != 5'd0)
                        & ~pending_kept[beat_bank];
  assign rsp_ready_next = beat_take ? ready_if_taken : ready_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q          <= 6'd0;
      draining_q      <= 1'b0;
      rsp_ready_q     <= 1'b0;
      pending_valid_q <= 4'd0;
      done_q          <= 1'b0;
    end
    else begin
      if (beat_take)
        beat_q <= following_beat;
      draining_q      <= draining_next;
      rsp_ready_q     <= rsp_ready_next;
      pending_valid_q <= pending_valid_next;
      done_q          <= order_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop)
      done_id_q <= head_fp;
  end

  // Ready is only high while the target bank holds no word, so the beat is
  // captured there whether or not it is valid, and the capture enable does
  // not wait for ref_rsp_valid.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rsp_ready_q & (beat_bank == bank[1:0])) begin
        pending_data_q[bank] <= ref_rsp_data;
        pending_addr_q[bank] <= beat_address;
      end
    end
  end

  assign ref_rsp_ready = rsp_ready_q;
  assign wr_valid      = pending_valid_q;
  assign wr_addr       = pending_addr_q;
  assign wr_data       = pending_data_q;
  assign fp_done_valid = done_q;
  assign fp_done_id    = done_id_q;

endmodule

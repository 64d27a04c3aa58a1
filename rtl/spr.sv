// ============================================================================
// spr.sv  sub-pel motion refinement block, top level
// ============================================================================

module spr #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         is_valid,
  output logic         is_ready,
  input  logic [63:0]  is_data,

  input  logic         org_valid,
  output logic         org_ready,
  input  logic [127:0] org_data,

  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [47:0]  ref_req_data,
  input  logic         ref_rsp_valid,
  output logic         ref_rsp_ready,
  input  logic [127:0] ref_rsp_data,

  output logic         md_valid,
  input  logic         md_ready,
  output logic [63:0]  md_data,

  input  logic [263:0] pt_in_data,
  output logic [263:0] pt_out_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = NUM_ENGINES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic core_rst_registered_n;
  logic axi_core_rst_n;
  logic axi_rst_registered_n;

  spr_reset_sync u_core_reset (
    .clk              (clk),
    .rst_in_n         (rst_n),
    .rst_n            (core_rst_n),
    .rst_registered_n (core_rst_registered_n)
  );

  spr_reset_sync u_axi_reset (
    .clk              (axi_clk),
    .rst_in_n         (axi_rst_n),
    .rst_n            (axi_core_rst_n),
    .rst_registered_n (axi_rst_registered_n)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  logic [1:0]            slot;

  // Engine ports
  logic [N-1:0]          unit_valid;
  logic [N-1:0]          unit_ready;
  logic [N-1:0][4:0]     unit_tag;
  logic [N-1:0][3:0]     unit_fp;
  logic [N-1:0][2:0]     unit_ox;
  logic [N-1:0][2:0]     unit_oy;
  logic [N-1:0][31:0]    unit_lambda;
  logic [N-1:0]          unit_take;
  logic [N-1:0]          release_q;
  logic [N-1:0]          pred_valid;
  logic [16:0]           pred_base_x;
  logic [16:0]           pred_base_y;
  logic [N-1:0]          ref_rd_valid;
  logic [N-1:0][7:0]     ref_rd_addr;
  logic [N-1:0][127:0]   ref_rd_data;
  logic [N-1:0]          org_rd_valid;
  logic [N-1:0][6:0]     org_rd_addr;
  logic [N-1:0][127:0]   org_rd_data;
  logic [N-1:0]          fp_release;
  logic [N-1:0][3:0]     fp_release_id;
  logic [N-1:0]          org_release;
  logic [N-1:0]          org_unit_ready;
  logic [N-1:0]          done_valid;
  logic [N-1:0][4:0]     done_tag;
  logic [N-1:0][2:0]     done_dx;
  logic [N-1:0][2:0]     done_dy;
  logic [N-1:0][23:0]    done_cost;

  // Fetch
  logic                  fetch_valid;
  logic                  fetch_ready;
  logic [3:0]            fetch_fp;
  logic [1:0]            fetch_ref;
  logic [12:0]           fetch_bx;
  logic [12:0]           fetch_by;
  logic [3:0]            bank_wr_valid;
  logic [3:0][7:0]       bank_wr_addr;
  logic [3:0][127:0]     bank_wr_data;
  logic [3:0]            bank_wr_accept;
  logic                  fp_done_valid;
  logic [3:0]            fp_done_id;

  // Accepted unit
  logic                  accept_valid;
  logic [1:0]            accept_engine;
  logic [4:0]            accept_tag;
  logic [3:0]            accept_fp;
  logic [2:0]            accept_ox;
  logic [2:0]            accept_oy;
  logic                  accept_set;
  logic [12:0]           accept_vector_x;
  logic [12:0]           accept_vector_y;
  logic [1:0]            accept_ref;
  logic                  accept_range;
  logic                  accept_last;
  logic                  accept_left_valid;
  logic [4:0]            accept_left_tag;
  logic [1:0]            accept_above_mode;
  logic [4:0]            accept_above_tag;
  logic [1:0]            accept_right_mode;
  logic [4:0]            accept_right_tag;
  logic [8:0]            accept_column;
  logic [5:0]            accept_row;
  logic [N-1:0]          queue_full;

  // Above line
  logic                  line_push;
  logic [7:0]            line_push_word;
  logic [4:0]            line_push_even_tag;
  logic [4:0]            line_push_odd_tag;
  logic                  line_push_single;
  logic                  line_queue_full;
  logic [N-1:0]          line_ready;

  // Latest unit of each engine
  logic [N-1:0]          current_valid;
  logic [N-1:0][4:0]     current_tag;
  logic [N-1:0][14:0]    current_mvx;
  logic [N-1:0][14:0]    current_mvy;
  logic [N-1:0][1:0]     current_ref;
  logic [N-1:0]          current_left_valid;
  logic [N-1:0][4:0]     current_left_tag;
  logic [N-1:0][1:0]     current_above_mode;
  logic [N-1:0][4:0]     current_above_tag;
  logic [N-1:0][1:0]     current_right_mode;
  logic [N-1:0][4:0]     current_right_tag;
  logic [N-1:0][8:0]     current_column;
  logic [N-1:0][5:0]     current_row;

  // Status of final vectors
  logic [31:0][14:0]     status_x;
  logic [31:0][14:0]     status_y;
  logic [31:0][1:0]      status_ref;
  logic [31:0]           status_done;

  // Result and settings
  logic                  mvp_valid;
  logic [3:0]            mvp_tag;
  logic                  mvp_index;
  logic                  result_sent;
  logic                  result_set;
  logic [31:0]           pic_count;
  logic [31:0]           unit_count;
  logic                  busy;
  logic                  range_event;
  logic                  shadow_sample;
  logic                  shadow_load;
  logic                  shadow_index;
  logic [8:0]            sample_width;
  logic [1:0][31:0]      shadow_lambda;
  logic [1:0][8:0]       shadow_width;

  // Ungated handshakes
  logic                  intake_ready;
  logic                  org_link_ready;
  logic                  request_valid;
  logic                  response_ready;
  logic                  result_valid;
  logic                  axi_awready;
  logic                  axi_wready;
  logic                  axi_bvalid;
  logic                  axi_arready;
  logic                  axi_rvalid;

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar engine = 0; engine < N; engine++) begin : g_engine
    spr_engine #(
      .ENGINE (engine)
    ) u_engine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .slot          (slot),
      .unit_valid    (unit_valid[engine]),
      .unit_ready    (unit_ready[engine]),
      .unit_tag      (unit_tag[engine]),
      .unit_fp       (unit_fp[engine]),
      .unit_ox       (unit_ox[engine]),
      .unit_oy       (unit_oy[engine]),
      .unit_lambda   (unit_lambda[engine]),
      .release_q     (release_q[engine]),
      .pred_valid    (pred_valid[engine]),
      .pred_base_x   (pred_base_x),
      .pred_base_y   (pred_base_y),
      .ref_rd_valid  (ref_rd_valid[engine]),
      .ref_rd_addr   (ref_rd_addr[engine]),
      .ref_rd_data   (ref_rd_data[engine]),
      .org_rd_valid  (org_rd_valid[engine]),
      .org_rd_addr   (org_rd_addr[engine]),
      .org_rd_data   (org_rd_data[engine]),
      .fp_release    (fp_release[engine]),
      .fp_release_id (fp_release_id[engine]),
      .org_release   (org_release[engine]),
      .done_valid    (done_valid[engine]),
      .done_tag      (done_tag[engine]),
      .done_dx       (done_dx[engine]),
      .done_dy       (done_dy[engine]),
      .done_cost     (done_cost[engine]),
      .busy          ()
    );
  end

  // ==========================================================================
  // Memories and links
  // ==========================================================================

  spr_ref_banks #(
    .NUM_ENGINES (N)
  ) u_ref_banks (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .slot      (slot),
    .rd_valid  (ref_rd_valid),
    .rd_addr   (ref_rd_addr),
    .rd_data   (ref_rd_data),
    .wr_valid  (bank_wr_valid),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data),
    .wr_accept (bank_wr_accept)
  );

  spr_fetch u_fetch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_fp      (fetch_fp),
    .fetch_ref     (fetch_ref),
    .fetch_bx      (fetch_bx),
    .fetch_by      (fetch_by),
    .ref_req_valid (request_valid),
    .ref_req_ready (ref_req_ready),
    .ref_req_data  (ref_req_data),
    .ref_rsp_valid (ref_rsp_valid),
    .ref_rsp_ready (response_ready),
    .ref_rsp_data  (ref_rsp_data),
    .wr_valid      (bank_wr_valid),
    .wr_addr       (bank_wr_addr),
    .wr_data       (bank_wr_data),
    .wr_accept     (bank_wr_accept),
    .fp_done_valid (fp_done_valid),
    .fp_done_id    (fp_done_id)
  );

  spr_org_buffer #(
    .NUM_ENGINES (N)
  ) u_org_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .org_valid      (org_valid),
    .org_ready      (org_link_ready),
    .org_data       (org_data),
    .rd_valid       (org_rd_valid),
    .rd_addr        (org_rd_addr),
    .rd_data        (org_rd_data),
    .unit_start     (unit_take),
    .org_release    (org_release),
    .org_unit_ready (org_unit_ready)
  );

  spr_passthru u_passthru (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  spr_intake #(
    .NUM_ENGINES (N)
  ) u_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .is_valid           (is_valid),
    .is_ready           (intake_ready),
    .is_data            (is_data),
    .shadow_sample      (shadow_sample),
    .shadow_load        (shadow_load),
    .shadow_index       (shadow_index),
    .sample_width       (sample_width),
    .shadow_width       (shadow_width),
    .range_event        (range_event),
    .fp_release         (fp_release),
    .fp_release_id      (fp_release_id),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_fp           (fetch_fp),
    .fetch_ref          (fetch_ref),
    .fetch_bx           (fetch_bx),
    .fetch_by           (fetch_by),
    .queue_full         (queue_full),
    .line_queue_full    (line_queue_full),
    .accept_valid       (accept_valid),
    .accept_engine      (accept_engine),
    .accept_tag         (accept_tag),
    .accept_fp          (accept_fp),
    .accept_ox          (accept_ox),
    .accept_oy          (accept_oy),
    .accept_set         (accept_set),
    .accept_vector_x    (accept_vector_x),
    .accept_vector_y    (accept_vector_y),
    .accept_ref         (accept_ref),
    .accept_range       (accept_range),
    .accept_last        (accept_last),
    .accept_left_valid  (accept_left_valid),
    .accept_left_tag    (accept_left_tag),
    .accept_above_mode  (accept_above_mode),
    .accept_above_tag   (accept_above_tag),
    .accept_right_mode  (accept_right_mode),
    .accept_right_tag   (accept_right_tag),
    .accept_column      (accept_column),
    .accept_row         (accept_row),
    .line_push          (line_push),
    .line_push_word     (line_push_word),
    .line_push_even_tag (line_push_even_tag),
    .line_push_odd_tag  (line_push_odd_tag),
    .line_push_single   (line_push_single),
    .result_sent        (result_sent),
    .result_set         (result_set),
    .busy               (busy)
  );

  spr_scheduler #(
    .NUM_ENGINES (N)
  ) u_scheduler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .accept_valid       (accept_valid),
    .accept_engine      (accept_engine),
    .accept_tag         (accept_tag),
    .accept_fp          (accept_fp),
    .accept_ox          (accept_ox),
    .accept_oy          (accept_oy),
    .accept_set         (accept_set),
    .accept_vector_x    (accept_vector_x),
    .accept_vector_y    (accept_vector_y),
    .accept_ref         (accept_ref),
    .accept_left_valid  (accept_left_valid),
    .accept_left_tag    (accept_left_tag),
    .accept_above_mode  (accept_above_mode),
    .accept_above_tag   (accept_above_tag),
    .accept_right_mode  (accept_right_mode),
    .accept_right_tag   (accept_right_tag),
    .accept_column      (accept_column),
    .accept_row         (accept_row),
    .queue_full         (queue_full),
    .fp_done_valid      (fp_done_valid),
    .fp_done_id         (fp_done_id),
    .shadow_lambda      (shadow_lambda),
    .org_unit_ready     (org_unit_ready),
    .unit_valid         (unit_valid),
    .unit_ready         (unit_ready),
    .unit_tag           (unit_tag),
    .unit_fp            (unit_fp),
    .unit_ox            (unit_ox),
    .unit_oy            (unit_oy),
    .unit_lambda        (unit_lambda),
    .unit_take          (unit_take),
    .done_valid         (done_valid),
    .done_tag           (done_tag),
    .done_dx            (done_dx),
    .done_dy            (done_dy),
    .line_ready         (line_ready),
    .release_q          (release_q),
    .current_valid      (current_valid),
    .current_tag        (current_tag),
    .current_mvx        (current_mvx),
    .current_mvy        (current_mvy),
    .current_ref        (current_ref),
    .current_left_valid (current_left_valid),
    .current_left_tag   (current_left_tag),
    .current_above_mode (current_above_mode),
    .current_above_tag  (current_above_tag),
    .current_right_mode (current_right_mode),
    .current_right_tag  (current_right_tag),
    .current_column     (current_column),
    .current_row        (current_row),
    .status_x           (status_x),
    .status_y           (status_y),
    .status_ref         (status_ref),
    .status_done        (status_done)
  );

  spr_predictor #(
    .NUM_ENGINES (N)
  ) u_predictor (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot               (slot),
    .line_push          (line_push),
    .line_push_word     (line_push_word),
    .line_push_even_tag (line_push_even_tag),
    .line_push_odd_tag  (line_push_odd_tag),
    .line_push_single   (line_push_single),
    .line_push_row      (accept_row),
    .line_queue_full    (line_queue_full),
    .current_valid      (current_valid),
    .current_tag        (current_tag),
    .current_mvx        (current_mvx),
    .current_mvy        (current_mvy),
    .current_ref        (current_ref),
    .current_left_valid (current_left_valid),
    .current_left_tag   (current_left_tag),
    .current_above_mode (current_above_mode),
    .current_above_tag  (current_above_tag),
    .current_right_mode (current_right_mode),
    .current_right_tag  (current_right_tag),
    .current_column     (current_column),
    .current_row        (current_row),
    .unit_take          (unit_take),
    .release_q          (release_q),
    .line_ready         (line_ready),
    .status_x           (status_x),
    .status_y           (status_y),
    .status_ref         (status_ref),
    .status_done        (status_done),
    .pred_valid         (pred_valid),
    .pred_base_x        (pred_base_x),
    .pred_base_y        (pred_base_y),
    .mvp_valid          (mvp_valid),
    .mvp_tag            (mvp_tag),
    .mvp_index          (mvp_index)
  );

  spr_result #(
    .NUM_ENGINES (N)
  ) u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .count_rst_n  (core_rst_registered_n),
    .accept_valid (accept_valid),
    .accept_tag   (accept_tag[3:0]),
    .accept_range (accept_range),
    .accept_last  (accept_last),
    .accept_set   (accept_set),
    .mvp_valid    (mvp_valid),
    .mvp_tag      (mvp_tag),
    .mvp_index    (mvp_index),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_cost    (done_cost),
    .status_x     (status_x),
    .status_y     (status_y),
    .status_ref   (status_ref),
    .md_valid     (result_valid),
    .md_ready     (md_ready),
    .md_data      (md_data),
    .result_sent  (result_sent),
    .result_set   (result_set),
    .pic_count    (pic_count),
    .unit_count   (unit_count)
  );

  spr_axi_regs #(
    .NUM_ENGINES (N)
  ) u_axi_regs (
    .clk            (clk),
    .status_rst_n   (core_rst_registered_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_core_rst_n),
    .settings_rst_n (axi_rst_registered_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .shadow_sample  (shadow_sample),
    .shadow_load    (shadow_load),
    .shadow_index   (shadow_index),
    .sample_width   (sample_width),
    .shadow_lambda  (shadow_lambda),
    .shadow_width   (shadow_width),
    .range_event    (range_event),
    .busy           (busy),
    .pic_count      (pic_count),
    .unit_count     (unit_count)
  );

  // ==========================================================================
  // Port handshakes
  // ==========================================================================

  // Every valid and ready is dropped from the moment its reset input falls
  assign is_ready      = intake_ready   & core_rst_n;
  assign org_ready     = org_link_ready & core_rst_n;
  assign ref_req_valid = request_valid  & core_rst_n;
  assign ref_rsp_ready = response_ready & core_rst_n;
  assign md_valid      = result_valid   & core_rst_n;

  assign s_axi_awready = axi_awready & axi_core_rst_n;
  assign s_axi_wready  = axi_wready  & axi_core_rst_n;
  assign s_axi_bvalid  = axi_bvalid  & axi_core_rst_n;
  assign s_axi_arready = axi_arready & axi_core_rst_n;
  assign s_axi_rvalid  = axi_rvalid  & axi_core_rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule

// ============================================================================
// spr_engine.sv  row engine: interpolation, SATD and candidate choice
// ============================================================================

module spr_engine #(
  parameter int ENGINE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         slot,

  input  logic               unit_valid,
  output logic               unit_ready,
  input  logic [4:0]         unit_tag,
  input  logic [3:0]         unit_fp,
  input  logic [2:0]         unit_ox,
  input  logic [2:0]         unit_oy,
  input  logic [31:0]        unit_lambda,

  input  logic               release_q,
  input  logic               pred_valid,
  input  logic signed [16:0] pred_base_x,
  input  logic signed [16:0] pred_base_y,

  output logic               ref_rd_valid,
  output logic [7:0]         ref_rd_addr,
  input  logic [127:0]       ref_rd_data,

  output logic               org_rd_valid,
  output logic [6:0]         org_rd_addr,
  input  logic [127:0]       org_rd_data,

  output logic               fp_release,
  output logic [3:0]         fp_release_id,
  output logic               org_release,

  output logic               done_valid,
  output logic [4:0]         done_tag,
  output logic signed [2:0]  done_dx,
  output logic signed [2:0]  done_dy,
  output logic [23:0]        done_cost,
  output logic               busy
);

  // ==========================================================================
  // Unit contexts
  // ==========================================================================

  // Two units can be in the engine: the one being read and the one whose
  // last candidate drains. Each takes the context the other does not use.
  logic               take;
  logic               front_q;
  logic               new_context;
  logic [1:0]         context_valid_q;
  logic [1:0]         context_clear;
  logic [2:0]         unit_count_q;
  logic               has_unit;

  logic [4:0]         context_tag_q      [2];
  logic [2:0]         context_ox_q       [2];
  logic [2:0]         context_oy_q       [2];
  logic [31:0]        context_lambda_q   [2];
  logic [2:0]         context_org_slot_q [2];
  logic [1:0]         context_pred_q;
  logic signed [16:0] context_base_x_q   [2];
  logic signed [16:0] context_base_y_q   [2];

  logic               done_context;

  assign take        = unit_valid && unit_ready;
  assign new_context = !front_q;

  always_comb begin
    context_clear              = '0;
    context_clear[new_context] = take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_ready      <= 1'b0;
      front_q         <= 1'b1;
      context_valid_q <= '0;
      context_pred_q  <= '0;
      unit_count_q    <= '0;
    end else begin
      unit_ready <= !take && !has_unit && !context_valid_q[new_context];
      if (done_valid) begin
        context_valid_q[done_context] <= 1'b0;
        context_pred_q[done_context]  <= 1'b0;
      end
      // A predictor pulse belongs to the latest unit, which is the front
      // context until the edge that takes a new unit.
      if (pred_valid)
        context_pred_q[front_q] <= 1'b1;
      if (take) begin
        front_q                      <= new_context;
        context_valid_q[new_context] <= 1'b1;
        context_pred_q[new_context]  <= 1'b0;
        unit_count_q                 <= unit_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        context_tag_q[k]      <= '0;
        context_ox_q[k]       <= '0;
        context_oy_q[k]       <= '0;
        context_lambda_q[k]   <= '0;
        context_org_slot_q[k] <= '0;
        context_base_x_q[k]   <= '0;
        context_base_y_q[k]   <= '0;
      end
    end else begin
      if (take) begin
        context_tag_q[new_context]      <= unit_tag;
        context_ox_q[new_context]       <= unit_ox;
        context_oy_q[new_context]       <= unit_oy;
        context_lambda_q[new_context]   <= unit_lambda;
        context_org_slot_q[new_context] <= unit_count_q;
      end
      if (pred_valid) begin
        context_base_x_q[front_q] <= pred_base_x;
        context_base_y_q[front_q] <= pred_base_y;
      end
    end
  end

  assign busy = |context_valid_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The datapath runs only while a unit is in the engine. A unit that is
  // offered opens the gate in the cycle of its handshake.
  logic gated_clk;

  spr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy || unit_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Reference reads
  // ==========================================================================

  logic [1:0] entry_allocate;
  logic [1:0] entry_valid;
  logic [1:0] entry_full;
  logic [1:0] entry_context;
  logic [4:0] entry_candidate [2];
  logic [3:0] entry_index     [2];
  logic [1:0] entry_release;
  logic       write_valid;
  logic       write_entry;
  logic [1:0] write_word;

  spr_read_sequencer #(
    .ENGINE (ENGINE)
  ) u_read_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .unit_start      (take),
    .unit_context    (new_context),
    .unit_fp         (unit_fp),
    .unit_ox         (unit_ox),
    .unit_oy         (unit_oy),
    .release_q       (release_q),
    .entry_release   (entry_release),
    .entry_allocate  (entry_allocate),
    .entry_valid     (entry_valid),
    .entry_full      (entry_full),
    .entry_context   (entry_context),
    .entry_candidate (entry_candidate),
    .entry_index     (entry_index),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .write_word      (write_word),
    .ref_rd_valid    (ref_rd_valid),
    .ref_rd_addr     (ref_rd_addr),
    .fp_release      (fp_release),
    .fp_release_id   (fp_release_id),
    .has_unit        (has_unit)
  );

  // ==========================================================================
  // Horizontal pass
  // ==========================================================================

  logic [1:0]        context_decided;
  logic signed [2:0] context_best_dx [2];
  logic signed [2:0] context_best_dy [2];
  logic              shift_one;
  logic              shift_eight;
  logic [3:0]        freed_rows;
  logic              rotate;

  logic              select_valid;
  logic              select_entry;
  logic              select_parity;
  logic [1:0]        select_word;
  logic [2:0]        select_fine;
  logic              filter_valid;
  logic [7:0]        filter_quarter;
  logic [7:0]        filter_mirror;
  logic [7:0]        filter_half;
  logic              window_write;
  logic              window_upper;

  spr_row_issue u_row_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_allocate  (entry_allocate),
    .entry_valid     (entry_valid),
    .entry_full      (entry_full),
    .entry_context   (entry_context),
    .entry_candidate (entry_candidate),
    .entry_index     (entry_index),
    .entry_release   (entry_release),
    .context_ox      (context_ox_q),
    .context_oy      (context_oy_q),
    .context_decided (context_decided),
    .context_best_dx (context_best_dx),
    .context_best_dy (context_best_dy),
    .shift_one       (shift_one),
    .shift_eight     (shift_eight),
    .freed_rows      (freed_rows),
    .select_valid    (select_valid),
    .select_entry    (select_entry),
    .select_parity   (select_parity),
    .select_word     (select_word),
    .select_fine     (select_fine),
    .filter_valid    (filter_valid),
    .filter_quarter  (filter_quarter),
    .filter_mirror   (filter_mirror),
    .filter_half     (filter_half),
    .window_write    (window_write),
    .window_upper    (window_upper)
  );

  logic [7:0]  samples [15];
  logic [14:0] intermediate [8];

  spr_row_pair_buffer u_row_pair_buffer (
    .clk           (gated_clk),
    .ref_rd_data   (ref_rd_data),
    .write_valid   (write_valid),
    .write_entry   (write_entry),
    .write_word    (write_word),
    .select_valid  (select_valid),
    .select_entry  (select_entry),
    .select_parity (select_parity),
    .select_word   (select_word),
    .select_fine   (select_fine),
    .samples       (samples)
  );

  spr_hfilter u_hfilter (
    .clk          (gated_clk),
    .valid        (filter_valid),
    .quarter      (filter_quarter),
    .mirror       (filter_mirror),
    .half         (filter_half),
    .samples      (samples),
    .intermediate (intermediate)
  );

  // ==========================================================================
  // Window and vertical pass
  // ==========================================================================

  logic [3:0]  complete_rows;
  logic [14:0] taps [8][4];

  spr_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .gated_clk     (gated_clk),
    .write         (window_write),
    .write_upper   (window_upper),
    .write_data    (intermediate),
    .rotate        (rotate),
    .shift_one     (shift_one),
    .shift_eight   (shift_eight),
    .complete_rows (complete_rows),
    .taps          (taps)
  );

  logic       output_valid;
  logic [3:0] output_row;
  logic [1:0] output_group;
  logic       output_context;
  logic [4:0] output_candidate;
  logic [3:0] output_quarter;
  logic [3:0] output_mirror;
  logic [3:0] output_half;

  spr_vertical_sequencer #(
    .ENGINE (ENGINE)
  ) u_vertical_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .complete_rows    (complete_rows),
    .context_best_dx  (context_best_dx),
    .context_best_dy  (context_best_dy),
    .context_org_slot (context_org_slot_q),
    .rotate           (rotate),
    .shift_one        (shift_one),
    .shift_eight      (shift_eight),
    .freed_rows       (freed_rows),
    .output_valid     (output_valid),
    .output_row       (output_row),
    .output_group     (output_group),
    .output_context   (output_context),
    .output_candidate (output_candidate),
    .output_quarter   (output_quarter),
    .output_mirror    (output_mirror),
    .output_half      (output_half),
    .org_rd_valid     (org_rd_valid),
    .org_rd_addr      (org_rd_addr),
    .org_release      (org_release)
  );

  logic [7:0] prediction [4];
  logic       round_valid;

  spr_vfilter u_vfilter (
    .clk         (gated_clk),
    .valid       (output_valid),
    .round_valid (round_valid),
    .quarter     (output_quarter),
    .mirror      (output_mirror),
    .half        (output_half),
    .taps        (taps),
    .prediction  (prediction)
  );

  // ==========================================================================
  // Distortion and choice
  // ==========================================================================

  logic        satd_valid;
  logic [16:0] satd_value;
  logic        satd_context;
  logic [4:0]  satd_candidate;

  spr_satd u_satd (
    .clk             (clk),
    .rst_n           (rst_n),
    .gated_clk       (gated_clk),
    .issue_valid     (output_valid),
    .issue_row       (output_row),
    .issue_group     (output_group),
    .issue_context   (output_context),
    .issue_candidate (output_candidate),
    .round_valid     (round_valid),
    .prediction      (prediction),
    .org_rd_valid    (org_rd_valid),
    .org_rd_data     (org_rd_data),
    .satd_valid      (satd_valid),
    .satd_value      (satd_value),
    .satd_context    (satd_context),
    .satd_candidate  (satd_candidate)
  );

  spr_decision u_decision (
    .clk                (clk),
    .rst_n              (rst_n),
    .satd_valid         (satd_valid),
    .satd_value         (satd_value),
    .satd_context       (satd_context),
    .satd_candidate     (satd_candidate),
    .context_clear      (context_clear),
    .context_pred_known (context_pred_q),
    .context_base_x     (context_base_x_q),
    .context_base_y     (context_base_y_q),
    .context_lambda     (context_lambda_q),
    .context_tag        (context_tag_q),
    .context_decided    (context_decided),
    .context_best_dx    (context_best_dx),
    .context_best_dy    (context_best_dy),
    .done_valid         (done_valid),
    .done_context       (done_context),
    .done_tag           (done_tag),
    .done_dx            (done_dx),
    .done_dy            (done_dy),
    .done_cost          (done_cost)
  );

endmodule

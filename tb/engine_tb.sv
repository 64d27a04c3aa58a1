// ============================================================================
// engine_tb.sv  engine-level testbench of spr_engine
// ============================================================================

`timescale 1ns/1ps

module engine_tb;

  localparam int ENGINE      = 0;
  localparam int MAX_VECTORS = 576;
  localparam int STEADY      = 288;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  real    period_ns;
  real    skew_ns;
  int     period_ps = 0;
  longint cycle;

  initial begin
    cycle = 0;
    wait (period_ps > 0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         scan_en;
  logic [1:0]   slot;
  logic         unit_valid;
  logic         unit_ready;
  logic [4:0]   unit_tag;
  logic [3:0]   unit_fp;
  logic [2:0]   unit_ox;
  logic [2:0]   unit_oy;
  logic [31:0]  unit_lambda;
  logic         release_q;
  logic         pred_valid;
  logic [16:0]  pred_base_x;
  logic [16:0]  pred_base_y;
  logic         ref_rd_valid;
  logic [7:0]   ref_rd_addr;
  logic [127:0] ref_rd_data;
  logic         org_rd_valid;
  logic [6:0]   org_rd_addr;
  logic [127:0] org_rd_data;
  logic         fp_release;
  logic [3:0]   fp_release_id;
  logic         org_release;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic [2:0]   done_dx;
  logic [2:0]   done_dy;
  logic [23:0]  done_cost;
  logic         busy;

  assign scan_en = 1'b0;

  spr_engine #(
    .ENGINE (ENGINE)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .unit_valid    (unit_valid),
    .unit_ready    (unit_ready),
    .unit_tag      (unit_tag),
    .unit_fp       (unit_fp),
    .unit_ox       (unit_ox),
    .unit_oy       (unit_oy),
    .unit_lambda   (unit_lambda),
    .release_q     (release_q),
    .pred_valid    (pred_valid),
    .pred_base_x   (pred_base_x),
    .pred_base_y   (pred_base_y),
    .ref_rd_valid  (ref_rd_valid),
    .ref_rd_addr   (ref_rd_addr),
    .ref_rd_data   (ref_rd_data),
    .org_rd_valid  (org_rd_valid),
    .org_rd_addr   (org_rd_addr),
    .org_rd_data   (org_rd_data),
    .fp_release    (fp_release),
    .fp_release_id (fp_release_id),
    .org_release   (org_release),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .done_dx       (done_dx),
    .done_dy       (done_dy),
    .done_cost     (done_cost),
    .busy          (busy)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  settings  [0:0];
  logic [127:0] vector    [0:MAX_VECTORS - 1];
  logic [127:0] footprint [0:64 * MAX_VECTORS - 1];
  logic [127:0] original  [0:16 * MAX_VECTORS - 1];
  logic [63:0]  expected  [0:18 * MAX_VECTORS - 1];
  int           vector_count;

  function automatic int vector_ox(input int v);
    return int'(vector[v][2:0]);
  endfunction

  function automatic int vector_oy(input int v);
    return int'(vector[v][6:4]);
  endfunction

  // Block columns and row pairs that footprint columns and rows o to o + 23 touch
  function automatic int column_count(input int v);
    return ((vector_ox(v) + 23) >> 3) + 1;
  endfunction

  function automatic int first_pair(input int v);
    return vector_oy(v) >> 1;
  endfunction

  function automatic int pair_count(input int v);
    return ((vector_oy(v) + 23) >> 1) - (vector_oy(v) >> 1) + 1;
  endfunction

  function automatic int words_per_candidate(input int v);
    return column_count(v) * pair_count(v);
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors;

  initial begin
    errors = 0;
  end

  task automatic fail(input string message);
    $display("ERROR %s at %t", message, $realtime);
    errors++;
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Banks and original buffer
  // ==========================================================================

  // Word (bc, rp) of footprint f lies in bank (bc + rp) mod 4 at address
  // 16 f + rp. In the cycle with slot t the engine owns bank (ENGINE + t)
  // mod 4. A footprint's words are taken from its vector, and the words of a
  // released footprint are poisoned.
  int           footprint_vector [0:15];
  logic         footprint_live   [0:15];
  int           org_vector       [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  always @(posedge clk) begin
    ref_rd_data <= 'x;
    org_rd_data <= 'x;
    if (rst_n && ref_rd_valid === 1'b1) begin
      int f;
      int rp;
      int bc;
      f  = int'(ref_rd_addr[7:4]);
      rp = int'(ref_rd_addr[3:0]);
      bc = (ENGINE + int'(slot) - rp) & 3;
      if (!footprint_live[f]) begin
        fail($sformatf("bank read of footprint %0d, which holds no unit", f));
      end else begin
        ref_rd_data <= footprint[64 * footprint_vector[f] + 16 * (rp >> 2) + 4 * bc + (rp & 3)];
      end
    end
    if (rst_n && org_rd_valid === 1'b1) begin
      if (slot != 2'(2 * (ENGINE & 1))) begin
        fail($sformatf("original read in slot %0d", slot));
      end
      org_rd_data <= original[16 * org_vector[org_rd_addr[6:4]] + int'(org_rd_addr[3:0])];
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  // Vectors from STEADY on get random delays of release_q and pred_valid and
  // random gaps before their offer. The first ones get both at once, so the
  // steady-state timing can be asserted on them.
  int          offered;
  int          taken;
  int          release_delay;
  int          pred_delay;
  int          offer_gap;
  longint      release_cycle[0:MAX_VECTORS - 1];
  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return limit > 0 ? int'(random_state % limit) : 0;
  endfunction

  function automatic int footprint_of(input int v);
    return (3 * v + 5) & 15;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      unit_valid  <= 1'b0;
      release_q   <= 1'b0;
      pred_valid  <= 1'b0;
      offered     <= 0;
      taken       <= 0;
      offer_gap   <= 0;
      release_delay <= -1;
      pred_delay    <= -1;
      for (int f = 0; f < 16; f++) begin
        footprint_live[f] <= 1'b0;
      end
    end else begin
      int v;
      pred_valid <= 1'b0;

      // release and predictor of the latest unit
      if (release_delay == 0) begin
        release_q <= 1'b1;
        release_cycle[taken - 1] <= cycle;
      end
      if (release_delay >= 0) begin
        release_delay <= release_delay - 1;
      end
      if (pred_delay == 0) begin
        v = taken - 1;
        pred_valid  <= 1'b1;
        pred_base_x <= vector[v][80:64];
        pred_base_y <= vector[v][112:96];
      end
      if (pred_delay >= 0) begin
        pred_delay <= pred_delay - 1;
      end

      // unit handshake
      if (unit_valid && unit_ready) begin
        v = taken;
        taken <= taken + 1;
        unit_valid <= 1'b0;
        if (v < STEADY) begin
          release_delay <= -1;
          pred_delay    <= 0;
          release_q     <= 1'b1;
          release_cycle[v] <= cycle;
        end else begin
          release_delay <= random_below(4) == 0 ? 0 : random_below(1500);
          pred_delay    <= random_below(4) == 0 ? 0 : random_below(1500);
          release_q     <= 1'b0;
          release_cycle[v] <= 64'h7FFF_FFFF_FFFF_FFFF;
        end
        offer_gap <= v + 1 < STEADY ? 0 : random_below(3) == 0 ? random_below(2000) : 0;
      end else if (!unit_valid && offered < vector_count && offered == taken) begin
        if (offer_gap > 0) begin
          offer_gap <= offer_gap - 1;
        end else if (!footprint_live[footprint_of(offered)]) begin
          v = offered;
          footprint_vector[footprint_of(v)] = v;
          footprint_live[footprint_of(v)]  <= 1'b1;
          org_vector[v & 7] = v;
          unit_valid  <= 1'b1;
          unit_tag    <= 5'(v);
          unit_fp     <= 4'(footprint_of(v));
          unit_ox     <= 3'(vector_ox(v));
          unit_oy     <= 3'(vector_oy(v));
          unit_lambda <= vector[v][63:32];
          offered     <= offered + 1;
        end
      end

      if (fp_release === 1'b1) begin
        footprint_live[fp_release_id] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read checks
  // ==========================================================================

  // Bank reads are attributed to units in order. Each candidate must read
  // every word of the footprint span exactly once, so no more than 52.
  int     read_unit;
  int     read_number;
  int     read_seen [0:3][0:15];
  int     read_peak;
  longint org_unit;
  int     org_number;
  longint last_candidate_start;
  int     decision_gap_peak;
  int     steady_checked;

  initial begin
    read_unit         = 0;
    read_number       = 0;
    read_peak         = 0;
    org_unit          = 0;
    org_number        = 0;
    decision_gap_peak = 0;
    steady_checked    = 0;
    last_candidate_start = -1;
    foreach (read_seen[c, r]) begin
      read_seen[c][r] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // bank reads
      if (ref_rd_valid === 1'b1) begin
        int v;
        int words;
        int f;
        int rp;
        int bc;
        v     = read_unit;
        words = words_per_candidate(v);
        f     = int'(ref_rd_addr[7:4]);
        rp    = int'(ref_rd_addr[3:0]);
        bc    = (ENGINE + int'(slot) - rp) & 3;
        if (v >= taken) begin
          fail($sformatf("bank read with no unit taken (%0d taken)", taken));
        end
        if (f != footprint_of(v)) begin
          fail($sformatf("vector %0d: bank read of footprint %0d, expected %0d", v, f, footprint_of(v)));
        end
        if (bc >= column_count(v) || rp < first_pair(v) || rp >= first_pair(v) + pair_count(v)) begin
          fail($sformatf("vector %0d (ox %0d oy %0d): read of word (%0d, %0d) outside the span",
                         v, vector_ox(v), vector_oy(v), bc, rp));
        end else begin
          read_seen[bc][rp]++;
        end
        if (read_number == 9 * words && release_cycle[v] >= cycle - 1) begin
          fail($sformatf("vector %0d: first read of candidate 9 before release_q", v));
        end
        read_number++;

        // end of a candidate
        if (read_number % words == 0) begin
          for (int c = 0; c < column_count(v); c++) begin
            for (int r = first_pair(v); r < first_pair(v) + pair_count(v); r++) begin
              if (read_seen[c][r] != 1) begin
                fail($sformatf("vector %0d candidate %0d: word (%0d, %0d) read %0d times",
                               v, read_number / words - 1, c, r, read_seen[c][r]));
              end
              read_seen[c][r] = 0;
            end
          end
          if (words > read_peak) begin
            read_peak = words;
          end
        end

        // end of the unit
        if (read_number == 17 * words) begin
          if (fp_release !== 1'b1 || fp_release_id !== 4'(f)) begin
            fail($sformatf("vector %0d: fp_release %b id %0d with the last read, expected 1 and %0d",
                           v, fp_release, fp_release_id, f));
          end
          read_unit++;
          read_number = 0;
        end else if (fp_release === 1'b1) begin
          fail($sformatf("vector %0d: fp_release before the last read", v));
        end
      end else if (fp_release === 1'b1) begin
        fail("fp_release without a read");
      end

      // original reads: rows 0 to 15 per candidate, 17 candidates per unit
      if (org_rd_valid === 1'b1) begin
        int v;
        int candidate;
        v = int'(org_unit);
        candidate = org_number / 16;
        if (v >= taken) begin
          fail("original read with no unit taken");
        end
        if (org_rd_addr !== {3'(v & 7), 4'(org_number % 16)}) begin
          fail($sformatf("vector %0d candidate %0d: original read of slot %0d row %0d, expected slot %0d row %0d",
                         v, candidate, org_rd_addr[6:4], org_rd_addr[3:0], v & 7, org_number % 16));
        end

        // steady state: 64 cycles from candidate to candidate, but for the
        // decision gap after candidate 8
        if (org_number % 16 == 0) begin
          if (last_candidate_start >= 0 && v > 0 && v < STEADY) begin
            int interval;
            interval = int'(cycle - last_candidate_start);
            if (candidate == 9) begin
              if (interval - 64 > decision_gap_peak) begin
                decision_gap_peak = interval - 64;
              end
              if (interval > 128) begin
                fail($sformatf("vector %0d: decision gap of %0d cycles", v, interval - 64));
              end
            end else begin
              steady_checked++;
              if (interval != 64) begin
                fail($sformatf("vector %0d: candidate %0d starts %0d cycles after the one before, expected 64",
                               v, candidate, interval));
              end
            end
          end
          last_candidate_start = cycle;
        end
        org_number++;

        if (org_number == 17 * 16) begin
          if (org_release !== 1'b1) begin
            fail($sformatf("vector %0d: no org_release with the last original read", v));
          end
          org_unit++;
          org_number = 0;
        end else if (org_release === 1'b1) begin
          fail($sformatf("vector %0d: org_release before the last original read", v));
        end
      end else if (org_release === 1'b1) begin
        fail("org_release without an original read");
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int done_count;

  initial begin
    done_count = 0;
  end

  always @(posedge clk) begin
    if (rst_n && done_valid === 1'b1) begin
      int          v;
      logic [63:0] choice;
      v      = done_count;
      choice = expected[18 * v + 17];
      if (v >= taken) begin
        fail("result with no unit taken");
      end else if (done_tag !== 5'(v) || done_dx !== choice[50:48] || done_dy !== choice[54:52]
                   || done_cost !== choice[23:0]) begin
        fail($sformatf("vector %0d (ox %0d oy %0d half-pel best %0d): got tag %0d offset (%0d, %0d) cost %0d, expected tag %0d offset (%0d, %0d) cost %0d (candidate %0d)",
                       v, vector_ox(v), vector_oy(v), v % 9, done_tag, $signed(done_dx), $signed(done_dy),
                       done_cost, v & 31, $signed(choice[51:48]), $signed(choice[55:52]), choice[23:0],
                       choice[60:56]));
      end
      done_count <= done_count + 1;
    end
    if (rst_n && busy === 1'b0 && taken > done_count) begin
      fail($sformatf("busy low with vector %0d in the engine", done_count));
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int seed_value;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state = 32'(seed_value) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    skew_ns      = ($rtoi(period_ns * 1000.0 + 0.5) / 4) / 1000.0;
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);

    $readmemh("tests/cases/engine/settings.hex", settings);
    vector_count = settings[0];
    if (vector_count > MAX_VECTORS || vector_count < STEADY) begin
      fail($sformatf("%0d engine vectors", vector_count));
    end
    $readmemh("tests/cases/engine/vectors.hex", vector, 0, vector_count - 1);
    $readmemh("tests/cases/engine/footprint.hex", footprint, 0, 64 * vector_count - 1);
    $readmemh("tests/cases/engine/org.hex", original, 0, 16 * vector_count - 1);
    $readmemh("tests/cases/engine/expect.hex", expected, 0, 18 * vector_count - 1);

    // reset
    repeat (4) begin
      @(posedge clk);
    end
    #(skew_ns);
    rst_n = 1'b1;

    fork
      wait (done_count == vector_count);
      begin
        wait (cycle > 64'(vector_count) * 3000);
        fail($sformatf("watchdog: %0d of %0d vectors done", done_count, vector_count));
      end
    join_any
    repeat (100) begin
      @(posedge clk);
    end
    if (read_unit != vector_count || org_unit != vector_count) begin
      fail($sformatf("reads of %0d units and originals of %0d, expected %0d", read_unit, org_unit, vector_count));
    end
    $display("engine: %0d vectors, %0d steady candidate starts at 64 cycles, decision gap up to %0d cycles, up to %0d bank reads per candidate, %0d cycles",
             done_count, steady_checked, decision_gap_peak, read_peak, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

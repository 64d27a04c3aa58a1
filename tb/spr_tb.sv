// ============================================================================
// spr_tb.sv  self-checking top-level testbench of spr
// ============================================================================

`timescale 1ns/1ps

module spr_tb;

  localparam int MAX_UNITS    = 1024;
  localparam int MAX_PICTURES = 16;
  localparam int MAX_CASES    = 8;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] LAMBDA_ADDRESS     = 12'h004;
  localparam logic [11:0] PIC_WIDTH_ADDRESS  = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] PIC_COUNT_ADDRESS  = 12'h010;
  localparam logic [11:0] UNIT_COUNT_ADDRESS = 12'h014;

  localparam logic [31:0] ID_RESET         = 32'h5350_5204;
  localparam logic [31:0] LAMBDA_RESET     = 32'h0004_0000;
  localparam logic [31:0] PIC_WIDTH_RESET  = 32'h0000_0078;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk       = 1'b0;
  logic   axi_clk   = 1'b0;
  logic   rst_n     = 1'b1;
  logic   axi_rst_n = 1'b1;
  real    period_ns;
  real    skew_ns;
  int     period_ps = 0;
  logic   edge_is_axi;
  longint cycle;

  // axi_clk rises with every other clk rising edge. edge_is_axi tells, from
  // the falling edge before, whether the coming clk edge is one of them.
  initial begin
    edge_is_axi = 1'b1;
    cycle       = 0;
    wait (period_ps > 0);
    forever begin
      #(((period_ps - period_ps / 2)) / 1000.0);
      clk     = 1'b1;
      axi_clk = edge_is_axi;
      #((period_ps / 2) / 1000.0);
      clk         = 1'b0;
      edge_is_axi = !edge_is_axi;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design and partners
  // ==========================================================================

  logic         is_valid;
  logic         is_ready;
  logic [63:0]  is_data;
  logic         org_valid;
  logic         org_ready;
  logic [127:0] org_data;
  logic         ref_req_valid;
  logic         ref_req_ready;
  logic [47:0]  ref_req_data;
  logic         ref_rsp_valid;
  logic         ref_rsp_ready;
  logic [127:0] ref_rsp_data;
  logic         md_valid;
  logic         md_ready;
  logic [63:0]  md_data;
  logic [263:0] pt_in_data;
  logic [263:0] pt_out_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  spr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .is_valid      (is_valid),
    .is_ready      (is_ready),
    .is_data       (is_data),
    .org_valid     (org_valid),
    .org_ready     (org_ready),
    .org_data      (org_data),
    .ref_req_valid (ref_req_valid),
    .ref_req_ready (ref_req_ready),
    .ref_req_data  (ref_req_data),
    .ref_rsp_valid (ref_rsp_valid),
    .ref_rsp_ready (ref_rsp_ready),
    .ref_rsp_data  (ref_rsp_data),
    .md_valid      (md_valid),
    .md_ready      (md_ready),
    .md_data       (md_data),
    .pt_in_data    (pt_in_data),
    .pt_out_data   (pt_out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Knobs of the partners, set by the test a skew after an edge
  logic [31:0] seed;
  int          descriptor_pct;
  int          row_pct;
  int          md_ready_pct;
  logic        md_hold;
  logic        md_ready_waits;
  int          latency_min;
  int          latency_max;
  int          request_ready_pct;
  int          return_gap_pct;
  logic        hold_returns;
  int          restart_unit;
  int          limit_unit;
  int          programmed_picture;
  logic        hold_first;
  int          coincide_unit;
  logic        coincide_go;
  int          engines;
  int          fabric_width;
  int          fabric_height;
  logic [31:0] fabric_content;

  int          descriptor_index;
  int          row_index;
  logic        holding;
  int          result_index;
  int          results_since_reset;
  int          pictures_since_reset;
  int          outstanding_beats;
  int          request_count;
  int          beat_count;
  int          fabric_errors;
  int          board_errors;
  int          reset_errors;
  int          passthru_checked;
  int          passthru_errors;
  int          core_edges_in_reset;
  int          axi_edges_in_reset;

  // A descriptor shown at a clk edge between axi_clk edges is taken at the
  // next axi_clk edge, with the write whose handshake is due there
  assign coincide_go = !edge_is_axi && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
                     && is_ready;

  spr_tb_source #(
    .MAX_UNITS (MAX_UNITS)
  ) u_source (
    .clk                (clk),
    .rst_n              (rst_n),
    .is_valid           (is_valid),
    .is_ready           (is_ready),
    .is_data            (is_data),
    .org_valid          (org_valid),
    .org_ready          (org_ready),
    .org_data           (org_data),
    .seed               (seed ^ 32'h1234_5678),
    .descriptor_pct     (descriptor_pct),
    .row_pct            (row_pct),
    .restart_unit       (restart_unit),
    .limit_unit         (limit_unit),
    .programmed_picture (programmed_picture),
    .hold_first         (hold_first),
    .coincide_unit      (coincide_unit),
    .coincide_go        (coincide_go),
    .descriptor_index   (descriptor_index),
    .row_index          (row_index),
    .holding            (holding)
  );

  spr_tb_fabric u_fabric (
    .clk               (clk),
    .rst_n             (rst_n),
    .ref_req_valid     (ref_req_valid),
    .ref_req_ready     (ref_req_ready),
    .ref_req_data      (ref_req_data),
    .ref_rsp_valid     (ref_rsp_valid),
    .ref_rsp_ready     (ref_rsp_ready),
    .ref_rsp_data      (ref_rsp_data),
    .seed              (seed ^ 32'h9E37_79B9),
    .latency_min       (latency_min),
    .latency_max       (latency_max),
    .request_ready_pct (request_ready_pct),
    .return_gap_pct    (return_gap_pct),
    .hold_returns      (hold_returns),
    .picture_width     (fabric_width),
    .picture_height    (fabric_height),
    .content           (fabric_content),
    .outstanding_beats (outstanding_beats),
    .request_count     (request_count),
    .beat_count        (beat_count),
    .errors            (fabric_errors)
  );

  spr_tb_scoreboard #(
    .MAX_UNITS (MAX_UNITS)
  ) u_board (
    .clk                  (clk),
    .rst_n                (rst_n),
    .md_valid             (md_valid),
    .md_ready             (md_ready),
    .md_data              (md_data),
    .seed                 (seed ^ 32'h2545_F491),
    .ready_pct            (md_ready_pct),
    .hold_ready           (md_hold),
    .ready_waits          (md_ready_waits),
    .restart_unit         (restart_unit),
    .engines              (engines),
    .result_index         (result_index),
    .results_since_reset  (results_since_reset),
    .pictures_since_reset (pictures_since_reset),
    .errors               (board_errors)
  );

  spr_tb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  spr_tb_reset_check u_reset_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .is_ready            (is_ready),
    .org_ready           (org_ready),
    .ref_req_valid       (ref_req_valid),
    .ref_rsp_ready       (ref_rsp_ready),
    .md_valid            (md_valid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rvalid        (s_axi_rvalid),
    .core_edges_in_reset (core_edges_in_reset),
    .axi_edges_in_reset  (axi_edges_in_reset),
    .errors              (reset_errors)
  );

  spr_tb_passthru u_passthru (
    .clk         (clk),
    .seed        (seed ^ 32'h6A09_E667),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .checked     (passthru_checked),
    .errors      (passthru_errors)
  );

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int    errors;
  string test;

  initial begin
    errors = 0;
  end

  function automatic int all_errors();
    return errors + fabric_errors + board_errors + reset_errors + passthru_errors + u_axi.errors;
  endfunction

  task automatic fail(input string message);
    $display("ERROR %s at %t", message, $realtime);
    errors++;
  endtask

  task automatic finish_run();
    $display("%s: %0d results checked, %0d cycles of md_ready low under md_valid, %0d requests, %0d return beats, %0d pass-through words, %0d cycles",
             test, u_board.checked, u_board.stalled, request_count, beat_count, passthru_checked, cycle);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", all_errors());
    end
    $finish;
  endtask

  // Too many errors end the run early, so that the log stays readable
  always @(posedge clk) begin
    if (all_errors() >= 20) begin
      $display("stopping after %0d errors", all_errors());
      finish_run();
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  int          unit_total;
  int          picture_total;
  int          case_total;
  logic [31:0] picture_lambda      [0:MAX_PICTURES - 1];
  logic [31:0] picture_width_units [0:MAX_PICTURES - 1];
  int          picture_first       [0:MAX_PICTURES];
  int          picture_case        [0:MAX_PICTURES - 1];
  int          case_width          [0:MAX_CASES - 1];
  int          case_height         [0:MAX_CASES - 1];
  logic [31:0] case_seed           [0:MAX_CASES - 1];

  initial begin
    unit_total    = 0;
    picture_total = 0;
    case_total    = 0;
  end

  // A case folder holds settings.hex (units, pictures, width, height, content
  // seed, then lambda, PIC_WIDTH and units of each picture), units.hex,
  // org.hex and expect.hex. Cases are appended one after another.
  task automatic append_case(input string name);
    string       folder;
    logic [31:0] words [0:5 + 3 * MAX_PICTURES];
    int          units;
    int          pictures;
    int          first;

    folder = {"tests/cases/", name, "/"};
    foreach (words[k]) begin
      words[k] = 'x;
    end
    $readmemh({folder, "settings.hex"}, words);
    units    = words[0];
    pictures = words[1];
    if ($isunknown(words[0]) || units == 0 || unit_total + units > MAX_UNITS
        || picture_total + pictures > MAX_PICTURES || case_total == MAX_CASES) begin
      fail($sformatf("case %s cannot be loaded (%0d units, %0d pictures)", name, units, pictures));
      finish_run();
    end

    case_width[case_total]  = words[2];
    case_height[case_total] = words[3];
    case_seed[case_total]   = words[4];

    first = unit_total;
    for (int p = 0; p < pictures; p++) begin
      picture_lambda[picture_total + p]      = words[5 + 3 * p];
      picture_width_units[picture_total + p] = words[6 + 3 * p];
      picture_first[picture_total + p]       = first;
      picture_case[picture_total + p]        = case_total;
      first += words[7 + 3 * p];
    end
    if (first != unit_total + units) begin
      fail($sformatf("case %s: picture sizes add to %0d, not %0d units", name, first - unit_total, units));
    end

    u_source.append({folder, "units.hex"}, {folder, "org.hex"}, unit_total, units);
    u_board.append({folder, "units.hex"}, {folder, "expect.hex"}, unit_total, units);

    unit_total    += units;
    picture_total += pictures;
    case_total    += 1;
    picture_first[picture_total] = unit_total;

    if (u_source.picture_count != picture_total) begin
      fail($sformatf("case %s: first flags give %0d pictures, settings %0d",
                     name, u_source.picture_count, picture_total));
    end
  endtask

  function automatic int unit_picture(input int n);
    return u_source.unit_picture[n];
  endfunction

  // Picture whose first descriptor is the next to be accepted
  function automatic int next_first_picture();
    int n;
    n = descriptor_index;
    if (n >= unit_total) begin
      return picture_total;
    end
    return n == picture_first[unit_picture(n)] ? unit_picture(n) : unit_picture(n) + 1;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes, input logic [1:0] expect_response);
    logic [1:0] response;
    logic       aborted;
    u_axi.write(address, data, strobes, response, aborted);
    if (aborted) begin
      fail($sformatf("write of %h to %h aborted by a reset", data, address));
    end else if (response !== expect_response) begin
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, response, expect_response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expect_response);
    logic [1:0] response;
    logic       aborted;
    u_axi.read(address, 1'b0, data, response, aborted);
    if (aborted) begin
      fail($sformatf("read of %h aborted by a reset", address));
    end else if (response !== expect_response) begin
      fail($sformatf("read of %h: response %b, expected %b", address, response, expect_response));
    end
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected,
                                input string what);
    logic [31:0] data;
    register_read(address, data, OKAY);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // ==========================================================================
  // Settings of each picture
  // ==========================================================================

  // The registers are written for a picture only once the first unit of the
  // picture before it has been accepted, and the source holds the picture's
  // first descriptor until then. A new case starts on an idle block, with
  // the fabric switched to its reference picture.
  logic settings_enable;
  logic settings_writing;
  int   coincide_picture;
  int   fabric_case;

  initial begin
    programmed_picture = -1;
    settings_enable    = 1'b0;
    settings_writing   = 1'b0;
    coincide_picture   = -1;
    fabric_case        = -1;
  end

  task automatic program_picture(input int p);
    int c;
    c = picture_case[p];
    if (c != fabric_case) begin
      if (fabric_case >= 0 && (case_width[c] != case_width[fabric_case]
                               || case_height[c] != case_height[fabric_case]
                               || case_seed[c] != case_seed[fabric_case])) begin
        wait (result_index >= picture_first[p] || !settings_enable);
        if (!settings_enable) begin
          return;
        end
      end
      fabric_width   = case_width[c];
      fabric_height  = case_height[c];
      fabric_content = case_seed[c];
      fabric_case    = c;
    end
    settings_writing = 1'b1;
    register_write(LAMBDA_ADDRESS, picture_lambda[p], 4'hF, OKAY);
    register_write(PIC_WIDTH_ADDRESS, picture_width_units[p], 4'hF, OKAY);
    settings_writing = 1'b0;
    programmed_picture = p;
  endtask

  // A register write taken at the edge where descriptor n is accepted. The
  // source holds that descriptor from the start and lets it go with the
  // handshake of the write.
  task automatic coincide_write(input int n, input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    logic       aborted;
    realtime    unit_time;
    realtime    write_time;

    wait (holding && descriptor_index == n && is_ready);
    settle();
    u_axi.write(address, data, 4'hF, response, aborted);
    if (aborted || response !== OKAY) begin
      fail($sformatf("write of %h to %h at the edge of unit %0d: response %b, aborted %b",
                     data, address, n, response, aborted));
    end
    wait (descriptor_index > n);
    coincide_unit = -1;
    unit_time  = u_source.accept_time[n];
    write_time = u_axi.write_accept_time;
    if (unit_time != write_time) begin
      fail($sformatf("write to %h taken at %t, unit %0d at %t, not at one edge",
                     address, write_time, n, unit_time));
    end else begin
      $display("write to %h and unit %0d taken at one edge, %t", address, n, write_time);
    end
  endtask

  // The LAMBDA write of the next picture is taken at the edge where the first
  // unit of coincide_picture is accepted, so that picture keeps the old value
  initial begin : settings
    forever begin
      int p;
      @(posedge clk);
      #(skew_ns);
      if (settings_enable) begin
        p = next_first_picture();
        if (p < picture_total && programmed_picture != p) begin
          program_picture(p);
        end else if (p < picture_total && programmed_picture == p && coincide_picture == p
                     && p + 1 < picture_total) begin
          coincide_picture = -1;
          settings_writing = 1'b1;
          coincide_write(picture_first[p], LAMBDA_ADDRESS, picture_lambda[p + 1]);
          settings_writing = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Link monitors
  // ==========================================================================

  // Expected footprint requests, 16 blocks row by row for every accepted
  // descriptor in order, with the vector clamped as the descriptor range rule
  // says
  int     expected_bx[$];
  int     expected_by[$];
  int     expected_ref[$];
  int     accepted_since_reset;
  int     requests_since_reset;
  int     in_flight_peak;
  longint last_progress;
  logic   range_seen;

  function automatic int clamp_component(input logic [15:0] value);
    int v;
    v = $signed(value);
    v = v & ~3;
    if (v < -16380) begin
      v = -16380;
    end
    if (v > 16380) begin
      v = 16380;
    end
    return v;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_bx.delete();
      expected_by.delete();
      expected_ref.delete();
      accepted_since_reset <= 0;
      requests_since_reset <= 0;
      range_seen           <= 1'b0;
    end else begin
      int accepted;
      int in_flight;
      accepted = accepted_since_reset;

      if (is_valid && is_ready) begin
        int x0;
        int y0;
        int bx;
        int by;
        x0 = 16 * int'(is_data[42:34]) + (clamp_component(is_data[15:0]) >>> 2);
        y0 = 16 * int'(is_data[51:43]) + (clamp_component(is_data[31:16]) >>> 2);
        bx = (x0 - 4) >>> 3;
        by = (y0 - 4) >>> 3;
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 4; i++) begin
            expected_bx.push_back(bx + i);
            expected_by.push_back(by + j);
            expected_ref.push_back(int'(is_data[33:32]));
          end
        end
        accepted++;
        last_progress <= cycle;
      end

      if (ref_req_valid && ref_req_ready) begin
        if (expected_bx.size() == 0) begin
          fail($sformatf("reference request %h with no footprint outstanding", ref_req_data));
        end else begin
          if (ref_req_data[12:0] !== expected_bx[0][12:0] || ref_req_data[25:13] !== expected_by[0][12:0]
              || ref_req_data[27:26] !== expected_ref[0][1:0]) begin
            fail($sformatf("reference request bx %0d by %0d ref %0d, expected bx %0d by %0d ref %0d (footprint %0d since reset)",
                           $signed(ref_req_data[12:0]), $signed(ref_req_data[25:13]), ref_req_data[27:26],
                           expected_bx[0], expected_by[0], expected_ref[0], requests_since_reset / 16));
          end
          void'(expected_bx.pop_front());
          void'(expected_by.pop_front());
          void'(expected_ref.pop_front());
        end
        requests_since_reset <= requests_since_reset + 1;
      end

      if (md_valid && md_ready) begin
        last_progress <= cycle;
        if (md_data[57]) begin
          range_seen <= 1'b1;
        end
      end

      if (org_valid && org_ready) begin
        last_progress <= cycle;
      end

      // at most 16 units from acceptance to result
      in_flight = accepted - results_since_reset - int'(md_valid && md_ready);
      if (in_flight > 16) begin
        fail($sformatf("%0d units in flight", in_flight));
      end
      if (in_flight > in_flight_peak) begin
        in_flight_peak <= in_flight;
      end
      accepted_since_reset <= accepted;
    end
  end

  initial begin
    in_flight_peak = 0;
    last_progress  = 0;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint cycle_limit;
  longint stall_limit;
  logic   progress_expected;

  initial begin
    cycle_limit       = 2_000_000;
    stall_limit       = 40_000;
    progress_expected = 1'b0;
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (progress_expected && !md_hold && cycle - last_progress > stall_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d results in, descriptor %0d, row %0d",
                     cycle - last_progress, result_index, unit_total, descriptor_index, row_index));
      finish_run();
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return limit > 0 ? int'(random_state % limit) : 0;
  endfunction

  task automatic settle();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(skew_ns);
  endtask

  // Wait a random part of a clk period, keeping clear of both edges
  task automatic random_phase(input int clear_ps);
    @(posedge clk);
    #((clear_ps + random_below(period_ps - 2 * clear_ps)) / 1000.0);
  endtask

  task automatic wait_results(input int count);
    wait (result_index >= count);
    #(skew_ns);
  endtask

  // Startup: both resets fall before the first edge and release after a
  // few cycles, then ID gives the engine count
  task automatic start_up();
    logic [31:0] id;
    descriptor_pct    = 100;
    row_pct           = 100;
    md_ready_pct      = 100;
    md_hold           = 1'b0;
    md_ready_waits    = 1'b0;
    latency_min       = 20;
    latency_max       = 60;
    request_ready_pct = 100;
    return_gap_pct    = 0;
    hold_returns      = 1'b0;
    restart_unit      = 0;
    limit_unit        = MAX_UNITS;
    hold_first        = 1'b0;
    coincide_unit     = -1;
    engines           = 4;
    fabric_width      = 16;
    fabric_height     = 16;
    fabric_content    = 0;
    u_axi.skew_ns     = skew_ns;

    #0.05;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    random_phase(50);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);

    register_read(ID_ADDRESS, id, OKAY);
    if (id !== ID_RESET) begin
      fail($sformatf("ID reads %h, expected %h", id, ID_RESET));
    end
    engines = id[7:0];
    if (engines < 1 || engines > 4) begin
      fail($sformatf("ID gives %0d engines", engines));
      engines = 4;
    end
  endtask

  // Stream the loaded cases and wait for every result
  task automatic start_traffic();
    settings_enable   = 1'b1;
    progress_expected = 1'b1;
    last_progress     = cycle;
  endtask

  task automatic finish_traffic();
    wait_results(unit_total);
    progress_expected = 1'b0;
    wait_cycles(200);
    if (result_index != unit_total) begin
      fail($sformatf("%0d results in, %0d expected", result_index, unit_total));
    end
    if (md_valid) begin
      fail("a result is offered after the last expected one");
    end
  endtask

  // Counters and status at rest, against the results seen since the reset
  task automatic check_counters(input string what);
    register_check(UNIT_COUNT_ADDRESS, results_since_reset, {what, " UNIT_COUNT"});
    register_check(PIC_COUNT_ADDRESS, pictures_since_reset, {what, " PIC_COUNT"});
    register_check(STATUS_ADDRESS, {30'b0, 1'b0, range_seen}, {what, " STATUS"});
  endtask

  // ==========================================================================
  // Resets in traffic
  // ==========================================================================

  // The fall of rst_n at offset_ps after an axi_clk edge, with a read
  // offered at that edge and so taken at the next. A fall in the second clk
  // cycle makes the read's edge the first clk edge after the fall, and STATUS
  // then still reads BUSY. After a fall in the first, the clk edge between
  // has cleared the counters, and UNIT_COUNT reads zero.
  task automatic core_reset_fall(input int offset_ps, input logic pulse, input int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    logic        late;
    logic [11:0] address;
    realtime     read_edge;

    late    = offset_ps > period_ps;
    address = late ? STATUS_ADDRESS : UNIT_COUNT_ADDRESS;
    @(posedge axi_clk);
    read_edge = $realtime + 2.0 * period_ns;
    #(skew_ns);
    if (late && accepted_since_reset == results_since_reset) begin
      fail("no unit in flight at the core reset, so BUSY cannot be judged");
    end
    if (!late && results_since_reset == 0) begin
      fail("no result since the last core reset, so the clear of UNIT_COUNT cannot be judged");
    end

    fork
      u_axi.read(address, 1'b1, data, response, aborted);
      begin
        #((offset_ps - $rtoi(skew_ns * 1000.0 + 0.5)) / 1000.0);
        rst_n = 1'b0;
        if (pulse) begin
          $display("core reset: 400 ps pulse at %t, %0d return beats outstanding, restart at unit %0d",
                   $realtime, outstanding_beats, restart_unit);
          #0.4;
          rst_n = 1'b1;
          core_reset_release(1'b0);
        end else begin
          $display("core reset: %0d cycles from %t, %0d return beats outstanding, restart at unit %0d",
                   cycles, $realtime, outstanding_beats, restart_unit);
        end
      end
    join

    if (aborted || response !== OKAY
        || $rtoi((u_axi.read_accept_time - read_edge) * 1000.0 + 0.5) != 0) begin
      fail($sformatf("read of %h over the fall of rst_n taken at %t, expected %t, response %b, aborted %b",
                     address, u_axi.read_accept_time, read_edge, response, aborted));
    end else if (late && data !== 32'h2 && data !== 32'h3) begin
      fail($sformatf("STATUS read at the first clk edge after the fall of rst_n returns %h, expected BUSY from before the edge",
                     data));
    end else if (!late && data !== 32'h0) begin
      fail($sformatf("UNIT_COUNT read at the second clk edge after the fall of rst_n returns %h, expected zero", data));
    end
  endtask

  // The first unit and row transfer at the third edge after the release.
  // With a read, STATUS is read at the first axi_clk edge after that edge
  // and gives BUSY.
  task automatic core_reset_release(input logic with_read);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    realtime     read_edge;

    read_edge = 0.0;
    fork
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        @(posedge clk);
        if (edge_number < 3 && (is_ready !== 1'b0 || org_ready !== 1'b0)) begin
          fail($sformatf("edge %0d after core reset release: is_ready %b org_ready %b, expected low",
                         edge_number, is_ready, org_ready));
        end
        if (edge_number == 3 && !(is_valid === 1'b1 && is_ready === 1'b1
                                  && org_valid === 1'b1 && org_ready === 1'b1)) begin
          fail($sformatf("third edge after core reset release: is_valid %b is_ready %b org_valid %b org_ready %b",
                         is_valid, is_ready, org_valid, org_ready));
        end
      end
      if (with_read) begin
        @(posedge clk);
        @(posedge clk);
        if (!edge_is_axi) begin
          @(posedge clk);
        end
        read_edge = $realtime + 2.0 * period_ns;
        #(skew_ns);
        u_axi.read(STATUS_ADDRESS, 1'b1, data, response, aborted);
      end
    join

    if (with_read) begin
      if (aborted || response !== OKAY
          || $rtoi((u_axi.read_accept_time - read_edge) * 1000.0 + 0.5) != 0) begin
        fail($sformatf("STATUS read after the core reset release taken at %t, expected %t, response %b, aborted %b",
                       u_axi.read_accept_time, read_edge, response, aborted));
      end else if (data !== 32'h2) begin
        fail($sformatf("STATUS read at the first axi_clk edge after the third clk edge after the release returns %h, expected BUSY",
                       data));
      end
    end
  endtask

  // The partners restart with the block. After a long reset traffic starts
  // again at the first unit of the interrupted picture, whose settings are
  // written while the core is in reset. A pulse leaves no time for that, so
  // traffic then starts at the last picture whose settings were written.
  // The long reset falls in the second clk cycle of an axi_clk cycle and
  // the pulse in the first, so that the read over the fall sees both sides
  // of the first clk edge.
  task automatic core_reset(input logic pulse, input int cycles);
    int restart_picture;
    int offset_ps;

    wait (programmed_picture >= 0);
    settings_enable = 1'b0;
    settle();
    wait (!settings_writing);
    restart_picture = pulse ? programmed_picture : unit_picture(result_index);
    restart_unit    = picture_first[restart_picture];

    if (pulse) begin
      // keep the release clear of the next edge
      offset_ps = $rtoi(skew_ns * 1000.0) + 20 + random_below(period_ps - $rtoi(skew_ns * 1000.0) - 40);
      if (offset_ps + 400 > period_ps - 20 && offset_ps + 400 < period_ps + 20) begin
        offset_ps -= 60;
      end
      core_reset_fall(offset_ps, 1'b1, 0);
    end else begin
      core_reset_fall(period_ps + 20 + random_below(period_ps - 40), 1'b0, cycles);
      register_check(STATUS_ADDRESS, 32'h0, "STATUS in core reset");
      register_check(PIC_COUNT_ADDRESS, 32'h0, "PIC_COUNT in core reset");
      register_check(UNIT_COUNT_ADDRESS, 32'h0, "UNIT_COUNT in core reset");
      register_check(LAMBDA_ADDRESS, picture_lambda[programmed_picture], "LAMBDA kept in core reset");
      register_check(PIC_WIDTH_ADDRESS, picture_width_units[programmed_picture], "PIC_WIDTH kept in core reset");
      program_picture(restart_picture);
      wait_cycles(cycles);
      random_phase(20);
      rst_n = 1'b1;
      core_reset_release(1'b1);
    end

    #(skew_ns);
    settings_enable = 1'b1;
  endtask

  function automatic logic near_middle_edge(input int offset_ps);
    return offset_ps > period_ps - 20 && offset_ps < period_ps + 20;
  endfunction

  // Fall of a 400 ps AXI pulse, after an axi_clk edge, kept clear of the
  // clk edges. A spanning pulse ends after the next axi_clk edge.
  function automatic int axi_pulse_offset(input int earliest_ps, input logic span);
    int offset_ps;
    if (span) begin
      return 2 * period_ps - 380 + random_below(360);
    end
    do begin
      offset_ps = earliest_ps + random_below(2 * period_ps - earliest_ps - 420);
    end while (near_middle_edge(offset_ps) || near_middle_edge(offset_ps + 400));
    return offset_ps;
  endfunction

  // Units in flight, and no first unit offered. The next first unit is
  // held until the registers are written again after the AXI reset.
  task automatic hold_next_picture(input int in_flight);
    settings_enable = 1'b0;
    settle();
    wait (!settings_writing);
    while (accepted_since_reset - results_since_reset < in_flight || u_source.descriptor[descriptor_index][52]) begin
      settle();
    end
    hold_first = 1'b1;
    settle();
  endtask

  task automatic release_next_picture();
    programmed_picture = -1;
    hold_first         = 1'b0;
    settings_enable    = 1'b1;
  endtask

  // Refinement goes on through an AXI reset, and a read is left waiting on
  // s_axi_rready when the reset falls
  task automatic axi_reset(input logic pulse, input int cycles, input logic span);
    logic [31:0] data;
    logic [1:0]  response;
    logic        aborted;
    logic [31:0] value;
    realtime     third_edge;
    int          results_before;
    int          accepted_before;
    int          offset_ps;

    hold_next_picture(4);

    fork
      begin
        u_axi.rready_delay = 1_000_000;
        u_axi.read(STATUS_ADDRESS, 1'b0, data, response, aborted);
        u_axi.rready_delay = 0;
        if (!aborted) begin
          fail("read pending over an AXI reset was not dropped");
        end
      end
      begin
        wait (s_axi_rvalid === 1'b1);
        @(posedge axi_clk);
        if (pulse) begin
          offset_ps = axi_pulse_offset(20, span);
        end else begin
          do begin
            offset_ps = 20 + random_below(2 * period_ps - 40);
          end while (near_middle_edge(offset_ps));
        end
        #(offset_ps / 1000.0);
        results_before  = result_index;
        accepted_before = accepted_since_reset;
        axi_rst_n = 1'b0;
        if (pulse) begin
          $display("axi reset: 400 ps pulse at %t%s", $realtime, span ? " over an axi_clk edge" : "");
          #0.4;
        end else begin
          $display("axi reset: %0d cycles from %t", cycles, $realtime);
          wait_cycles(cycles);
          random_phase(20);
          if (result_index == results_before && accepted_since_reset == accepted_before) begin
            fail("no unit accepted and no result sent during the AXI reset");
          end
        end
        axi_rst_n = 1'b1;
      end
    join

    // A read offered in the first cycle is taken at the third axi_clk edge
    // after the release, a write one edge later, because the slave raises
    // its write readies in the cycle after it sees both valids. The read
    // finds the other register at its reset value.
    value = pulse ? 32'(random_below(1 << 24)) : 32'(1 + random_below(480));
    fork
      register_write(pulse ? LAMBDA_ADDRESS : PIC_WIDTH_ADDRESS, value, 4'hF, OKAY);
      register_check(pulse ? PIC_WIDTH_ADDRESS : LAMBDA_ADDRESS, pulse ? PIC_WIDTH_RESET : LAMBDA_RESET,
                     "register after AXI reset");
      begin
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
          @(posedge axi_clk);
        end
        third_edge = $realtime;
      end
    join
    // Times are compared in whole picoseconds, since sums of real periods
    // differ from $realtime in the last bits
    if ($rtoi((u_axi.write_accept_time - third_edge) * 1000.0 + 0.5) != $rtoi(2000.0 * period_ns + 0.5)
        || $rtoi((u_axi.read_accept_time - third_edge) * 1000.0 + 0.5) != 0) begin
      fail($sformatf("write and read offered in the first cycle after the AXI reset release taken %0d and %0d axi_clk cycles after the third edge, expected 1 and 0",
                     $rtoi((u_axi.write_accept_time - third_edge) / (2.0 * period_ns) + 0.5),
                     $rtoi((u_axi.read_accept_time - third_edge) / (2.0 * period_ns) + 0.5)));
    end
    register_check(pulse ? LAMBDA_ADDRESS : PIC_WIDTH_ADDRESS, value, "register written after AXI reset");

    release_next_picture();
  endtask

  // An AXI reset pulse falls after the slave has raised its write readies,
  // so the handshake falls due at the first axi_clk edge after the fall.
  // The master is on a later reset and keeps both valids up through that
  // edge. The slave must neither take nor answer the write, and the
  // register reads its reset value afterwards.
  task automatic axi_reset_cut_write(input logic span);
    logic [11:0] address;
    logic [11:0] other;
    logic [31:0] reset_value;
    logic [31:0] other_reset;
    logic [31:0] value;
    logic [1:0]  response;
    logic        aborted;
    logic        watching;
    int          skew_ps;
    int          offset_ps;

    hold_next_picture(0);

    address     = random_below(256) < 128 ? LAMBDA_ADDRESS : PIC_WIDTH_ADDRESS;
    other       = address == LAMBDA_ADDRESS ? PIC_WIDTH_ADDRESS : LAMBDA_ADDRESS;
    reset_value = address == LAMBDA_ADDRESS ? LAMBDA_RESET : PIC_WIDTH_RESET;
    other_reset = address == LAMBDA_ADDRESS ? PIC_WIDTH_RESET : LAMBDA_RESET;
    do begin
      value = address == LAMBDA_ADDRESS ? 32'(random_below(1 << 24)) : 32'(1 + random_below(480));
    end while (value == reset_value);
    skew_ps   = $rtoi(skew_ns * 1000.0 + 0.5);
    offset_ps = axi_pulse_offset(skew_ps + 20, span);

    u_axi.late_reset = 1'b1;
    fork
      u_axi.write(address, value, 4'hF, response, aborted);

      // valids offered after this edge and seen at the next
      begin
        @(posedge axi_clk);
        @(posedge axi_clk);
        #(skew_ns);
        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
          fail("write readies low before the AXI reset, so no handshake falls due after it");
        end
        #((offset_ps - skew_ps) / 1000.0);
        axi_rst_n = 1'b0;
        $display("axi reset: 400 ps pulse at %t over a write of %h to %h%s",
                 $realtime, value, address, span ? ", ending after the handshake edge" : "");
        #0.4;
        axi_rst_n = 1'b1;
      end

      begin
        wait (axi_rst_n === 1'b0);
        @(posedge axi_clk);
        if (s_axi_awvalid !== 1'b1 || s_axi_wvalid !== 1'b1) begin
          fail("write valids dropped before the first axi_clk edge after the fall of axi_rst_n");
        end
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0) begin
          fail($sformatf("write handshake at the first axi_clk edge after the fall of axi_rst_n: awready %b wready %b bvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid));
        end
      end
    join
    u_axi.late_reset = 1'b0;
    if (!aborted) begin
      fail($sformatf("write of %h to %h over the fall of axi_rst_n was answered with %b", value, address, response));
    end

    // no response until both registers have been read back
    watching = 1'b1;
    fork
      begin
        register_check(address, reset_value, "register after a write cut off by the AXI reset");
        register_check(other, other_reset, "other register after a write cut off by the AXI reset");
        watching = 1'b0;
      end
      while (watching) begin
        @(posedge axi_clk);
        if (s_axi_bvalid !== 1'b0) begin
          fail("write response after a write cut off by the AXI reset");
        end
      end
    join

    release_next_picture();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Steady state is taken over the middle half of the results: the cycles
  // between the transfers of results N/4 and 3N/4, scaled to 16 units
  task automatic test_workload();
    longint first;
    longint last;
    int     from;
    int     to;
    int     ctu_cycles;

    append_case("workload");
    start_traffic();
    finish_traffic();

    from       = unit_total / 4;
    to         = 3 * unit_total / 4;
    first      = u_board.arrival[from];
    last       = u_board.arrival[to];
    ctu_cycles = int'((last - first) * 16 / (to - from));
    $display("steady state: results %0d to %0d in %0d cycles, peak %0d units in flight",
             from, to, last - first, in_flight_peak);
    $display("FIGURE ctu_cycles %0d", ctu_cycles);
    $display("FIGURE engines %0d", engines);
    check_counters("workload");
  endtask

  // Results that are waiting leave on consecutive edges while md_ready is
  // high, starting at the edge where md_ready is first seen high
  task automatic check_burst(input int count);
    int sent;
    while (md_ready !== 1'b1) begin
      settle();
    end
    sent = 0;
    while (sent < count) begin
      if (md_valid !== 1'b1) begin
        fail($sformatf("md_valid low with md_ready high after %0d of %0d waiting results", sent, count));
        break;
      end
      sent++;
      settle();
    end
  endtask

  task automatic test_backpressure();
    int waiting;

    append_case("backpressure");
    descriptor_pct    = 60;
    row_pct           = 70;
    md_ready_pct      = 50;
    latency_min       = 20;
    latency_max       = 200;
    request_ready_pct = 70;
    return_gap_pct    = 30;
    start_traffic();

    // a long md_ready low fills the block
    wait_results(unit_total / 4 + random_below(8));
    md_hold = 1'b1;
    wait_cycles(3000 + random_below(2000));
    if (in_flight_peak < 16) begin
      fail($sformatf("only %0d units in flight after a long md_ready low", in_flight_peak));
    end
    if (is_ready !== 1'b0) begin
      fail("is_ready high with the block full");
    end

    // The units in flight finish while md_ready stays low. In seeds 1 to 40
    // of this run the last of them was done at most 2,587 cycles after this
    // point. Their results then leave on consecutive edges once md_ready is
    // held high (interface 1).
    wait_cycles(10_000);
    waiting      = accepted_since_reset - results_since_reset;
    md_ready_pct = 100;
    md_hold      = 1'b0;
    check_burst(waiting);
    md_ready_pct = 50;

    finish_traffic();
    check_counters("backpressure");
  endtask

  task automatic test_edges();
    append_case("edge_720");
    append_case("edge_176x144");
    append_case("edge_64x256");
    append_case("edge_column");
    append_case("range");
    md_ready_pct = 90;
    limit_unit   = picture_first[picture_total - 2] + 1;
    start_traffic();

    // no clamp before the range case, whose first unit is at the limit
    wait_results(limit_unit);
    register_check(STATUS_ADDRESS, 32'h0, "STATUS before the range case");
    limit_unit = MAX_UNITS;

    finish_traffic();
    check_counters("edges");
  endtask

  // Mode decision raises md_ready only after it sees md_valid, so the run
  // stops on the watchdog if md_valid waits for md_ready (interface 1)
  task automatic test_lambdas();
    append_case("lambdas");
    md_ready_pct     = 60;
    md_ready_waits   = 1'b1;
    coincide_picture = 1;
    coincide_unit    = picture_first[1];
    start_traffic();
    finish_traffic();
    check_counters("lambdas");
  endtask

  task automatic test_resets();
    logic span;

    append_case("backpressure");
    append_case("backpressure");
    append_case("backpressure");
    md_ready_pct      = 80;
    latency_min       = 20;
    latency_max       = 80;
    return_gap_pct    = 10;
    request_ready_pct = 90;

    // core reset with at least 512 return beats outstanding
    hold_returns = 1'b1;
    start_traffic();
    wait (outstanding_beats >= 512);
    wait_cycles(random_below(20));
    progress_expected = 1'b0;
    core_reset(1'b0, 20 + random_below(20));
    hold_returns      = 1'b0;
    progress_expected = 1'b1;
    last_progress     = cycle;

    // AXI reset in traffic
    wait_results(result_index + 20 + random_below(10));
    axi_reset(1'b0, 600 + random_below(400), 1'b0);

    // core reset pulse
    wait_results(result_index + 10 + random_below(10));
    core_reset(1'b1, 0);

    // AXI reset pulses, one over an axi_clk edge and one between two, in
    // either order
    span = random_below(256) >= 128;
    wait_results(result_index + 10 + random_below(10));
    axi_reset(1'b1, 0, span);

    // a write cut off by an AXI reset pulse
    wait_results(result_index + 10 + random_below(10));
    axi_reset_cut_write(!span);

    finish_traffic();
    check_counters("resets");
    if (core_edges_in_reset == 0 || axi_edges_in_reset == 0) begin
      fail("no clock edge was seen in reset");
    end
  endtask

  task automatic register_dump(output logic [31:0] values [0:5]);
    for (int k = 0; k < 6; k++) begin
      register_read(12'(4 * k), values[k], OKAY);
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] earlier [0:5];
    logic [31:0] later   [0:5];
    logic [1:0]  response;
    logic        aborted;
    logic [31:0] patterns [0:4];
    logic [11:0] unmapped [0:7];
    int          clamped;

    // reset values
    register_check(ID_ADDRESS, ID_RESET, "ID reset value");
    register_check(LAMBDA_ADDRESS, LAMBDA_RESET, "LAMBDA reset value");
    register_check(PIC_WIDTH_ADDRESS, PIC_WIDTH_RESET, "PIC_WIDTH reset value");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS reset value");
    register_check(PIC_COUNT_ADDRESS, 32'h0, "PIC_COUNT reset value");
    register_check(UNIT_COUNT_ADDRESS, 32'h0, "UNIT_COUNT reset value");

    // read and write
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0001_0000};
    foreach (patterns[k]) begin
      register_write(LAMBDA_ADDRESS, patterns[k], 4'hF, OKAY);
      register_check(LAMBDA_ADDRESS, patterns[k], "LAMBDA read back");
      register_write(PIC_WIDTH_ADDRESS, patterns[k], 4'hF, OKAY);
      register_check(PIC_WIDTH_ADDRESS, patterns[k] & 32'h1FF, "PIC_WIDTH read back");
    end

    // byte strobes
    register_write(LAMBDA_ADDRESS, 32'h0000_0000, 4'hF, OKAY);
    register_write(LAMBDA_ADDRESS, 32'h1122_3344, 4'b0001, OKAY);
    register_check(LAMBDA_ADDRESS, 32'h0000_0044, "LAMBDA strobe 0001");
    register_write(LAMBDA_ADDRESS, 32'h5566_7788, 4'b0100, OKAY);
    register_check(LAMBDA_ADDRESS, 32'h0066_0044, "LAMBDA strobe 0100");
    register_write(LAMBDA_ADDRESS, 32'h99AA_BBCC, 4'b1010, OKAY);
    register_check(LAMBDA_ADDRESS, 32'h9966_BB44, "LAMBDA strobe 1010");
    register_write(LAMBDA_ADDRESS, 32'h0000_0000, 4'b0000, OKAY);
    register_check(LAMBDA_ADDRESS, 32'h9966_BB44, "LAMBDA strobe 0000");
    register_write(PIC_WIDTH_ADDRESS, 32'h0000_01E0, 4'hF, OKAY);
    register_write(PIC_WIDTH_ADDRESS, 32'h0000_0000, 4'b0010, OKAY);
    register_check(PIC_WIDTH_ADDRESS, 32'h0000_00E0, "PIC_WIDTH strobe 0010");
    register_write(PIC_WIDTH_ADDRESS, 32'h0000_0107, 4'b0001, OKAY);
    register_check(PIC_WIDTH_ADDRESS, 32'h0000_0007, "PIC_WIDTH strobe 0001");
    register_write(PIC_WIDTH_ADDRESS, 32'h0000_0100, 4'b1110, OKAY);
    register_check(PIC_WIDTH_ADDRESS, 32'h0000_0107, "PIC_WIDTH strobe 1110");

    // read-only registers refuse writes
    register_dump(earlier);
    register_write(ID_ADDRESS, 32'h0, 4'hF, SLVERR);
    register_write(PIC_COUNT_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    register_write(UNIT_COUNT_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    register_dump(later);
    foreach (earlier[k]) begin
      if (later[k] !== earlier[k]) begin
        fail($sformatf("register %h changed from %h to %h by a read-only write", 4 * k, earlier[k], later[k]));
      end
    end

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      register_read(unmapped[k], data, SLVERR);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped %h reads %h, expected zero", unmapped[k], data));
      end
      register_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    register_dump(later);
    foreach (earlier[k]) begin
      if (later[k] !== earlier[k]) begin
        fail($sformatf("register %h changed from %h to %h by an unmapped write", 4 * k, earlier[k], later[k]));
      end
    end

    // write and read of one register at one edge: the read returns the old
    // value. The read is offered once the write is seen to be taken at the
    // coming edge, since a read may be taken as soon as it is offered.
    register_write(LAMBDA_ADDRESS, 32'h0003_8000, 4'hF, OKAY);
    fork
      register_write(LAMBDA_ADDRESS, 32'h000C_4000, 4'hF, OKAY);
      begin
        do begin
          @(posedge axi_clk);
          #(skew_ns);
        end while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        u_axi.read(LAMBDA_ADDRESS, 1'b1, data, response, aborted);
        if (aborted || response !== OKAY) begin
          fail($sformatf("read at the edge of a write: response %b, aborted %b", response, aborted));
        end
      end
    join
    if (u_axi.write_accept_time != u_axi.read_accept_time) begin
      fail($sformatf("write taken at %t and read at %t, not at one edge",
                     u_axi.write_accept_time, u_axi.read_accept_time));
    end
    if (data !== 32'h0003_8000) begin
      fail($sformatf("read at the edge of a write returns %h, expected the old %h", data, 32'h0003_8000));
    end
    register_check(LAMBDA_ADDRESS, 32'h000C_4000, "LAMBDA after the write at one edge");

    // RANGE_ERR and the counters, from the range case. A clear of RANGE_ERR
    // taken with a clamped descriptor leaves the flag set, and no later unit
    // is let in before STATUS is read.
    append_case("range");
    clamped = picture_first[1];
    while (clamped < unit_total && !u_board.expected[clamped][57]) begin
      clamped++;
    end
    md_ready_pct  = 80;
    coincide_unit = clamped;
    limit_unit    = clamped + 1;
    start_traffic();
    wait_results(4);
    register_read(STATUS_ADDRESS, data, OKAY);
    if (data[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %h in traffic, expected BUSY", data));
    end
    coincide_write(clamped, STATUS_ADDRESS, 32'h0000_0001);
    register_read(STATUS_ADDRESS, data, OKAY);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after a clear taken with a clamped unit, expected RANGE_ERR set", data));
    end
    limit_unit = MAX_UNITS;
    finish_traffic();
    check_counters("axi");
    register_write(STATUS_ADDRESS, 32'h0000_0000, 4'hF, OKAY);
    register_check(STATUS_ADDRESS, 32'h0000_0001, "STATUS after writing 0");
    register_write(STATUS_ADDRESS, 32'h0000_0001, 4'b1110, OKAY);
    register_check(STATUS_ADDRESS, 32'h0000_0001, "STATUS after writing 1 without its strobe");
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    register_check(STATUS_ADDRESS, 32'h0000_0001, "STATUS after writing 1 to BUSY");
    register_write(STATUS_ADDRESS, 32'h0000_0001, 4'b0001, OKAY);
    register_check(STATUS_ADDRESS, 32'h0000_0000, "STATUS after clearing RANGE_ERR");
    register_check(ID_ADDRESS, ID_RESET, "ID after traffic");
  endtask

  // Units go in groups of four on an idle block, so a unit's left neighbour
  // on the engine before it completes last and releases it
  task automatic test_release();
    append_case("backpressure");
    md_ready_pct = 100;
    start_traffic();
    for (int group = 4; group <= picture_first[1]; group += 4) begin
      limit_unit = group;
      wait_results(group);
      wait_cycles(20);
    end
    limit_unit = MAX_UNITS;
    finish_traffic();
    check_counters("release");
  endtask

  // Sixteen units enter an idle block while the fabric holds its returns.
  // Every engine queue fills before any engine can take a unit. The window
  // opens at z = 8 of the first picture and closes in the second, and the
  // queues then hold units of both pictures and of two CTUs.
  task automatic test_queues();
    int     window;
    longint deadline;

    append_case("lambdas");
    md_ready_pct = 70;
    window       = picture_first[1] - 8;
    limit_unit   = window;
    start_traffic();
    wait_results(window);
    wait_cycles(20);

    hold_returns = 1'b1;
    limit_unit   = window + 16;
    deadline     = cycle + 4000;
    while (outstanding_beats < 16 * 64 && cycle < deadline) begin
      settle();
    end
    wait_cycles(100);
    if (descriptor_index != window + 16 || outstanding_beats != 16 * 64) begin
      fail($sformatf("with returns held: %0d of 16 units accepted, %0d of %0d return beats outstanding",
                     descriptor_index - window, outstanding_beats, 16 * 64));
    end
    if (is_ready !== 1'b0) begin
      fail("is_ready high with 16 units in flight");
    end
    if (md_valid !== 1'b0 || result_index != window) begin
      fail("result offered before any reference beat was returned");
    end
    hold_returns = 1'b0;
    limit_unit   = MAX_UNITS;

    finish_traffic();
    check_counters("queues");
  endtask

  // The fabric holds its returns while the pictures from first on are
  // offered to an idle block. No unit is taken meanwhile. The shadow set of
  // the first picture therefore stays in use, and at most the first unit of
  // the third picture may get in before the returns resume.
  task automatic hold_pictures(input int first);
    int     allowed;
    longint deadline;

    limit_unit = picture_first[first];
    wait_results(picture_first[first]);
    wait_cycles(20);

    hold_returns = 1'b1;
    limit_unit   = picture_first[first + 3];
    allowed      = picture_first[first + 2] + 1;
    deadline     = cycle + 4000;
    while (outstanding_beats < 64 * (picture_first[first + 2] - picture_first[first]) && cycle < deadline) begin
      settle();
    end
    wait_cycles(400);
    if (descriptor_index > allowed) begin
      fail($sformatf("%0d units accepted with returns held from picture %0d, at most %0d allowed, since the first picture's shadow set is in use",
                     descriptor_index - picture_first[first], first, allowed - picture_first[first]));
    end
    hold_returns = 1'b0;
    wait_results(picture_first[first + 3]);
  endtask

  // Pictures of four units. Each shadow set is met in use once by a first
  // unit with returns held, and the last two come over an original link too
  // slow for the engines. The one-CTU-wide picture after them starts its CTU
  // rows at other above-line queue entries than in the edges run.
  task automatic test_pictures();
    append_case("pictures");
    append_case("edge_64x256");
    md_ready_pct = 80;
    start_traffic();
    hold_pictures(0);
    hold_pictures(3);

    row_pct    = 2;
    limit_unit = picture_first[8];
    wait_results(picture_first[8]);
    row_pct    = 100;
    limit_unit = MAX_UNITS;
    finish_traffic();
    check_counters("pictures");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int seed_value;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    skew_ns   = ($rtoi(period_ns * 1000.0 + 0.5) / 4) / 1000.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed         = 32'(seed_value) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    random_state = seed | 32'h1;

    start_up();
    case (test)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "edges":        test_edges();
      "lambdas":      test_lambdas();
      "resets":       test_resets();
      "axi":          test_axi();
      "release":      test_release();
      "queues":       test_queues();
      "pictures":     test_pictures();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

// ============================================================================
// reset_domain_check.sv  crossing values change only at their own edges
// ============================================================================

`timescale 1ps/1ps

module reset_domain_check (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // axi_clk registers sampled from clk
  input  logic        settings_rst_n,
  input  logic [31:0] lambda,
  input  logic [8:0]  width,
  input  logic        clear,

  // clk values read from axi_clk
  input  logic        status_rst_n,
  input  logic        count_rst_n,
  input  logic [31:0] status_value,
  input  logic [31:0] pic_value,
  input  logic [31:0] unit_value,
  input  logic        busy,

  // Transfers around the resets
  input  logic        result_transfer,
  input  logic        range_event,
  input  logic        write_transfer,
  input  logic        write_commit,
  input  logic [4:0]  flight
);

  localparam logic [31:0] LAMBDA_RESET    = 32'h0004_0000;
  localparam logic [8:0]  PIC_WIDTH_RESET = 9'd120;

  int changes;
  int errors;
  int seen [string];
  int core_falls;
  int axi_falls;
  int count_reset_edges;
  int settings_reset_edges;
  int status_live_edges;
  int status_hold_checks;
  int status_zero_checks;
  int status_release_checks;
  int status_busy_releases;
  int settings_hold_checks;
  int settings_reset_checks;

  initial begin
    changes               = 0;
    errors                = 0;
    core_falls            = 0;
    axi_falls             = 0;
    count_reset_edges     = 0;
    settings_reset_edges  = 0;
    status_live_edges     = 0;
    status_hold_checks    = 0;
    status_zero_checks    = 0;
    status_release_checks = 0;
    status_busy_releases  = 0;
    settings_hold_checks  = 0;
    settings_reset_checks = 0;
  end

  function automatic void report(input string message);
    $display("ERROR domain: %s at %0d ps", message, $time);
    errors++;
  endfunction

  // --------------------------------------------------------------------------
  // Edge times
  // --------------------------------------------------------------------------

  // Times are kept in whole picoseconds, the time unit of this module. A
  // register written at an edge changes later in the same time step, after
  // the edge has been noted.
  longint clk_edge_ps = -1;
  longint axi_edge_ps = -1;

  always @(posedge clk) begin
    clk_edge_ps = $time;
  end

  always @(posedge axi_clk) begin
    axi_edge_ps = $time;
  end

  // --------------------------------------------------------------------------
  // Changes between edges
  // --------------------------------------------------------------------------

  // Values settle from their initial state at time zero, which is no change
  function automatic void judge(input string name, input string clock, input longint edge_ps);
    if ($time == 0) begin
      return;
    end
    changes++;
    seen[name] = seen.exists(name) ? seen[name] + 1 : 1;
    if ($time != edge_ps) begin
      report($sformatf("%s changed %0d ps after the last %s rising edge", name, $time - edge_ps, clock));
    end
  endfunction

  initial forever begin
    @(settings_rst_n);
    judge("settings_rst_n", "axi_clk", axi_edge_ps);
  end

  initial forever begin
    @(lambda);
    judge("lambda", "axi_clk", axi_edge_ps);
  end

  initial forever begin
    @(width);
    judge("width", "axi_clk", axi_edge_ps);
  end

  initial forever begin
    @(clear);
    judge("clear", "axi_clk", axi_edge_ps);
  end

  initial forever begin
    @(status_rst_n);
    judge("status_rst_n", "clk", clk_edge_ps);
  end

  initial forever begin
    @(count_rst_n);
    judge("count_rst_n", "clk", clk_edge_ps);
  end

  initial forever begin
    @(status_value);
    judge("status_value", "clk", clk_edge_ps);
  end

  initial forever begin
    @(pic_value);
    judge("pic_value", "clk", clk_edge_ps);
  end

  initial forever begin
    @(unit_value);
    judge("unit_value", "clk", clk_edge_ps);
  end

  initial forever begin
    @(busy);
    judge("busy", "clk", clk_edge_ps);
  end

  // --------------------------------------------------------------------------
  // Transfers while the registered resets are low
  // --------------------------------------------------------------------------

  // Values sampled at an edge are those from before it
  always @(posedge clk) begin
    if (count_rst_n === 1'b0) begin
      count_reset_edges++;
      if (result_transfer !== 1'b0) begin
        report("result transfer at a clk edge with count_rst_n low");
      end
      if (range_event !== 1'b0) begin
        report("range event at a clk edge with count_rst_n low");
      end
    end

    if (status_rst_n === 1'b1) begin
      status_live_edges++;
      if (busy !== (flight != 5'd0)) begin
        report($sformatf("busy %b with %0d units in flight before a clk edge", busy, flight));
      end
    end
  end

  always @(posedge axi_clk) begin
    if (settings_rst_n === 1'b0) begin
      settings_reset_edges++;
      if (write_transfer !== 1'b0) begin
        report("register write at an axi_clk edge with settings_rst_n low");
      end
      if (write_commit !== 1'b0) begin
        report("register write committed at an axi_clk edge with settings_rst_n low");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read values on a core reset
  // --------------------------------------------------------------------------

  function automatic logic [95:0] status_reads();
    return {status_value, pic_value, unit_value};
  endfunction

  function automatic string status_text(input logic [95:0] value);
    return $sformatf("STATUS %h PIC_COUNT %0d UNIT_COUNT %0d", value[95:64], value[63:32], value[31:0]);
  endfunction

  // The values hold up to the first clk edge after the fall of rst_n and
  // read zero from it until the third clk edge after the rise. After that
  // edge BUSY is live and the rest still zero, since no result or range
  // event can follow a first unit so soon. The fall reaches the registered reset at
  // once here, so the earlier of the two edges that the interface allows is
  // expected. Values are taken before an edge at the edge and after it at
  // the falling edge that follows. Nothing is held before the first reset.
  initial forever begin
    logic [95:0] held;
    int          rise_edges;

    @(negedge rst_n);
    core_falls++;
    held = status_reads();

    @(posedge clk);
    if (core_falls > 1) begin
      status_hold_checks++;
      if (status_reads() !== held) begin
        report($sformatf("read values %s changed to %s before the first clk edge after the fall of rst_n",
                         status_text(held), status_text(status_reads())));
      end
    end
    rise_edges = rst_n === 1'b1 ? 1 : 0;

    while (rise_edges < 3) begin
      @(negedge clk);
      status_zero_checks++;
      if (status_reads() !== 96'h0) begin
        report($sformatf("read values %s between the first clk edge after the fall of rst_n and the third after its rise, expected zero",
                         status_text(status_reads())));
      end
      @(posedge clk);
      if (rst_n === 1'b1) begin
        rise_edges++;
      end
    end

    @(negedge clk);
    status_release_checks++;
    if (busy === 1'b1) begin
      status_busy_releases++;
    end
    if (status_reads() !== {30'd0, busy, 1'b0, 64'h0}) begin
      report($sformatf("read values %s after the third clk edge after the rise of rst_n, expected %s",
                       status_text(status_reads()), status_text({30'd0, busy, 1'b0, 64'h0})));
    end
  end

  // --------------------------------------------------------------------------
  // Settings on an AXI reset
  // --------------------------------------------------------------------------

  // LAMBDA and PIC_WIDTH hold through the first axi_clk edge after the fall
  // of axi_rst_n and take their reset values at the second, the earlier edge
  // of the window, as above. This holds also for a pulse between two edges
  // and for a write whose handshake falls due at the first edge.
  initial forever begin
    logic [40:0] held;

    @(negedge axi_rst_n);
    axi_falls++;
    held = {lambda, width};

    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(posedge axi_clk);
      if (axi_falls > 1) begin
        settings_hold_checks++;
        if ({lambda, width} !== held) begin
          report($sformatf("LAMBDA %h PIC_WIDTH %0d changed to %h %0d before axi_clk edge %0d after the fall of axi_rst_n",
                           held[40:9], held[8:0], lambda, width, edge_number));
        end
      end
    end

    @(negedge axi_clk);
    settings_reset_checks++;
    if ({lambda, width} !== {LAMBDA_RESET, PIC_WIDTH_RESET}) begin
      report($sformatf("LAMBDA %h PIC_WIDTH %0d after the second axi_clk edge after the fall of axi_rst_n, expected %h %0d",
                       lambda, width, LAMBDA_RESET, PIC_WIDTH_RESET));
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic int count(input string name);
    return seen.exists(name) ? seen[name] : 0;
  endfunction

  // A check that never ran fails, and every reset that fell must have moved
  // the registered copies
  final begin
    $display("domain check: %0d rst_n and %0d axi_rst_n falls, %0d changes at clock edges, settings_rst_n %0d, status_rst_n %0d, count_rst_n %0d, lambda %0d, status_value %0d, unit_value %0d, busy %0d",
             core_falls, axi_falls, changes, count("settings_rst_n"), count("status_rst_n"),
             count("count_rst_n"), count("lambda"), count("status_value"), count("unit_value"), count("busy"));
    $display("domain check: %0d clk edges with count_rst_n low, %0d axi_clk edges with settings_rst_n low, %0d clk edges with status_rst_n high",
             count_reset_edges, settings_reset_edges, status_live_edges);
    $display("domain check: status held %0d, zero %0d, released %0d (%0d with BUSY), settings held %0d, reset %0d",
             status_hold_checks, status_zero_checks, status_release_checks, status_busy_releases,
             settings_hold_checks, settings_reset_checks);

    if (core_falls == 0 || axi_falls == 0) begin
      report("no fall of rst_n or axi_rst_n was seen");
    end
    if (changes == 0) begin
      report("no value changed");
    end
    if (count("status_rst_n") == 0 || count("count_rst_n") == 0 || count("settings_rst_n") == 0) begin
      report("a registered reset never changed");
    end
    if (count_reset_edges == 0 || settings_reset_edges == 0 || status_live_edges == 0) begin
      report("a transfer check never ran");
    end
    if (status_zero_checks == 0 || status_release_checks == 0 || settings_reset_checks == 0
        || (core_falls > 1 && status_hold_checks == 0) || (axi_falls > 1 && settings_hold_checks == 0)) begin
      report("a reset edge check never ran");
    end

    if (errors == 0) begin
      $display("DOMAIN PASS %0d resets, %0d changes, %0d edge checks, %0d reset edge checks",
               core_falls + axi_falls, changes, count_reset_edges + settings_reset_edges + status_live_edges,
               status_hold_checks + status_zero_checks + status_release_checks
               + settings_hold_checks + settings_reset_checks);
    end else begin
      $display("DOMAIN FAIL %0d errors", errors);
    end
  end

endmodule

// ============================================================================
// scan_shift_tb.sv  shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic               clk;
  logic               axi_clk;
  logic               rst_n;
  logic               axi_rst_n;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  spr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .is_valid      (1'b0),
    .is_ready      (),
    .is_data       (64'd0),
    .org_valid     (1'b0),
    .org_ready     (),
    .org_data      (128'd0),
    .ref_req_valid (),
    .ref_req_ready (1'b0),
    .ref_req_data  (),
    .ref_rsp_valid (1'b0),
    .ref_rsp_ready (),
    .ref_rsp_data  (128'd0),
    .md_valid      (),
    .md_ready      (1'b0),
    .md_data       (),
    .pt_in_data    (264'd0),
    .pt_out_data   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks come from the tester at the shift rate, in phase. They change
  // in one process, so that no register sees one edge before the other.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk     = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int lengths[CHAINS];

  task automatic read_chains(string path);
    int    file;
    string line;
    int    chain;
    int    length;
    int    lockups;
    int    found;
    found = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR scan: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d length %d lockups %d", chain, length, lockups) == 3
          && chain >= 0 && chain < CHAINS) begin
        lengths[chain] = length;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("ERROR scan: %s lists %0d of %0d chains", path, found, CHAINS);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain takes a flush pattern (0011 repeated) and then random bits,
  // each as long as the longest chain, and zeros that push the random bits
  // out. Bit k of the stream must leave scan_out after exactly the chain's
  // length in shifts, inverted once for every flop on the way.
  bit stream[CHAINS][];
  int errors[CHAINS];
  int compared[CHAINS];

  initial begin
    string path;
    int    seed;
    int    longest;
    int    total;
    int    bad_chains;

    if (!$value$plusargs("chains=%s", path)) path = "build/flow/layout/scan_chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);
    void'($urandom(seed));

    longest = 0;
    foreach (lengths[chain]) longest = lengths[chain] > longest ? lengths[chain] : longest;
    total = 3 * longest + 8;
    foreach (stream[chain]) begin
      stream[chain] = new[total];
      for (int k = 0; k < total; k++) begin
        if (k < longest + 4)
          stream[chain][k] = k[1];
        else if (k < 2 * longest + 8)
          stream[chain][k] = $urandom_range(1, 0);
        else
          stream[chain][k] = 1'b0;
      end
    end

    // The tester pulses both resets, then holds them released for shift.
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int k = 0; k < total; k++) begin
      foreach (stream[chain]) scan_in[chain] = stream[chain][k];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int  shifted;
        bit  expected;
        shifted = k + 1;
        if (shifted < lengths[chain]) continue;
        expected = stream[chain][shifted - lengths[chain]] ^ lengths[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3)
            $display("ERROR scan: chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d)",
                     chain, shifted, scan_out[chain], expected, shifted - lengths[chain]);
          errors[chain]++;
        end
      end
    end

    bad_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  compared %5d  errors %5d", chain, lengths[chain], compared[chain],
               errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) bad_chains++;
    end
    if (bad_chains == 0)
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, total);
    else
      $display("SCAN FAIL %0d of %0d chains", bad_chains, CHAINS);
    $finish;
  end

endmodule

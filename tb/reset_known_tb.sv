// ============================================================================
// reset_known_tb.sv  known handshakes after each reset, four states
// ============================================================================

`timescale 1ns/1ps

module reset_known_tb;

  // --------------------------------------------------------------------------
  // Design with idle inputs
  // --------------------------------------------------------------------------

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;

  wire         is_ready;
  wire         org_ready;
  wire         ref_req_valid;
  wire         ref_rsp_ready;
  wire         md_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [15:0] scan_out;

  spr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .is_valid      (1'b0),
    .is_ready      (is_ready),
    .is_data       (64'd0),
    .org_valid     (1'b0),
    .org_ready     (org_ready),
    .org_data      (128'd0),
    .ref_req_valid (ref_req_valid),
    .ref_req_ready (1'b0),
    .ref_req_data  (),
    .ref_rsp_valid (1'b0),
    .ref_rsp_ready (ref_rsp_ready),
    .ref_rsp_data  (128'd0),
    .md_valid      (md_valid),
    .md_ready      (1'b0),
    .md_data       (),
    .pt_in_data    (264'd0),
    .pt_out_data   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk rises with every other rising edge of clk
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks at every clk edge
  // --------------------------------------------------------------------------

  // A domain is judged from the first release of its synchronized reset on
  logic core_released;
  logic axi_released;
  int   edges_checked;
  int   errors;

  initial begin
    core_released = 1'b0;
    axi_released  = 1'b0;
    edges_checked = 0;
    errors        = 0;
  end

  always @(posedge clk) begin
    logic [4:0] core_handshakes;
    logic [4:0] axi_handshakes;
    core_handshakes = {is_ready, org_ready, ref_req_valid, ref_rsp_ready, md_valid};
    axi_handshakes  = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if (core_released && $isunknown(core_handshakes)) begin
      if (errors < 10)
        $error("clk domain at %t: is_ready %b org_ready %b ref_req_valid %b ref_rsp_ready %b md_valid %b",
               $realtime, is_ready, org_ready, ref_req_valid, ref_rsp_ready, md_valid);
      errors++;
    end
    if (axi_released && $isunknown(axi_handshakes)) begin
      if (errors < 10)
        $error("axi_clk domain at %t: awready %b wready %b bvalid %b arready %b rvalid %b",
               $realtime, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      errors++;
    end
    if (core_released && axi_released && $isunknown(scan_out)) begin
      if (errors < 10)
        $error("scan_out %b at %t", scan_out, $realtime);
      errors++;
    end
    if (core_released || axi_released) edges_checked++;
    if (dut.core_rst_n === 1'b1) core_released <= 1'b1;
    if (dut.axi_core_rst_n === 1'b1) axi_released <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets together, then the core alone and the AXI slave alone, each
  // followed by idle cycles. The releases fall on different edges so that
  // each domain runs a while with the other in reset.
  initial begin
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (64) @(negedge clk);

    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);

    axi_rst_n = 1'b0;
    repeat (7) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (64) @(negedge clk);

    if (!core_released || !axi_released)
      $error("a synchronized reset never released: core %b axi %b", core_released, axi_released);
    if (errors == 0 && core_released && axi_released)
      $display("KNOWN PASS %0d clk edges checked", edges_checked);
    else
      $display("KNOWN FAIL %0d unknown samples in %0d clk edges", errors, edges_checked);
    $finish;
  end

endmodule

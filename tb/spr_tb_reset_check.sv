// ============================================================================
// spr_tb_reset_check.sv  port gating during reset and known outputs
// ============================================================================

`timescale 1ns/1ps

module spr_tb_reset_check (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,

  input  logic is_ready,
  input  logic org_ready,
  input  logic ref_req_valid,
  input  logic ref_rsp_ready,
  input  logic md_valid,

  input  logic s_axi_awready,
  input  logic s_axi_wready,
  input  logic s_axi_bvalid,
  input  logic s_axi_arready,
  input  logic s_axi_rvalid,

  output int   core_edges_in_reset,
  output int   axi_edges_in_reset,
  output int   errors
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  // Outputs are judged for unknowns only once a reset has acted on them
  logic core_known;
  logic axi_known;

  initial begin
    core_known          = 1'b0;
    axi_known           = 1'b0;
    core_edges_in_reset = 0;
    axi_edges_in_reset  = 0;
    errors              = 0;
  end

  always @(negedge rst_n) begin
    core_known <= 1'b1;
  end

  always @(negedge axi_rst_n) begin
    axi_known <= 1'b1;
  end

  always @(posedge clk) begin
    logic [4:0] handshakes;
    handshakes = {is_ready, org_ready, ref_req_valid, ref_rsp_ready, md_valid};
    if (!rst_n) begin
      core_edges_in_reset++;
      if (handshakes !== 5'b0) begin
        $display("ERROR reset: clk edge at %t with rst_n low and is_ready %b org_ready %b ref_req_valid %b ref_rsp_ready %b md_valid %b",
                 $realtime, is_ready, org_ready, ref_req_valid, ref_rsp_ready, md_valid);
        errors++;
      end
    end else if (core_known && $isunknown(handshakes)) begin
      $display("ERROR reset: unknown valid or ready in the clk domain at %t: %b", $realtime, handshakes);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // AXI domain
  // --------------------------------------------------------------------------

  always @(posedge axi_clk) begin
    logic [4:0] handshakes;
    handshakes = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if (!axi_rst_n) begin
      axi_edges_in_reset++;
      if (handshakes !== 5'b0) begin
        $display("ERROR reset: axi_clk edge at %t with axi_rst_n low and awready %b wready %b bvalid %b arready %b rvalid %b",
                 $realtime, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        errors++;
      end
    end else if (axi_known && $isunknown(handshakes)) begin
      $display("ERROR reset: unknown valid or ready in the axi_clk domain at %t: %b", $realtime, handshakes);
      errors++;
    end
  end

endmodule

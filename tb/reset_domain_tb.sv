// ============================================================================
// reset_domain_tb.sv  top testbench with the reset domain check
// ============================================================================

`timescale 1ns/1ps

module reset_domain_tb;

  spr_tb bench ();

  reset_domain_check u_check (
    .clk             (bench.clk),
    .axi_clk         (bench.axi_clk),
    .rst_n           (bench.rst_n),
    .axi_rst_n       (bench.axi_rst_n),
    .settings_rst_n  (bench.dut.u_axi_regs.settings_rst_n),
    .lambda          (bench.dut.u_axi_regs.lambda_q),
    .width           (bench.dut.u_axi_regs.width_q),
    .clear           (bench.dut.u_axi_regs.clear_q),
    .status_rst_n    (bench.dut.u_axi_regs.status_rst_n),
    .count_rst_n     (bench.dut.u_result.count_rst_n),
    .status_value    (bench.dut.u_axi_regs.status_value),
    .pic_value       (bench.dut.u_axi_regs.pic_value),
    .unit_value      (bench.dut.u_axi_regs.unit_value),
    .busy            (bench.dut.u_intake.busy),
    .result_transfer (bench.dut.u_result.transfer),
    .range_event     (bench.dut.u_axi_regs.range_event),
    .write_transfer  (bench.dut.u_axi_regs.write_transfer),
    .write_commit    (bench.dut.u_axi_regs.write_commit_q),
    .flight          (bench.dut.u_intake.flight_q)
  );

endmodule

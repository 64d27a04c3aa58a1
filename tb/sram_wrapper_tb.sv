// ============================================================================
// sram_wrapper_tb.sv  self-checking bench of the SRAM wrappers
// ============================================================================

module sram_wrapper_tb;

  localparam logic [7:0] ADDRESS = 8'h3c;

  logic         clk;
  logic         scan_en;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] wide_data;
  logic [63:0]  narrow_data;
  int           errors = 0;

  // Set only where the simulator keeps unknown values
  logic         unknown_probe = 1'bx;
  bit           four_state;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Devices
  // ==========================================================================

  spr_sram_256x128 u_wide (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  spr_sram_256x64 u_narrow (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (narrow_data)
  );

  // ==========================================================================
  // Access and checks
  // ==========================================================================

  task automatic access(input logic do_enable, input logic do_write,
                        input logic do_scan, input logic [127:0] data);
    @(negedge clk);
    scan_en    = do_scan;
    enable     = do_enable;
    write      = do_write;
    address    = ADDRESS;
    write_data = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string step, input logic [127:0] expected);
    if (wide_data !== expected) begin
      $display("FAIL %s: 256x128 read %h, expected %h", step, wide_data, expected);
      errors++;
    end
    if (narrow_data !== expected[63:0]) begin
      $display("FAIL %s: 256x64 read %h, expected %h", step, narrow_data, expected[63:0]);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string step);
    if (four_state && !$isunknown(wide_data)) begin
      $display("FAIL %s: 256x128 output %h is not unknown", step, wide_data);
      errors++;
    end
    if (four_state && !$isunknown(narrow_data)) begin
      $display("FAIL %s: 256x64 output %h is not unknown", step, narrow_data);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    four_state = $isunknown(unknown_probe);
    scan_en    = 1'b0;
    enable     = 1'b0;
    write      = 1'b0;
    address    = 8'd0;
    write_data = 128'd0;

    // Complementary writes to one address
    access(1'b1, 1'b1, 1'b0, {16{8'h5a}});
    access(1'b1, 1'b1, 1'b0, {16{8'ha5}});
    access(1'b1, 1'b0, 1'b0, 128'd0);
    expect_word("read after two writes", {16{8'ha5}});

    // Write blocked during scan shift
    access(1'b1, 1'b1, 1'b1, {16{8'h3c}});
    access(1'b1, 1'b0, 1'b0, 128'd0);
    expect_word("read after a scan write", {16{8'ha5}});

    // Read after a disabled cycle
    access(1'b0, 1'b0, 1'b0, 128'd0);
    expect_unknown("disabled cycle");
    access(1'b1, 1'b0, 1'b0, 128'd0);
    expect_word("read after a disabled cycle", {16{8'ha5}});

    if (errors != 0)
      $fatal(1, "BENCH FAIL with %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule

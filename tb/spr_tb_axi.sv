// ============================================================================
// spr_tb_axi.sv  AXI4-Lite master of the testbench
// ============================================================================

`timescale 1ns/1ps

module spr_tb_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  // --------------------------------------------------------------------------
  // Handshake record
  // --------------------------------------------------------------------------

  // Times of the last address handshakes, for checks of coinciding edges
  realtime write_accept_time;
  realtime read_accept_time;
  int      write_count;
  int      read_count;
  int      errors;
  int      reset_epoch;

  // Response delays in axi_clk cycles, and the drive delay after an edge,
  // set by the test
  int      bready_delay;
  int      rready_delay;
  real     skew_ns;

  // A master on a later reset keeps its valids up across the fall of
  // axi_rst_n and drops the access a skew after the next axi_clk edge
  logic    late_reset;

  initial begin
    s_axi_awvalid     = 1'b0;
    s_axi_awaddr      = '0;
    s_axi_wvalid      = 1'b0;
    s_axi_wdata       = '0;
    s_axi_wstrb       = '0;
    s_axi_bready      = 1'b0;
    s_axi_arvalid     = 1'b0;
    s_axi_araddr      = '0;
    s_axi_rready      = 1'b0;
    write_accept_time = 0.0;
    read_accept_time  = 0.0;
    write_count       = 0;
    read_count        = 0;
    errors            = 0;
    reset_epoch       = 0;
    bready_delay      = 0;
    rready_delay      = 0;
    skew_ns           = 0.2;
    late_reset        = 1'b0;
  end

  always @(negedge axi_rst_n) begin
    reset_epoch++;
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  // Next edge, or the fall of the reset
  task automatic wait_edge();
    if (late_reset) begin
      @(posedge axi_clk);
    end else begin
      @(posedge axi_clk or negedge axi_rst_n);
    end
  endtask

  // The address and data are offered together. Signals change a skew
  // after the edge, because a process resumed by an edge races the
  // flip-flops of that edge. A reset of the slave drops the access, so an
  // access that sees axi_rst_n fall, even in a short pulse, is reported as
  // aborted.
  task automatic write(input  logic [11:0] address,
                       input  logic [31:0] data,
                       input  logic [3:0]  strobes,
                       output logic [1:0]  response,
                       output logic        aborted);
    logic address_done;
    logic data_done;
    logic response_done;
    int   delay;
    int   epoch;

    response      = 2'bxx;
    aborted       = 1'b0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    delay         = bready_delay;

    @(posedge axi_clk);
    #(skew_ns);
    epoch = reset_epoch;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes;
    s_axi_bready  = delay == 0;

    while (!response_done) begin
      wait_edge();
      if (!axi_rst_n || reset_epoch != epoch) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done      = 1'b1;
        write_accept_time = $realtime;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response      = s_axi_bresp;
        response_done = 1'b1;
      end else if (s_axi_bvalid && delay > 0) begin
        delay--;
      end
      #(skew_ns);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      s_axi_bready = delay == 0 && !response_done;
    end

    if (aborted) begin
      if (late_reset) begin
        #(skew_ns);
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b0;
    end else begin
      if (!(address_done && data_done)) begin
        $display("ERROR axi: write response to %h before its address and data were taken at %t",
                 address, $realtime);
        errors++;
      end
      write_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // A read started at once must be called a skew after an axi_clk edge
  task automatic read(input  logic [11:0] address,
                      input  logic        at_once,
                      output logic [31:0] data,
                      output logic [1:0]  response,
                      output logic        aborted);
    logic address_done;
    logic data_done;
    int   delay;
    int   epoch;

    data         = 'x;
    response     = 2'bxx;
    aborted      = 1'b0;
    address_done = 1'b0;
    data_done    = 1'b0;
    delay        = rready_delay;

    if (!at_once) begin
      @(posedge axi_clk);
      #(skew_ns);
    end
    epoch = reset_epoch;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = delay == 0;

    while (!data_done) begin
      wait_edge();
      if (!axi_rst_n || reset_epoch != epoch) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done     = 1'b1;
        read_accept_time = $realtime;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data      = s_axi_rdata;
        response  = s_axi_rresp;
        data_done = 1'b1;
      end else if (s_axi_rvalid && delay > 0) begin
        delay--;
      end
      #(skew_ns);
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
      s_axi_rready = delay == 0 && !data_done;
    end

    if (aborted) begin
      if (late_reset) begin
        #(skew_ns);
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
    end else begin
      if (!address_done) begin
        $display("ERROR axi: read data from %h before its address was taken at %t", address, $realtime);
        errors++;
      end
      read_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Response channel rules
  // --------------------------------------------------------------------------

  // A raised response valid stays up, with its payload, until taken
  logic        bvalid_held;
  logic [1:0]  bresp_held;
  logic        rvalid_held;
  logic [33:0] rpayload_held;
  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      bvalid_held <= 1'b0;
      rvalid_held <= 1'b0;
    end else begin
      if (bvalid_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_held)) begin
        $display("ERROR axi: write response changed before it was taken at %t", $realtime);
        errors++;
      end
      if (rvalid_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== rpayload_held)) begin
        $display("ERROR axi: read response changed before it was taken at %t", $realtime);
        errors++;
      end
      bvalid_held   <= s_axi_bvalid === 1'b1 && !s_axi_bready;
      bresp_held    <= s_axi_bresp;
      rvalid_held   <= s_axi_rvalid === 1'b1 && !s_axi_rready;
      rpayload_held <= {s_axi_rresp, s_axi_rdata};
    end
  end

endmodule

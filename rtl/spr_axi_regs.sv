// ============================================================================
// spr_axi_regs.sv  AXI4-Lite registers and shadow sets
// ============================================================================

module spr_axi_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  status_rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  settings_rst_n,

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  input  logic                  shadow_sample,
  input  logic                  shadow_load,
  input  logic                  shadow_index,
  output logic [8:0]            sample_width,
  output logic [1:0][31:0]      shadow_lambda,
  output logic [1:0][8:0]       shadow_width,

  input  logic                  range_event,
  input  logic                  busy,
  input  logic [31:0]           pic_count,
  input  logic [31:0]           unit_count
);

  // Word offsets
  localparam logic [9:0] ID         = 10'h000;
  localparam logic [9:0] LAMBDA     = 10'h001;
  localparam logic [9:0] PIC_WIDTH  = 10'h002;
  localparam logic [9:0] STATUS     = 10'h003;
  localparam logic [9:0] PIC_COUNT  = 10'h004;
  localparam logic [9:0] UNIT_COUNT = 10'h005;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] IDENTIFIER = 32'h5350_5200 | 32'(NUM_ENGINES);

  // ==========================================================================
  // Write channel (axi_clk)
  // ==========================================================================

  // The address and data are captured when both valids are first seen and
  // the ready is raised for the next cycle, so the write itself runs from
  // registers. The master holds them until the handshake.
  logic        write_ready_q;
  logic        write_commit_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        write_transfer;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [31:0] lambda_q;
  logic [8:0]  width_q;
  logic        clear_q;
  logic        write_mapped;

  assign write_transfer = write_ready_q & s_axi_awvalid & s_axi_wvalid;
  assign write_mapped   = (write_address_q == LAMBDA)
                        | (write_address_q == PIC_WIDTH)
                        | (write_address_q == STATUS);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready_q  <= 1'b0;
      write_commit_q <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_q        <= OKAY;
    end
    else begin
      write_ready_q  <= ~write_ready_q & ~bvalid_q & s_axi_awvalid & s_axi_wvalid;
      write_commit_q <= write_transfer;
      if (write_transfer) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_mapped ? OKAY : SLVERR;
      end
      else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (~write_ready_q) begin
      write_address_q <= s_axi_awaddr[11:2];
      write_data_q    <= s_axi_wdata;
      write_strobe_q  <= s_axi_wstrb;
    end
  end

  // Registers
  // They are sampled from clk, so they reset from the registered copy of the
  // AXI reset, and LAMBDA and PIC_WIDTH take a write at the edge after its
  // handshake. An AXI reset that falls just before the handshake edge then
  // drops the write in write_commit_q alone, where acting on it in every bit
  // could split the bits. The clear is one bit, so it may see the reset at
  // once. No write reaches them at the edge after the release, when the copy
  // is still low.
  always_ff @(posedge axi_clk) begin
    if (!settings_rst_n) begin
      lambda_q <= 32'h0004_0000;
      width_q  <= 9'd120;
      clear_q  <= 1'b0;
    end
    else begin
      clear_q <= 1'b0;
      if (write_commit_q & (write_address_q == LAMBDA)) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (write_strobe_q[byte_index])
            lambda_q[8 * byte_index +: 8] <= write_data_q[8 * byte_index +: 8];
        end
      end
      if (write_commit_q & (write_address_q == PIC_WIDTH)) begin
        if (write_strobe_q[0])
          width_q[7:0] <= write_data_q[7:0];
        if (write_strobe_q[1])
          width_q[8] <= write_data_q[8];
      end
      if (write_transfer & axi_rst_n & (write_address_q == STATUS))
        clear_q <= write_strobe_q[0] & write_data_q[0];
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;

  // ==========================================================================
  // Read channel (axi_clk)
  // ==========================================================================

  // Status of the clk domain reads as zero while the registered copy of its
  // reset is low
  logic        range_error_q;
  logic [31:0] status_value;
  logic [31:0] pic_value;
  logic [31:0] unit_value;
  logic [9:0]  read_address;
  logic        read_transfer;
  logic        read_ready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  assign status_value = {30'd0, busy & status_rst_n, range_error_q & status_rst_n};
  assign pic_value    = pic_count & {32{status_rst_n}};
  assign unit_value   = unit_count & {32{status_rst_n}};
  assign read_address = s_axi_araddr[11:2];

  // Ready resets high, so that a read can be accepted at the first edge
  // after the reset is released
  assign read_transfer = s_axi_arvalid & read_ready_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready_q <= 1'b1;
      rvalid_q     <= 1'b0;
    end
    else begin
      if (read_transfer) begin
        read_ready_q <= 1'b0;
        rvalid_q     <= 1'b1;
      end
      else if (rvalid_q & s_axi_rready) begin
        read_ready_q <= 1'b1;
        rvalid_q     <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_transfer) begin
      rresp_q <= OKAY;
      case (read_address)
        ID:         rdata_q <= IDENTIFIER;
        LAMBDA:     rdata_q <= lambda_q;
        PIC_WIDTH:  rdata_q <= {23'd0, width_q};
        STATUS:     rdata_q <= status_value;
        PIC_COUNT:  rdata_q <= pic_value;
        UNIT_COUNT: rdata_q <= unit_value;
        default: begin
          rdata_q <= 32'd0;
          rresp_q <= SLVERR;
        end
      endcase
    end
  end

  assign s_axi_arready = read_ready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = rresp_q;

  // ==========================================================================
  // Status and shadow sets (clk)
  // ==========================================================================

  // A range event in the same edge as a clear wins, because the clear
  // belongs to an earlier acceptance
  always_ff @(posedge clk) begin
    if (!status_rst_n)
      range_error_q <= 1'b0;
    else if (range_event)
      range_error_q <= 1'b1;
    else if (clear_q)
      range_error_q <= 1'b0;
  end

  // The settings are sampled at every descriptor transfer and copied into a
  // set when that descriptor opens a picture
  logic [31:0]      sample_lambda_q;
  logic [8:0]       sample_width_q;
  logic [1:0][31:0] set_lambda_q;
  logic [1:0][8:0]  set_width_q;

  always_ff @(posedge clk) begin
    if (shadow_sample) begin
      sample_lambda_q <= lambda_q;
      sample_width_q  <= (width_q == 9'd0) ? 9'd1 : width_q;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      set_lambda_q[shadow_index] <= sample_lambda_q;
      set_width_q[shadow_index]  <= sample_width_q;
    end
  end

  assign sample_width  = sample_width_q;
  assign shadow_lambda = set_lambda_q;
  assign shadow_width  = set_width_q;

endmodule

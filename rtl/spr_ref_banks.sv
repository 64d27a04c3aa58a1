// ============================================================================
// spr_ref_banks.sv  reference banks, slot counter and read crossbar
// ============================================================================

module spr_ref_banks #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  output logic [1:0]                    slot,

  input  logic [NUM_ENGINES-1:0]        rd_valid,
  input  logic [NUM_ENGINES-1:0][7:0]   rd_addr,
  output logic [NUM_ENGINES-1:0][127:0] rd_data,

  input  logic [3:0]                    wr_valid,
  input  logic [3:0][7:0]               wr_addr,
  input  logic [3:0][127:0]             wr_data,
  output logic [3:0]                    wr_accept
);

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [1:0] slot_q;
  logic [3:0] slot_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_q <= 2'd0;
    else
      slot_q <= slot_q + 2'd1;
  end

  assign slot = slot_q;

  always_comb begin
    slot_select         = 4'b0000;
    slot_select[slot_q] = 1'b1;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0][127:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic [NUM_ENGINES-1:0] owner_read;
    logic                   owner_busy;
    logic [7:0]             read_address;
    logic [7:0]             address;
    logic                   enable;
    logic                   write;

    // Owner read select
    always_comb begin
      read_address = 8'd0;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        owner_read[engine] = rd_valid[engine] & slot_select[(bank - engine) & 3];
        read_address       = read_address | ({8{owner_read[engine]}} & rd_addr[engine]);
      end
    end

    assign owner_busy = |owner_read;

    // Return write in an idle owner slot
    assign wr_accept[bank] = wr_valid[bank] & ~owner_busy;
    assign write           = ~owner_busy;
    assign enable          = owner_busy | wr_valid[bank];
    assign address         = owner_busy ? read_address : wr_addr[bank];

    spr_sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (wr_data[bank]),
      .read_data  (bank_data[bank])
    );

  end

  // ==========================================================================
  // Read crossbar
  // ==========================================================================

  // Each engine keeps its own decoded copy of the previous slot, so that the
  // select fanout stays local to its mux and off the SRAM access path.
  logic [NUM_ENGINES-1:0][3:0] data_select_q;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      for (int bank = 0; bank < 4; bank++) begin
        data_select_q[engine][bank] <= slot_select[(bank - engine) & 3];
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      rd_data[engine] = 128'd0;
      for (int bank = 0; bank < 4; bank++) begin
        rd_data[engine] = rd_data[engine] | ({128{data_select_q[engine][bank]}} & bank_data[bank]);
      end
    end
  end

endmodule

// ============================================================================
// spr_org_buffer.sv  original link intake and original row buffers
// ============================================================================

module spr_org_buffer #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    slot,

  input  logic                          org_valid,
  output logic                          org_ready,
  input  logic [127:0]                  org_data,

  input  logic [NUM_ENGINES-1:0]        rd_valid,
  input  logic [NUM_ENGINES-1:0][6:0]   rd_addr,
  output logic [NUM_ENGINES-1:0][127:0] rd_data,
  input  logic [NUM_ENGINES-1:0]        unit_start,
  input  logic [NUM_ENGINES-1:0]        org_release,
  output logic [NUM_ENGINES-1:0]        org_unit_ready
);

  // ==========================================================================
  // Link position
  // ==========================================================================

  logic [1:0]                  link_engine_q;
  logic [1:0]                  link_engine_next;
  logic [3:0]                  link_row_q;
  logic [3:0]                  link_row_next;
  logic [NUM_ENGINES-1:0][2:0] unit_slot_q;
  logic                        link_ready_q;
  logic                        link_ready_next;
  logic                        row_take;
  logic                        unit_first;
  logic                        unit_last;

  assign row_take   = org_valid & link_ready_q;
  assign unit_first = link_row_q == 4'd0;
  assign unit_last  = link_row_q == 4'd15;

  always_comb begin
    link_row_next    = link_row_q;
    link_engine_next = link_engine_q;
    if (row_take) begin
      link_row_next = link_row_q + 4'd1;
      if (unit_last) begin
        if (link_engine_q == 2'(NUM_ENGINES - 1))
          link_engine_next = 2'd0;
        else
          link_engine_next = link_engine_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_engine_q <= 2'd0;
      link_row_q    <= 4'd0;
    end
    else begin
      link_engine_q <= link_engine_next;
      link_row_q    <= link_row_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (!rst_n)
        unit_slot_q[engine] <= 3'd0;
      else if (row_take & unit_last & (link_engine_q == 2'(engine)))
        unit_slot_q[engine] <= unit_slot_q[engine] + 3'd1;
    end
  end

  // ==========================================================================
  // Slot occupancy per engine
  // ==========================================================================

  // A slot is taken with the first row of its unit and freed by the engine's
  // release. Complete units count from the write of their last row until
  // the engine starts them.
  logic [NUM_ENGINES-1:0][3:0] stored_q;
  logic [NUM_ENGINES-1:0][3:0] stored_next;
  logic [NUM_ENGINES-1:0][3:0] complete_q;
  logic [NUM_ENGINES-1:0][3:0] complete_next;
  logic                        hold_valid_q;
  logic                        hold_valid_next;
  logic                        hold_last_q;
  logic [1:0]                  hold_engine_q;
  logic [7:0]                  hold_address_q;
  logic [127:0]                hold_data_q;
  logic                        hold_write;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      stored_next[engine] = stored_q[engine];
      if (row_take & unit_first & (link_engine_q == 2'(engine)))
        stored_next[engine] = stored_next[engine] + 4'd1;
      if (org_release[engine])
        stored_next[engine] = stored_next[engine] - 4'd1;
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      complete_next[engine] = complete_q[engine];
      if (hold_write & hold_last_q & (hold_engine_q == 2'(engine)))
        complete_next[engine] = complete_next[engine] + 4'd1;
      if (unit_start[engine])
        complete_next[engine] = complete_next[engine] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q   <= '0;
      complete_q <= '0;
    end
    else begin
      stored_q   <= stored_next;
      complete_q <= complete_next;
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      org_unit_ready[engine] = complete_q[engine] != 4'd0;
    end
  end

  // ==========================================================================
  // Row holding register
  // ==========================================================================

  // Writes take the odd slots. Ready is only high while the holding register
  // is empty, so the row is captured whether or not it is valid.
  assign hold_write      = hold_valid_q & slot[0];
  assign hold_valid_next = (hold_valid_q & ~hold_write) | row_take;
  assign link_ready_next = ~hold_valid_next
                         & ((link_row_next != 4'd0) | ~stored_next[link_engine_next][3]);

  // Ready resets high so that a row can transfer in the first cycle after
  // reset. The top gates the port with the synchronized reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      link_ready_q <= 1'b1;
    end
    else begin
      hold_valid_q <= hold_valid_next;
      link_ready_q <= link_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (link_ready_q) begin
      hold_data_q    <= org_data;
      hold_last_q    <= unit_last;
      hold_engine_q  <= link_engine_q;
      hold_address_q <= {link_engine_q[0], unit_slot_q[link_engine_q], link_row_q};
    end
  end

  assign org_ready = link_ready_q;

  // ==========================================================================
  // Macros O0 and O1
  // ==========================================================================

  logic [1:0][127:0] macro_data;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro

    logic       read_first;
    logic       read_second;
    logic [6:0] first_address;
    logic [6:0] second_address;
    logic       write;
    logic       enable;
    logic [7:0] address;

    // Engine 2m reads at slot 0, engine 2m + 1 at slot 2
    if (2 * macro < NUM_ENGINES) begin : g_first
      assign read_first    = rd_valid[2 * macro] & (slot == 2'd0);
      assign first_address = rd_addr[2 * macro];
    end
    else begin : g_no_first
      assign read_first    = 1'b0;
      assign first_address = 7'd0;
    end

    if (2 * macro + 1 < NUM_ENGINES) begin : g_second
      assign read_second    = rd_valid[2 * macro + 1] & (slot == 2'd2);
      assign second_address = rd_addr[2 * macro + 1];
    end
    else begin : g_no_second
      assign read_second    = 1'b0;
      assign second_address = 7'd0;
    end

    assign write  = hold_write & (hold_engine_q[1] == macro[0]);
    assign enable = read_first | read_second | write;

    always_comb begin
      if (read_first)
        address = {1'b0, first_address};
      else if (read_second)
        address = {1'b1, second_address};
      else
        address = hold_address_q;
    end

    spr_sram_256x128 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (hold_data_q),
      .read_data  (macro_data[macro])
    );

  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      rd_data[engine] = macro_data[engine >> 1];
    end
  end

endmodule

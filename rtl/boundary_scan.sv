// Boundary-scan register of the 43 signal pads outside the test access port.
module boundary_scan (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdi,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic [42:0] cell_in,    // pad input or core output of each cell, cell 0 next to TDI
  output logic [10:0] drive,      // update latches of the output cells
  output logic        tdo
);

  localparam int CELLS = 43;
  localparam int OUTPUTS = 11;

  // cells of host_tx_data[7:0], host_tx_valid, host_clk and host_rx_ready
  localparam int OUTPUT_CELL [OUTPUTS] = '{34, 35, 36, 37, 38, 39, 40, 41, 42, 22, 23};

  logic [CELLS-1:0] chain;

  // CAPTURE AND SHIFT
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      chain <= '0;
    end else if (capture) begin
      chain <= cell_in;
    end else if (shift) begin
      chain <= {chain[CELLS-2:0], tdi};
    end
  end

  assign tdo = chain[CELLS-1];

  // UPDATE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      drive <= '0;
    end else if (update) begin
      for (int k = 0; k < OUTPUTS; k++) begin
        drive[k] <= chain[OUTPUT_CELL[k]];
      end
    end
  end

endmodule

`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SEGMENT = 64;
  localparam int STREAM = 3 * SEGMENT;
  localparam real PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [7:0] smp_i = '0;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  wire        host_clk;
  wire        host_rx_ready;
  wire        jtag_tdo;

  asmara_mbrx dut (
    .smp_clk(1'b0),
    .smp_sync(1'b0),
    .smp_i(smp_i),
    .smp_q(8'd0),
    .host_rx_data(8'd0),
    .host_rx_valid(1'b0),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_clk(host_clk),
    .host_rx_ready(host_rx_ready),
    .host_tx_ready(1'b0),
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(1'b0)
  );

  always #(PERIOD / 2) clk = ~clk;

  // STREAMS
  // Each chain gets a walking one, a random segment and a walking zero, so every flop passes
  // both transitions.
  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   stream [CHAINS][STREAM];
  int   errors [CHAINS];
  int   compared [CHAINS];
  int   longest;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        if (bit_index < SEGMENT) stream[chain][bit_index] = (bit_index == 0);
        else if (bit_index < 2 * SEGMENT) stream[chain][bit_index] = $urandom_range(1);
        else stream[chain][bit_index] = (bit_index != 2 * SEGMENT);
      end
    end
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
  end

  // SHIFT AND COMPARE
  initial begin
    int shift;
    int position;
    bit expected;
    #1;
    for (shift = 0; shift < longest + STREAM; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = shift - length[chain];
        if (position >= 0 && position < STREAM) begin
          expected = stream[chain][position] ^ invert[chain];
          compared[chain]++;
          if (host_tx_data[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d came out %b after %0d shifts, expected %b",
                       chain, position, host_tx_data[chain], shift, expected);
            errors[chain]++;
          end
        end
        smp_i[chain] = (shift < STREAM) ? stream[chain][shift] : 1'b0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] != STREAM) begin
        $display("chain %0d: %0d of %0d bits wrong", chain, errors[chain], compared[chain]);
        $display("SCAN FAIL");
        $finish;
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

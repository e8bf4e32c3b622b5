`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real SAMPLE_PERIOD = 33.333;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_NS = 267.0;       // eight sample clock periods
  localparam real TAP_RESET_NS = 100.0;   // one TCK period
  localparam real WATCH_NS = 6000.0;      // past the initialisation pass of 512 core cycles

  logic       clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_trst_n = 1'b0;
  wire  [7:0] host_tx_data;
  wire        host_tx_valid;
  wire        host_clk;
  wire        host_rx_ready;
  wire        jtag_tdo;

  asmara_mbrx dut (
    .smp_clk(smp_clk),
    .smp_sync(1'b0),
    .smp_i(8'd0),
    .smp_q(8'd0),
    .host_rx_data(8'd0),
    .host_rx_valid(1'b0),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_clk(host_clk),
    .host_rx_ready(host_rx_ready),
    .host_tx_ready(1'b0),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .jtag_tck(jtag_tck),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SAMPLE_PERIOD / 2) smp_clk = ~smp_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // The negative check leaves the core without a reset.
  initial begin
    if ($test$plusargs("force_x")) force dut.u_pad_rst_n.p2c = 1'bx;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 4;
  logic [CONTROLS-1:0] control;
  string name [CONTROLS] = '{"host_tx_valid", "host_rx_ready", "host_clk", "jtag_tdo enable"};
  int    unknown [CONTROLS];
  real   first_unknown [CONTROLS];
  bit    watching = 1'b0;

  assign control = {dut.u_pad_jtag_tdo.c2p_en, host_clk, host_rx_ready, host_tx_valid};

  task automatic look();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(control or posedge clk or negedge clk) begin
    if (watching) look();
  end

  initial begin
    int failed;
    #(TAP_RESET_NS) jtag_trst_n = 1'b1;
    #(RESET_NS - TAP_RESET_NS) rst_n = 1'b1;
    watching = 1'b1;
    look();
    #(WATCH_NS);
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("reset_x: %s unknown at %0.1f ns, %0d times", name[index], first_unknown[index], unknown[index]);
        failed++;
      end
    end
    if (failed == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule

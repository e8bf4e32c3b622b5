// Clock gate on the kit's latch-based integrated gate, with a scan test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,         // sampled while clk is low
  input  logic test_enable,    // scan_en: holds the gate open through shift
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

// Wrapper of the 64x64 single-port SRAM macro with registered read data and BIST access.
module sram_64x64
  import mbrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   men,
  input  logic                   wen,
  input  logic                   ren,
  input  logic [5:0]             addr,
  input  logic [63:0]            din,
  input  logic [63:0]            bm,          // 1 writes the bit
  output logic [63:0]            dout,
  input  logic [MBIST_CMD_W-1:0] mbist_cmd,
  output logic                   mbist_fail
);

  logic         macro_men;
  logic [63:0]  macro_dout;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [5:0]   bist_addr;
  logic [63:0]  bist_din;

  // Reset forces the enable low, so a unit held for BIST entry or exit never
  // reaches the macro in the cycles around an A_BIST_EN change.
  assign macro_men = men & rst_n;

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // READ REGISTER
  // No reset: rst_n is held during BIST, when this register feeds the compare
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // BIST
  sram_bist_port #(
    .ADDR_BITS(6)
  ) u_bist (
    .clk(clk),
    .mbist_cmd(mbist_cmd),
    .dout(dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .mbist_fail(mbist_fail)
  );

endmodule

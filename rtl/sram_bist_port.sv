// BIST register stage and read-data compare placed beside one SRAM macro.
module sram_bist_port
  import mbrx_pkg::*;
#(
  parameter int ADDR_BITS = 8
) (
  input  logic                   clk,
  input  logic [MBIST_CMD_W-1:0] mbist_cmd,
  input  logic [63:0]            dout,         // the wrapper's registered read data
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [ADDR_BITS-1:0]   bist_addr,
  output logic [63:0]            bist_din,
  output logic                   mbist_fail
);

  // No flop here has a reset, because the unit's rst_n stays low through a BIST run.
  // While the controller is in reset it sends an idle command with clear set, which
  // defines every flop here a few clocks into reset.

  logic [8:0] cmd_addr;
  logic       in_range;
  logic       bist_data;
  logic       check_stage;
  logic       expect_stage;
  logic       clear_stage;
  logic       check_read;
  logic       expect_read;
  logic       check_compare;
  logic       expect_compare;
  logic       mismatch;

  // COMMAND DECODE
  assign cmd_addr = mbist_cmd[MBIST_ADDR_LSB +: 9];

  // addresses at or above the depth are skipped
  if (ADDR_BITS < 9) begin : g_short
    assign in_range = cmd_addr[8:ADDR_BITS] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // LOCAL STAGE
  always_ff @(posedge clk) begin
    bist_en <= mbist_cmd[MBIST_EN];
    bist_men <= mbist_cmd[MBIST_MEN] & in_range;
    bist_wen <= mbist_cmd[MBIST_WEN];
    bist_ren <= mbist_cmd[MBIST_REN];
    bist_addr <= cmd_addr[ADDR_BITS-1:0];
    bist_data <= mbist_cmd[MBIST_DATA];
    check_stage <= mbist_cmd[MBIST_CHECK] & in_range;
    expect_stage <= mbist_cmd[MBIST_EXPECT];
    clear_stage <= mbist_cmd[MBIST_CLEAR];
  end

  assign bist_din = {64{bist_data}};

  // CHECK ALIGNMENT
  // stage, macro read, dout register, compare
  always_ff @(posedge clk) begin
    check_read <= check_stage;
    expect_read <= expect_stage;
    check_compare <= check_read;
    expect_compare <= expect_read;
  end

  // COMPARE
  assign mismatch = |(dout ^ {64{expect_compare}});

  always_ff @(posedge clk) begin
    if (clear_stage) begin
      mbist_fail <= 1'b0;
    end else if (check_compare && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule

// Trail SNR in quarter decibels from the signal and error sums, and the recommended next rate.
module demod_snr (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load_logarithm,
  input  logic        load_result,
  input  logic [15:0] signal_sum,
  input  logic [15:0] error_sum,
  input  logic [7:0]  rate_snr1,
  input  logic [7:0]  rate_snr2,
  output logic [7:0]  snr,
  output logic [1:0]  rate
);

  logic [7:0] signal_log;
  logic [7:0] error_log;
  logic       signal_zero;
  logic [7:0] signal_log_next;
  logic [7:0] error_log_next;
  logic signed [9:0]  difference;
  logic signed [10:0] scaled;

  // log2(1 + m/16) in 1/16
  function automatic logic [3:0] mantissa_log(input logic [3:0] mantissa);
    logic [3:0] value;
    case (mantissa)
      4'd0: value = 4'd0;
      4'd1: value = 4'd1;
      4'd2: value = 4'd3;
      4'd3: value = 4'd4;
      4'd4: value = 4'd5;
      4'd5: value = 4'd6;
      4'd6: value = 4'd7;
      4'd7: value = 4'd8;
      4'd8: value = 4'd9;
      4'd9: value = 4'd10;
      4'd10: value = 4'd11;
      4'd11: value = 4'd12;
      4'd12: value = 4'd13;
      4'd13: value = 4'd14;
      4'd14: value = 4'd15;
      default: value = 4'd15;
    endcase
    return value;
  endfunction

  // log2 in 1/16 units, 0 for inputs 0 and 1
  function automatic logic [7:0] logarithm(input logic [15:0] value);
    logic [3:0]  exponent;
    exponent = '0;
    for (int i = 1; i < 16; i++) begin
      if (value[i]) begin
        exponent = 4'(i);
      end
    end
    return {exponent, mantissa_log(4'((value << (4'd15 - exponent)) >> 11))};
  endfunction

  assign signal_log_next = logarithm(signal_sum);
  assign error_log_next = logarithm(error_sum);

  // STAGE 1: LOGARITHMS
  logic clk_logarithm;

  clock_gate u_gate_logarithm (
    .clk         (clk),
    .enable      (load_logarithm),
    .test_enable (test_enable),
    .gated_clk   (clk_logarithm)
  );

  always_ff @(posedge clk_logarithm) begin
    signal_log <= signal_log_next;
    error_log <= error_log_next;
    signal_zero <= signal_sum == '0;
  end

  // STAGE 2: 24 log2(S/N) - 20, which is 20 log10(S/N) - 5 dB in quarter decibels
  assign difference = $signed({2'b00, signal_log}) - $signed({2'b00, error_log});
  assign scaled = 11'(difference) + 11'(difference >>> 1) - 11'sd20;

  logic clk_result;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (test_enable),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (signal_zero || scaled < 0) begin
      snr <= '0;
    end else if (scaled > 11'sd255) begin
      snr <= 8'd255;
    end else begin
      snr <= scaled[7:0];
    end
  end

  assign rate = snr >= rate_snr2 ? 2'd2 : snr >= rate_snr1 ? 2'd1 : 2'd0;

endmodule

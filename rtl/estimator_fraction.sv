// Parabolic timing fraction of the correlation peak, one quotient bit per cycle.
module estimator_fraction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic               left_valid,
  input  logic [13:0]        left,
  input  logic [13:0]        centre,
  input  logic [13:0]        right,
  output logic               busy,
  output logic signed [6:0]  fraction     // 1/64 sample, -32 to 32
);

  logic signed [15:0] numerator;
  logic signed [16:0] denominator;
  logic [14:0]        magnitude;

  logic [17:0]        remainder;
  logic [16:0]        divisor;
  logic [4:0]         quotient;
  logic [2:0]         step;
  logic               negative;
  logic [17:0]        doubled;
  logic               fits;
  logic [5:0]         quotient_next;
  logic [6:0]         rounded;
  logic               clk_divisor;
  logic               clk_division;

  assign numerator = $signed({2'b00, right}) - $signed({2'b00, left});
  assign denominator = ($signed({3'b000, centre}) <<< 1) - $signed({3'b000, left}) - $signed({3'b000, right});
  assign magnitude = numerator[15] ? 15'(-numerator) : 15'(numerator);

  // Long division of |num| / den to six fraction bits, then rounded to 1/64 sample.
  assign doubled = remainder << 1;
  assign fits = doubled >= {1'b0, divisor};
  assign quotient_next = {quotient, fits};
  assign rounded = ({1'b0, quotient_next} + 7'd1) >> 1;

  // OPERANDS
  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_divisor (
    .clk(clk),
    .enable(!rst_n || start),
    .test_enable(test_enable),
    .gated_clk(clk_divisor)
  );

  always_ff @(posedge clk_divisor or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      divisor <= '0;
    end else begin
      negative <= numerator[15];
      divisor <= 17'(unsigned'(denominator));
    end
  end

  // DIVISION STEPS
  clock_gate u_gate_division (
    .clk(clk),
    .enable(!rst_n || start || busy),
    .test_enable(test_enable),
    .gated_clk(clk_division)
  );

  always_ff @(posedge clk_division or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      quotient <= '0;
      remainder <= '0;
    end else if (start) begin
      remainder <= 18'(magnitude);
      quotient <= '0;
      step <= 3'd5;
    end else begin
      remainder <= fits ? doubled - {1'b0, divisor} : doubled;
      quotient <= quotient_next[4:0];
      step <= step - 3'd1;
    end
  end

  // RESULT
  // The result keeps its enable, because the early-out compares on the read data settle too late for a clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fraction <= '0;
    end else if (start) begin
      busy <= 1'b0;
      if (!left_valid || numerator == 0) begin
        fraction <= '0;
      end else if (denominator <= 0 || $signed({2'b00, magnitude}) >= denominator) begin
        fraction <= numerator[15] ? -7'sd32 : 7'sd32;
      end else begin
        busy <= 1'b1;
      end
    end else if (busy && step == 3'd0) begin
      busy <= 1'b0;
      fraction <= negative ? -$signed(rounded) : $signed(rounded);
    end
  end

endmodule

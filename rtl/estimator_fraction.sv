// Parabolic timing fraction of the correlation peak, one quotient bit per cycle.
module estimator_fraction (
  input  logic               clk,
  input  logic               rst_n,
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

  assign numerator = $signed({2'b00, right}) - $signed({2'b00, left});
  assign denominator = ($signed({3'b000, centre}) <<< 1) - $signed({3'b000, left}) - $signed({3'b000, right});
  assign magnitude = numerator[15] ? 15'(-numerator) : 15'(numerator);

  // Long division of |num| / den to six fraction bits, then rounded to 1/64 sample.
  assign doubled = remainder << 1;
  assign fits = doubled >= {1'b0, divisor};
  assign quotient_next = {quotient, fits};
  assign rounded = ({1'b0, quotient_next} + 7'd1) >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      quotient <= '0;
      fraction <= '0;
      negative <= 1'b0;
      remainder <= '0;
      divisor <= '0;
    end else if (start) begin
      negative <= numerator[15];
      remainder <= 18'(magnitude);
      divisor <= 17'(unsigned'(denominator));
      quotient <= '0;
      step <= 3'd5;
      busy <= 1'b0;
      if (!left_valid || numerator == 0) begin
        fraction <= '0;
      end else if (denominator <= 0 || $signed({2'b00, magnitude}) >= denominator) begin
        fraction <= numerator[15] ? -7'sd32 : 7'sd32;
      end else begin
        busy <= 1'b1;
      end
    end else if (busy) begin
      remainder <= fits ? doubled - {1'b0, divisor} : doubled;
      quotient <= quotient_next[4:0];
      step <= step - 3'd1;
      if (step == 3'd0) begin
        busy <= 1'b0;
        fraction <= negative ? -$signed(rounded) : $signed(rounded);
      end
    end
  end

endmodule

// Piecewise-parabolic interpolation of one component, one multiply-add used twice per slot.
module demod_farrow (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               load_partial,   // first pass: (c2 mu + c1)
  input  logic               load_output,    // second pass: (partial mu + c0)
  input  logic signed [10:0] curvature,      // 2 c2
  input  logic signed [10:0] slope,          // 2 c1
  input  logic signed [7:0]  base,           // c0, the sample at the interval start
  input  logic [4:0]         fraction,       // mu in 1/32 sample
  output logic signed [9:0]  sample          // half LSB
);

  logic signed [13:0] partial;               // 1/8 LSB
  logic signed [13:0] multiplicand;
  logic signed [18:0] addend;
  logic signed [19:0] product;
  logic signed [19:0] sum;
  logic signed [12:0] scaled;

  // SHARED MULTIPLY-ADD
  assign multiplicand = load_output ? partial : 14'(curvature);
  assign addend = load_output ? (19'(base) <<< 8) : (19'(slope) <<< 5);
  assign product = multiplicand * $signed({1'b0, fraction});
  assign sum = product + 20'(addend);
  assign scaled = 13'(sum >>> 7);

  // FIRST PASS
  logic clk_partial;

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (load_partial),
    .test_enable (test_enable),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    partial <= 14'(sum >>> 3);
  end

  // SECOND PASS
  logic clk_sample;

  clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gated_clk   (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    if (scaled > 13'sd511) begin
      sample <= 10'sd511;
    end else if (scaled < -13'sd512) begin
      sample <= -10'sd512;
    end else begin
      sample <= scaled[9:0];
    end
  end

endmodule

// Lane sums of one read cycle for each sample phase, signed by the preamble and split by segment.
module corr_lanes #(
  parameter int MACROS = 4,
  parameter bit STRADDLE = 1'b0
) (
  input  logic [MACROS-1:0][63:0] read_data,
  input  logic [MACROS-1:0]       lane_use,
  input  logic [MACROS-1:0]       lane_negate,
  input  logic [MACROS-1:0]       lane_upper,       // word lies in the cycle's later segment
  output logic [3:0][10:0]        lower_re,
  output logic [3:0][10:0]        lower_im,
  output logic [3:0][10:0]        upper_re,
  output logic [3:0][10:0]        upper_im
);

  // A negated lane enters as its complement plus one, and every lane enters in offset binary
  // (sign bit flipped, 128 taken off once per sum), so the sums have no sign extension. An unused
  // lane enters as 128, which the offset cancels.
  localparam logic [10:0] OFFSET = 11'(-128 * MACROS);

  logic [MACROS-1:0] in_lower;
  logic [MACROS-1:0] in_upper;
  logic [10:0]       lower_base;
  logic [10:0]       upper_base;

  always_comb begin
    lower_base = OFFSET;
    upper_base = OFFSET;
    for (int m = 0; m < MACROS; m++) begin
      in_lower[m] = lane_use[m] && !(STRADDLE && lane_upper[m]);
      in_upper[m] = lane_use[m] && STRADDLE && lane_upper[m];
      lower_base = lower_base + 11'(in_lower[m] && lane_negate[m]);
      upper_base = upper_base + 11'(in_upper[m] && lane_negate[m]);
    end
  end

  function automatic logic [7:0] operand(input logic [7:0] sample, input logic negate, input logic used);
    return used ? (sample ^ {8{negate}} ^ 8'h80) : 8'h80;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lower_re[p] = lower_base;
      lower_im[p] = lower_base;
      upper_re[p] = upper_base;
      upper_im[p] = upper_base;
      for (int m = 0; m < MACROS; m++) begin
        lower_re[p] = lower_re[p] + 11'(operand(read_data[m][16 * p + 8 +: 8], lane_negate[m], in_lower[m]));
        lower_im[p] = lower_im[p] + 11'(operand(read_data[m][16 * p +: 8], lane_negate[m], in_lower[m]));
        if (STRADDLE) begin
          upper_re[p] = upper_re[p] + 11'(operand(read_data[m][16 * p + 8 +: 8], lane_negate[m], in_upper[m]));
          upper_im[p] = upper_im[p] + 11'(operand(read_data[m][16 * p +: 8], lane_negate[m], in_upper[m]));
        end
      end
      if (!STRADDLE) begin
        upper_re[p] = '0;
        upper_im[p] = '0;
      end
    end
  end

endmodule

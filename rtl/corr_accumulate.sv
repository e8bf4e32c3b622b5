// Frequency-bin accumulators and the absolute-value sum of one sample phase.
module corr_accumulate #(
  parameter int MACROS = 4
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic                     first,
  input  logic [3:0][1:0]          lower_code,        // rotation by (-j)^code for each bin
  input  logic [3:0][1:0]          upper_code,
  input  logic [10:0]              lower_re,
  input  logic [10:0]              lower_im,
  input  logic [10:0]              upper_re,
  input  logic [10:0]              upper_im,
  input  logic [MACROS-1:0][15:0]  samples,           // this phase of every lane, I in the upper byte
  input  logic [MACROS-1:0]        lane_use,
  output logic [3:0][13:0]         bin_re,
  output logic [3:0][13:0]         bin_im,
  output logic [13:0]              level_sum
);

  // Rotation by (-j)^code swaps the components for odd codes and negates one or both. A negated
  // term enters inverted with a carry of one, so each update is one adder.
  function automatic logic [13:0] rotated_re(input logic [1:0] code, input logic [10:0] re,
                                             input logic [10:0] im);
    logic [10:0] operand;
    operand = code[0] ? im : re;
    return {{3{operand[10]}}, operand} ^ {14{code[1]}};
  endfunction

  function automatic logic [13:0] rotated_im(input logic [1:0] code, input logic [10:0] re,
                                             input logic [10:0] im);
    logic [10:0] operand;
    operand = code[0] ? re : im;
    return {{3{operand[10]}}, operand} ^ {14{code[1] ^ code[0]}};
  endfunction

  // |x| is taken as the complement of a negative sample plus one, and the ones are counted once.
  logic [13:0] level_next;

  always_comb begin
    level_next = first ? 14'd0 : level_sum;
    for (int m = 0; m < MACROS; m++) begin
      logic [7:0] sample_i;
      logic [7:0] sample_q;
      logic [6:0] size_i;
      logic [6:0] size_q;

      sample_i = samples[m][15:8];
      sample_q = samples[m][7:0];
      size_i = (sample_i[6:0] ^ {7{sample_i[7]}}) & {7{lane_use[m]}};
      size_q = (sample_q[6:0] ^ {7{sample_q[7]}}) & {7{lane_use[m]}};
      level_next = level_next
                   + 14'(size_i)
                   + 14'(size_q)
                   + 14'(lane_use[m] && sample_i[7])
                   + 14'(lane_use[m] && sample_q[7]);
    end
  end

  // ACCUMULATORS
  logic clk_accumulate;

  clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (clk_accumulate)
  );

  always_ff @(posedge clk_accumulate) begin
    for (int b = 0; b < 4; b++) begin
      bin_re[b] <= (first ? 14'd0 : bin_re[b])
                   + rotated_re(lower_code[b], lower_re, lower_im)
                   + rotated_re(upper_code[b], upper_re, upper_im)
                   + 14'(lower_code[b][1]) + 14'(upper_code[b][1]);
      bin_im[b] <= (first ? 14'd0 : bin_im[b])
                   + rotated_im(lower_code[b], lower_re, lower_im)
                   + rotated_im(upper_code[b], upper_re, upper_im)
                   + 14'(lower_code[b][1] ^ lower_code[b][0])
                   + 14'(upper_code[b][1] ^ upper_code[b][0]);
    end
    level_sum <= level_next;
  end

endmodule

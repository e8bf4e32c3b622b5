// Carrier derotation of the interpolated symbol, one two-stage multiplier used four times per slot.
module demod_rotator (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              advance,
  input  logic [1:0]        slot_cycle,
  input  logic signed [9:0] sample_i,
  input  logic signed [9:0] sample_q,
  input  logic signed [8:0] cosine,
  input  logic signed [8:0] sine,
  output logic signed [9:0] symbol_i,      // valid from the end of cycle 0
  output logic signed [9:0] symbol_q       // valid from the end of cycle 2
);

  // Issue order by slot cycle: 2 I*cos, 3 Q*sin, 0 Q*cos, 1 I*sin.
  logic signed [9:0]  operand;
  logic signed [8:0]  coefficient;
  logic signed [14:0] high_part;
  logic signed [14:0] low_part;
  logic signed [14:0] high_product;
  logic signed [14:0] low_product;
  logic signed [18:0] product;
  logic signed [18:0] accumulator;
  logic signed [19:0] total;
  logic signed [11:0] rounded;
  logic signed [9:0]  saturated;

  assign operand = slot_cycle[0] ^ slot_cycle[1] ? sample_i : sample_q;
  assign coefficient = slot_cycle[0] ? sine : cosine;

  // STAGE A: TWO PARTIAL PRODUCTS
  assign high_part = operand * $signed(coefficient[8:4]);
  assign low_part = operand * $signed({1'b0, coefficient[3:0]});

  // The products load in every cycle of a slot, so a gate would not pay for itself here.
  always_ff @(posedge clk) begin
    if (advance) begin
      high_product <= high_part;
      low_product <= low_part;
    end
  end

  // STAGE B: SUM AND ACCUMULATE
  assign product = (19'(high_product) <<< 4) + 19'(low_product);
  assign total = slot_cycle == 2'd0 ? 20'(accumulator) + 20'(product) + 20'sd128 : 20'(accumulator) - 20'(product) + 20'sd128;
  assign rounded = 12'(total >>> 8);

  always_comb begin
    if (rounded > 12'sd511) begin
      saturated = 10'sd511;
    end else if (rounded < -12'sd512) begin
      saturated = -10'sd512;
    end else begin
      saturated = rounded[9:0];
    end
  end

  // Accumulator in cycles 1 and 3
  logic clk_accumulator;

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (advance && slot_cycle[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator <= product;
  end

  // Symbol outputs
  logic clk_symbol_i;
  logic clk_symbol_q;

  clock_gate u_gate_symbol_i (
    .clk         (clk),
    .enable      (advance && slot_cycle == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (clk_symbol_i)
  );

  clock_gate u_gate_symbol_q (
    .clk         (clk),
    .enable      (advance && slot_cycle == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (clk_symbol_q)
  );

  always_ff @(posedge clk_symbol_i) begin
    symbol_i <= saturated;
  end

  always_ff @(posedge clk_symbol_q) begin
    symbol_q <= saturated;
  end

endmodule

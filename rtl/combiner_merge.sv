// Adds one symbol's soft values into the bytes of a fragment word.
module combiner_merge (
  input  logic [63:0]     word_in,
  input  logic [7:0]      byte_enable,
  input  logic [7:0][4:0] byte_value,
  output logic [63:0]     word_out
);

  logic [7:0][7:0] sum;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sum[j] = {word_in[8*j+6], word_in[8*j +: 7]} + {{3{byte_value[j][4]}}, byte_value[j]};
      word_out[8*j +: 8] = word_in[8*j +: 8];
      if (byte_enable[j]) begin
        word_out[8*j+7] = 1'b1;
        if (sum[j][7] == sum[j][6]) begin
          word_out[8*j +: 7] = sum[j][6:0];
        end else begin
          word_out[8*j +: 7] = {sum[j][7], {6{~sum[j][7]}}};
        end
      end
    end
  end

endmodule

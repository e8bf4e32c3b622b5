// Clock select on a kit mux cell, switched only by static test controls.
module clock_mux (
  input  logic clk0,     // selected while select is low
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0(clk0),
    .A1(clk1),
    .S(select),
    .X(clk_out)
  );

endmodule

// Magnitude estimate of one bin, the larger component plus half the smaller.
module corr_magnitude (
  input  logic [13:0] re,
  input  logic [13:0] im,
  output logic [13:0] magnitude
);

  // Bin components never exceed 4096 in size, so 13 bits carry every size and sum.
  logic [12:0] size_re;
  logic [12:0] size_im;
  logic [12:0] major;
  logic [12:0] minor;

  assign size_re = re[13] ? 13'd0 - re[12:0] : re[12:0];
  assign size_im = im[13] ? 13'd0 - im[12:0] : im[12:0];
  assign major = (size_re >= size_im) ? size_re : size_im;
  assign minor = (size_re >= size_im) ? size_im : size_re;
  assign magnitude = {1'b0, major + (minor >> 1)};

endmodule

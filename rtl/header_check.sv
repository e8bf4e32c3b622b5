// CRC-12 check and field split of a received 24-bit trail header.
module header_check (
  input  logic [23:0] header,          // first received bit in bit 23
  output logic        pass,            // check matches and modulation is valid
  output logic [3:0]  sequence_number,
  output logic [4:0]  fragment_start,
  output logic [1:0]  modulation
);

  localparam logic [11:0] POLYNOMIAL = 12'h80F;

  logic [11:0] info;
  logic [11:0] check;
  logic [11:0] remainder;

  assign info = header[23:12];
  assign check = header[11:0];

  // SERIAL CRC, MSB FIRST
  always_comb begin
    remainder = '0;
    for (int i = 11; i >= 0; i--) begin
      if (remainder[11] ^ info[i]) begin
        remainder = {remainder[10:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        remainder = {remainder[10:0], 1'b0};
      end
    end
  end

  assign sequence_number = info[11:8];
  assign fragment_start = info[7:3];
  assign modulation = info[2:1];
  assign pass = (remainder == check) && (modulation != 2'd3);

endmodule

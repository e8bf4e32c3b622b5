// Lowest-numbered channel whose request bit is set.
module combiner_pick
  import mbrx_pkg::*;
(
  input  logic [CHANNELS-1:0] request,
  output logic [4:0]          channel
);

  always_comb begin
    channel = 5'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (request[c]) begin
        channel = 5'(c);
      end
    end
  end

endmodule

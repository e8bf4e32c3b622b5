// Reset synchroniser with asynchronous assertion, synchronous release and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous source
  input  logic test_mode,
  output logic rst_sync_n
);

  (* keep *) logic first_stage;
  (* keep *) logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan has to own every reset pin, so test mode passes the source straight through.
  // A kit mux keeps the bypass from being rebuilt as gates that could pulse.
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(rst_n),
    .S(test_mode),
    .X(rst_sync_n)
  );

endmodule

// Host clock divider, test-mode clock muxes and the reset of every clock domain.
module clocks (
  input  logic clk,             // core clock from its pad
  input  logic smp_clk,
  input  logic rst_n,           // reset pad
  input  logic test_mode,
  input  logic bist_hold,
  output logic clk_smp,         // sample domain, after the test mux
  output logic clk_host,        // host domain, after the test mux
  output logic host_clk,        // forwarded to the host_clk pad
  output logic host_edge_next,  // the coming clk edge is also a clk_host rising edge
  output logic rst_core_n,      // functional units, held during BIST
  output logic rst_bist_n,      // BIST controller and divider, never held
  output logic rst_smp_n,
  output logic rst_host_n
);

  logic [1:0] divide_count;
  logic       host_phase;
  logic       hold_n;
  logic       functional_rst_n;

  // HOST CLOCK DIVIDER
  always_ff @(posedge clk or negedge rst_bist_n) begin
    if (!rst_bist_n) begin
      divide_count <= 2'd0;
      host_phase <= 1'b0;
    end else begin
      divide_count <= (divide_count == 2'd2) ? 2'd0 : divide_count + 2'd1;
      host_phase <= (divide_count == 2'd2);
    end
  end

  // A clk_core register that clk_host flops take must not change while host_edge_next is
  // high. Both edges coincide in simulation, which would show its new value where the
  // chip, with hold met, takes the old one.
  assign host_edge_next = divide_count == 2'd2;

  // clk_host is defined on this buffer's output pin
  clock_buffer u_host_clk_buf (
    .clk_in(host_phase),
    .clk_out(host_clk)
  );

  // TEST CLOCK MUXES
  clock_mux u_smp_clk_mux (
    .clk0(smp_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(clk_smp)
  );

  clock_mux u_host_clk_mux (
    .clk0(host_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(clk_host)
  );

  // RESETS
  // The BIST hold is ignored in test mode, where a shifted hold bit would reset scan chains.
  // The hold joins rst_n ahead of the synchronisers, because an assertion of rst_n clears
  // the hold only after it, so the joined reset cannot pulse high.
  assign hold_n = ~(bist_hold & ~test_mode);
  assign functional_rst_n = rst_n & hold_n;

  reset_sync u_reset_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_bist_n)
  );

  reset_sync u_reset_core (
    .clk(clk),
    .rst_n(functional_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  reset_sync u_reset_smp (
    .clk(clk_smp),
    .rst_n(functional_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_smp_n)
  );

  reset_sync u_reset_host (
    .clk(clk_host),
    .rst_n(functional_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_host_n)
  );

  // ASSERTIONS
  // At a clk edge clk_host is sampled high only in the cycle after one of its rising edges, and
  // in test mode never, so this judges the last shared edge.
  // verilator lint_off SYNCASYNCNET
  hold_release_off_host_edge : assert property (@(posedge clk) disable iff (!rst_bist_n)
    !clk_host || bist_hold === 1'b1 || $past(bist_hold) === 1'b0);
  // verilator lint_on SYNCASYNCNET

endmodule

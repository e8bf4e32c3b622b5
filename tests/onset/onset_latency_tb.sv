`timescale 1ns/1ps
module onset_latency_tb
  import mbrx_pkg::*;
#(
  parameter int LANES = 16
);

  localparam int MACROS = LANES / 4;
  localparam int ROWS = (32 + MACROS - 1) / MACROS;
  localparam int SLOTS = 4000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     slot_valid = 1'b0;
  logic [1:0]               slot_cycle = '0;
  logic [4:0]               slot_channel = '0;
  logic [7:0]               slot_i = '0;
  logic [7:0]               slot_q = '0;
  logic                     eval_valid;
  logic [4:0]               eval_channel;
  logic                     eval_flag;
  logic [1:0]               eval_phase;
  logic [1:0]               eval_bin;
  logic [13:0]              eval_peak;
  logic [3:0][13:0]         eval_mag;
  logic [3:0][13:0]         eval_bin_re;
  logic [3:0][13:0]         eval_bin_im;
  logic [63:0]              eval_newest_word;
  logic [4:0]               eval_word_index;
  logic [13:0]              floor_value;
  logic                     count_evaluation;
  logic [MACROS-1:0]        mbist_fail;

  onset_detector #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .slot_valid(slot_valid),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .slot_i(slot_i),
    .slot_q(slot_q),
    .eval_valid(eval_valid),
    .eval_channel(eval_channel),
    .eval_flag(eval_flag),
    .eval_phase(eval_phase),
    .eval_bin(eval_bin),
    .eval_peak(eval_peak),
    .eval_mag(eval_mag),
    .eval_bin_re(eval_bin_re),
    .eval_bin_im(eval_bin_im),
    .eval_newest_word(eval_newest_word),
    .eval_word_index(eval_word_index),
    .trail_open(32'd0),
    .cfg_thr_k(8'h30),
    .cfg_thr_min(14'h40),
    .cfg_frac_shift(3'd2),
    .cfg_floor_shift(3'd6),
    .floor_sel(5'd0),
    .floor_value(floor_value),
    .count_evaluation(count_evaluation),
    .mbist_cmd('0),
    .mbist_fail(mbist_fail)
  );

  always #4.1665 clk = ~clk;

  // LATENCY
  // Signals are sampled on the falling edge. A read seen there is taken by the macro at the next
  // rising edge, and an eval_valid seen there was set by the last one.
  int  edges = 0;
  bit  reading = 1'b0;
  int  burst_edge [$];
  int  burst_channel [$];
  int  evaluations = 0;
  int  worst = -1;
  int  errors = 0;

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    bit read;
    int latency;
    read = dut.u_history.g_macro[0].u_sram.u_macro.A_MEN && dut.u_history.g_macro[0].u_sram.u_macro.A_REN
           && !dut.u_history.g_macro[0].u_sram.u_macro.A_WEN;
    if (read && !reading) begin
      burst_edge.push_back(edges + 1);
      burst_channel.push_back(int'(dut.u_history.g_macro[0].u_sram.u_macro.A_ADDR) / ROWS);
    end
    reading = read;
    if (eval_valid) begin
      if (burst_edge.size() == 0) begin
        $display("onset: evaluation of channel %0d at edge %0d without a burst", eval_channel, edges);
        errors++;
      end else begin
        latency = edges - burst_edge.pop_front();
        if (burst_channel.pop_front() != int'(eval_channel)) begin
          $display("onset: evaluation of channel %0d at edge %0d follows a burst of another channel", eval_channel, edges);
          errors++;
        end
        if (latency > worst) worst = latency;
        evaluations++;
      end
    end
  end

  // SLOTS
  // Random samples in back-to-back slots with a few gaps, so that bursts meet slot writes
  // and wait in the request queue.
  initial begin
    int channel;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    channel = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_i = 8'($urandom);
      slot_q = 8'($urandom);
      for (int cycle = 0; cycle < 4; cycle++) begin
        slot_valid = 1'b1;
        slot_cycle = 2'(cycle);
        slot_channel = 5'(channel);
        @(negedge clk);
      end
      slot_valid = 1'b0;
      if ($urandom_range(9) == 0) repeat ($urandom_range(1, 6)) @(negedge clk);
      channel = (channel + 1) % 32;
    end
    repeat (40) @(negedge clk);
    if (burst_edge.size() != 0) begin
      $display("onset: %0d bursts without an evaluation", burst_edge.size());
      errors++;
    end
    $display("LATENCY lanes %0d evaluations %0d worst %0d errors %0d", LANES, evaluations, worst, errors);
    $finish;
  end

endmodule

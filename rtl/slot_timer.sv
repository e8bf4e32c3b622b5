// Slot timer that turns each waiting sample into a four-cycle slot.
module slot_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       sample_valid,
  input  logic [4:0] sample_channel,
  input  logic [7:0] sample_i,
  input  logic [7:0] sample_q,
  input  logic [3:0] sample_dropped,
  output logic       sample_take,
  input  logic       units_ready,       // before it rises, samples are taken and discarded
  output logic       slot_valid,
  output logic [1:0] slot_cycle,
  output logic [4:0] slot_channel,
  output logic [7:0] slot_i,
  output logic [7:0] slot_q,
  output logic       count_processed,
  output logic [3:0] count_dropped
);

  logic slot_free;
  logic slot_start;

  assign slot_free = !slot_valid || (slot_cycle == 2'd3);
  assign sample_take = sample_valid && slot_free;
  assign slot_start = sample_take && units_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_cycle <= 2'd0;
      count_processed <= 1'b0;
      count_dropped <= 4'd0;
    end else begin
      count_processed <= slot_start;
      count_dropped <= slot_start ? sample_dropped : 4'd0;
      if (slot_start) begin
        slot_valid <= 1'b1;
        slot_cycle <= 2'd0;
      end else if (slot_valid) begin
        slot_valid <= (slot_cycle != 2'd3);
        slot_cycle <= slot_cycle + 2'd1;
      end
    end
  end

  // SLOT SAMPLE
  logic clk_slot;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_slot (
    .clk(clk),
    .enable(!rst_n || slot_start),
    .test_enable(test_enable),
    .gated_clk(clk_slot)
  );

  always_ff @(posedge clk_slot or negedge rst_n) begin
    if (!rst_n) begin
      slot_channel <= 5'd0;
      slot_i <= 8'd0;
      slot_q <= 8'd0;
    end else begin
      slot_channel <= sample_channel;
      slot_i <= sample_i;
      slot_q <= sample_q;
    end
  end

endmodule

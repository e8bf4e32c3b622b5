// Sample bus capture on clk_smp, channel numbering and the crossing into clk_core.
module sample_in (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic       test_enable,
  input  logic       smp_sync,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       clk,
  input  logic       rst_n,
  output logic       sample_valid,
  output logic [4:0] sample_channel,
  output logic [7:0] sample_i,
  output logic [7:0] sample_q,
  input  logic       sample_take,
  output logic [3:0] sample_dropped     // drops since the previous entry, valid with sample_take
);

  logic        capture_valid;
  logic        capture_sync;
  logic [7:0]  capture_i;
  logic [7:0]  capture_q;
  logic [4:0]  last_channel;
  logic [4:0]  channel;
  logic [3:0]  drop_count;
  logic        fifo_full;
  logic [24:0] write_entry;
  logic [24:0] read_entry;
  logic [3:0]  entry_drop_count;
  logic [3:0]  taken_drop_count;
  logic        drop_load;
  logic        take_load;

  // CAPTURE
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      capture_valid <= 1'b0;
      capture_sync <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
      capture_sync <= smp_sync;
    end
  end

  always_ff @(posedge clk_smp) begin
    capture_i <= smp_i;
    capture_q <= smp_q;
  end

  // CHANNEL AND DROP COUNT
  // last_channel starts at 31, so samples before the first smp_sync count from channel 0
  assign channel = capture_sync ? 5'd0 : last_channel + 5'd1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      last_channel <= 5'd31;
    end else if (capture_valid) begin
      last_channel <= channel;
    end
  end

  logic clk_drop;

  assign drop_load = capture_valid && fifo_full;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_drop (
    .clk(clk_smp),
    .enable(!rst_smp_n || drop_load),
    .test_enable(test_enable),
    .gated_clk(clk_drop)
  );

  always_ff @(posedge clk_drop or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      drop_count <= 4'd0;
    end else begin
      drop_count <= drop_count + 4'd1;
    end
  end

  assign write_entry = {drop_count, channel, capture_i, capture_q};

  // CROSSING
  sample_fifo #(
    .WIDTH(25)
  ) u_fifo (
    .write_clk(clk_smp),
    .write_rst_n(rst_smp_n),
    .test_enable(test_enable),
    .write_enable(capture_valid),
    .write_data(write_entry),
    .write_full(fifo_full),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_enable(sample_take),
    .read_data(read_entry),
    .read_valid(sample_valid)
  );

  // CORE SIDE
  assign entry_drop_count = read_entry[24:21];
  assign sample_channel = read_entry[20:16];
  assign sample_i = read_entry[15:8];
  assign sample_q = read_entry[7:0];
  assign sample_dropped = entry_drop_count - taken_drop_count;

  logic clk_take;

  assign take_load = sample_take && sample_valid;

  clock_gate u_gate_take (
    .clk(clk),
    .enable(!rst_n || take_load),
    .test_enable(test_enable),
    .gated_clk(clk_take)
  );

  always_ff @(posedge clk_take or negedge rst_n) begin
    if (!rst_n) begin
      taken_drop_count <= 4'd0;
    end else begin
      taken_drop_count <= entry_drop_count;
    end
  end

endmodule

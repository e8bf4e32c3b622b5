// Per-channel noise floors, the onset threshold and the floor update after each evaluation.
module corr_floor
  import mbrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               burst_start,
  input  logic [4:0]         burst_channel,
  input  logic [7:0]         cfg_thr_k,
  input  logic [13:0]        cfg_thr_min,
  input  logic [2:0]         cfg_floor_shift,
  output logic [13:0]        threshold,

  input  logic               record,          // the evaluation record is taken at this edge
  input  logic               eval_valid,
  input  logic [4:0]         eval_channel,
  input  logic [3:0][13:0]   eval_mag,
  input  logic               eval_trail_open,

  input  logic [4:0]         floor_sel,
  output logic [13:0]        floor_value
);

  localparam logic [19:0] FULL_SCALE = 20'(8191) << 6;

  logic [CHANNELS-1:0][19:0] floor_q;
  logic [19:0]               floor_read;

  // One read port serves the burst and the FLOOR registers. The burst takes it in its first
  // cycle, and the readout then holds its previous value for that cycle.
  assign floor_read = floor_q[burst_start ? burst_channel : floor_sel];

  // THRESHOLD
  // The product floor x K is formed by shift and add over eight cycles during the burst,
  // which is well before the flag stage at every lane count.
  logic [19:0] current_floor_q;
  logic [7:0]  factor_q;
  logic [21:0] product_q;
  logic [3:0]  step_q;
  logic        threshold_load_q;
  logic [13:0] threshold_q;
  logic [17:0] scaled;
  logic [13:0] clipped;
  logic        clk_current_floor;
  logic        clk_product;
  logic        clk_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      threshold_load_q <= 1'b0;
    end else begin
      threshold_load_q <= (step_q == 4'd1);
      if (burst_start) begin
        step_q <= 4'd8;
      end else if (step_q != 4'd0) begin
        step_q <= step_q - 4'd1;
      end
    end
  end

  clock_gate u_gate_current_floor (
    .clk         (clk),
    .enable      (burst_start),
    .test_enable (test_enable),
    .gated_clk   (clk_current_floor)
  );

  always_ff @(posedge clk_current_floor) begin
    current_floor_q <= floor_read;
  end

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (burst_start || (step_q != 4'd0)),
    .test_enable (test_enable),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    if (burst_start) begin
      factor_q <= cfg_thr_k;
      product_q <= '0;
    end else begin
      factor_q <= factor_q << 1;
      product_q <= (product_q << 1) + (factor_q[7] ? 22'(current_floor_q[19:6]) : 22'd0);
    end
  end

  assign scaled = product_q[21:4];
  assign clipped = (scaled > 18'd16383) ? 14'd16383 : scaled[13:0];

  clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (threshold_load_q),
    .test_enable (test_enable),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold) begin
    threshold_q <= (clipped > cfg_thr_min) ? clipped : cfg_thr_min;
  end

  assign threshold = threshold_q;

  // FLOOR UPDATE
  logic [19:0] eval_floor_q;
  logic        update_q;
  logic [13:0] limit_q;
  logic [13:0] peak_low;
  logic [13:0] peak_high;
  logic [13:0] peak;
  logic [20:0] difference;
  logic [19:0] step;
  logic [19:0] floor_next;
  logic        clk_eval_floor;
  logic        clk_limit;

  assign peak_low = (eval_mag[1] > eval_mag[0]) ? eval_mag[1] : eval_mag[0];
  assign peak_high = (eval_mag[3] > eval_mag[2]) ? eval_mag[3] : eval_mag[2];
  assign peak = (peak_high > peak_low) ? peak_high : peak_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= eval_valid && !eval_trail_open;
    end
  end

  clock_gate u_gate_eval_floor (
    .clk         (clk),
    .enable      (record),
    .test_enable (test_enable),
    .gated_clk   (clk_eval_floor)
  );

  always_ff @(posedge clk_eval_floor) begin
    eval_floor_q <= current_floor_q;
  end

  clock_gate u_gate_limit (
    .clk         (clk),
    .enable      (eval_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_limit)
  );

  always_ff @(posedge clk_limit) begin
    limit_q <= (peak < threshold_q) ? peak : threshold_q;
  end

  assign difference = {1'b0, limit_q, 6'd0} - {1'b0, eval_floor_q};
  assign step = 20'(signed'(difference) >>> cfg_floor_shift);
  assign floor_next = eval_floor_q + step;

  // PER-CHANNEL FLOORS
  // The gates also open while reset is low, because a reset held from time zero has no falling
  // edge and simulation then applies it only at a clock edge.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_floor
    logic        clk_floor;
    logic [19:0] floor_entry_q;

    clock_gate u_gate_floor (
      .clk         (clk),
      .enable      (!rst_n || (update_q && (eval_channel == 5'(c)))),
      .test_enable (test_enable),
      .gated_clk   (clk_floor)
    );

    always_ff @(posedge clk_floor or negedge rst_n) begin
      if (!rst_n) begin
        floor_entry_q <= FULL_SCALE;
      end else begin
        floor_entry_q <= floor_next;
      end
    end

    assign floor_q[c] = floor_entry_q;
  end

  // FLOOR READOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_value <= FULL_SCALE[19:6];
    end else if (!burst_start) begin
      floor_value <= floor_read[19:6];
    end
  end

endmodule

// Preamble correlator bank: bin accumulation over a read burst, magnitudes, floor and onset flag.
module correlator
  import mbrx_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      burst_start,
  input  logic [4:0]                burst_channel,
  input  logic [4:0]                burst_word_index,
  input  logic                      read_valid,
  input  logic                      read_first,
  input  logic                      read_last,
  input  logic [LANES/4-1:0][5:0]   read_index,
  input  logic [LANES/4-1:0][63:0]  read_data,

  output logic                      eval_valid,
  output logic [4:0]                eval_channel,
  output logic                      eval_flag,
  output logic [1:0]                eval_phase,
  output logic [1:0]                eval_bin,
  output logic [13:0]               eval_peak,
  output logic [3:0][13:0]          eval_mag,
  output logic [3:0][13:0]          eval_bin_re,
  output logic [3:0][13:0]          eval_bin_im,
  output logic [63:0]               eval_newest_word,
  output logic [4:0]                eval_word_index,
  input  logic [31:0]               trail_open,
  input  logic [7:0]                cfg_thr_k,
  input  logic [13:0]               cfg_thr_min,
  input  logic [2:0]                cfg_frac_shift,
  input  logic [2:0]                cfg_floor_shift,
  input  logic [4:0]                floor_sel,
  output logic [13:0]               floor_value,
  output logic                      count_evaluation
);

  localparam int MACROS = LANES / 4;
  localparam bit STRADDLE = (8 % MACROS) != 0;      // a read cycle can span two segments

  // BURST IDENTITY
  logic       clk_burst;
  logic [4:0] channel_q;
  logic [4:0] word_index_q;

  // Gates in front of reset flops also open while reset is low, because a reset held from time
  // zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_burst (
    .clk         (clk),
    .enable      (!rst_n || burst_start),
    .test_enable (test_enable),
    .gated_clk   (clk_burst)
  );

  always_ff @(posedge clk_burst or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= '0;
      word_index_q <= '0;
    end else begin
      channel_q <= burst_channel;
      word_index_q <= burst_word_index;
    end
  end

  // LANE COEFFICIENTS
  logic [2:0]              low_segment;             // segment of the cycle's earliest word
  logic                    coef_valid_q;
  logic                    coef_first_q;
  logic                    coef_last_q;
  logic [MACROS-1:0]       lane_use_q;
  logic [MACROS-1:0]       lane_negate_q;
  logic [MACROS-1:0]       lane_upper_q;
  logic [MACROS-1:0]       lane_newest_q;
  logic [3:0][1:0]         lower_code_q;
  logic [3:0][1:0]         upper_code_q;

  always_comb begin
    low_segment = 3'd7;
    for (int m = 0; m < MACROS; m++) begin
      if (read_index[m][5:3] < low_segment) begin
        low_segment = read_index[m][5:3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
      coef_first_q <= 1'b0;
      coef_last_q <= 1'b0;
    end else begin
      coef_valid_q <= read_valid;
      coef_first_q <= read_first;
      coef_last_q <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      lane_use_q[m] <= !read_index[m][5];
      lane_negate_q[m] <= PREAMBLE[read_index[m][4:0]];
      lane_upper_q[m] <= STRADDLE && (read_index[m][5:3] != low_segment);
      lane_newest_q[m] <= (read_index[m] == 6'd31);
    end
    for (int b = 0; b < 4; b++) begin
      lower_code_q[b] <= 2'(b) * low_segment[1:0];
      upper_code_q[b] <= STRADDLE ? 2'(b) * (low_segment[1:0] + 2'd1) : 2'd0;
    end
  end

  // ACCUMULATION
  logic [3:0][10:0]        lower_re;
  logic [3:0][10:0]        lower_im;
  logic [3:0][10:0]        upper_re;
  logic [3:0][10:0]        upper_im;
  logic [3:0][3:0][13:0]   bin_re;
  logic [3:0][3:0][13:0]   bin_im;
  logic [3:0][13:0]        level_sum;

  corr_lanes #(
    .MACROS   (MACROS),
    .STRADDLE (STRADDLE)
  ) u_lanes (
    .read_data   (read_data),
    .lane_use    (lane_use_q),
    .lane_negate (lane_negate_q),
    .lane_upper  (lane_upper_q),
    .lower_re    (lower_re),
    .lower_im    (lower_im),
    .upper_re    (upper_re),
    .upper_im    (upper_im)
  );

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic [MACROS-1:0][15:0] samples;

    for (genvar m = 0; m < MACROS; m++) begin : g_lane
      assign samples[m] = read_data[m][16 * p +: 16];
    end

    // Keep the gate enable a bare register, because the accumulator adders are the core's longest path.
    corr_accumulate #(
      .MACROS (MACROS)
    ) u_accumulate (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (coef_valid_q),
      .first       (coef_first_q),
      .lower_code  (lower_code_q),
      .upper_code  (upper_code_q),
      .lower_re    (lower_re[p]),
      .lower_im    (lower_im[p]),
      .upper_re    (upper_re[p]),
      .upper_im    (upper_im[p]),
      .samples     (samples),
      .lane_use    (lane_use_q),
      .bin_re      (bin_re[p]),
      .bin_im      (bin_im[p]),
      .level_sum   (level_sum[p])
    );
  end

  // NEWEST WORD
  logic        clk_newest;
  logic [63:0] newest_select;
  logic [63:0] newest_word_q;

  always_comb begin
    newest_select = '0;
    for (int m = 0; m < MACROS; m++) begin
      newest_select = newest_select | (read_data[m] & {64{lane_newest_q[m]}});
    end
  end

  clock_gate u_gate_newest (
    .clk         (clk),
    .enable      (coef_valid_q && (|lane_newest_q)),
    .test_enable (test_enable),
    .gated_clk   (clk_newest)
  );

  always_ff @(posedge clk_newest) begin
    newest_word_q <= newest_select;
  end

  // MAGNITUDES
  // The accumulators hold still from the last update until the next burst's first, at least
  // five cycles, so the magnitude registers need no enable and the flag stage reads the
  // absolute-value sums straight from their accumulators.
  logic                    accumulated_q;
  logic                    magnitudes_q;
  logic [3:0][3:0][13:0]   magnitude;
  logic [3:0][3:0][13:0]   magnitude_q;

  for (genvar p = 0; p < 4; p++) begin : g_magnitude_phase
    for (genvar b = 0; b < 4; b++) begin : g_magnitude_bin
      corr_magnitude u_magnitude (
        .re        (bin_re[p][b]),
        .im        (bin_im[p][b]),
        .magnitude (magnitude[p][b])
      );
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated_q <= 1'b0;
      magnitudes_q <= 1'b0;
    end else begin
      accumulated_q <= coef_valid_q && coef_last_q;
      magnitudes_q <= accumulated_q;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
  end

  // FLAG AND WINNER
  logic [13:0]            threshold;
  logic [3:0][13:0]       best;
  logic [3:0][1:0]        best_bin;
  logic [3:0]             phase_flag;
  logic [3:0][14:0]       rank;
  logic [3:0]             wins;
  logic [1:0]             winner;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] low_bin;
      logic [1:0] high_bin;

      low_bin = (magnitude_q[p][1] > magnitude_q[p][0]) ? 2'd1 : 2'd0;
      high_bin = (magnitude_q[p][3] > magnitude_q[p][2]) ? 2'd3 : 2'd2;
      best_bin[p] = (magnitude_q[p][high_bin] > magnitude_q[p][low_bin]) ? high_bin : low_bin;
      best[p] = magnitude_q[p][best_bin[p]];
      phase_flag[p] = (best[p] > threshold) && (best[p] > (level_sum[p] >> cfg_frac_shift));
      rank[p] = {phase_flag[p], best[p]};
    end
  end

  // Flagging phases rank above the rest, and a tie goes to the lower phase.
  always_comb begin
    winner = 2'd0;
    for (int p = 0; p < 4; p++) begin
      wins[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q < p) begin
          wins[p] = wins[p] && (rank[p] > rank[q]);
        end else if (q > p) begin
          wins[p] = wins[p] && (rank[p] >= rank[q]);
        end
      end
    end
    for (int p = 3; p >= 0; p--) begin
      if (wins[p]) begin
        winner = 2'(p);
      end
    end
  end

  // EVALUATION RECORD
  logic clk_record;
  logic clk_eval_mag;
  logic eval_trail_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= magnitudes_q;
    end
  end

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (!rst_n || magnitudes_q),
    .test_enable (test_enable),
    .gated_clk   (clk_record)
  );

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      eval_flag <= 1'b0;
      eval_phase <= '0;
      eval_bin <= '0;
      eval_channel <= '0;
      eval_word_index <= '0;
      eval_trail_open_q <= 1'b0;
    end else begin
      eval_flag <= |phase_flag;
      eval_phase <= winner;
      eval_bin <= best_bin[winner];
      eval_channel <= channel_q;
      eval_word_index <= word_index_q;
      eval_trail_open_q <= trail_open[channel_q];
    end
  end

  // The peaks have no reset, so their gate stays shut in reset.
  clock_gate u_gate_eval_mag (
    .clk         (clk),
    .enable      (magnitudes_q),
    .test_enable (test_enable),
    .gated_clk   (clk_eval_mag)
  );

  always_ff @(posedge clk_eval_mag) begin
    eval_mag <= best;
  end

  // The bins and the newest word are read straight from their registers. Bursts start at least
  // 12 cycles apart, so these hold for at least two cycles after the record is taken.
  assign eval_peak = eval_mag[eval_phase];
  assign eval_bin_re = bin_re[eval_phase];
  assign eval_bin_im = bin_im[eval_phase];
  assign eval_newest_word = newest_word_q;
  assign count_evaluation = eval_valid;

  // NOISE FLOOR
  corr_floor u_floor (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .burst_start     (burst_start),
    .burst_channel   (burst_channel),
    .cfg_thr_k       (cfg_thr_k),
    .cfg_thr_min     (cfg_thr_min),
    .cfg_floor_shift (cfg_floor_shift),
    .threshold       (threshold),
    .record          (magnitudes_q),
    .eval_valid      (eval_valid),
    .eval_channel    (eval_channel),
    .eval_mag        (eval_mag),
    .eval_trail_open (eval_trail_open_q),
    .floor_sel       (floor_sel),
    .floor_value     (floor_value)
  );

endmodule

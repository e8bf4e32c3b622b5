// Time-shared PSK demodulator for the 32 channels.
module demod
  import mbrx_pkg::*;
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 slot_valid,
  input  logic [1:0]           slot_cycle,
  input  logic [4:0]           slot_channel,
  input  logic [7:0]           slot_i,
  input  logic [7:0]           slot_q,

  input  logic [31:0]          trail_open,
  input  logic [7:0]           cfg_end_level,
  input  logic [7:0]           cfg_rate_snr1,
  input  logic [7:0]           cfg_rate_snr2,

  input  logic [191:0]         state_rdata,
  output logic                 state_wr_valid,
  output logic [4:0]           state_wr_channel,
  output logic [191:0]         state_wr_data,
  output logic                 inflight_valid,      // this channel will be written back
  output logic [4:0]           inflight_channel,
  output logic                 result_wr_req,
  output logic [4:0]           result_wr_channel,
  output logic [191:0]         result_wr_data,
  input  logic                 result_wr_ack,

  output logic                 soft_valid,
  output logic [4:0]           soft_channel,
  output logic [8:0]           soft_position,
  output logic [1:0]           soft_count,
  output logic [2:0][4:0]      soft_value,
  output logic                 hdr_valid,
  output logic [4:0]           hdr_channel,
  output logic                 hdr_ok,
  output logic [3:0]           hdr_seq,
  output logic [4:0]           hdr_frag_start,
  output logic [1:0]           hdr_mod,
  output logic                 end_valid,
  output logic [4:0]           end_channel,
  output logic [7:0]           end_snr,
  output logic [1:0]           end_rate,
  output logic                 count_header_fail
);

  localparam int LOOP_STATE_BITS = $bits(loop_state_t);
  localparam int SOFT_SHIFT = 3;          // a 32 LSB symbol gives soft value 8

  if (LOOP_STATE_BITS > STATE_WORD_BITS) begin : g_state_width_check
    $error("loop state does not fit the state word");
  end

  // SLOT PHASES
  logic advance;
  logic cycle0;
  logic cycle1;
  logic cycle2;
  logic cycle3;

  assign advance = slot_valid;
  assign cycle0 = slot_valid && slot_cycle == 2'd0;
  assign cycle1 = slot_valid && slot_cycle == 2'd1;
  assign cycle2 = slot_valid && slot_cycle == 2'd2;
  assign cycle3 = slot_valid && slot_cycle == 2'd3;

  // STAGE 0: SLOT ENTRY
  logic       entry_valid;
  logic [4:0] entry_channel;
  logic       conflict;

  logic       stage1_valid;
  logic       stage1_active;
  logic [4:0] stage1_channel;
  logic       stage2_valid;
  logic       stage2_active;
  logic [4:0] stage2_channel;
  logic       stage3_valid;
  logic       stage3_active;
  logic [4:0] stage3_channel;

  // A channel that returns while its own state is still in flight skips the sample.
  // This only happens when the channel sequence is broken, and it keeps the pipeline from reading stale state.
  assign conflict = (stage1_valid && stage1_active && stage1_channel == slot_channel)
                 || (stage2_valid && stage2_active && stage2_channel == slot_channel)
                 || (stage3_valid && stage3_active && stage3_channel == slot_channel);

  logic clk_entry;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (!rst_n || cycle0),
    .test_enable (test_enable),
    .gated_clk   (clk_entry)
  );

  always_ff @(posedge clk_entry or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_channel <= '0;
    end else begin
      entry_valid <= !conflict;
      entry_channel <= slot_channel;
    end
  end

  // STAGE 1: DECODE IN CYCLE 3
  loop_state_t        word;
  loop_state_t        decoded;
  logic               decode_active;
  logic               decode_strobe;
  logic signed [7:0]  oldest_i;
  logic signed [7:0]  older_i;
  logic signed [7:0]  newer_i;
  logic signed [7:0]  newest_i;
  logic signed [7:0]  oldest_q;
  logic signed [7:0]  older_q;
  logic signed [7:0]  newer_q;
  logic signed [7:0]  newest_q;
  logic signed [10:0] curvature_i_next;
  logic signed [10:0] curvature_q_next;
  logic signed [10:0] slope_i_next;
  logic signed [10:0] slope_q_next;
  logic [7:0]         carrier_angle;      // 2^-8 cycle, rounded
  logic signed [8:0]  table_cosine;
  logic signed [8:0]  table_sine;

  logic unused_spare_bits;

  assign word = loop_state_t'(state_rdata[LOOP_STATE_BITS-1:0]);
  assign unused_spare_bits = ^state_rdata[STATE_WORD_BITS-1:LOOP_STATE_BITS];
  assign decode_active = entry_valid && word.mode != MODE_IDLE && trail_open[entry_channel];
  assign decode_strobe = word.timing[11:9] == 3'd0;

  assign oldest_i = $signed(word.history0[15:8]);
  assign older_i = $signed(word.history1[15:8]);
  assign newer_i = $signed(word.history2[15:8]);
  assign newest_i = $signed(slot_i);
  assign oldest_q = $signed(word.history0[7:0]);
  assign older_q = $signed(word.history1[7:0]);
  assign newer_q = $signed(word.history2[7:0]);
  assign newest_q = $signed(slot_q);

  // Farrow coefficients, both doubled
  assign curvature_i_next = 11'(oldest_i) - 11'(older_i) - 11'(newer_i) + 11'(newest_i);
  assign curvature_q_next = 11'(oldest_q) - 11'(older_q) - 11'(newer_q) + 11'(newest_q);
  assign slope_i_next = (11'(newer_i) <<< 1) + 11'(newer_i) - 11'(oldest_i) - 11'(older_i) - 11'(newest_i);
  assign slope_q_next = (11'(newer_q) <<< 1) + 11'(newer_q) - 11'(oldest_q) - 11'(older_q) - 11'(newest_q);

  // 8PSK is sliced 22.5 degrees turned so that its decision lines lie on the axes and the diagonals.
  always_comb begin
    carrier_angle = word.phase[15:8] + {7'd0, word.phase[7]};
    if (word.mode == MODE_PAYLOAD && word.modulation == MOD_8PSK) begin
      carrier_angle = carrier_angle - 8'd16;
    end
  end

  demod_sincos u_sincos (
    .angle  (carrier_angle),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_comb begin
    decoded = word;
    decoded.history0 = word.history1;
    decoded.history1 = word.history2;
    decoded.history2 = {slot_i, slot_q};
    if (!decode_strobe) begin
      decoded.timing = word.timing - 12'd512;
    end
  end

  logic               stage1_strobe;
  logic [4:0]         stage1_fraction;
  logic signed [10:0] stage1_curvature_i;
  logic signed [10:0] stage1_curvature_q;
  logic signed [10:0] stage1_slope_i;
  logic signed [10:0] stage1_slope_q;
  logic signed [8:0]  stage1_cosine;
  logic signed [8:0]  stage1_sine;
  loop_state_t        stage1_state;
  logic               clk_stage1;

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (cycle3),
    .test_enable (test_enable),
    .gated_clk   (clk_stage1)
  );

  // Reset flops stay on the free clock, so that a reset held from time zero still clears them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_active <= 1'b0;
      stage1_channel <= '0;
    end else if (cycle3) begin
      stage1_valid <= entry_valid;
      stage1_active <= decode_active;
      stage1_channel <= entry_channel;
    end
  end

  always_ff @(posedge clk_stage1) begin
    stage1_strobe <= decode_strobe;
    stage1_fraction <= word.timing[8:4];
    stage1_curvature_i <= curvature_i_next;
    stage1_curvature_q <= curvature_q_next;
    stage1_slope_i <= slope_i_next;
    stage1_slope_q <= slope_q_next;
    stage1_cosine <= table_cosine;
    stage1_sine <= table_sine;
    stage1_state <= decoded;
  end

  // INTERPOLATION IN CYCLES 0 AND 1
  logic signed [9:0] interpolated_i;
  logic signed [9:0] interpolated_q;

  demod_farrow u_farrow_i (
    .clk          (clk),
    .test_enable  (test_enable),
    .load_partial (cycle0),
    .load_output  (cycle1),
    .curvature    (stage1_curvature_i),
    .slope        (stage1_slope_i),
    .base         ($signed(stage1_state.history0[15:8])),
    .fraction     (stage1_fraction),
    .sample       (interpolated_i)
  );

  demod_farrow u_farrow_q (
    .clk          (clk),
    .test_enable  (test_enable),
    .load_partial (cycle0),
    .load_output  (cycle1),
    .curvature    (stage1_curvature_q),
    .slope        (stage1_slope_q),
    .base         ($signed(stage1_state.history0[7:0])),
    .fraction     (stage1_fraction),
    .sample       (interpolated_q)
  );

  // DEROTATION FROM CYCLE 2 TO CYCLE 2 OF THE NEXT SLOT
  logic              stage2_strobe;
  logic signed [8:0] stage2_cosine;
  logic signed [8:0] stage2_sine;
  loop_state_t       stage2_state;
  logic signed [9:0] symbol_i;
  logic signed [9:0] symbol_q;

  demod_rotator u_rotator (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (advance),
    .slot_cycle  (slot_cycle),
    .sample_i    (interpolated_i),
    .sample_q    (interpolated_q),
    .cosine      (slot_cycle[1] ? stage1_cosine : stage2_cosine),
    .sine        (slot_cycle[1] ? stage1_sine : stage2_sine),
    .symbol_i    (symbol_i),
    .symbol_q    (symbol_q)
  );

  logic clk_stage2;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (cycle3),
    .test_enable (test_enable),
    .gated_clk   (clk_stage2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_active <= 1'b0;
      stage2_channel <= '0;
    end else if (cycle3) begin
      stage2_valid <= stage1_valid;
      stage2_active <= stage1_active;
      stage2_channel <= stage1_channel;
    end
  end

  always_ff @(posedge clk_stage2) begin
    stage2_strobe <= stage1_strobe;
    stage2_cosine <= stage1_cosine;
    stage2_sine <= stage1_sine;
    stage2_state <= stage1_state;
  end

  // TRAIL SNR IN CYCLES 0 AND 1
  logic [7:0] trail_snr;
  logic [1:0] trail_rate;

  demod_snr u_snr (
    .clk            (clk),
    .test_enable    (test_enable),
    .load_logarithm (cycle0),
    .load_result    (cycle1),
    .signal_sum     (stage2_state.quality[31:16]),
    .error_sum      (stage2_state.quality[15:0]),
    .rate_snr1      (cfg_rate_snr1),
    .rate_snr2      (cfg_rate_snr2),
    .snr            (trail_snr),
    .rate           (trail_rate)
  );

  // DECISIONS IN CYCLE 3
  logic               header_mode;
  logic               guard_symbol;
  logic [1:0]         scheme;
  logic [9:0]         magnitude_i;
  logic [9:0]         magnitude_q;
  logic               negative_i;
  logic               negative_q;
  logic               swapped;
  logic               uses_q;
  logic signed [12:0] timing_error_next;
  logic signed [12:0] early_term_i;
  logic signed [12:0] early_term_q;
  logic signed [12:0] late_term_i;
  logic signed [12:0] late_term_q;
  logic signed [10:0] soft_source [3];
  logic [4:0]         soft_next [3];

  assign header_mode = stage2_state.mode == MODE_HEADER;
  assign guard_symbol = header_mode && stage2_state.position == 9'd0;
  assign scheme = header_mode ? MOD_BPSK : stage2_state.modulation;
  assign uses_q = scheme != MOD_BPSK;

  // The second guard symbol is known, so its decision is forced to -1.
  assign negative_i = symbol_i[9] || guard_symbol;
  assign negative_q = symbol_q[9];
  assign magnitude_i = symbol_i[9] ? 10'(-11'(symbol_i)) : 10'(symbol_i);
  assign magnitude_q = symbol_q[9] ? 10'(-11'(symbol_q)) : 10'(symbol_q);
  assign swapped = magnitude_q > magnitude_i;

  // Mueller-Muller timing error with the signs of the decisions
  assign early_term_i = stage2_state.last_decision[0] ? -13'(symbol_i) : 13'(symbol_i);
  assign early_term_q = stage2_state.last_decision[3] ? (stage2_state.last_decision[2] ? -13'(symbol_q) : 13'(symbol_q)) : 13'sd0;
  assign late_term_i = negative_i ? -13'($signed(stage2_state.last_i)) : 13'($signed(stage2_state.last_i));
  assign late_term_q = uses_q ? (negative_q ? -13'($signed(stage2_state.last_q)) : 13'($signed(stage2_state.last_q))) : 13'sd0;
  assign timing_error_next = stage2_state.last_decision[1] ? early_term_i + early_term_q - late_term_i - late_term_q : 13'sd0;

  // Soft values, positive for bit 0
  always_comb begin
    soft_source[0] = 11'(symbol_i);
    soft_source[1] = 11'(symbol_q);
    soft_source[2] = $signed({1'b0, magnitude_i}) - $signed({1'b0, magnitude_q});
    if (scheme == MOD_8PSK) begin
      soft_source[0] = 11'(symbol_q);
      soft_source[1] = 11'(symbol_i);
    end
    for (int k = 0; k < 3; k++) begin
      if ((soft_source[k] >>> SOFT_SHIFT) > 11'sd15) begin
        soft_next[k] = 5'd15;
      end else if ((soft_source[k] >>> SOFT_SHIFT) < -11'sd16) begin
        soft_next[k] = 5'h10;
      end else begin
        soft_next[k] = 5'(soft_source[k] >>> SOFT_SHIFT);
      end
    end
  end

  logic               stage3_strobe;
  loop_state_t        stage3_state;
  logic               stage3_writeback;
  logic signed [9:0]  stage3_symbol_i;
  logic signed [9:0]  stage3_symbol_q;
  logic [9:0]         stage3_magnitude_i;
  logic [9:0]         stage3_magnitude_q;
  logic               stage3_negative_i;
  logic               stage3_negative_q;
  logic               stage3_swapped;
  logic               stage3_uses_q;
  logic [1:0]         stage3_scheme;
  logic               stage3_guard;
  logic signed [12:0] stage3_timing_error;
  logic [2:0][4:0]    stage3_soft;
  logic               stage3_header_bit;
  logic               clk_stage3;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (cycle3),
    .test_enable (test_enable),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_active <= 1'b0;
      stage3_channel <= '0;
    end else if (cycle3) begin
      stage3_valid <= stage2_valid;
      stage3_active <= stage2_active;
      stage3_channel <= stage2_channel;
    end
  end

  always_ff @(posedge clk_stage3) begin
    stage3_strobe <= stage2_strobe;
    stage3_symbol_i <= symbol_i;
    stage3_symbol_q <= symbol_q;
    stage3_magnitude_i <= magnitude_i;
    stage3_magnitude_q <= magnitude_q;
    stage3_negative_i <= negative_i;
    stage3_negative_q <= negative_q;
    stage3_swapped <= swapped;
    stage3_uses_q <= uses_q;
    stage3_scheme <= scheme;
    stage3_guard <= guard_symbol;
    stage3_timing_error <= timing_error_next;
    stage3_soft <= {soft_next[2], soft_next[1], soft_next[0]};
    stage3_header_bit <= symbol_i[9];
  end

  // ERRORS IN CYCLE 0
  logic [10:0]        larger;
  logic [10:0]        smaller;
  logic signed [12:0] larger_s;
  logic signed [12:0] smaller_s;
  logic signed [12:0] wide_i;
  logic signed [12:0] wide_q;
  logic signed [12:0] magnitude_i_s;
  logic signed [12:0] magnitude_q_s;
  logic signed [12:0] magnitude_sum;
  logic signed [12:0] folded_error;
  logic signed [12:0] phase_error_next;
  logic signed [12:0] projection_next;
  logic signed [12:0] lock_limit_next;
  logic               octant_parity;
  logic [3:0]         amplitude_exponent;
  logic signed [11:0] timing_error_scaled;
  logic               header_pass;
  logic [3:0]         header_sequence;
  logic [4:0]         header_fragment;
  logic [1:0]         header_modulation;

  assign larger = stage3_swapped ? 11'(stage3_magnitude_q) : 11'(stage3_magnitude_i);
  assign smaller = stage3_swapped ? 11'(stage3_magnitude_i) : 11'(stage3_magnitude_q);
  assign larger_s = $signed({2'b00, larger});
  assign smaller_s = $signed({2'b00, smaller});
  assign wide_i = 13'(stage3_symbol_i);
  assign wide_q = 13'(stage3_symbol_q);
  assign magnitude_i_s = $signed({3'b000, stage3_magnitude_i});
  assign magnitude_q_s = $signed({3'b000, stage3_magnitude_q});
  assign magnitude_sum = magnitude_i_s + magnitude_q_s;
  assign octant_parity = (stage3_negative_i ^ stage3_negative_q) ^ stage3_swapped;

  // Phase error and projection scaled to A sin(e) and A cos(e)
  always_comb begin
    folded_error = '0;
    case (stage3_scheme)
      MOD_QPSK: begin
        if (stage3_negative_i == stage3_negative_q) begin
          folded_error = magnitude_q_s - magnitude_i_s;
        end else begin
          folded_error = magnitude_i_s - magnitude_q_s;
        end
        phase_error_next = folded_error - (folded_error >>> 2);
        projection_next = magnitude_sum - (magnitude_sum >>> 2);
        lock_limit_next = (magnitude_sum >>> 2) + (magnitude_sum >>> 4);
      end
      MOD_8PSK: begin
        folded_error = smaller_s - (smaller_s >>> 4) - (larger_s >>> 2) - (larger_s >>> 3) - (larger_s >>> 7);
        phase_error_next = octant_parity ? -folded_error : folded_error;
        projection_next = larger_s - (larger_s >>> 4) + (smaller_s >>> 2) + (smaller_s >>> 3);
        lock_limit_next = (larger_s >>> 3) + (larger_s >>> 4);
      end
      default: begin
        phase_error_next = stage3_negative_i ? -wide_q : wide_q;
        projection_next = stage3_negative_i ? -wide_i : wide_i;
        lock_limit_next = projection_next;
      end
    endcase
  end

  // Loop errors are divided by the amplitude rounded down to a power of two.
  always_comb begin
    amplitude_exponent = '0;
    for (int i = 1; i < 10; i++) begin
      if (stage3_state.amplitude[i+2]) begin
        amplitude_exponent = 4'(i);
      end
    end
  end

  function automatic logic signed [11:0] normalize(input logic signed [12:0] value, input logic [3:0] exponent);
    logic signed [21:0] shifted;
    shifted = 22'(value) <<< (4'd9 - exponent);
    if (shifted > 22'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -22'sd2048) begin
      return -12'sd2048;
    end else begin
      return shifted[11:0];
    end
  endfunction

  assign timing_error_scaled = normalize(stage3_timing_error, amplitude_exponent);

  header_check u_header_check (
    .header          ({stage3_state.quality[22:0], stage3_header_bit}),
    .pass            (header_pass),
    .sequence_number (header_sequence),
    .fragment_start  (header_fragment),
    .modulation      (header_modulation)
  );

  logic signed [12:0] phase_error;
  logic signed [12:0] projection;
  logic signed [12:0] lock_limit;
  logic [3:0]         error_exponent;
  logic signed [11:0] timing_error;
  logic               passed;
  logic [3:0]         passed_sequence;
  logic [4:0]         passed_fragment;
  logic [1:0]         passed_modulation;
  logic               clk_errors;

  clock_gate u_gate_errors (
    .clk         (clk),
    .enable      (cycle0),
    .test_enable (test_enable),
    .gated_clk   (clk_errors)
  );

  always_ff @(posedge clk_errors) begin
    phase_error <= phase_error_next;
    projection <= projection_next;
    lock_limit <= lock_limit_next;
    error_exponent <= amplitude_exponent;
    timing_error <= timing_error_scaled;
    passed <= header_pass;
    passed_sequence <= header_sequence;
    passed_fragment <= header_fragment;
    passed_modulation <= header_modulation;
  end

  // LOOP UPDATE IN CYCLE 1
  loop_state_t        state;
  loop_state_t        updated;
  logic signed [11:0] phase_error_scaled;
  logic signed [16:0] frequency_sum;
  logic signed [12:0] timing_rate_sum;
  logic signed [13:0] timing_sum;
  logic signed [13:0] amplitude_sum;
  logic [16:0]        signal_sum;
  logic [16:0]        error_sum;
  logic [12:0]        magnitude_error;
  logic [12:0]        magnitude_projection;
  logic               bad_symbol;
  logic               low_symbol;
  logic [2:0]         lock_next;
  logic [2:0]         low_next;
  logic [1:0]         bits_per_symbol;
  logic [9:0]         position_sum;
  logic               payload_end;
  logic [1:0]         payload_cause;
  logic               header_last;
  logic               header_good;

  assign state = stage3_state;
  assign phase_error_scaled = normalize(phase_error, error_exponent);
  assign frequency_sum = 17'($signed(state.frequency)) + 17'(phase_error_scaled >>> 4);
  assign timing_rate_sum = 13'($signed(state.timing_rate)) + 13'(timing_error >>> 7);
  assign timing_sum = $signed({2'b00, state.timing}) + 14'sd1536 + 14'($signed(state.timing_rate) >>> 4) + 14'(timing_error >>> 3);
  assign amplitude_sum = $signed({2'b00, state.amplitude}) + 14'(((14'(projection) <<< 2) - $signed({2'b00, state.amplitude})) >>> 4);
  assign magnitude_error = phase_error[12] ? 13'(-phase_error) : 13'(phase_error);
  assign magnitude_projection = projection[12] ? 13'(-projection) : 13'(projection);
  assign signal_sum = 17'(state.quality[31:16]) + 17'(magnitude_projection >> 1);
  assign error_sum = 17'(state.quality[15:0]) + 17'(magnitude_error >> 1);

  assign bad_symbol = phase_error > lock_limit || phase_error < -lock_limit;
  assign low_symbol = state.amplitude[11:3] < {1'b0, cfg_end_level};

  always_comb begin
    if (state.lock_count == 3'd7) begin
      lock_next = 3'd7;
    end else if (bad_symbol) begin
      lock_next = state.lock_count + 3'd1;
    end else if (state.lock_count != 3'd0) begin
      lock_next = state.lock_count - 3'd1;
    end else begin
      lock_next = 3'd0;
    end
    if (state.low_count == 3'd7) begin
      low_next = 3'd7;
    end else if (low_symbol) begin
      low_next = state.low_count + 3'd1;
    end else begin
      low_next = 3'd0;
    end
  end

  assign bits_per_symbol = state.modulation == MOD_8PSK ? 2'd3 : state.modulation == MOD_QPSK ? 2'd2 : 2'd1;
  assign position_sum = 10'(state.position) + 10'(bits_per_symbol);
  assign header_last = state.mode == MODE_HEADER && state.position == 9'(HEADER_SYMBOLS);
  assign header_good = passed && lock_next != 3'd7 && low_next != 3'd7;

  always_comb begin
    payload_end = 1'b1;
    payload_cause = END_LAST_POSITION;
    if (lock_next == 3'd7) begin
      payload_cause = END_LOCK;
    end else if (low_next == 3'd7) begin
      payload_cause = END_AMPLITUDE;
    end else if (position_sum < 10'(PACKET_POSITIONS)) begin
      payload_end = 1'b0;
    end
  end

  always_comb begin
    updated = state;
    updated.phase = state.phase + 16'($signed(state.frequency) >>> 2) + 16'(phase_error_scaled >>> 1) + 16'(phase_error_scaled >>> 2);
    if (frequency_sum > 17'sd32767) begin
      updated.frequency = 16'h7FFF;
    end else if (frequency_sum < -17'sd32768) begin
      updated.frequency = 16'h8000;
    end else begin
      updated.frequency = frequency_sum[15:0];
    end
    if (timing_rate_sum > 13'sd2047) begin
      updated.timing_rate = 12'h7FF;
    end else if (timing_rate_sum < -13'sd2048) begin
      updated.timing_rate = 12'h800;
    end else begin
      updated.timing_rate = timing_rate_sum[11:0];
    end
    if (timing_sum < 0) begin
      updated.timing = '0;
    end else if (timing_sum > 14'sd4095) begin
      updated.timing = 12'hFFF;
    end else begin
      updated.timing = timing_sum[11:0];
    end
    if (amplitude_sum < 0) begin
      updated.amplitude = '0;
    end else if (amplitude_sum > 14'sd4095) begin
      updated.amplitude = 12'hFFF;
    end else begin
      updated.amplitude = amplitude_sum[11:0];
    end
    updated.last_i = stage3_symbol_i;
    updated.last_q = stage3_symbol_q;
    updated.last_decision = {stage3_uses_q, stage3_negative_q, 1'b1, stage3_negative_i};
    updated.lock_count = lock_next;
    updated.low_count = low_next;

    // trail progress
    if (state.mode == MODE_HEADER) begin
      updated.position = state.position + 9'd1;
      if (!stage3_guard) begin
        updated.quality = {state.quality[30:0], stage3_header_bit};
      end
      if (header_last) begin
        if (header_good) begin
          updated.mode = MODE_PAYLOAD;
          updated.modulation = passed_modulation;
          updated.position = 9'({passed_fragment, 3'b000});
          updated.quality = '0;
        end else begin
          updated.mode = MODE_IDLE;
        end
      end
    end else begin
      updated.position = position_sum[8:0];
      updated.quality[31:16] = signal_sum[16] ? 16'hFFFF : signal_sum[15:0];
      updated.quality[15:0] = error_sum[16] ? 16'hFFFF : error_sum[15:0];
      if (payload_end) begin
        updated.mode = MODE_IDLE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_writeback <= 1'b0;
    end else if (cycle1) begin
      stage3_writeback <= stage3_valid && stage3_active && trail_open[stage3_channel];
    end
  end

  // Loop state, updated in cycle 1 of a symbol
  logic clk_stage3_state;

  clock_gate u_gate_stage3_state (
    .clk         (clk),
    .enable      (cycle3 || (cycle1 && stage3_strobe)),
    .test_enable (test_enable),
    .gated_clk   (clk_stage3_state)
  );

  always_ff @(posedge clk_stage3_state) begin
    stage3_state <= cycle3 ? stage2_state : updated;
  end

  // OUTPUTS IN CYCLE 2
  logic        emit;
  logic        soft_pending;
  logic        header_pending;
  logic        end_pending;
  logic [4:0]  output_channel;
  logic        output_open;
  logic        trail_ends;
  logic [1:0]  end_cause;
  logic [7:0]  end_snr_next;

  assign emit = cycle1 && stage3_valid && stage3_active && stage3_strobe && trail_open[stage3_channel];
  assign trail_ends = state.mode == MODE_HEADER ? header_last && !header_good : payload_end;
  assign end_cause = state.mode == MODE_HEADER ? END_HEADER : payload_cause;
  assign end_snr_next = state.mode == MODE_HEADER ? 8'd0 : trail_snr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_pending <= 1'b0;
      header_pending <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      soft_pending <= emit && state.mode == MODE_PAYLOAD;
      header_pending <= emit && header_last;
      end_pending <= emit && trail_ends;
    end
  end

  logic clk_outputs;

  clock_gate u_gate_outputs (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (clk_outputs)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_channel <= '0;
    end else if (emit) begin
      output_channel <= stage3_channel;
    end
  end

  always_ff @(posedge clk_outputs) begin
    soft_position <= state.position;
    soft_count <= bits_per_symbol;
    soft_value <= stage3_soft;
    hdr_ok <= header_good;
    hdr_seq <= passed_sequence;
    hdr_frag_start <= passed_fragment;
    hdr_mod <= passed_modulation;
    end_snr <= end_snr_next;
    end_rate <= state.mode == MODE_HEADER ? MOD_BPSK : trail_rate;
  end

  // Outputs of a trail that the estimator has just abandoned are dropped in the cycle they would leave.
  assign output_open = trail_open[output_channel];
  assign soft_valid = soft_pending && output_open;
  assign hdr_valid = header_pending && output_open;
  assign end_valid = end_pending && output_open;
  assign count_header_fail = header_pending && output_open && !hdr_ok;
  assign soft_channel = output_channel;
  assign hdr_channel = output_channel;
  assign end_channel = output_channel;

  // STATE WRITE-BACK IN CYCLE 2
  assign state_wr_valid = cycle2 && stage3_writeback;
  assign state_wr_channel = stage3_channel;
  assign state_wr_data = STATE_WORD_BITS'(stage3_state);
  assign inflight_valid = stage3_valid && stage3_active && trail_open[stage3_channel];
  assign inflight_channel = stage3_channel;

  // PER-PACKET RESULT
  result_t result_next;
  result_t result_word;

  always_comb begin
    result_next.position = position_sum[8:0];
    result_next.modulation = state.modulation;
    result_next.header_ok = state.mode == MODE_PAYLOAD;
    result_next.cause = end_cause;
    result_next.rate = state.mode == MODE_HEADER ? MOD_BPSK : trail_rate;
    result_next.snr = end_snr_next;
  end

  assign result_wr_data = STATE_WORD_BITS'(result_word);

  // One result waits for a free memory cycle. A second trail end in that time is not recorded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_wr_req <= 1'b0;
    end else if (emit && trail_ends && !result_wr_req) begin
      result_wr_req <= 1'b1;
    end else if (result_wr_ack) begin
      result_wr_req <= 1'b0;
    end
  end

  // The result bank stays on the free-running clock because its load waits on the lock, amplitude and position compares.
  always_ff @(posedge clk) begin
    if (emit && trail_ends && !result_wr_req) begin
      result_wr_channel <= stage3_channel;
      result_word <= result_next;
    end
  end

endmodule

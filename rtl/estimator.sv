// Trail onset decisions and the initial loop state of every new trail.
module estimator
  import mbrx_pkg::*;
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 eval_valid,
  input  logic [4:0]           eval_channel,
  input  logic                 eval_flag,
  input  logic [1:0]           eval_phase,
  input  logic [1:0]           eval_bin,
  input  logic [13:0]          eval_peak,
  input  logic [3:0][13:0]     eval_mag,
  input  logic [3:0][13:0]     eval_bin_re,
  input  logic [3:0][13:0]     eval_bin_im,
  input  logic [63:0]          eval_newest_word,

  input  logic                 hdr_valid,
  input  logic [4:0]           hdr_channel,
  input  logic                 hdr_ok,
  input  logic                 end_valid,
  input  logic [4:0]           end_channel,

  output logic [31:0]          trail_open,
  output logic [31:0]          header_done,
  output logic                 count_trail_opened,
  output logic                 count_trail_restarted,

  output logic                 est_req,
  output logic                 est_write,
  output logic [4:0]           est_channel,
  output logic [191:0]         est_wdata,
  input  logic                 est_ack,
  input  logic                 est_rvalid,
  input  logic [191:0]         state_rdata
);

  // PER-CHANNEL ONSET STATE
  logic [31:0]       candidate;
  logic [31:0]       phase_three;           // the candidate won on phase 3
  logic [13:0]       peak [32];             // candidate peak, then the peak that opened the trail

  logic              open_now;
  logic              passed_now;
  logic              larger;
  logic              restart;
  logic              replace;
  logic              confirm;
  logic              fresh;
  logic              store;

  // A header or an end reported in the same cycle counts as already seen.
  assign open_now = trail_open[eval_channel] && !(end_valid && end_channel == eval_channel);
  assign passed_now = header_done[eval_channel] || (hdr_valid && hdr_ok && hdr_channel == eval_channel);
  assign larger = eval_peak > peak[eval_channel];

  assign restart = eval_valid && open_now && !passed_now && eval_flag && larger;
  assign replace = eval_valid && !open_now && candidate[eval_channel] && eval_flag && larger;
  assign confirm = eval_valid && !open_now && candidate[eval_channel] && !(eval_flag && larger);
  assign fresh = eval_valid && !open_now && !candidate[eval_channel] && eval_flag;
  assign store = restart || replace || fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail_open <= '0;
      header_done <= '0;
      candidate <= '0;
      phase_three <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (end_valid && end_channel == 5'(c)) begin
          trail_open[c] <= 1'b0;
          header_done[c] <= 1'b0;
        end else if (hdr_valid && hdr_ok && hdr_channel == 5'(c)) begin
          header_done[c] <= 1'b1;
        end
        if (eval_channel == 5'(c)) begin
          if (restart) begin
            trail_open[c] <= 1'b0;
            header_done[c] <= 1'b0;
          end
          if (confirm) begin
            trail_open[c] <= 1'b1;
            header_done[c] <= 1'b0;
            candidate[c] <= 1'b0;
          end
          if (store) begin
            candidate[c] <= 1'b1;
            phase_three[c] <= eval_phase == 2'd3;
          end
        end
      end
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_peak
    logic        clk_peak;
    logic [13:0] channel_peak;

    clock_gate u_gate_peak (
      .clk(clk),
      .enable(store && eval_channel == 5'(c)),
      .test_enable(test_enable),
      .gated_clk(clk_peak)
    );

    always_ff @(posedge clk_peak) begin
      channel_peak <= eval_peak;
    end

    assign peak[c] = channel_peak;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_trail_opened <= 1'b0;
      count_trail_restarted <= 1'b0;
    end else begin
      count_trail_opened <= confirm;
      count_trail_restarted <= restart;
    end
  end

  // RECORD OF THE LAST DECISION
  // It is the write buffer of a new candidate, or it keeps the confirming evaluation until the candidate is read back.
  logic [1:0]         next_bin;
  logic [1:0]         previous_bin;
  logic signed [13:0] base_re;
  logic signed [13:0] base_im;
  logic signed [13:0] next_re;
  logic signed [13:0] next_im;
  logic signed [13:0] previous_re;
  logic signed [13:0] previous_im;

  candidate_t         record;
  logic [4:0]         record_channel;
  logic [47:0]        record_newest;
  logic [13:0]        record_next_phase0;
  logic               write_pending;
  logic               read_pending;
  logic               read_waiting;

  assign next_bin = eval_bin + 2'd1;
  assign previous_bin = eval_bin - 2'd1;
  assign base_re = $signed(eval_bin_re[eval_bin]);
  assign base_im = $signed(eval_bin_im[eval_bin]);
  assign next_re = $signed(eval_bin_re[next_bin]);
  assign next_im = $signed(eval_bin_im[next_bin]);
  assign previous_re = $signed(eval_bin_re[previous_bin]);
  assign previous_im = $signed(eval_bin_im[previous_bin]);

  logic clk_record;
  logic clk_record_channel;
  logic clk_confirm;

  clock_gate u_gate_record (
    .clk(clk),
    .enable(store),
    .test_enable(test_enable),
    .gated_clk(clk_record)
  );

  always_ff @(posedge clk_record) begin
    record.cross_re <= 16'(next_re) - 16'(next_im) + 16'(previous_re) + 16'(previous_im);
    record.cross_im <= 16'(next_re) + 16'(next_im) + 16'(previous_im) - 16'(previous_re);
    record.base_re <= base_re;
    record.base_im <= base_im;
    record.centre <= eval_mag[eval_phase];
    record.right <= eval_mag[2'(eval_phase + 2'd1)];
    if (eval_phase == 2'd0) begin
      record.left_valid <= replace && phase_three[eval_channel];
      record.left <= peak[eval_channel];
    end else begin
      record.left_valid <= 1'b1;
      record.left <= eval_mag[2'(eval_phase - 2'd1)];
    end
    record.bin <= eval_bin;
    record.sample_phase <= eval_phase;
    record.mode <= MODE_IDLE;
  end

  clock_gate u_gate_record_channel (
    .clk(clk),
    .enable(store || confirm),
    .test_enable(test_enable),
    .gated_clk(clk_record_channel)
  );

  always_ff @(posedge clk_record_channel) begin
    record_channel <= eval_channel;
  end

  clock_gate u_gate_confirm (
    .clk(clk),
    .enable(confirm),
    .test_enable(test_enable),
    .gated_clk(clk_confirm)
  );

  always_ff @(posedge clk_confirm) begin
    record_newest <= eval_newest_word[63:16];
    record_next_phase0 <= eval_mag[0];
  end

  // ANGLES OF THE TWO PREAMBLE HALVES AND THE TIMING FRACTION
  candidate_t         stored;
  logic               estimate_start;
  logic               post_start;
  logic               estimate_busy;
  logic               estimate_free;
  logic               cordic_busy;
  logic               cordic_ending;
  logic               fraction_busy;
  logic [15:0]        first_angle;
  logic [15:0]        second_angle;
  logic signed [6:0]  fraction;
  logic signed [16:0] doubled_re;
  logic signed [16:0] doubled_im;
  logic               estimate_valid;
  logic               post_ready;
  logic [4:0]         estimate_channel;
  logic [47:0]        estimate_newest;
  logic [1:0]         estimate_bin;
  logic [1:0]         estimate_phase;
  logic [13:0]        estimate_peak;
  logic               unused_record_bits;

  assign stored = candidate_t'(state_rdata[$bits(candidate_t)-1:0]);
  assign unused_record_bits = ^{eval_newest_word[15:0], stored.mode, state_rdata[STATE_WORD_BITS-1:$bits(candidate_t)]};
  assign doubled_re = 17'($signed(stored.base_re)) <<< 1;
  assign doubled_im = 17'($signed(stored.base_im)) <<< 1;

  // The read data goes straight into the CORDICs, so a read is only issued when they will be free.
  assign estimate_start = est_rvalid;
  assign estimate_busy = cordic_busy || fraction_busy;
  assign estimate_free = !estimate_valid || cordic_ending || !estimate_busy;

  cordic_vector u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (estimate_start),
    .first_x      (doubled_re + 17'($signed(stored.cross_re))),
    .first_y      (doubled_im + 17'($signed(stored.cross_im))),
    .second_x     (doubled_re - 17'($signed(stored.cross_re))),
    .second_y     (doubled_im - 17'($signed(stored.cross_im))),
    .busy         (cordic_busy),
    .ending       (cordic_ending),
    .first_angle  (first_angle),
    .second_angle (second_angle)
  );

  // Phase 3 and the confirming evaluation's phase 0 are neighbours.
  estimator_fraction u_fraction (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (estimate_start),
    .left_valid  (stored.left_valid),
    .left        (stored.left),
    .centre      (stored.centre),
    .right       (stored.sample_phase == 2'd3 ? record_next_phase0 : stored.right),
    .busy        (fraction_busy),
    .fraction    (fraction)
  );

  logic clk_estimate;

  clock_gate u_gate_estimate (
    .clk(clk),
    .enable(estimate_start),
    .test_enable(test_enable),
    .gated_clk(clk_estimate)
  );

  always_ff @(posedge clk_estimate) begin
    estimate_channel <= record_channel;
    estimate_newest <= record_newest;
    estimate_bin <= stored.bin;
    estimate_phase <= stored.sample_phase;
    estimate_peak <= stored.centre;
  end

  // JOB HANDSHAKES
  assign post_start = estimate_valid && !estimate_busy && post_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else if (estimate_start) begin
      estimate_valid <= 1'b1;
    end else if (post_start) begin
      estimate_valid <= 1'b0;
    end
  end

  // INITIAL LOOP STATE
  // The phase is carried from the preamble centre to the second guard symbol, which lies
  // 118 + fraction samples later at the bin frequency and 70 samples later at the residual.
  // Bin 3 counts as -1 and bin 2 as +2, because four bins cannot tell +2 from -2.
  logic signed [15:0] delta;
  logic [15:0]        centre_angle;
  logic signed [2:0]  bin_signed;
  logic [15:0]        bin_phase;
  logic signed [15:0] fraction_phase;
  logic               post_valid;
  logic signed [15:0] post_delta;
  logic [15:0]        post_centre;
  logic signed [2:0]  post_bin;
  logic signed [6:0]  post_fraction;
  logic               init_pending;
  logic [4:0]         init_channel;
  logic [47:0]        init_history;
  logic [11:0]        init_timing;
  logic [11:0]        init_amplitude;
  logic [15:0]        init_phase;
  logic [15:0]        init_frequency;
  loop_state_t        init_state;

  assign delta = $signed(second_angle - first_angle);
  assign centre_angle = first_angle + 16'(delta >>> 1);
  assign bin_signed = estimate_bin == 2'd3 ? -3'sd1 : $signed({1'b0, estimate_bin});

  logic clk_post;
  logic clk_init;

  clock_gate u_gate_post (
    .clk(clk),
    .enable(post_start),
    .test_enable(test_enable),
    .gated_clk(clk_post)
  );

  always_ff @(posedge clk_post) begin
    post_delta <= delta;
    post_centre <= centre_angle;
    post_bin <= bin_signed;
    post_fraction <= fraction;
    init_channel <= estimate_channel;
    init_history <= estimate_newest;
    init_timing <= 12'({1'b0, estimate_phase} + 3'd2) * 12'd512 + (12'(fraction) <<< 3);
    init_amplitude <= 12'(estimate_peak >> 2);
  end

  // b x 118/128 cycle, modulo one cycle
  always_comb begin
    case (post_bin)
      -3'sd1: begin
        bin_phase = 16'd5120;
        fraction_phase = -(16'(post_fraction) <<< 3);
      end
      3'sd1: begin
        bin_phase = 16'd60416;
        fraction_phase = 16'(post_fraction) <<< 3;
      end
      3'sd2: begin
        bin_phase = 16'd55296;
        fraction_phase = 16'(post_fraction) <<< 4;
      end
      default: begin
        bin_phase = 16'd0;
        fraction_phase = 16'sd0;
      end
    endcase
  end

  clock_gate u_gate_init (
    .clk(clk),
    .enable(post_valid),
    .test_enable(test_enable),
    .gated_clk(clk_init)
  );

  always_ff @(posedge clk_init) begin
    init_phase <= post_centre + bin_phase + fraction_phase + post_delta + 16'(post_delta >>> 4) + 16'(post_delta >>> 5);
    init_frequency <= (16'(post_bin) <<< 13) + 16'(post_delta >>> 2);
  end

  assign post_ready = !post_valid && !init_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      init_pending <= 1'b0;
    end else begin
      post_valid <= post_start;
      if (post_valid) begin
        init_pending <= 1'b1;
      end else if (est_ack && init_pending) begin
        init_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    init_state = '0;
    init_state.history2 = init_history[47:32];
    init_state.history1 = init_history[31:16];
    init_state.history0 = init_history[15:0];
    init_state.amplitude = init_amplitude;
    init_state.frequency = init_frequency;
    init_state.phase = init_phase;
    init_state.timing = init_timing;
    init_state.mode = MODE_HEADER;
  end

  // STATE MEMORY REQUESTS, INITIAL STATE FIRST
  logic request_init;
  logic request_write;
  logic request_read;
  logic data_from_init;

  assign request_init = init_pending;
  assign request_write = !init_pending && write_pending;
  assign request_read = !init_pending && !write_pending && read_pending && !read_waiting && estimate_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      read_waiting <= 1'b0;
      data_from_init <= 1'b0;
    end else begin
      if (store) begin
        write_pending <= 1'b1;
      end else if (est_ack && request_write) begin
        write_pending <= 1'b0;
      end
      if (confirm) begin
        read_pending <= 1'b1;
      end else if (est_ack && request_read) begin
        read_pending <= 1'b0;
      end
      if (est_ack && request_read) begin
        read_waiting <= 1'b1;
      end else if (est_rvalid) begin
        read_waiting <= 1'b0;
      end
      if (est_ack) begin
        data_from_init <= request_init;
      end
    end
  end

  // The memory takes the write data in the cycle after the grant.
  assign est_req = request_init || request_write || request_read;
  assign est_write = request_init || request_write;
  assign est_channel = request_init ? init_channel : record_channel;
  assign est_wdata = data_from_init ? STATE_WORD_BITS'(init_state) : STATE_WORD_BITS'(record);

  // ASSERTIONS
  // Each property is a plain expression, because the Yosys reader takes no implication. The
  // linter takes the reset in disable iff for a synchronous use and warns on the 80-cycle
  // history of $past, so both checks are waived for the assertions alone.
  // verilator lint_off SYNCASYNCNET
  // verilator lint_off TICKCOUNT

  // The confirming evaluation opens the trail, so an initial state granted more than 80 cycles
  // after it finds the trail already open 80 cycles before the grant.
  initial_state_deadline : assert property (@(posedge clk) disable iff (!rst_n)
    !(est_ack && request_init) || (($past(trail_open, 80) & (32'd1 << init_channel)) == '0));

  // Record free for each new evaluation
  record_free : assert property (@(posedge clk) disable iff (!rst_n)
    !((store || confirm) && (write_pending || read_pending || (read_waiting && !est_rvalid))));

  // verilator lint_on TICKCOUNT
  // verilator lint_on SYNCASYNCNET

endmodule

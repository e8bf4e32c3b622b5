// Soft-bit combiner: fragment buffers in two SRAMs, trail-end check and packet readout.
module combiner
  import mbrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   soft_valid,
  input  logic [4:0]             soft_channel,
  input  logic [8:0]             soft_position,
  input  logic [1:0]             soft_count,
  input  logic [2:0][4:0]        soft_value,
  input  logic                   hdr_valid,
  input  logic [4:0]             hdr_channel,
  input  logic                   hdr_ok,
  input  logic [3:0]             hdr_seq,
  input  logic                   end_valid,
  input  logic [4:0]             end_channel,
  input  logic [7:0]             end_snr,
  input  logic [1:0]             end_rate,

  output logic                   packet_valid,
  output logic [7:0]             packet_data,
  output logic                   packet_last,
  input  logic                   packet_ready,
  input  logic                   packet_sent,
  input  logic                   packet_link,

  output logic [CHANNELS-1:0]    pending,
  output logic                   init_done,
  output logic                   count_buffer_clear,
  output logic                   count_soft_discard,
  output logic                   count_packet_queued,
  output logic                   count_crc_fail,

  input  logic [MBIST_CMD_W-1:0] mbist_cmd,
  output logic [1:0]             mbist_fail
);

  localparam logic [1:0] MODE_IGNORE = 2'd0;   // no header, or the header failed
  localparam logic [1:0] MODE_COMBINE = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;  // header passed while the channel was pending
  localparam int QUEUE_DEPTH = 4;

  // DEMODULATOR INPUT REGISTERS
  // Symbols and trail ends take one cycle more than headers, so a header has already
  // set the channel's mode when a symbol or an end of the same cycle looks it up.
  logic            soft_valid_d;
  logic [4:0]      soft_channel_d;
  logic [8:0]      soft_position_d;
  logic [1:0]      soft_count_d;
  logic [2:0][4:0] soft_value_d;
  logic            end_valid_d;
  logic [4:0]      end_channel_d;
  logic [7:0]      end_snr_d;
  logic [1:0]      end_rate_d;
  logic            soft_valid_q;
  logic [4:0]      soft_channel_q;
  logic [8:0]      soft_position_q;
  logic [1:0]      soft_count_q;
  logic [2:0][4:0] soft_value_q;
  logic            hdr_valid_q;
  logic [4:0]      hdr_channel_q;
  logic            hdr_ok_q;
  logic [3:0]      hdr_seq_q;
  logic            end_valid_q;
  logic [4:0]      end_channel_q;
  logic [7:0]      end_snr_q;
  logic [1:0]      end_rate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid_d <= 1'b0;
      soft_channel_d <= 5'd0;
      soft_position_d <= 9'd0;
      soft_count_d <= 2'd0;
      soft_value_d <= '0;
      end_valid_d <= 1'b0;
      end_channel_d <= 5'd0;
      end_snr_d <= 8'd0;
      end_rate_d <= 2'd0;
      soft_valid_q <= 1'b0;
      soft_channel_q <= 5'd0;
      soft_position_q <= 9'd0;
      soft_count_q <= 2'd0;
      soft_value_q <= '0;
      hdr_valid_q <= 1'b0;
      hdr_channel_q <= 5'd0;
      hdr_ok_q <= 1'b0;
      hdr_seq_q <= 4'd0;
      end_valid_q <= 1'b0;
      end_channel_q <= 5'd0;
      end_snr_q <= 8'd0;
      end_rate_q <= 2'd0;
    end else begin
      soft_valid_d <= soft_valid && init_done;
      soft_channel_d <= soft_channel;
      soft_position_d <= soft_position;
      soft_count_d <= soft_count;
      soft_value_d <= soft_value;
      end_valid_d <= end_valid && init_done;
      end_channel_d <= end_channel;
      end_snr_d <= end_snr;
      end_rate_d <= end_rate;

      soft_valid_q <= soft_valid_d;
      soft_channel_q <= soft_channel_d;
      soft_position_q <= soft_position_d;
      soft_count_q <= soft_count_d;
      soft_value_q <= soft_value_d;
      hdr_valid_q <= hdr_valid && init_done;
      hdr_channel_q <= hdr_channel;
      hdr_ok_q <= hdr_ok;
      hdr_seq_q <= hdr_seq;
      end_valid_q <= end_valid_d;
      end_channel_q <= end_channel_d;
      end_snr_q <= end_snr_d;
      end_rate_q <= end_rate_d;
    end
  end

  // CHANNEL STATE
  logic [CHANNELS-1:0][1:0] mode;
  logic [CHANNELS-1:0][3:0] seq;
  logic [CHANNELS-1:0]      seq_known;
  logic [CHANNELS-1:0]      fresh;          // cleared for a new sequence, words not yet zeroed
  logic [CHANNELS-1:0]      touched;
  logic [CHANNELS-1:0][4:0] first_word;
  logic [CHANNELS-1:0][4:0] last_word;
  logic [CHANNELS-1:0]      check_request;
  logic [CHANNELS-1:0]      clear_request;
  logic [CHANNELS-1:0][7:0] snr;
  logic [CHANNELS-1:0][1:0] rate;

  // EVENT DECISIONS
  logic [1:0] hdr_mode;
  logic       hdr_new_seq;
  logic       soft_push;
  logic       soft_discard;
  logic [1:0] soft_kept;
  logic       end_check;

  always_comb begin
    hdr_new_seq = 1'b0;
    if (!hdr_ok_q) begin
      hdr_mode = MODE_IGNORE;
    end else if (pending[hdr_channel_q]) begin
      hdr_mode = MODE_DISCARD;
    end else begin
      hdr_mode = MODE_COMBINE;
      hdr_new_seq = !seq_known[hdr_channel_q] || (seq[hdr_channel_q] != hdr_seq_q);
    end
  end

  // positions 256 and up are dropped
  always_comb begin
    soft_kept = soft_count_q;
    if (soft_position_q[7:0] == 8'd255) begin
      soft_kept = 2'd1;
    end else if (soft_position_q[7:0] == 8'd254 && soft_count_q == 2'd3) begin
      soft_kept = 2'd2;
    end
  end

  assign soft_push = soft_valid_q && (mode[soft_channel_q] == MODE_COMBINE) && !soft_position_q[8] && (soft_count_q != 2'd0);
  assign soft_discard = soft_valid_q && (mode[soft_channel_q] == MODE_DISCARD);
  assign end_check = end_valid_q && (mode[end_channel_q] == MODE_COMBINE);

  // SYMBOL QUEUE
  logic [QUEUE_DEPTH-1:0][4:0]      queue_channel;
  logic [QUEUE_DEPTH-1:0][7:0]      queue_position;
  logic [QUEUE_DEPTH-1:0][1:0]      queue_count;
  logic [QUEUE_DEPTH-1:0][2:0][4:0] queue_value;
  logic [2:0]                       queue_write;
  logic [2:0]                       queue_read;
  logic                             queue_empty;
  logic                             queue_full;
  logic                             queue_push;
  logic                             queue_load;
  logic                             queue_pop;

  assign queue_empty = (queue_write == queue_read);
  assign queue_full = (queue_write == {~queue_read[2], queue_read[1:0]});
  assign queue_push = soft_push && !queue_full;

  // The entry gates leave out the channel's mode, which arrives late through the channel
  // select, so soft_push still qualifies the load.
  assign queue_load = soft_valid_q && !soft_position_q[8] && (soft_count_q != 2'd0) && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic            clk_entry;
    logic [4:0]      entry_channel;
    logic [7:0]      entry_position;
    logic [1:0]      entry_count;
    logic [2:0][4:0] entry_value;

    assign queue_channel[e] = entry_channel;
    assign queue_position[e] = entry_position;
    assign queue_count[e] = entry_count;
    assign queue_value[e] = entry_value;

    // Gates in front of reset flops also open while reset is low, because a reset held from
    // time zero has no falling edge and simulation then applies it only at a clock edge.
    clock_gate u_gate_entry (
      .clk(clk),
      .enable(!rst_n || queue_load && (queue_write[1:0] == 2'(e))),
      .test_enable(test_enable),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        entry_channel <= 5'd0;
        entry_position <= 8'd0;
        entry_count <= 2'd0;
        entry_value <= '0;
      end else if (soft_push) begin
        entry_channel <= soft_channel_q;
        entry_position <= soft_position_q[7:0];
        entry_count <= soft_kept;
        entry_value <= soft_value_q;
      end
    end
  end

  // WORD OPERATIONS
  // A symbol whose positions cross a word boundary becomes two word updates.
  logic [4:0]      head_channel;
  logic [7:0]      head_position;
  logic [1:0]      head_count;
  logic [2:0][4:0] head_value;
  logic            head_split;
  logic            second_half;
  logic [4:0]      op_word;
  logic [3:0]      op_offset;      // byte of the first position, signed
  logic            op_macro;
  logic [8:0]      op_address;
  logic            op_fresh;
  logic            op_touched;
  logic            op_zero;
  logic            issue;
  logic [1:0]      write_due;

  assign head_channel = queue_channel[queue_read[1:0]];
  assign head_position = queue_position[queue_read[1:0]];
  assign head_count = queue_count[queue_read[1:0]];
  assign head_value = queue_value[queue_read[1:0]];

  assign head_split = ({1'b0, head_position[2:0]} + {2'b00, head_count}) > 4'd8;
  assign op_word = head_position[7:3] + {4'd0, second_half};
  assign op_offset = {1'b0, head_position[2:0]} - {second_half, 3'b000};
  assign op_macro = head_channel[4];
  assign op_address = {head_channel[3:0], op_word};

  // In a fresh buffer the first update of each word starts from zero instead of the old contents
  assign op_fresh = fresh[head_channel];
  assign op_touched = touched[head_channel];
  assign op_zero = op_fresh && (!op_touched || (op_word > last_word[head_channel]));

  assign issue = !queue_empty && !write_due[op_macro];
  assign queue_pop = issue && (second_half || !head_split);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else if (issue) begin
      second_half <= head_split && !second_half;
    end
  end

  // READ-MODIFY-WRITE PIPELINE
  // t1 holds the read at the macro inputs, t2 the macro access, t3 the registered read data.
  logic            t1_valid;
  logic            t1_macro;
  logic [8:0]      t1_address;
  logic [3:0]      t1_offset;
  logic [1:0]      t1_count;
  logic [2:0][4:0] t1_value;
  logic            t1_zero;
  logic [7:0]      t1_enable;
  logic [7:0][4:0] t1_byte_value;
  logic            t2_valid;
  logic            t2_macro;
  logic [8:0]      t2_address;
  logic [7:0]      t2_enable;
  logic [7:0][4:0] t2_byte_value;
  logic            t2_zero;
  logic            t3_valid;
  logic            t3_macro;
  logic [8:0]      t3_address;
  logic [7:0]      t3_enable;
  logic [7:0][4:0] t3_byte_value;
  logic            t3_zero;
  logic            t3_newest;      // the word was updated by the previous result
  logic            t3_older;       // the word was updated by the result before that
  logic [63:0]     merge_base;
  logic [63:0]     merge_word;
  logic [63:0]     result;
  logic [63:0]     result_previous;
  logic            result_valid;
  logic            result_macro;
  logic [8:0]      result_address;
  logic [1:0][63:0] ram_dout;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] k;
      k = 5'(j) - {t1_offset[3], t1_offset};
      t1_enable[j] = !k[4] && (k[3:0] < {2'b00, t1_count});
      case (k[1:0])
        2'd0: t1_byte_value[j] = t1_value[0];
        2'd1: t1_byte_value[j] = t1_value[1];
        default: t1_byte_value[j] = t1_value[2];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_macro <= 1'b0;
      t1_address <= 9'd0;
      t1_offset <= 4'd0;
      t1_count <= 2'd0;
      t1_value <= '0;
      t1_zero <= 1'b0;
      t2_valid <= 1'b0;
      t2_macro <= 1'b0;
      t2_address <= 9'd0;
      t2_enable <= 8'd0;
      t2_byte_value <= '0;
      t2_zero <= 1'b0;
      t3_valid <= 1'b0;
      t3_macro <= 1'b0;
      t3_address <= 9'd0;
      t3_enable <= 8'd0;
      t3_byte_value <= '0;
      t3_zero <= 1'b0;
      t3_newest <= 1'b0;
      t3_older <= 1'b0;
    end else begin
      t1_valid <= issue;
      t1_macro <= op_macro;
      t1_address <= op_address;
      t1_offset <= op_offset;
      t1_count <= head_count;
      t1_value <= head_value;
      t1_zero <= op_zero;

      t2_valid <= t1_valid;
      t2_macro <= t1_macro;
      t2_address <= t1_address;
      t2_enable <= t1_enable;
      t2_byte_value <= t1_byte_value;
      t2_zero <= t1_zero;

      t3_valid <= t2_valid;
      t3_macro <= t2_macro;
      t3_address <= t2_address;
      t3_enable <= t2_enable;
      t3_byte_value <= t2_byte_value;
      t3_zero <= t2_zero;
      t3_newest <= t3_valid && (t3_macro == t2_macro) && (t3_address == t2_address);
      t3_older <= result_valid && (result_macro == t2_macro) && (result_address == t2_address);
    end
  end

  // FORWARDING
  // The two results written after this word was read are newer than the macro data.
  always_comb begin
    if (t3_zero) begin
      merge_base = 64'd0;
    end else if (t3_newest) begin
      merge_base = result;
    end else if (t3_older) begin
      merge_base = result_previous;
    end else begin
      merge_base = ram_dout[t3_macro];
    end
  end

  combiner_merge u_merge (
    .word_in(merge_base),
    .byte_enable(t3_enable),
    .byte_value(t3_byte_value),
    .word_out(merge_word)
  );

  // The result register is the write data of both macros, so it is zero whenever no
  // update is written and a zero write may then use either macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 64'd0;
      result_previous <= 64'd0;
      result_valid <= 1'b0;
      result_macro <= 1'b0;
      result_address <= 9'd0;
    end else begin
      result <= t3_valid ? merge_word : 64'd0;
      result_previous <= result;
      result_valid <= t3_valid;
      result_macro <= t3_macro;
      result_address <= t3_address;
    end
  end

  logic rmw_idle;
  assign rmw_idle = !soft_valid_d && !soft_valid_q && queue_empty && !t1_valid && !t2_valid && !t3_valid;

  // TRAIL-END CHECK
  logic [4:0] check_channel;
  logic       check_op;
  logic       check_op_write;
  logic [4:0] check_word;
  logic       check_grant;
  logic       check_fresh_done;
  logic       check_done;
  logic       check_pass;
  logic       check_crc_fail;

  combiner_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .check_request(check_request),
    .rmw_idle(rmw_idle),
    .channel(check_channel),
    .channel_fresh(fresh[check_channel]),
    .channel_touched(touched[check_channel]),
    .channel_first(first_word[check_channel]),
    .channel_last(last_word[check_channel]),
    .op_valid(check_op),
    .op_write(check_op_write),
    .op_word(check_word),
    .op_grant(check_grant),
    .read_data(ram_dout[check_channel[4]]),
    .fresh_done(check_fresh_done),
    .done(check_done),
    .passed(check_pass),
    .failed(check_crc_fail)
  );

  // PACKET READOUT
  logic [4:0] readout_channel;
  logic       readout_op;
  logic [4:0] readout_word;
  logic       readout_grant;
  logic       readout_done;

  combiner_readout u_readout (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(check_pass),
    .push_channel(check_channel),
    .channel(readout_channel),
    .channel_seq(seq[readout_channel]),
    .channel_rate(rate[readout_channel]),
    .channel_snr(snr[readout_channel]),
    .op_valid(readout_op),
    .op_word(readout_word),
    .op_grant(readout_grant),
    .read_data(ram_dout[readout_channel[4]]),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .packet_last(packet_last),
    .packet_ready(packet_ready),
    .packet_sent(packet_sent),
    .packet_link(packet_link),
    .done(readout_done)
  );

  // CLEAR AFTER SENDING
  logic       clk_clear_channel;
  logic       clear_busy;
  logic       clear_start;
  logic [4:0] clear_channel;
  logic [4:0] clear_word;
  logic [4:0] clear_pick;
  logic       clear_grant;
  logic       clear_done;

  combiner_pick u_clear_pick (
    .request(clear_request),
    .channel(clear_pick)
  );

  assign clear_start = !clear_busy && (|clear_request);
  assign clear_done = clear_grant && (clear_word == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_word <= 5'd0;
    end else if (!clear_busy) begin
      clear_word <= 5'd0;
      if (|clear_request) begin
        clear_busy <= 1'b1;
      end
    end else if (clear_grant) begin
      clear_word <= clear_word + 5'd1;
      clear_busy <= !clear_done;
    end
  end

  clock_gate u_gate_clear_channel (
    .clk(clk),
    .enable(!rst_n || clear_start),
    .test_enable(test_enable),
    .gated_clk(clk_clear_channel)
  );

  always_ff @(posedge clk_clear_channel or negedge rst_n) begin
    if (!rst_n) begin
      clear_channel <= 5'd0;
    end else begin
      clear_channel <= clear_pick;
    end
  end

  // MACRO ARBITRATION
  // Update writes come three cycles after their read and take the port first. Zero
  // writes also need the result register to be zero, so they wait for a cycle with
  // no update result.
  logic [1:0]      rmw_read;
  logic            clk_init;
  logic [8:0]      init_address;
  logic [1:0]      ram_men;
  logic [1:0]      ram_wen;
  logic [1:0]      ram_ren;
  logic [1:0][8:0] ram_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_due[m] = t3_valid && (t3_macro == 1'(m));
      rmw_read[m] = issue && (op_macro == 1'(m));
    end
  end

  assign readout_grant = readout_op && !write_due[readout_channel[4]] && !rmw_read[readout_channel[4]];

  assign check_grant = check_op
                       && !write_due[check_channel[4]]
                       && !rmw_read[check_channel[4]]
                       && !(readout_grant && readout_channel[4] == check_channel[4])
                       && !(check_op_write && t3_valid);

  assign clear_grant = clear_busy
                       && !t3_valid
                       && !rmw_read[clear_channel[4]]
                       && !(readout_grant && readout_channel[4] == clear_channel[4])
                       && !(check_grant && check_channel[4] == clear_channel[4]);

  clock_gate u_gate_init (
    .clk(clk),
    .enable(!rst_n || !init_done),
    .test_enable(test_enable),
    .gated_clk(clk_init)
  );

  always_ff @(posedge clk_init or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= 9'd0;
      init_done <= 1'b0;
    end else begin
      init_address <= init_address + 9'd1;
      init_done <= (init_address == 9'd511);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 2'b00;
      ram_wen <= 2'b00;
      ram_ren <= 2'b00;
      ram_address <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        ram_men[m] <= 1'b1;
        ram_wen[m] <= 1'b0;
        ram_ren[m] <= 1'b0;
        if (!init_done) begin
          ram_wen[m] <= 1'b1;
          ram_address[m] <= init_address;
        end else if (write_due[m]) begin
          ram_wen[m] <= 1'b1;
          ram_address[m] <= t3_address;
        end else if (rmw_read[m]) begin
          ram_ren[m] <= 1'b1;
          ram_address[m] <= op_address;
        end else if (readout_grant && readout_channel[4] == 1'(m)) begin
          ram_ren[m] <= 1'b1;
          ram_address[m] <= {readout_channel[3:0], readout_word};
        end else if (check_grant && check_channel[4] == 1'(m)) begin
          ram_wen[m] <= check_op_write;
          ram_ren[m] <= !check_op_write;
          ram_address[m] <= {check_channel[3:0], check_word};
        end else if (clear_grant && clear_channel[4] == 1'(m)) begin
          ram_wen[m] <= 1'b1;
          ram_address[m] <= {clear_channel[3:0], clear_word};
        end else begin
          ram_men[m] <= 1'b0;
        end
      end
    end
  end

  // FRAGMENT MACROS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_512x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(ram_men[m]),
      .wen(ram_wen[m]),
      .ren(ram_ren[m]),
      .addr(ram_address[m]),
      .din(result),
      .bm({64{1'b1}}),
      .dout(ram_dout[m]),
      .mbist_cmd(mbist_cmd),
      .mbist_fail(mbist_fail[m])
    );
  end

  // CHANNEL STATE UPDATES
  // Later assignments take priority: the header over the word updates and the cleanup,
  // and over a trail end of the previous cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= '0;
      fresh <= '0;
      touched <= '0;
      last_word <= '0;
      check_request <= '0;
      clear_request <= '0;
      pending <= '0;
    end else begin
      if (issue && op_fresh) begin
        touched[head_channel] <= 1'b1;
        // Kept on the free clock, because op_zero follows the word adder
        // and would come too late for a gate
        if (op_zero) begin
          last_word[head_channel] <= op_word;
        end
      end

      if (check_fresh_done) begin
        fresh[check_channel] <= 1'b0;
      end

      if (end_valid_q) begin
        mode[end_channel_q] <= MODE_IGNORE;
      end
      if (hdr_valid_q) begin
        mode[hdr_channel_q] <= hdr_mode;
        if (hdr_new_seq) begin
          fresh[hdr_channel_q] <= 1'b1;
          touched[hdr_channel_q] <= 1'b0;
        end
      end

      if (check_done) begin
        check_request[check_channel] <= 1'b0;
      end
      if (end_check) begin
        check_request[end_channel_q] <= 1'b1;
      end

      if (clear_done) begin
        pending[clear_channel] <= 1'b0;
      end
      if (check_pass) begin
        pending[check_channel] <= 1'b1;
      end

      if (clear_start) begin
        clear_request[clear_pick] <= 1'b0;
      end
      if (readout_done) begin
        clear_request[readout_channel] <= 1'b1;
      end
    end
  end

  // CHANNEL BANKS
  // The sequence gate opens on any header of the channel, and the sequence compare, which
  // settles late, decides the load inside.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       clk_sequence;
    logic       clk_first;
    logic       clk_trail_end;
    logic [3:0] entry_seq;
    logic       entry_seq_known;
    logic [4:0] entry_first;
    logic [7:0] entry_snr;
    logic [1:0] entry_rate;

    assign seq[c] = entry_seq;
    assign seq_known[c] = entry_seq_known;
    assign first_word[c] = entry_first;
    assign snr[c] = entry_snr;
    assign rate[c] = entry_rate;

    clock_gate u_gate_sequence (
      .clk(clk),
      .enable(!rst_n || hdr_valid_q && (hdr_channel_q == 5'(c))),
      .test_enable(test_enable),
      .gated_clk(clk_sequence)
    );

    always_ff @(posedge clk_sequence or negedge rst_n) begin
      if (!rst_n) begin
        entry_seq <= 4'd0;
        entry_seq_known <= 1'b0;
      end else if (hdr_new_seq) begin
        entry_seq <= hdr_seq_q;
        entry_seq_known <= 1'b1;
      end
    end

    clock_gate u_gate_first (
      .clk(clk),
      .enable(!rst_n || issue && fresh[c] && !touched[c] && (head_channel == 5'(c))),
      .test_enable(test_enable),
      .gated_clk(clk_first)
    );

    always_ff @(posedge clk_first or negedge rst_n) begin
      if (!rst_n) begin
        entry_first <= 5'd0;
      end else begin
        entry_first <= op_word;
      end
    end

    clock_gate u_gate_trail_end (
      .clk(clk),
      .enable(!rst_n || end_valid_q && (end_channel_q == 5'(c)) && (mode[c] == MODE_COMBINE)),
      .test_enable(test_enable),
      .gated_clk(clk_trail_end)
    );

    always_ff @(posedge clk_trail_end or negedge rst_n) begin
      if (!rst_n) begin
        entry_snr <= 8'd0;
        entry_rate <= 2'd0;
      end else begin
        entry_snr <= end_snr_q;
        entry_rate <= end_rate_q;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_buffer_clear <= 1'b0;
      count_soft_discard <= 1'b0;
      count_packet_queued <= 1'b0;
      count_crc_fail <= 1'b0;
    end else begin
      count_buffer_clear <= hdr_valid_q && hdr_new_seq;
      count_soft_discard <= soft_discard;
      count_packet_queued <= check_pass;
      count_crc_fail <= check_crc_fail;
    end
  end

endmodule

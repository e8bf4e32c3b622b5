// Receiver core: sample input, onset detection, demodulation, combining and the host port.
module asmara_core
  import mbrx_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,          // clock gates' test enable

  input  logic        smp_clk,
  input  logic        smp_sync,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  input  logic [7:0]  host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [7:0]  host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  output logic        host_clk,

  input  logic        bist_select,     // TCK level
  input  logic        bist_start,      // TCK toggle
  output logic [11:0] bist_status
);

  localparam int HISTORY_MACROS = LANES / 4;

  // CLOCKS AND RESETS
  logic clk_smp;
  logic clk_host;
  logic host_edge_next;
  logic rst_core_n;
  logic rst_bist_n;
  logic rst_smp_n;
  logic rst_host_n;
  logic bist_hold;

  clocks u_clocks (
    .clk(clk),
    .smp_clk(smp_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_hold(bist_hold),
    .clk_smp(clk_smp),
    .clk_host(clk_host),
    .host_clk(host_clk),
    .host_edge_next(host_edge_next),
    .rst_core_n(rst_core_n),
    .rst_bist_n(rst_bist_n),
    .rst_smp_n(rst_smp_n),
    .rst_host_n(rst_host_n)
  );

  // MEMORY BIST
  logic [MBIST_CMD_W-1:0]  mbist_cmd;
  logic [MBIST_MACROS-1:0] mbist_fail;
  logic [HISTORY_MACROS-1:0] history_fail;
  logic [2:0] state_fail;
  logic [1:0] fragment_fail;

  assign mbist_fail = {fragment_fail, state_fail, history_fail[3:0]};

  mbist u_mbist (
    .clk(clk),
    .rst_n(rst_bist_n),
    .test_enable(scan_en),
    .host_edge_next(host_edge_next),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .mbist_fail(mbist_fail),
    .mbist_cmd(mbist_cmd),
    .bist_hold(bist_hold),
    .bist_status(bist_status)
  );

  // SAMPLE INPUT AND SLOTS
  logic       sample_valid;
  logic [4:0] sample_channel;
  logic [7:0] sample_i;
  logic [7:0] sample_q;
  logic       sample_take;
  logic [3:0] sample_dropped;
  logic       units_ready;
  logic       slot_valid;
  logic [1:0] slot_cycle;
  logic [4:0] slot_channel;
  logic [7:0] slot_i;
  logic [7:0] slot_q;
  logic       count_processed;
  logic [3:0] count_dropped;

  sample_in u_sample_in (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_sync(smp_sync),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_take(sample_take),
    .sample_dropped(sample_dropped)
  );

  slot_timer u_slot (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_dropped(sample_dropped),
    .sample_take(sample_take),
    .units_ready(units_ready),
    .slot_valid(slot_valid),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .slot_i(slot_i),
    .slot_q(slot_q),
    .count_processed(count_processed),
    .count_dropped(count_dropped)
  );

  // ONSET DETECTION
  logic             eval_valid;
  logic [4:0]       eval_channel;
  logic             eval_flag;
  logic [1:0]       eval_phase;
  logic [1:0]       eval_bin;
  logic [13:0]      eval_peak;
  logic [3:0][13:0] eval_mag;
  logic [3:0][13:0] eval_bin_re;
  logic [3:0][13:0] eval_bin_im;
  logic [63:0]      eval_newest_word;
  logic [31:0]      trail_open;
  logic [7:0]       cfg_thr_k;
  logic [13:0]      cfg_thr_min;
  logic [2:0]       cfg_frac_shift;
  logic [2:0]       cfg_floor_shift;
  logic [7:0]       cfg_end_level;
  logic [7:0]       cfg_rate_snr1;
  logic [7:0]       cfg_rate_snr2;
  logic [4:0]       floor_sel;
  logic [13:0]      floor_value;

  onset_detector #(.LANES(LANES)) u_onset (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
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
    .eval_word_index(),
    .trail_open(trail_open),
    .cfg_thr_k(cfg_thr_k),
    .cfg_thr_min(cfg_thr_min),
    .cfg_frac_shift(cfg_frac_shift),
    .cfg_floor_shift(cfg_floor_shift),
    .floor_sel(floor_sel),
    .floor_value(floor_value),
    .count_evaluation(),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(history_fail)
  );

  // ESTIMATOR, LOOP STATE AND DEMODULATOR
  logic              soft_valid;
  logic [4:0]        soft_channel;
  logic [8:0]        soft_position;
  logic [1:0]        soft_count;
  logic [2:0][4:0]   soft_value;
  logic              packet_valid;
  logic [7:0]        packet_data;
  logic              packet_last;
  logic              packet_ready;
  logic              packet_sent;
  logic              packet_link;
  logic [31:0]       pending;
  logic              fragment_init_done;
  logic              count_buffer_clear;
  logic              count_soft_discard;
  logic              count_packet_queued;
  logic              count_crc_fail;
  logic              hdr_valid;
  logic [4:0]        hdr_channel;
  logic              hdr_ok;
  logic [3:0]        hdr_seq;
  logic              end_valid;
  logic [4:0]        end_channel;
  logic [7:0]        end_snr;
  logic [1:0]        end_rate;
  logic              count_trail_opened;
  logic              count_trail_restarted;
  logic              count_header_fail;
  logic              est_req;
  logic              est_write;
  logic [4:0]        est_channel;
  logic [191:0]      est_wdata;
  logic              est_ack;
  logic              est_rvalid;
  logic [191:0]      state_rdata;
  logic              state_wr_valid;
  logic [4:0]        state_wr_channel;
  logic [191:0]      state_wr_data;
  logic              inflight_valid;
  logic [4:0]        inflight_channel;
  logic              result_req;
  logic [4:0]        result_channel;
  logic [191:0]      result_wdata;
  logic              result_ack;
  logic              state_rd_req;
  logic [5:0]        state_rd_addr;
  logic              state_rd_ack;
  logic [191:0]      state_rd_data;
  logic              state_init_done;

  estimator u_estimator (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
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
    .hdr_valid(hdr_valid),
    .hdr_channel(hdr_channel),
    .hdr_ok(hdr_ok),
    .end_valid(end_valid),
    .end_channel(end_channel),
    .trail_open(trail_open),
    .header_done(),
    .count_trail_opened(count_trail_opened),
    .count_trail_restarted(count_trail_restarted),
    .est_req(est_req),
    .est_write(est_write),
    .est_channel(est_channel),
    .est_wdata(est_wdata),
    .est_ack(est_ack),
    .est_rvalid(est_rvalid),
    .state_rdata(state_rdata)
  );

  state_mem u_state_mem (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .slot_valid(slot_valid),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .rdata(state_rdata),
    .demod_wr_valid(state_wr_valid),
    .demod_wr_channel(state_wr_channel),
    .demod_wr_data(state_wr_data),
    .inflight_valid(inflight_valid),
    .inflight_channel(inflight_channel),
    .est_req(est_req),
    .est_write(est_write),
    .est_channel(est_channel),
    .est_wdata(est_wdata),
    .est_ack(est_ack),
    .est_rvalid(est_rvalid),
    .result_req(result_req),
    .result_channel(result_channel),
    .result_wdata(result_wdata),
    .result_ack(result_ack),
    .state_rd_req(state_rd_req),
    .state_rd_addr(state_rd_addr),
    .state_rd_ack(state_rd_ack),
    .state_rd_data(state_rd_data),
    .init_done(state_init_done),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(state_fail)
  );

  demod u_demod (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .slot_valid(slot_valid),
    .slot_cycle(slot_cycle),
    .slot_channel(slot_channel),
    .slot_i(slot_i),
    .slot_q(slot_q),
    .trail_open(trail_open),
    .cfg_end_level(cfg_end_level),
    .cfg_rate_snr1(cfg_rate_snr1),
    .cfg_rate_snr2(cfg_rate_snr2),
    .state_rdata(state_rdata),
    .state_wr_valid(state_wr_valid),
    .state_wr_channel(state_wr_channel),
    .state_wr_data(state_wr_data),
    .inflight_valid(inflight_valid),
    .inflight_channel(inflight_channel),
    .result_wr_req(result_req),
    .result_wr_channel(result_channel),
    .result_wr_data(result_wdata),
    .result_wr_ack(result_ack),
    .soft_valid(soft_valid),
    .soft_channel(soft_channel),
    .soft_position(soft_position),
    .soft_count(soft_count),
    .soft_value(soft_value),
    .hdr_valid(hdr_valid),
    .hdr_channel(hdr_channel),
    .hdr_ok(hdr_ok),
    .hdr_seq(hdr_seq),
    .hdr_frag_start(),
    .hdr_mod(),
    .end_valid(end_valid),
    .end_channel(end_channel),
    .end_snr(end_snr),
    .end_rate(end_rate),
    .count_header_fail(count_header_fail)
  );

  // COMBINER
  combiner u_combiner (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .soft_valid(soft_valid),
    .soft_channel(soft_channel),
    .soft_position(soft_position),
    .soft_count(soft_count),
    .soft_value(soft_value),
    .hdr_valid(hdr_valid),
    .hdr_channel(hdr_channel),
    .hdr_ok(hdr_ok),
    .hdr_seq(hdr_seq),
    .end_valid(end_valid),
    .end_channel(end_channel),
    .end_snr(end_snr),
    .end_rate(end_rate),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .packet_last(packet_last),
    .packet_ready(packet_ready),
    .packet_sent(packet_sent),
    .packet_link(packet_link),
    .pending(pending),
    .init_done(fragment_init_done),
    .count_buffer_clear(count_buffer_clear),
    .count_soft_discard(count_soft_discard),
    .count_packet_queued(count_packet_queued),
    .count_crc_fail(count_crc_fail),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(fragment_fail)
  );

  assign units_ready = state_init_done & fragment_init_done;

  // HOST PORT AND REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [13:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        count_rx_error;

  host_port u_host (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .clk_host(clk_host),
    .rst_host_n(rst_host_n),
    .host_edge_next(host_edge_next),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .packet_last(packet_last),
    .packet_ready(packet_ready),
    .packet_sent(packet_sent),
    .packet_link(packet_link),
    .count_rx_error(count_rx_error)
  );

  regs u_regs (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_thr_k(cfg_thr_k),
    .cfg_thr_min(cfg_thr_min),
    .cfg_frac_shift(cfg_frac_shift),
    .cfg_floor_shift(cfg_floor_shift),
    .cfg_end_level(cfg_end_level),
    .cfg_rate_snr1(cfg_rate_snr1),
    .cfg_rate_snr2(cfg_rate_snr2),
    .count_processed(count_processed),
    .count_dropped(count_dropped),
    .count_trail_opened(count_trail_opened),
    .count_trail_restarted(count_trail_restarted),
    .count_header_fail(count_header_fail),
    .count_buffer_clear(count_buffer_clear),
    .count_soft_discard(count_soft_discard),
    .count_packet_queued(count_packet_queued),
    .count_crc_fail(count_crc_fail),
    .count_packet_sent(packet_sent),
    .count_rx_error(count_rx_error),
    .trail_open(trail_open),
    .pending(pending),
    .ready(units_ready),
    .floor_sel(floor_sel),
    .floor_value(floor_value),
    .state_rd_req(state_rd_req),
    .state_rd_addr(state_rd_addr),
    .state_rd_ack(state_rd_ack),
    .state_rd_data(state_rd_data)
  );

endmodule

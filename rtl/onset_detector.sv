// Trail onset detector: the sample history and the correlator bank that reads it.
module onset_detector
  import mbrx_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    slot_valid,
  input  logic [1:0]              slot_cycle,
  input  logic [4:0]              slot_channel,
  input  logic [7:0]              slot_i,
  input  logic [7:0]              slot_q,

  output logic                    eval_valid,
  output logic [4:0]              eval_channel,
  output logic                    eval_flag,
  output logic [1:0]              eval_phase,
  output logic [1:0]              eval_bin,
  output logic [13:0]             eval_peak,
  output logic [3:0][13:0]        eval_mag,
  output logic [3:0][13:0]        eval_bin_re,
  output logic [3:0][13:0]        eval_bin_im,
  output logic [63:0]             eval_newest_word,
  output logic [4:0]              eval_word_index,
  input  logic [31:0]             trail_open,
  input  logic [7:0]              cfg_thr_k,
  input  logic [13:0]             cfg_thr_min,
  input  logic [2:0]              cfg_frac_shift,
  input  logic [2:0]              cfg_floor_shift,
  input  logic [4:0]              floor_sel,
  output logic [13:0]             floor_value,
  output logic                    count_evaluation,

  input  logic [MBIST_CMD_W-1:0]  mbist_cmd,
  output logic [LANES/4-1:0]      mbist_fail
);

  localparam int MACROS = LANES / 4;

  logic                     burst_start;
  logic [4:0]               burst_channel;
  logic [4:0]               burst_word_index;
  logic                     read_valid;
  logic                     read_first;
  logic                     read_last;
  logic [MACROS-1:0][5:0]   read_index;
  logic [MACROS-1:0][63:0]  read_data;

  history #(
    .LANES (LANES)
  ) u_history (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .slot_valid       (slot_valid),
    .slot_cycle       (slot_cycle),
    .slot_channel     (slot_channel),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .burst_start      (burst_start),
    .burst_channel    (burst_channel),
    .burst_word_index (burst_word_index),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_index       (read_index),
    .read_data        (read_data),
    .mbist_cmd        (mbist_cmd),
    .mbist_fail       (mbist_fail)
  );

  correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .burst_start      (burst_start),
    .burst_channel    (burst_channel),
    .burst_word_index (burst_word_index),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_index       (read_index),
    .read_data        (read_data),
    .eval_valid       (eval_valid),
    .eval_channel     (eval_channel),
    .eval_flag        (eval_flag),
    .eval_phase       (eval_phase),
    .eval_bin         (eval_bin),
    .eval_peak        (eval_peak),
    .eval_mag         (eval_mag),
    .eval_bin_re      (eval_bin_re),
    .eval_bin_im      (eval_bin_im),
    .eval_newest_word (eval_newest_word),
    .eval_word_index  (eval_word_index),
    .trail_open       (trail_open),
    .cfg_thr_k        (cfg_thr_k),
    .cfg_thr_min      (cfg_thr_min),
    .cfg_frac_shift   (cfg_frac_shift),
    .cfg_floor_shift  (cfg_floor_shift),
    .floor_sel        (floor_sel),
    .floor_value      (floor_value),
    .count_evaluation (count_evaluation)
  );

endmodule

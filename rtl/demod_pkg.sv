// Word layouts of the loop-state memory, shared by the estimator and the demodulator.
package demod_pkg;

  localparam int STATE_WORD_BITS = 192;

  // TRAIL MODES
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_HEADER = 2'd1;
  localparam logic [1:0] MODE_PAYLOAD = 2'd2;

  // MODULATIONS
  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_8PSK = 2'd2;

  // TRAIL END CAUSES
  localparam logic [1:0] END_AMPLITUDE = 2'd0;
  localparam logic [1:0] END_LOCK = 2'd1;
  localparam logic [1:0] END_HEADER = 2'd2;
  localparam logic [1:0] END_LAST_POSITION = 2'd3;

  // LOOP STATE OF AN OPEN TRAIL (ADDRESS C)
  typedef struct packed {
    logic [15:0] history2;        // x[n-1], I in the upper byte
    logic [15:0] history1;        // x[n-2]
    logic [15:0] history0;        // x[n-3]
    logic [9:0]  last_i;          // previous symbol output
    logic [9:0]  last_q;
    logic [3:0]  last_decision;   // {q used, q negative, i used, i negative}
    logic [31:0] quality;         // signal and error sums, header bits during the header
    logic [11:0] amplitude;       // 1/8 LSB
    logic [15:0] frequency;       // 2^-18 cycle per symbol
    logic [15:0] phase;           // 2^-16 cycle
    logic [11:0] timing_rate;     // 2^-13 sample per symbol
    logic [11:0] timing;          // next symbol in samples after x[n-2], 9 fractional bits
    logic [2:0]  low_count;
    logic [2:0]  lock_count;
    logic [8:0]  position;        // header symbol index during the header
    logic [1:0]  modulation;
    logic [1:0]  mode;
  } loop_state_t;

  // CANDIDATE HELD IN THE IDLE WORD (ADDRESS C)
  // The preamble halves are 2 X[b] + cross and 2 X[b] - cross, with cross = (1 + j) X[b+1] + (1 - j) X[b-1].
  typedef struct packed {
    logic [15:0] cross_re;
    logic [15:0] cross_im;
    logic [13:0] base_re;         // X[b] of the winning phase
    logic [13:0] base_im;
    logic [13:0] left;            // B of the phase before the winner
    logic        left_valid;
    logic [13:0] centre;          // B of the winner, the candidate peak
    logic [13:0] right;           // B of the phase after the winner, unused for phase 3
    logic [1:0]  bin;
    logic [1:0]  sample_phase;
    logic [1:0]  mode;            // always idle
  } candidate_t;

  // PER-PACKET RESULT (ADDRESS 32 + C)
  typedef struct packed {
    logic [8:0]  position;        // next position after the last symbol
    logic [1:0]  modulation;
    logic        header_ok;
    logic [1:0]  cause;
    logic [1:0]  rate;
    logic [7:0]  snr;
  } result_t;

endpackage

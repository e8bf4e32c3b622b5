`timescale 1ns/1ps
module corr_unit_tb
  import mbrx_pkg::*;
#(
  parameter int LANES = 16
);

  localparam int MACROS = LANES / 4;
  localparam int WINDOW_WORDS = 32;
  localparam int FIELDS = 17;
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int INIT_CYCLES = 600;            // the core's init pass, 512 cycles and a few
  localparam int SHOWN_MISMATCHES = 10;

  localparam string FIELD_NAMES [FIELDS] = '{
    "channel", "flag", "phase", "bin", "peak",
    "mag0", "mag1", "mag2", "mag3",
    "re0", "re1", "re2", "re3",
    "im0", "im1", "im2", "im3"
  };

  typedef logic [15:0] record_t [FIELDS];

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     slot_valid = 1'b0;
  logic [1:0]               slot_cycle = '0;
  logic [4:0]               slot_channel = '0;
  logic [7:0]               slot_i = '0;
  logic [7:0]               slot_q = '0;
  logic                     eval_valid;
  logic [4:0]               eval_channel;
  logic                     eval_flag;
  logic [1:0]               eval_phase;
  logic [1:0]               eval_bin;
  logic [13:0]              eval_peak;
  logic [3:0][13:0]         eval_mag;
  logic [3:0][13:0]         eval_bin_re;
  logic [3:0][13:0]         eval_bin_im;
  logic [63:0]              eval_newest_word;
  logic [4:0]               eval_word_index;
  logic [7:0]               cfg_thr_k = 8'h30;
  logic [13:0]              cfg_thr_min = 14'h40;
  logic [2:0]               cfg_frac_shift = 3'd2;
  logic [2:0]               cfg_floor_shift = 3'd6;
  logic [13:0]              floor_value;
  logic                     count_evaluation;
  logic [MACROS-1:0]        mbist_fail;

  // DESIGN
  onset_detector #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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
    .eval_word_index(eval_word_index),
    .trail_open(32'd0),
    .cfg_thr_k(cfg_thr_k),
    .cfg_thr_min(cfg_thr_min),
    .cfg_frac_shift(cfg_frac_shift),
    .cfg_floor_shift(cfg_floor_shift),
    .floor_sel(5'd0),
    .floor_value(floor_value),
    .count_evaluation(count_evaluation),
    .mbist_cmd(MBIST_CMD_W'(1) << MBIST_CLEAR),
    .mbist_fail(mbist_fail)
  );

  always #4.1665 clk = ~clk;

  // CASE FILES
  string       smp_path;
  string       eval_path;
  string       reg_path;
  int          limit = 12;
  logic [19:0] stream [MAX_LINES];
  int          lines = 0;
  record_t     expected [MAX_RECORDS];
  int          records = 0;
  int          errors = 0;

  // field widths of the records file
  function automatic string format_field(int field, logic [15:0] value);
    if (field == 0) return $sformatf("%02h", value[7:0]);
    if (field < 4) return $sformatf("%1h", value[3:0]);
    return $sformatf("%04h", value);
  endfunction

  function automatic string format_record(record_t record);
    string text;
    text = format_field(0, record[0]);
    for (int f = 1; f < FIELDS; f++) text = {text, " ", format_field(f, record[f])};
    return text;
  endfunction

  task automatic fail_setup(string message);
    $display("corr: %s", message);
    errors++;
  endtask

  task automatic read_stream();
    int file;
    int count;
    string text;
    file = $fopen(smp_path, "r");
    if (file == 0) begin
      fail_setup($sformatf("cannot open %s", smp_path));
      return;
    end
    while (lines < MAX_LINES && $fgets(text, file) > 0) begin
      count = $sscanf(text, "%h", stream[lines]);
      if (count != 1) continue;
      if (stream[lines][19]) break;
      lines++;
    end
    $fclose(file);
    if (lines == 0 || lines == MAX_LINES) fail_setup($sformatf("%s holds no samples or no end marker", smp_path));
  endtask

  task automatic read_records();
    int file;
    int count;
    string text;
    int values [FIELDS];
    file = $fopen(eval_path, "r");
    if (file == 0) begin
      fail_setup($sformatf("cannot open %s", eval_path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      count = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                      values[8], values[9], values[10], values[11], values[12], values[13], values[14],
                      values[15], values[16]);
      if (count <= 0) continue;
      if (count != FIELDS || records == MAX_RECORDS) begin
        fail_setup($sformatf("%s line %0d: cannot read a record", eval_path, records + 1));
        break;
      end
      foreach (values[f]) expected[records][f] = 16'(values[f]);
      records++;
    end
    $fclose(file);
  endtask

  task automatic read_registers();
    int file;
    int address;
    int value;
    string text;
    file = $fopen(reg_path, "r");
    if (file == 0) begin
      fail_setup($sformatf("cannot open %s", reg_path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h %h", address, value) != 2) continue;
      case (8'(address))
        REG_THR_K:       cfg_thr_k = 8'(value);
        REG_THR_MIN:     cfg_thr_min = 14'(value);
        REG_FRAC_SHIFT:  cfg_frac_shift = 3'(value);
        REG_FLOOR_SHIFT: cfg_floor_shift = 3'(value);
        default:         fail_setup($sformatf("%s writes register %02h, which the correlator does not read", reg_path, address));
      endcase
    end
    $fclose(file);
  endtask

  // WORD COMPLETIONS
  // Each channel has at most one completed word waiting for its evaluation, because the same
  // channel's next sample comes 32 slots later. A partial word before the first whole one may be
  // evaluated or not, and its record is never compared.
  typedef struct {
    bit busy;
    bit partial;
    int word;
    int record;                                // index into expected, -1 before the window is full
  } completion_t;

  completion_t waiting [CHANNELS];
  int          received [CHANNELS];
  int          next_record = 0;
  int          missing = 0;

  task automatic note_sample(int channel);
    int sample;
    int first;
    sample = received[channel]++;
    first = (4 - channel % 4) % 4;
    if ((sample + channel) % 4 != 3) return;

    if (waiting[channel].busy && !waiting[channel].partial) begin
      missing++;
      if (missing <= SHOWN_MISMATCHES)
        $display("corr: channel %0d word %0d got no evaluation", channel, waiting[channel].word);
    end

    waiting[channel].busy = 1'b1;
    waiting[channel].partial = sample < first;
    waiting[channel].word = (sample - first) / 4;
    waiting[channel].record = -1;
    if (sample >= first && waiting[channel].word >= WINDOW_WORDS) waiting[channel].record = next_record++;
  endtask

  // RECORD COMPARE
  int      compared = 0;
  int      equal = 0;
  int      differing = 0;
  int      extra = 0;
  int      last_record = -1;
  record_t actual;

  task automatic compare_record();
    int channel;
    int record;
    bit same;
    string fields;

    actual[0] = 16'(eval_channel);
    actual[1] = 16'(eval_flag);
    actual[2] = 16'(eval_phase);
    actual[3] = 16'(eval_bin);
    actual[4] = 16'(eval_peak);
    for (int p = 0; p < 4; p++) begin
      actual[5 + p] = 16'(eval_mag[p]);
      actual[9 + p] = 16'(signed'(eval_bin_re[p]));
      actual[13 + p] = 16'(signed'(eval_bin_im[p]));
    end

    if ($isunknown(eval_channel)) begin
      extra++;
      $display("corr: evaluation at %.1f ns has an unknown channel", $realtime);
      return;
    end
    channel = int'(eval_channel);
    if (!waiting[channel].busy) begin
      extra++;
      if (extra <= SHOWN_MISMATCHES)
        $display("corr: evaluation of channel %0d at %.1f ns follows no completed word", channel, $realtime);
      return;
    end
    record = waiting[channel].record;
    waiting[channel].busy = 1'b0;
    if (record < 0) return;
    if (record >= records) begin
      extra++;
      if (extra <= SHOWN_MISMATCHES)
        $display("corr: evaluation of channel %0d word %0d at %.1f ns is beyond the %0d records of %s",
                 channel, waiting[channel].word, $realtime, records, eval_path);
      return;
    end

    if (record < last_record) begin
      errors++;
      $display("corr: record %0d arrived after record %0d", record + 1, last_record + 1);
    end
    last_record = record;
    compared++;

    same = 1'b1;
    fields = "";
    for (int f = 0; f < FIELDS; f++) begin
      if (actual[f] !== expected[record][f]) begin
        same = 1'b0;
        fields = {fields, $sformatf(" %s (%s, expected %s)", FIELD_NAMES[f], format_field(f, actual[f]),
                                    format_field(f, expected[record][f]))};
      end
    end
    if (same) begin
      equal++;
      return;
    end

    differing++;
    if (differing <= SHOWN_MISMATCHES)
      $display("corr: record %0d (channel %0d word %0d) at %.1f ns differs in%s", record + 1, channel,
               waiting[channel].word, $realtime, fields);
    if (differing == 1) begin
      $display("corr:   design   %s", format_record(actual));
      $display("corr:   expected %s", format_record(expected[record]));
    end
  endtask

  // LATENCY
  // Both signals are sampled on the falling edge. A read enable seen there is taken at the next
  // rising edge, and an eval_valid seen there was set by the last one.
  int edges = 0;
  bit reading = 1'b0;
  int burst_edges [$];
  int evaluations = 0;
  int worst = -1;
  int late = 0;

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    bit read;
    int latency;
    if (rst_n) begin
      read = dut.u_history.g_macro[0].u_sram.ren;
      if (read && !reading) burst_edges.push_back(edges + 1);
      reading = read;

      if ($isunknown(eval_valid)) begin
        errors++;
        $display("corr: eval_valid unknown at %.1f ns", $realtime);
      end else if (eval_valid) begin
        evaluations++;
        if (burst_edges.size() == 0) begin
          errors++;
          $display("corr: evaluation at %.1f ns without a history read", $realtime);
        end else begin
          latency = edges - burst_edges.pop_front();
          if (latency > worst) worst = latency;
          if (latency > limit) begin
            late++;
            if (late <= SHOWN_MISMATCHES)
              $display("corr: evaluation of channel %0d at %.1f ns came %0d cycles after its first read",
                       eval_channel, $realtime, latency);
          end
        end
        compare_record();
      end
    end
  end

  // SLOTS
  initial begin
    int channel;
    bit pass;

    if (!$value$plusargs("smp=%s", smp_path)) fail_setup("no +smp= given");
    if (!$value$plusargs("eval=%s", eval_path)) fail_setup("no +eval= given");
    if (!$value$plusargs("reg=%s", reg_path)) fail_setup("no +reg= given");
    void'($value$plusargs("limit=%d", limit));
    if (errors == 0) begin
      read_stream();
      read_records();
      read_registers();
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (INIT_CYCLES) @(negedge clk);

    channel = CHANNELS - 1;
    for (int line = 0; line < lines; line++) begin
      channel = stream[line][16] ? 0 : (channel + 1) % CHANNELS;
      note_sample(channel);
      slot_channel = 5'(channel);
      slot_i = stream[line][15:8];
      slot_q = stream[line][7:0];
      for (int cycle = 0; cycle < 4; cycle++) begin
        slot_valid = 1'b1;
        slot_cycle = 2'(cycle);
        @(negedge clk);
      end
      slot_valid = 1'b0;
      slot_cycle = '0;

      // idle gap after about one slot in eight
      if ($urandom_range(7) == 0) repeat ($urandom_range(1, 5)) @(negedge clk);
    end
    repeat (64) @(negedge clk);

    // LEFTOVERS
    foreach (waiting[c]) begin
      if (waiting[c].busy && !waiting[c].partial) begin
        missing++;
        if (missing <= SHOWN_MISMATCHES)
          $display("corr: channel %0d word %0d got no evaluation", c, waiting[c].word);
      end
    end
    if (next_record < records) begin
      missing += records - next_record;
      $display("corr: the stream completes %0d words for the %0d records of %s", next_record, records, eval_path);
    end
    if (burst_edges.size() != 0) begin
      errors++;
      $display("corr: %0d history reads without an evaluation", burst_edges.size());
    end

    // VERDICT
    pass = errors == 0 && records > 0 && compared == records && equal == records && missing == 0 && extra == 0
           && late == 0 && evaluations > 0;
    $display("CORR lanes %0d records %0d compared %0d equal %0d differ %0d missing %0d extra %0d latency %0d limit %0d errors %0d",
             LANES, records, compared, equal, differing, missing, extra, worst, limit, errors);
    $display("BENCH %s", pass ? "PASS" : "FAIL");
    $finish;
  end

endmodule

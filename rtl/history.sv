// Sample history in the history macros, with masked sample writes and read bursts for the correlator.
module history
  import mbrx_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      slot_valid,
  input  logic [1:0]                slot_cycle,
  input  logic [4:0]                slot_channel,
  input  logic [7:0]                slot_i,
  input  logic [7:0]                slot_q,

  output logic                      burst_start,       // two cycles before the first read
  output logic [4:0]                burst_channel,
  output logic [4:0]                burst_word_index,

  output logic                      read_valid,        // the macros took a burst read at the last edge
  output logic                      read_first,
  output logic                      read_last,
  output logic [LANES/4-1:0][5:0]   read_index,        // window word read by each macro
  output logic [LANES/4-1:0][63:0]  read_data,         // that read, one cycle later

  input  logic [MBIST_CMD_W-1:0]    mbist_cmd,
  output logic [LANES/4-1:0]        mbist_fail
);

  localparam int MACROS = LANES / 4;
  localparam int ROWS = (32 + MACROS - 1) / MACROS;
  localparam int WORDS = MACROS * ROWS;
  localparam int QUEUE_DEPTH = 2;
  localparam int MACRO_BITS = (MACROS > 4) ? 3 : 2;
  localparam logic [MACRO_BITS-1:0] LAST_MACRO = MACRO_BITS'(MACROS - 1);
  localparam logic [2:0] LAST_ROW = 3'(ROWS - 1);
  localparam logic [3:0] OLDEST_OFFSET = 4'(WORDS - 31);

  typedef struct packed {
    logic [MACRO_BITS-1:0] macro;
    logic [7:0]  address;
    logic [1:0]  phase;
    logic [15:0] sample;
  } write_t;

  function automatic logic [2:0] next_row(input logic [2:0] row);
    return (row == LAST_ROW) ? 3'd0 : row + 3'd1;
  endfunction

  // PER-CHANNEL WRITE POSITION
  logic [CHANNELS-1:0][1:0] phase_q;
  logic [CHANNELS-1:0][MACRO_BITS-1:0] word_macro_q;
  logic [CHANNELS-1:0][2:0] word_row_q;
  logic [CHANNELS-1:0]      started_q;                  // first whole word begun

  logic       slot_start;
  logic [1:0] slot_phase;
  logic [MACRO_BITS-1:0] slot_macro;
  logic [2:0] slot_row;
  logic       slot_started;
  logic       slot_write;
  logic       slot_completes;
  logic       slot_request;
  logic [MACRO_BITS-1:0] advance_macro;
  logic [2:0] advance_row;

  assign slot_start = slot_valid && (slot_cycle == 2'd0);
  assign slot_phase = phase_q[slot_channel];
  assign slot_macro = word_macro_q[slot_channel];
  assign slot_row = word_row_q[slot_channel];
  assign slot_started = started_q[slot_channel];
  assign slot_write = slot_start && slot_started;
  assign slot_completes = (slot_phase == 2'd3);
  assign slot_request = slot_write && slot_completes;

  always_comb begin
    advance_macro = slot_macro + 1'b1;
    advance_row = slot_row;
    if (slot_macro == LAST_MACRO) begin
      advance_macro = '0;
      advance_row = next_row(slot_row);
    end
  end

  // Samples before a channel's first phase 0 are not written, so every stored word is whole and
  // window words older than the first one read as the zeros of the clear.
  // A channel's gate opens on each of its slot starts, and the started flag and the word position
  // keep their own conditions inside it. Gates in front of reset flops also open while reset is
  // low, because a reset held from time zero has no falling edge and simulation then applies it
  // only at a clock edge.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_position
    logic                  clk_position;
    logic [1:0]            phase_entry_q;
    logic                  started_entry_q;
    logic [MACRO_BITS-1:0] macro_entry_q;
    logic [2:0]            row_entry_q;

    clock_gate u_gate_position (
      .clk         (clk),
      .enable      (!rst_n || (slot_start && (slot_channel == 5'(c)))),
      .test_enable (test_enable),
      .gated_clk   (clk_position)
    );

    always_ff @(posedge clk_position or negedge rst_n) begin
      if (!rst_n) begin
        phase_entry_q <= 2'(c);
        started_entry_q <= (c % 4 == 0);
        macro_entry_q <= '0;
        row_entry_q <= '0;
      end else begin
        phase_entry_q <= slot_phase + 2'd1;
        if (slot_completes) begin
          started_entry_q <= 1'b1;
        end
        if (slot_request) begin
          macro_entry_q <= advance_macro;
          row_entry_q <= advance_row;
        end
      end
    end

    assign phase_q[c] = phase_entry_q;
    assign started_q[c] = started_entry_q;
    assign word_macro_q[c] = macro_entry_q;
    assign word_row_q[c] = row_entry_q;
  end

  // EVALUATION REQUESTS
  // A burst starts at most once in three slots, which leaves room for the slot writes. A request
  // that finds no room waits in one pending entry, and a request that finds that entry full is dropped.
  logic [1:0] slots_since_start_q;
  logic       pending_q;
  logic [4:0] pending_channel_q;
  logic [MACRO_BITS-1:0] pending_macro_q;
  logic [2:0] pending_row_q;
  logic       start_allowed;
  logic       start_pending;
  logic       start;
  logic       pending_load;
  logic       clk_pending;

  assign start_allowed = slot_start && (slots_since_start_q == 2'd3);
  assign start_pending = start_allowed && pending_q;
  assign start = start_allowed && (pending_q || slot_request);
  assign pending_load = slot_request && (start_pending || (!pending_q && !start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_since_start_q <= 2'd3;
      pending_q <= 1'b0;
    end else if (slot_start) begin
      if (start) begin
        slots_since_start_q <= 2'd1;
      end else if (slots_since_start_q != 2'd3) begin
        slots_since_start_q <= slots_since_start_q + 2'd1;
      end
      pending_q <= start_pending ? slot_request : (pending_q || (slot_request && !start));
    end
  end

  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (!rst_n || pending_load),
    .test_enable (test_enable),
    .gated_clk   (clk_pending)
  );

  always_ff @(posedge clk_pending or negedge rst_n) begin
    if (!rst_n) begin
      pending_channel_q <= '0;
      pending_macro_q <= '0;
      pending_row_q <= '0;
    end else begin
      pending_channel_q <= slot_channel;
      pending_macro_q <= slot_macro;
      pending_row_q <= slot_row;
    end
  end

  // BURST SETUP
  logic       setup_q;
  logic [4:0] setup_channel_q;
  logic [MACRO_BITS-1:0] setup_macro_q;
  logic [2:0] setup_row_q;
  logic       clk_setup;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q <= 1'b0;
    end else begin
      setup_q <= start;
    end
  end

  clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (!rst_n || start),
    .test_enable (test_enable),
    .gated_clk   (clk_setup)
  );

  always_ff @(posedge clk_setup or negedge rst_n) begin
    if (!rst_n) begin
      setup_channel_q <= '0;
      setup_macro_q <= '0;
      setup_row_q <= '0;
    end else begin
      setup_channel_q <= start_pending ? pending_channel_q : slot_channel;
      setup_macro_q <= start_pending ? pending_macro_q : slot_macro;
      setup_row_q <= start_pending ? pending_row_q : slot_row;
    end
  end

  assign burst_start = setup_q;
  assign burst_channel = setup_channel_q;
  assign burst_word_index = 5'(setup_row_q * 3'(MACROS) + 3'(setup_macro_q));

  // READ ADDRESSES
  // The window's oldest word follows the newest one around the circle. Each macro starts on the
  // row of its first window word and steps one row per cycle, and its lane offset says which
  // window word it holds, so the preamble coefficients move with the write pointer, not the data.
  logic [3:0]                oldest_sum;
  logic [MACRO_BITS-1:0]     oldest_macro;
  logic [2:0]                oldest_row;
  logic [MACROS-1:0][2:0]    start_row;
  logic [MACROS-1:0][2:0]    start_offset;
  logic [MACROS-1:0][2:0]    row_q;
  logic [MACROS-1:0][2:0]    lane_offset_q;
  logic [MACROS-1:0][2:0]    read_row;
  logic [MACROS-1:0][7:0]    read_address;
  logic [7:0]                burst_base;
  logic                      issue_q;
  logic [2:0]                issue_step_q;
  logic                      burst_reads;
  logic                      clk_read_row;
  logic                      clk_lane_offset;

  always_comb begin
    oldest_sum = 4'(setup_macro_q) + OLDEST_OFFSET;
    if (oldest_sum >= 4'(MACROS)) begin
      oldest_macro = MACRO_BITS'(oldest_sum - 4'(MACROS));
      oldest_row = next_row(setup_row_q);
    end else begin
      oldest_macro = oldest_sum[MACRO_BITS-1:0];
      oldest_row = setup_row_q;
    end
    for (int m = 0; m < MACROS; m++) begin
      if (MACRO_BITS'(m) >= oldest_macro) begin
        start_row[m] = oldest_row;
        start_offset[m] = 3'(m) - 3'(oldest_macro);
      end else begin
        start_row[m] = next_row(oldest_row);
        start_offset[m] = 3'(m + MACROS) - 3'(oldest_macro);
      end
    end
  end

  assign burst_base = 8'(setup_channel_q) * 8'(ROWS);
  assign burst_reads = setup_q || (issue_q && issue_step_q != LAST_ROW);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_row[m] = setup_q ? start_row[m] : next_row(row_q[m]);
      read_address[m] = burst_base + 8'(read_row[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      issue_step_q <= '0;
    end else begin
      issue_q <= burst_reads;
      if (burst_reads) begin
        issue_step_q <= setup_q ? 3'd0 : issue_step_q + 3'd1;
      end
    end
  end

  clock_gate u_gate_read_row (
    .clk         (clk),
    .enable      (burst_reads),
    .test_enable (test_enable),
    .gated_clk   (clk_read_row)
  );

  always_ff @(posedge clk_read_row) begin
    row_q <= read_row;
  end

  clock_gate u_gate_lane_offset (
    .clk         (clk),
    .enable      (setup_q),
    .test_enable (test_enable),
    .gated_clk   (clk_lane_offset)
  );

  always_ff @(posedge clk_lane_offset) begin
    lane_offset_q <= start_offset;
  end

  // CLEAR AFTER RESET
  // Every address is written with zeros in the 256 cycles after reset, which end well inside the
  // core's own initialisation pass, before any slot arrives.
  logic       clear_q;
  logic [7:0] clear_address_q;
  logic       clk_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
    end else if (clear_q && (clear_address_q == 8'd255)) begin
      clear_q <= 1'b0;
    end
  end

  clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (!rst_n || clear_q),
    .test_enable (test_enable),
    .gated_clk   (clk_clear)
  );

  always_ff @(posedge clk_clear or negedge rst_n) begin
    if (!rst_n) begin
      clear_address_q <= '0;
    end else begin
      clear_address_q <= clear_address_q + 8'd1;
    end
  end

  // WRITE QUEUE
  // Writes wait here while a burst reads. A burst covers at most two later slots, so two
  // entries are enough, and the queue is empty again before the next burst's own slot.
  write_t                      slot_entry;
  write_t [QUEUE_DEPTH-1:0]    queue_q;
  logic [1:0]                  queue_count_q;
  logic                        pop;
  logic                        direct;
  logic                        push;
  logic [1:0]                  push_index;
  write_t                      write_entry;
  logic                        write_now;

  assign slot_entry.macro = slot_macro;
  assign slot_entry.address = 8'(slot_channel) * 8'(ROWS) + 8'(slot_row);
  assign slot_entry.phase = slot_phase;
  assign slot_entry.sample = {slot_i, slot_q};

  assign pop = !burst_reads && !clear_q && (queue_count_q != 2'd0);
  assign direct = !burst_reads && !clear_q && (queue_count_q == 2'd0) && slot_write;
  assign push = slot_write && !direct;
  assign push_index = queue_count_q - 2'(pop);
  assign write_now = pop || direct;
  assign write_entry = pop ? queue_q[0] : slot_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + 2'(push) - 2'(pop);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic   clk_entry;
    logic   entry_push;
    logic   entry_shift;
    write_t entry_q;

    assign entry_push = push && (push_index == 2'(e));
    assign entry_shift = pop && (e < QUEUE_DEPTH - 1);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_push || entry_shift),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    if (e < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk_entry) begin
        entry_q <= entry_push ? slot_entry : queue_q[e + 1];
      end
    end else begin : g_tail
      always_ff @(posedge clk_entry) begin
        entry_q <= slot_entry;
      end
    end

    assign queue_q[e] = entry_q;
  end

  // MACRO INPUTS
  logic [MACROS-1:0]        men_q;
  logic [MACROS-1:0]        wen_q;
  logic [MACROS-1:0]        ren_q;
  logic [MACROS-1:0][7:0]   address_q;
  logic [15:0]              sample_q;
  logic [3:0]               phase_select_q;
  logic [63:0]              write_data;
  logic [63:0]              write_mask;
  logic                     clk_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        men_q[m] <= clear_q || burst_reads || (write_now && write_entry.macro == MACRO_BITS'(m));
        wen_q[m] <= clear_q || (!burst_reads && write_now && write_entry.macro == MACRO_BITS'(m));
        ren_q[m] <= burst_reads;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (clear_q) begin
        address_q[m] <= clear_address_q;
      end else begin
        address_q[m] <= burst_reads ? read_address[m] : write_entry.address;
      end
    end
  end

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (clear_q || write_now),
    .test_enable (test_enable),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (clear_q) begin
      sample_q <= '0;
      phase_select_q <= 4'b1111;
    end else begin
      sample_q <= write_entry.sample;
      phase_select_q <= 4'b0001 << write_entry.phase;
    end
  end

  assign write_data = {4{sample_q}};
  assign write_mask = {{16{phase_select_q[3]}}, {16{phase_select_q[2]}},
                       {16{phase_select_q[1]}}, {16{phase_select_q[0]}}};

  // READ DESCRIPTION
  logic       read_valid_q;
  logic [2:0] read_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_step_q <= '0;
    end else begin
      read_valid_q <= issue_q;
      read_step_q <= issue_step_q;
    end
  end

  assign read_valid = read_valid_q;
  assign read_first = read_valid_q && (read_step_q == 3'd0);
  assign read_last = read_valid_q && (read_step_q == LAST_ROW);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_index[m] = 6'(read_step_q) * 6'(MACROS) + 6'(lane_offset_q[m]);
    end
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .men        (men_q[m]),
      .wen        (wen_q[m]),
      .ren        (ren_q[m]),
      .addr       (address_q[m]),
      .din        (write_data),
      .bm         (write_mask),
      .dout       (read_data[m]),
      .mbist_cmd  (mbist_cmd),
      .mbist_fail (mbist_fail[m])
    );
  end

endmodule

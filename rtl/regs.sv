// Configuration, status and counter registers reached from the host port.
module regs
  import mbrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         reg_req,            // held until reg_ack
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [13:0]  reg_wdata,          // no register has bits 15:14
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  output logic [7:0]   cfg_thr_k,
  output logic [13:0]  cfg_thr_min,
  output logic [2:0]   cfg_frac_shift,
  output logic [2:0]   cfg_floor_shift,
  output logic [7:0]   cfg_end_level,
  output logic [7:0]   cfg_rate_snr1,
  output logic [7:0]   cfg_rate_snr2,

  input  logic         count_processed,
  input  logic [3:0]   count_dropped,
  input  logic         count_trail_opened,
  input  logic         count_trail_restarted,
  input  logic         count_header_fail,
  input  logic         count_buffer_clear,
  input  logic         count_soft_discard,
  input  logic         count_packet_queued,
  input  logic         count_crc_fail,
  input  logic         count_packet_sent,
  input  logic         count_rx_error,

  input  logic [31:0]  trail_open,
  input  logic [31:0]  pending,
  input  logic         ready,

  output logic [4:0]   floor_sel,
  input  logic [13:0]  floor_value,

  output logic         state_rd_req,       // held until state_rd_ack
  output logic [5:0]   state_rd_addr,
  input  logic         state_rd_ack,
  input  logic [191:0] state_rd_data
);

  localparam int COUNTERS = 10;            // DROPPED to RX_ERRORS

  localparam logic [7:0]  THR_K_RESET = 8'h30;
  localparam logic [13:0] THR_MIN_RESET = 14'h0040;
  localparam logic [2:0]  FRAC_SHIFT_RESET = 3'd2;
  localparam logic [2:0]  FLOOR_SHIFT_RESET = 3'd6;
  localparam logic [7:0]  END_LEVEL_RESET = 8'd8;
  localparam logic [7:0]  RATE_SNR1_RESET = 8'd40;       // 10 dB
  localparam logic [7:0]  RATE_SNR2_RESET = 8'd64;       // 16 dB

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    FLOOR_READ,
    STATE_READ,
    RELEASE
  } state_t;

  state_t      state;
  logic [7:0]  access_address;
  logic        access_write;
  logic [13:0] access_data;
  logic        is_counter;
  logic        is_state_word;
  logic        is_floor;
  logic [3:0]  counter_index;
  logic [15:0] read_value;
  logic [15:0] state_slice;
  logic        clear_counters;
  logic        snapshot;
  logic [5:0]  state_select;
  logic        floor_wait;

  // COUNTER INPUTS
  logic                processed_q;
  logic [3:0]          dropped_q;
  logic [COUNTERS-1:1] event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processed_q <= 1'b0;
      dropped_q <= 4'd0;
      event_q <= '0;
    end else begin
      processed_q <= count_processed;
      dropped_q <= count_dropped;
      event_q <= {count_rx_error, count_packet_sent, count_crc_fail, count_packet_queued,
                  count_soft_discard, count_buffer_clear, count_header_fail,
                  count_trail_restarted, count_trail_opened};
    end
  end

  // ADDRESS DECODE
  assign is_counter = (access_address >= REG_DROPPED) && (access_address <= REG_RX_ERRORS);
  assign counter_index = access_address[3:0] - 4'd2;
  assign is_state_word = (access_address[7:4] == REG_STATE_WORD0[7:4]) && (access_address[3:0] < 4'd12);
  assign is_floor = (access_address[7:5] == REG_FLOOR0[7:5]);
  assign state_rd_addr = state_select;

  assign clear_counters = (state == ACCESS) && access_write && (access_address == REG_CONTROL) && access_data[0];
  assign snapshot = (state == ACCESS) && !access_write && (access_address == REG_SAMPLES_HI);

  // COUNTERS
  // SAMPLES counts in two halves. The upper half steps on the same edge as the lower
  // half wraps, using a registered all-ones flag to keep the carry off the long path.
  logic [15:0]               samples_low;
  logic [15:0]               samples_high;
  logic                      samples_low_full;
  logic [15:0]               samples_held;        // SAMPLES_LO as of the last SAMPLES_HI read
  logic [COUNTERS-1:0][15:0] counter;
  logic [15:0]               dropped_count;
  logic [16:0]               dropped_sum;
  logic [15:0]               samples_low_next;
  logic                      samples_high_load;
  logic                      samples_held_load;

  assign dropped_sum = {1'b0, dropped_count} + {13'd0, dropped_q};
  assign counter[0] = dropped_count;
  assign samples_low_next = samples_low + 16'(processed_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_low <= 16'd0;
      samples_low_full <= 1'b0;
      dropped_count <= 16'd0;
    end else if (clear_counters) begin
      samples_low <= 16'd0;
      samples_low_full <= 1'b0;
      dropped_count <= 16'd0;
    end else begin
      samples_low <= samples_low_next;
      samples_low_full <= (samples_low_next == 16'hFFFF);
      dropped_count <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // SAMPLES UPPER HALF
  logic clk_samples_high;

  assign samples_high_load = clear_counters || (processed_q && samples_low_full);

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_samples_high (
    .clk(clk),
    .enable(!rst_n || samples_high_load),
    .test_enable(test_enable),
    .gated_clk(clk_samples_high)
  );

  always_ff @(posedge clk_samples_high or negedge rst_n) begin
    if (!rst_n) begin
      samples_high <= 16'd0;
    end else begin
      samples_high <= clear_counters ? 16'd0 : samples_high + 16'd1;
    end
  end

  // SAMPLES_LO SNAPSHOT
  logic clk_samples_held;

  assign samples_held_load = clear_counters || snapshot;

  clock_gate u_gate_samples_held (
    .clk(clk),
    .enable(!rst_n || samples_held_load),
    .test_enable(test_enable),
    .gated_clk(clk_samples_held)
  );

  always_ff @(posedge clk_samples_held or negedge rst_n) begin
    if (!rst_n) begin
      samples_held <= 16'd0;
    end else begin
      samples_held <= clear_counters ? 16'd0 : samples_low;
    end
  end

  // EVENT COUNTERS
  for (genvar c = 1; c < COUNTERS; c++) begin : g_event_counter
    logic [15:0] count;
    logic        count_load;
    logic        clk_counter;

    assign count_load = clear_counters || (event_q[c] && count != 16'hFFFF);
    assign counter[c] = count;

    clock_gate u_gate_counter (
      .clk(clk),
      .enable(!rst_n || count_load),
      .test_enable(test_enable),
      .gated_clk(clk_counter)
    );

    always_ff @(posedge clk_counter or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= clear_counters ? 16'd0 : count + 16'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = 16'd0;
    case (access_address)
      REG_ID: read_value = ID_VALUE;
      REG_VERSION: read_value = VERSION_VALUE;
      REG_THR_K: read_value = {8'd0, cfg_thr_k};
      REG_THR_MIN: read_value = {2'd0, cfg_thr_min};
      REG_FRAC_SHIFT: read_value = {13'd0, cfg_frac_shift};
      REG_FLOOR_SHIFT: read_value = {13'd0, cfg_floor_shift};
      REG_END_LEVEL: read_value = {8'd0, cfg_end_level};
      REG_RATE_SNR1: read_value = {8'd0, cfg_rate_snr1};
      REG_RATE_SNR2: read_value = {8'd0, cfg_rate_snr2};
      REG_STATE_SELECT: read_value = {10'd0, state_select};
      REG_SAMPLES_HI: read_value = samples_high;
      REG_SAMPLES_LO: read_value = samples_held;
      REG_OPEN_HI: read_value = trail_open[31:16];
      REG_OPEN_LO: read_value = trail_open[15:0];
      REG_PENDING_HI: read_value = pending[31:16];
      REG_PENDING_LO: read_value = pending[15:0];
      REG_STATUS: read_value = {15'd0, ready};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (is_counter && counter_index == 4'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_comb begin
    state_slice = 16'd0;
    for (int i = 0; i < 12; i++) begin
      if (access_address[3:0] == 4'(i)) begin
        state_slice = state_rd_data[16*i +: 16];
      end
    end
  end

  // ACCESS SEQUENCE
  // A FLOOR read takes floor_value three cycles after floor_sel changes. The correlator
  // registers it and may hold it for one cycle of its own, so two are not enough.
  logic access_load;
  logic write_access;
  logic read_load;
  logic [15:0] read_next;

  assign access_load = (state == IDLE) && reg_req;
  assign write_access = (state == ACCESS) && access_write;
  assign read_load = ((state == ACCESS) && !access_write && !is_state_word && !is_floor)
                     || ((state == FLOOR_READ) && !floor_wait)
                     || ((state == STATE_READ) && state_rd_ack);

  always_comb begin
    case (state)
      FLOOR_READ: read_next = {2'd0, floor_value};
      STATE_READ: read_next = state_slice;
      default: read_next = read_value;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      floor_wait <= 1'b0;
      state_rd_req <= 1'b0;
      reg_ack <= 1'b0;
      cfg_frac_shift <= FRAC_SHIFT_RESET;
      cfg_floor_shift <= FLOOR_SHIFT_RESET;
    end else begin
      reg_ack <= 1'b0;

      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_write) begin
            case (access_address)
              REG_FRAC_SHIFT: cfg_frac_shift <= access_data[2:0];
              REG_FLOOR_SHIFT: cfg_floor_shift <= access_data[2:0];
              default: begin
              end
            endcase
            reg_ack <= reg_req;
            state <= reg_req ? RELEASE : IDLE;
          end else if (is_state_word) begin
            state_rd_req <= 1'b1;
            state <= STATE_READ;
          end else if (is_floor) begin
            floor_wait <= 1'b1;
            state <= FLOOR_READ;
          end else begin
            reg_ack <= reg_req;
            state <= reg_req ? RELEASE : IDLE;
          end
        end
        FLOOR_READ: begin
          floor_wait <= 1'b0;
          if (!floor_wait) begin
            reg_ack <= reg_req;
            state <= reg_req ? RELEASE : IDLE;
          end
        end
        STATE_READ: begin
          if (state_rd_ack) begin
            state_rd_req <= 1'b0;
            reg_ack <= reg_req;
            state <= reg_req ? RELEASE : IDLE;
          end
        end
        RELEASE: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  logic clk_access;

  clock_gate u_gate_access (
    .clk(clk),
    .enable(!rst_n || access_load),
    .test_enable(test_enable),
    .gated_clk(clk_access)
  );

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= 8'd0;
      access_write <= 1'b0;
      access_data <= 14'd0;
      floor_sel <= 5'd0;
    end else begin
      access_address <= reg_addr;
      access_write <= reg_write;
      access_data <= reg_wdata;
      floor_sel <= reg_addr[4:0];
    end
  end

  // READ DATA REGISTER
  logic clk_read;

  clock_gate u_gate_read (
    .clk(clk),
    .enable(!rst_n || read_load),
    .test_enable(test_enable),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
    end else begin
      reg_rdata <= read_next;
    end
  end

  // CONFIGURATION REGISTERS
  logic thr_k_load;
  logic thr_min_load;
  logic end_level_load;
  logic rate_snr1_load;
  logic rate_snr2_load;
  logic state_select_load;
  logic clk_thr_k;
  logic clk_thr_min;
  logic clk_end_level;
  logic clk_rate_snr1;
  logic clk_rate_snr2;
  logic clk_state_select;

  assign thr_k_load = write_access && (access_address == REG_THR_K);
  assign thr_min_load = write_access && (access_address == REG_THR_MIN);
  assign end_level_load = write_access && (access_address == REG_END_LEVEL);
  assign rate_snr1_load = write_access && (access_address == REG_RATE_SNR1);
  assign rate_snr2_load = write_access && (access_address == REG_RATE_SNR2);
  assign state_select_load = write_access && (access_address == REG_STATE_SELECT);

  clock_gate u_gate_thr_k (
    .clk(clk),
    .enable(!rst_n || thr_k_load),
    .test_enable(test_enable),
    .gated_clk(clk_thr_k)
  );

  always_ff @(posedge clk_thr_k or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thr_k <= THR_K_RESET;
    end else begin
      cfg_thr_k <= access_data[7:0];
    end
  end

  clock_gate u_gate_thr_min (
    .clk(clk),
    .enable(!rst_n || thr_min_load),
    .test_enable(test_enable),
    .gated_clk(clk_thr_min)
  );

  always_ff @(posedge clk_thr_min or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thr_min <= THR_MIN_RESET;
    end else begin
      cfg_thr_min <= access_data[13:0];
    end
  end

  clock_gate u_gate_end_level (
    .clk(clk),
    .enable(!rst_n || end_level_load),
    .test_enable(test_enable),
    .gated_clk(clk_end_level)
  );

  always_ff @(posedge clk_end_level or negedge rst_n) begin
    if (!rst_n) begin
      cfg_end_level <= END_LEVEL_RESET;
    end else begin
      cfg_end_level <= access_data[7:0];
    end
  end

  clock_gate u_gate_rate_snr1 (
    .clk(clk),
    .enable(!rst_n || rate_snr1_load),
    .test_enable(test_enable),
    .gated_clk(clk_rate_snr1)
  );

  always_ff @(posedge clk_rate_snr1 or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rate_snr1 <= RATE_SNR1_RESET;
    end else begin
      cfg_rate_snr1 <= access_data[7:0];
    end
  end

  clock_gate u_gate_rate_snr2 (
    .clk(clk),
    .enable(!rst_n || rate_snr2_load),
    .test_enable(test_enable),
    .gated_clk(clk_rate_snr2)
  );

  always_ff @(posedge clk_rate_snr2 or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rate_snr2 <= RATE_SNR2_RESET;
    end else begin
      cfg_rate_snr2 <= access_data[7:0];
    end
  end

  clock_gate u_gate_state_select (
    .clk(clk),
    .enable(!rst_n || state_select_load),
    .test_enable(test_enable),
    .gated_clk(clk_state_select)
  );

  always_ff @(posedge clk_state_select or negedge rst_n) begin
    if (!rst_n) begin
      state_select <= 6'd0;
    end else begin
      state_select <= access_data[5:0];
    end
  end

endmodule

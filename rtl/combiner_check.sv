// Trail-end check of one channel's buffer: stale-word cleanup, completeness and CRC.
module combiner_check
  import mbrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [CHANNELS-1:0] check_request,
  input  logic                rmw_idle,
  output logic [4:0]          channel,
  input  logic                channel_fresh,
  input  logic                channel_touched,
  input  logic [4:0]          channel_first,
  input  logic [4:0]          channel_last,
  output logic                op_valid,
  output logic                op_write,      // write zero, else read
  output logic [4:0]          op_word,
  input  logic                op_grant,
  input  logic [63:0]         read_data,     // macro output of this channel
  output logic                fresh_done,
  output logic                done,
  output logic                passed,
  output logic                failed
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    CLEAN,
    READ,
    DRAIN
  } state_t;

  state_t      state;
  logic        clk_channel;
  logic        clk_range;
  logic        clk_crc;
  logic [4:0]  pick;
  logic [4:0]  word;
  logic        stale;
  logic        range_touched;
  logic [4:0]  range_first;
  logic [4:0]  range_last;
  logic [2:0]  returning;      // reads on their way through the macro
  logic        complete;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  hard_byte;
  logic [7:0]  received;

  combiner_pick u_pick (
    .request(check_request),
    .channel(pick)
  );

  // WORD SELECTION
  // Words outside the range written since the buffer was marked fresh still hold the old packet
  assign stale = !range_touched || (word < range_first) || (word > range_last);

  assign op_valid = (state == CLEAN && stale) || (state == READ);
  assign op_write = (state == CLEAN);
  assign op_word = word;

  // HARD DECISIONS
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hard_byte[7-j] = read_data[8*j+6];
      received[j] = read_data[8*j+7];
    end
  end

  crc16 u_crc (
    .crc_in(crc),
    .data(hard_byte),
    .crc_out(crc_next)
  );

  // RESULT
  assign fresh_done = (state == CLEAN) && (word == 5'd31) && (!stale || op_grant);
  assign done = (state == DRAIN) && (returning == 3'd0);
  assign passed = done && complete && (crc == 16'd0);
  assign failed = done && complete && (crc != 16'd0);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= 5'd0;
      returning <= 3'd0;
    end else begin
      returning <= {returning[1:0], (state == READ) && op_grant};

      case (state)
        IDLE: begin
          if ((|check_request) && rmw_idle) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          word <= 5'd0;
          state <= channel_fresh ? CLEAN : READ;
        end
        CLEAN: begin
          if (!stale || op_grant) begin
            word <= word + 5'd1;
            if (word == 5'd31) begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (op_grant) begin
            word <= word + 5'd1;
            if (word == 5'd31) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (returning == 3'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CHANNEL AND RANGE
  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_channel (
    .clk(clk),
    .enable(!rst_n || (state == IDLE) && (|check_request) && rmw_idle),
    .test_enable(test_enable),
    .gated_clk(clk_channel)
  );

  always_ff @(posedge clk_channel or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 5'd0;
    end else begin
      channel <= pick;
    end
  end

  clock_gate u_gate_range (
    .clk(clk),
    .enable(!rst_n || state == PREPARE),
    .test_enable(test_enable),
    .gated_clk(clk_range)
  );

  always_ff @(posedge clk_range or negedge rst_n) begin
    if (!rst_n) begin
      range_touched <= 1'b0;
      range_first <= 5'd0;
      range_last <= 5'd0;
    end else begin
      range_touched <= channel_touched;
      range_first <= channel_first;
      range_last <= channel_last;
    end
  end

  // CRC AND COMPLETENESS
  clock_gate u_gate_crc (
    .clk(clk),
    .enable(!rst_n || (returning[2] || (state == PREPARE))),
    .test_enable(test_enable),
    .gated_clk(clk_crc)
  );

  always_ff @(posedge clk_crc or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      crc <= 16'hFFFF;
    end else if (state == PREPARE) begin
      complete <= 1'b1;
      crc <= 16'hFFFF;
    end else begin
      complete <= complete && (&received);
      crc <= crc_next;
    end
  end

endmodule

// Queue of checked packets and their readout as packet frames to the host port.
module combiner_readout
  import mbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [4:0]  push_channel,
  output logic [4:0]  channel,           // channel of the frame being sent
  input  logic [3:0]  channel_seq,
  input  logic [1:0]  channel_rate,
  input  logic [7:0]  channel_snr,
  output logic        op_valid,
  output logic [4:0]  op_word,
  input  logic        op_grant,
  input  logic [63:0] read_data,         // macro output of this channel
  output logic        packet_valid,
  output logic [7:0]  packet_data,
  output logic        packet_last,
  input  logic        packet_ready,
  input  logic        packet_sent,
  input  logic        packet_link,
  output logic        done
);

  localparam int FRAME_BYTES = 36;
  localparam int HEADER_BYTES = 4;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT_SENT,
    FLUSH
  } state_t;

  state_t                   state;
  logic                     clk_queue_write;
  logic                     clk_queue_read;
  logic [CHANNELS-1:0][4:0] queue;
  logic [5:0]               queue_write;
  logic [5:0]               queue_read;
  logic                     queue_empty;
  logic [5:0]               byte_index;
  logic [5:0]               read_word;
  logic [2:0]               returning;     // reads on their way through the macro
  logic [1:0]               in_flight;
  logic [1:0][7:0]          buffer;
  logic                     buffer_head;
  logic [1:0]               buffer_count;
  logic                     buffer_push;
  logic                     buffer_pop;
  logic [7:0]               hard_byte;
  logic [7:0]               header_byte;
  logic                     data_phase;
  logic                     accept;

  // PACKET QUEUE
  assign queue_empty = (queue_write == queue_read);

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_queue_write (
    .clk(clk),
    .enable(!rst_n || push),
    .test_enable(test_enable),
    .gated_clk(clk_queue_write)
  );

  always_ff @(posedge clk_queue_write or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 6'd0;
    end else begin
      queue_write <= queue_write + 6'd1;
    end
  end

  // the frame leaves the queue once the host has sent it
  clock_gate u_gate_queue_read (
    .clk(clk),
    .enable(!rst_n || done),
    .test_enable(test_enable),
    .gated_clk(clk_queue_read)
  );

  always_ff @(posedge clk_queue_read or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 6'd0;
    end else begin
      queue_read <= queue_read + 6'd1;
    end
  end

  for (genvar e = 0; e < CHANNELS; e++) begin : g_queue
    logic       clk_entry;
    logic [4:0] entry;

    assign queue[e] = entry;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(!rst_n || push && (queue_write[4:0] == 5'(e))),
      .test_enable(test_enable),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 5'd0;
      end else begin
        entry <= push_channel;
      end
    end
  end

  // WORD READS
  assign in_flight = 2'(returning[0]) + 2'(returning[1]) + 2'(returning[2]);
  assign op_valid = (state == SEND) && !read_word[5] && ((buffer_count + in_flight) < 2'd2);
  assign op_word = read_word[4:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hard_byte[7-j] = read_data[8*j+6];
    end
  end

  // FRAME BYTES
  always_comb begin
    case (byte_index[1:0])
      2'd0: header_byte = FRAME_PACKET;
      2'd1: header_byte = {3'd0, channel};
      2'd2: header_byte = {channel_seq, channel_rate, 2'b00};
      default: header_byte = channel_snr;
    endcase
  end

  assign data_phase = (byte_index >= 6'(HEADER_BYTES));
  assign packet_valid = (state == SEND) && (!data_phase || (buffer_count != 2'd0));
  assign packet_data = data_phase ? buffer[buffer_head] : header_byte;
  assign packet_last = (byte_index == 6'(FRAME_BYTES - 1));
  assign accept = packet_valid && packet_ready;

  assign buffer_push = returning[2] && (state == SEND);
  assign buffer_pop = accept && data_phase;

  assign done = (state == WAIT_SENT) && packet_link && packet_sent;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 5'd0;
      byte_index <= 6'd0;
      read_word <= 6'd0;
      returning <= 3'd0;
      buffer_head <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      returning <= {returning[1:0], op_valid && op_grant};

      if (op_valid && op_grant) begin
        read_word <= read_word + 6'd1;
      end

      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);

      if (accept) begin
        byte_index <= byte_index + 6'd1;
      end

      case (state)
        IDLE: begin
          channel <= queue[queue_read[4:0]];
          byte_index <= 6'd0;
          read_word <= 6'd0;
          buffer_head <= 1'b0;
          buffer_count <= 2'd0;
          if (!queue_empty && packet_link) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (!packet_link) begin
            state <= FLUSH;
          end else if (accept && packet_last) begin
            state <= WAIT_SENT;
          end
        end
        WAIT_SENT: begin
          if (!packet_link) begin
            state <= FLUSH;
          end else if (packet_sent) begin
            state <= IDLE;
          end
        end
        FLUSH: begin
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

  // BYTE BUFFER
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic       clk_entry;
    logic [7:0] entry;

    assign buffer[e] = entry;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(!rst_n || buffer_push && ((buffer_head ^ (buffer_count != 2'd0)) == 1'(e))),
      .test_enable(test_enable),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 8'd0;
      end else begin
        entry <= hard_byte;
      end
    end
  end

endmodule

// Host frame transmitter on clk_host: read responses and packet frames.
module host_tx
  import mbrx_pkg::*;
(
  input  logic           clk_host,
  input  logic           rst_n,
  output logic [7:0]     host_tx_data,
  output logic           host_tx_valid,
  input  logic           host_tx_ready,
  input  logic           response_load,
  input  logic [7:0]     response_address,
  input  logic [15:0]    response_data,
  output logic           response_free,
  input  logic [2:0]     packet_write_pointer,   // core side, published after the entry settles
  input  logic [3:0][8:0] packet_entries,        // {last, byte}, core side
  output logic [2:0]     packet_read_pointer,
  output logic           sent_flag               // toggles when a frame's last byte is taken
);

  logic        response_pending;
  logic [7:0]  held_address;
  logic [15:0] held_data;
  logic [1:0]  response_index;
  logic        in_response;
  logic        in_packet;
  logic        tx_last;
  logic        packet_available;
  logic [8:0]  packet_head;
  logic        next_valid;
  logic [7:0]  next_data;
  logic        next_last;
  logic        take_response;
  logic        take_packet;
  logic        load;
  logic [7:0]  response_byte;

  assign packet_available = (packet_write_pointer != packet_read_pointer);
  assign packet_head = packet_entries[packet_read_pointer[1:0]];
  assign response_free = !response_pending;

  always_comb begin
    case (response_index)
      2'd0: response_byte = FRAME_READ;
      2'd1: response_byte = held_address;
      2'd2: response_byte = held_data[15:8];
      default: response_byte = held_data[7:0];
    endcase
  end

  // FRAMER
  // A frame runs to its end. Between frames a waiting response goes first.
  always_comb begin
    next_valid = 1'b0;
    next_data = 8'd0;
    next_last = 1'b0;
    take_response = 1'b0;
    take_packet = 1'b0;
    if (in_response || (!in_packet && response_pending)) begin
      next_valid = 1'b1;
      next_data = response_byte;
      take_response = 1'b1;
    end else if (packet_available) begin
      next_valid = 1'b1;
      next_data = packet_head[7:0];
      next_last = packet_head[8];
      take_packet = 1'b1;
    end
  end

  // OUTPUT REGISTERS
  // host_tx_ready enables these registers directly, because the next byte has to be
  // launched on the same edge that takes the current one.
  assign load = !host_tx_valid || host_tx_ready;

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      host_tx_valid <= 1'b0;
      host_tx_data <= 8'd0;
      tx_last <= 1'b0;
      packet_read_pointer <= 3'd0;
      in_packet <= 1'b0;
      in_response <= 1'b0;
      response_index <= 2'd0;
      response_pending <= 1'b0;
      held_address <= 8'd0;
      held_data <= 16'd0;
      sent_flag <= 1'b0;
    end else begin
      if (load) begin
        host_tx_valid <= next_valid;
        host_tx_data <= next_data;
        tx_last <= next_last;
      end

      if (load && take_packet) begin
        packet_read_pointer <= packet_read_pointer + 3'd1;
        in_packet <= !packet_head[8];
      end

      if (load && take_response) begin
        response_index <= response_index + 2'd1;
        in_response <= (response_index != 2'd3);
        if (response_index == 2'd3) begin
          response_pending <= 1'b0;
        end
      end

      if (response_load) begin
        response_pending <= 1'b1;
        held_address <= response_address;
        held_data <= response_data;
      end

      if (host_tx_valid && host_tx_ready && tx_last) begin
        sent_flag <= !sent_flag;
      end
    end
  end

endmodule

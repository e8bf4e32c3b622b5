// Host command receiver on clk_host: pin registers, command parser and ready.
module host_rx
  import mbrx_pkg::*;
(
  input  logic        clk_host,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [7:0]  host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic        command_flag,       // toggles once the command fields are stable
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [13:0] command_data,
  input  logic        done_flag,          // core side, toggles when a command is done
  input  logic [15:0] done_data,
  input  logic        response_free,
  output logic        response_load,
  output logic [7:0]  response_address,
  output logic [15:0] response_data,
  output logic        error_flag          // toggles for every discarded first byte
);

  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_offered;                 // ready as the host saw it at the capture edge
  logic       byte_valid;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_next;
  logic       busy;
  logic       busy_next;
  logic       issue;
  logic       done_seen;
  logic       done_now;
  logic       bad_opcode;
  logic       last_next;

  // PIN REGISTERS
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= 8'd0;
      rx_offered <= 1'b0;
    end else begin
      rx_valid <= host_rx_valid;
      rx_data <= host_rx_data;
      rx_offered <= host_rx_ready;
    end
  end

  assign byte_valid = rx_valid && rx_offered;

  // PARSER
  assign bad_opcode = byte_valid && (count == 2'd0) && (rx_data != CMD_WRITE) && (rx_data != CMD_READ);
  assign done_now = busy && (done_flag != done_seen) && (command_write || response_free);

  always_comb begin
    count_next = count;
    write_next = command_write;
    busy_next = busy;
    if (byte_valid) begin
      case (count)
        2'd0: begin
          if (rx_data == CMD_WRITE) begin
            count_next = 2'd1;
            write_next = 1'b1;
          end else if (rx_data == CMD_READ) begin
            count_next = 2'd1;
            write_next = 1'b0;
          end
        end
        2'd1: begin
          count_next = command_write ? 2'd2 : 2'd0;
          busy_next = !command_write;
        end
        2'd2: begin
          count_next = 2'd3;
        end
        default: begin
          count_next = 2'd0;
          busy_next = 1'b1;
        end
      endcase
    end
    if (done_now) begin
      busy_next = 1'b0;
    end
  end

  // READY
  // The capture of a byte is seen one clk_host cycle late, so ready drops after every
  // cycle in which the next byte could end a command. That byte is then never followed
  // by another one before the command is done.
  assign last_next = (count_next == 2'd3) || (count_next == 2'd1 && !write_next);

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      command_write <= 1'b0;
      busy <= 1'b0;
      issue <= 1'b0;
      command_flag <= 1'b0;
      done_seen <= 1'b0;
      error_flag <= 1'b0;
      host_rx_ready <= 1'b0;
    end else begin
      count <= count_next;
      command_write <= write_next;
      busy <= busy_next;
      host_rx_ready <= !busy_next && !(host_rx_ready && last_next);

      // fields settle for one clk_host period before the core sees the flag
      issue <= busy_next && !busy;
      if (issue) begin
        command_flag <= !command_flag;
      end

      if (done_now) begin
        done_seen <= done_flag;
      end
      if (bad_opcode) begin
        error_flag <= !error_flag;
      end
    end
  end

  // COMMAND FIELDS
  logic       address_load;
  logic       data_high_load;
  logic       data_low_load;
  logic       clk_address;
  logic       clk_data_high;
  logic       clk_data_low;
  logic [5:0] data_high;
  logic [7:0] data_low;

  assign address_load = byte_valid && count == 2'd1;
  assign data_high_load = byte_valid && count == 2'd2;
  assign data_low_load = byte_valid && count == 2'd3;
  assign command_data = {data_high, data_low};

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_address (
    .clk(clk_host),
    .enable(!rst_n || address_load),
    .test_enable(test_enable),
    .gated_clk(clk_address)
  );

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      command_address <= 8'd0;
    end else begin
      command_address <= rx_data;
    end
  end

  clock_gate u_gate_data_high (
    .clk(clk_host),
    .enable(!rst_n || data_high_load),
    .test_enable(test_enable),
    .gated_clk(clk_data_high)
  );

  always_ff @(posedge clk_data_high or negedge rst_n) begin
    if (!rst_n) begin
      data_high <= 6'd0;
    end else begin
      data_high <= rx_data[5:0];
    end
  end

  clock_gate u_gate_data_low (
    .clk(clk_host),
    .enable(!rst_n || data_low_load),
    .test_enable(test_enable),
    .gated_clk(clk_data_low)
  );

  always_ff @(posedge clk_data_low or negedge rst_n) begin
    if (!rst_n) begin
      data_low <= 8'd0;
    end else begin
      data_low <= rx_data;
    end
  end

  // RESPONSE
  assign response_load = done_now && !command_write;
  assign response_address = command_address;
  assign response_data = done_data;

endmodule

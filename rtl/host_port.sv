// Host byte port: clk_host pin logic and its fixed-phase handshakes with the core.
module host_port
  import mbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        host_edge_next,      // the coming clk edge is also a clk_host rising edge
  input  logic        test_enable,

  input  logic [7:0]  host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [7:0]  host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

  output logic        reg_req,             // held until reg_ack
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [13:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata,

  input  logic        packet_valid,
  input  logic [7:0]  packet_data,
  input  logic        packet_last,
  output logic        packet_ready,
  output logic        packet_sent,         // last byte of a packet frame taken by the host
  output logic        packet_link,         // low while either side of the port is in reset

  output logic        count_rx_error
);

  // Either reset clears both sides, so the handshake flags of the two domains always
  // restart together.
  logic port_rst_n;
  assign port_rst_n = rst_n & rst_host_n;

  // Values that cross between clk_core and clk_host are timed as same-source paths.
  // Every data value is held for at least one clk_host period before the flag or
  // pointer that announces it changes, and until the other side has taken it.
  // The flag and the pointer never change on an edge that is also a clk_host rising
  // edge. The chip's clk_host flops take the old value there, while simulation, which
  // derives clk_host from clk, would show them the new one.
  logic           command_flag;
  logic           command_write;
  logic [7:0]     command_address;
  logic [13:0]    command_data;
  logic           done_flag;
  logic [15:0]    done_data;
  logic           response_free;
  logic           response_load;
  logic [7:0]     response_address;
  logic [15:0]    response_data;
  logic           error_flag;
  logic [2:0]     packet_write;
  logic [2:0]     packet_published;
  logic [1:0][2:0] packet_delay;
  logic [3:0][8:0] packet_entries;
  logic [2:0]     packet_read_pointer;
  logic           sent_flag;

  // CLK_HOST SIDE
  host_rx u_rx (
    .clk_host(clk_host),
    .rst_n(port_rst_n),
    .test_enable(test_enable),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .command_flag(command_flag),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .done_flag(done_flag),
    .done_data(done_data),
    .response_free(response_free),
    .response_load(response_load),
    .response_address(response_address),
    .response_data(response_data),
    .error_flag(error_flag)
  );

  host_tx u_tx (
    .clk_host(clk_host),
    .rst_n(port_rst_n),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready),
    .response_load(response_load),
    .response_address(response_address),
    .response_data(response_data),
    .response_free(response_free),
    .packet_write_pointer(packet_published),
    .packet_entries(packet_entries),
    .packet_read_pointer(packet_read_pointer),
    .sent_flag(sent_flag)
  );

  // REGISTER ACCESS
  logic       command_seen;
  logic [1:0] settle;
  logic       command_load;
  logic       done_load;
  logic       done_toggle_held;

  assign done_toggle_held = settle == 2'd1 && host_edge_next;
  assign command_load = !reg_req && settle == 2'd0 && command_flag != command_seen;
  assign done_load = reg_req && reg_ack;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_req <= 1'b0;
      settle <= 2'd0;
      done_flag <= 1'b0;
    end else begin
      if (command_load) begin
        reg_req <= 1'b1;
      end

      if (done_load) begin
        reg_req <= 1'b0;
        settle <= 2'd3;
      end else if (settle != 2'd0 && !done_toggle_held) begin
        settle <= settle - 2'd1;
      end

      if (settle == 2'd1 && !done_toggle_held) begin
        done_flag <= !done_flag;
      end
    end
  end

  // COMMAND FIELDS
  logic clk_command;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_command (
    .clk(clk),
    .enable(!port_rst_n || command_load),
    .test_enable(test_enable),
    .gated_clk(clk_command)
  );

  always_ff @(posedge clk_command or negedge port_rst_n) begin
    if (!port_rst_n) begin
      command_seen <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 8'd0;
      reg_wdata <= 14'd0;
    end else begin
      command_seen <= command_flag;
      reg_write <= command_write;
      reg_addr <= command_address;
      reg_wdata <= command_data;
    end
  end

  // READ RESULT
  logic clk_done;

  clock_gate u_gate_done (
    .clk(clk),
    .enable(!port_rst_n || done_load),
    .test_enable(test_enable),
    .gated_clk(clk_done)
  );

  always_ff @(posedge clk_done or negedge port_rst_n) begin
    if (!port_rst_n) begin
      done_data <= 16'd0;
    end else begin
      done_data <= reg_rdata;
    end
  end

  // PACKET BYTES
  // The write pointer is published three clk_core cycles after the entry is written, or
  // four where the third is a clk_host edge.
  logic packet_accept;

  assign packet_ready = (packet_write - packet_read_pointer) != 3'd4;
  assign packet_accept = packet_valid && packet_ready;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      packet_write <= 3'd0;
      packet_delay <= '0;
      packet_published <= 3'd0;
    end else begin
      if (packet_accept) begin
        packet_write <= packet_write + 3'd1;
      end
      packet_delay <= {packet_delay[0], packet_write};
      if (!host_edge_next) begin
        packet_published <= packet_delay[1];
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_packet_entry
    logic [8:0] entry;
    logic       entry_load;
    logic       clk_entry;

    assign entry_load = packet_accept && packet_write[1:0] == 2'(e);
    assign packet_entries[e] = entry;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(!port_rst_n || entry_load),
      .test_enable(test_enable),
      .gated_clk(clk_entry)
    );

    always_ff @(posedge clk_entry or negedge port_rst_n) begin
      if (!port_rst_n) begin
        entry <= 9'd0;
      end else begin
        entry <= {packet_last, packet_data};
      end
    end
  end

  // EVENTS
  logic sent_seen;
  logic error_seen;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      sent_seen <= 1'b0;
      error_seen <= 1'b0;
      packet_sent <= 1'b0;
      count_rx_error <= 1'b0;
      packet_link <= 1'b0;
    end else begin
      sent_seen <= sent_flag;
      error_seen <= error_flag;
      packet_sent <= (sent_flag != sent_seen);
      count_rx_error <= (error_flag != error_seen);
      packet_link <= 1'b1;
    end
  end

  // ASSERTIONS
  // Plain expressions, as the Yosys reader takes no implication. At a clk edge clk_host is sampled
  // high only in the cycle after one of its rising edges, and in test mode never, so these judge
  // what changed at the last shared edge.
  // verilator lint_off SYNCASYNCNET

  done_flag_off_host_edge : assert property (@(posedge clk) disable iff (!port_rst_n)
    !clk_host || done_flag === $past(done_flag));

  published_off_host_edge : assert property (@(posedge clk) disable iff (!port_rst_n)
    !clk_host || packet_published === $past(packet_published));

  // Data only while the host side cannot take it
  done_data_unoffered : assert property (@(posedge clk) disable iff (!port_rst_n)
    !clk_host || done_data === $past(done_data) || $past(reg_req));

  for (genvar e = 0; e < 4; e++) begin : g_entry_check
    entry_unread_still : assert property (@(posedge clk) disable iff (!port_rst_n)
      !clk_host || packet_entries[e] === $past(packet_entries[e])
      || 3'(2'(e) - $past(packet_read_pointer[1:0])) >= $past(packet_published - packet_read_pointer));
  end

  // verilator lint_on SYNCASYNCNET

endmodule

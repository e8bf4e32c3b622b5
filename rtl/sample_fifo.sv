// Eight-entry asynchronous FIFO with Gray-coded pointers.
module sample_fifo #(
  parameter int WIDTH = 25
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             test_enable,
  input  logic             write_enable,   // ignored while full
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,    // ignored while empty
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  logic [WIDTH-1:0] storage [8];
  logic [3:0]       write_binary;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_sync;
  logic [3:0]       read_binary;
  logic [3:0]       read_binary_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_sync;
  logic             write_load;
  logic             read_load;

  // WRITE SIDE
  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_binary_next = write_binary + 4'd1;
  assign write_load = write_enable && !write_full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_load) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  // The words stay on the free sample clock. Gated one by one, they would form a memory with a
  // write clock for each word, which the checks' reading of the RTL cannot map to flops.
  always_ff @(posedge write_clk) begin
    if (write_load) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // POINTER SYNCHRONISERS
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_2ff u_read_to_write (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[b]),
      .q(read_gray_sync[b])
    );

    sync_2ff u_write_to_read (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[b]),
      .q(write_gray_sync[b])
    );
  end

  // READ SIDE
  // An entry is read straight from the write-side flops, which hold still from
  // two read clocks before read_valid shows it until the read pointer passes it.
  assign read_valid = read_gray != write_gray_sync;
  assign read_data = storage[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;
  assign read_load = read_enable && read_valid;

  logic clk_read;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_read (
    .clk(read_clk),
    .enable(!read_rst_n || read_load),
    .test_enable(test_enable),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule

// Loop-state memory of three 64x64 macros and the schedule of its single port.
module state_mem
  import mbrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   slot_valid,
  input  logic [1:0]             slot_cycle,
  input  logic [4:0]             slot_channel,

  // demodulator
  output logic [191:0]           rdata,              // read data, the demodulator takes it in slot cycle 3
  input  logic                   demod_wr_valid,     // slot cycle 2 only
  input  logic [4:0]             demod_wr_channel,
  input  logic [191:0]           demod_wr_data,
  input  logic                   inflight_valid,
  input  logic [4:0]             inflight_channel,

  // estimator
  input  logic                   est_req,
  input  logic                   est_write,
  input  logic [4:0]             est_channel,
  input  logic [191:0]           est_wdata,
  output logic                   est_ack,
  output logic                   est_rvalid,         // rdata holds the estimator's word

  // per-packet results
  input  logic                   result_req,
  input  logic [4:0]             result_channel,
  input  logic [191:0]           result_wdata,
  output logic                   result_ack,

  // host status reads
  input  logic                   state_rd_req,
  input  logic [5:0]             state_rd_addr,
  output logic                   state_rd_ack,
  output logic [191:0]           state_rd_data,

  output logic                   init_done,

  input  logic [MBIST_CMD_W-1:0] mbist_cmd,
  output logic [2:0]             mbist_fail
);

  // PORT SCHEDULE
  logic demod_read;
  logic auxiliary_cycle;
  logic est_blocked;
  logic grant_est;
  logic grant_result;
  logic grant_host;
  logic host_busy;

  assign demod_read = slot_valid && slot_cycle == 2'd0;
  assign auxiliary_cycle = init_done && (!slot_valid || slot_cycle[0]);
  assign est_blocked = est_write && inflight_valid && inflight_channel == est_channel;
  assign grant_est = auxiliary_cycle && est_req && !est_blocked;
  assign grant_result = auxiliary_cycle && result_req && !grant_est;
  assign grant_host = auxiliary_cycle && state_rd_req && !host_busy && !grant_est && !grant_result;

  assign est_ack = grant_est;
  assign result_ack = grant_result;

  // MACRO INPUT REGISTERS
  // Write data is not registered here. Every source holds its word in its own registers
  // through the cycle after the grant, and only the selection is registered with the address.
  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_DEMOD,
    SOURCE_ESTIMATOR,
    SOURCE_RESULT
  } source_t;

  logic         memory_enable;
  logic         write_enable;
  logic         read_enable;
  logic [5:0]   address;
  source_t      source;
  logic [5:0]   init_address;
  logic [191:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
      source <= SOURCE_NONE;
    end else if (!init_done) begin
      memory_enable <= 1'b1;
      write_enable <= 1'b1;
      read_enable <= 1'b0;
      address <= init_address;
      source <= SOURCE_NONE;
    end else if (demod_read) begin
      memory_enable <= 1'b1;
      write_enable <= 1'b0;
      read_enable <= 1'b1;
      address <= {1'b0, slot_channel};
      source <= SOURCE_NONE;
    end else if (demod_wr_valid) begin
      memory_enable <= 1'b1;
      write_enable <= 1'b1;
      read_enable <= 1'b0;
      address <= {1'b0, demod_wr_channel};
      source <= SOURCE_DEMOD;
    end else if (grant_est) begin
      memory_enable <= 1'b1;
      write_enable <= est_write;
      read_enable <= !est_write;
      address <= {1'b0, est_channel};
      source <= SOURCE_ESTIMATOR;
    end else if (grant_result) begin
      memory_enable <= 1'b1;
      write_enable <= 1'b1;
      read_enable <= 1'b0;
      address <= {1'b1, result_channel};
      source <= SOURCE_RESULT;
    end else if (grant_host) begin
      memory_enable <= 1'b1;
      write_enable <= 1'b0;
      read_enable <= 1'b1;
      address <= state_rd_addr;
      source <= SOURCE_NONE;
    end else begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      source <= SOURCE_NONE;
    end
  end

  // INIT PASS
  logic init_load;
  logic clk_init;

  assign init_load = !init_done;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_init (
    .clk(clk),
    .enable(!rst_n || init_load),
    .test_enable(test_enable),
    .gated_clk(clk_init)
  );

  always_ff @(posedge clk_init or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else begin
      init_address <= init_address + 6'd1;
      init_done <= init_address == 6'd63;
    end
  end

  // The init pass writes zeros, which is the idle loop state and an empty result.
  always_comb begin
    case (source)
      SOURCE_DEMOD: write_data = demod_wr_data;
      SOURCE_ESTIMATOR: write_data = est_wdata;
      SOURCE_RESULT: write_data = result_wdata;
      default: write_data = '0;
    endcase
  end

  // READ RETURN, THREE CYCLES AFTER THE GRANT
  logic [2:0] est_pending;
  logic [2:0] host_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pending <= '0;
      host_pending <= '0;
      host_busy <= 1'b0;
    end else begin
      est_pending <= {est_pending[1:0], grant_est && !est_write};
      host_pending <= {host_pending[1:0], grant_host};
      if (grant_host) begin
        host_busy <= 1'b1;
      end else if (host_pending[2]) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign est_rvalid = est_pending[2];
  assign state_rd_ack = host_pending[2];
  assign state_rd_data = rdata;

  // MACROS
  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_64x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .men        (memory_enable),
      .wen        (write_enable),
      .ren        (read_enable),
      .addr       (address),
      .din        (write_data[64*m +: 64]),
      .bm         ({64{1'b1}}),
      .dout       (rdata[64*m +: 64]),
      .mbist_cmd  (mbist_cmd),
      .mbist_fail (mbist_fail[m])
    );
  end

endmodule

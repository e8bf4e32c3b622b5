// March C- controller that tests all nine SRAM macros in parallel.
module mbist
  import mbrx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,         // core reset without the BIST hold
  input  logic                    test_enable,
  input  logic                    host_edge_next, // the coming clk edge is also a clk_host rising edge
  input  logic                    bist_select,   // clk_tck level
  input  logic                    bist_start,    // clk_tck toggle
  input  logic [MBIST_MACROS-1:0] mbist_fail,
  output logic [MBIST_CMD_W-1:0]  mbist_cmd,
  output logic                    bist_hold,     // holds every functional domain in reset
  output logic [11:0]             bist_status
);

  localparam int IDLE_CYCLES = 4;
  localparam int CLEAR_CYCLES = 4;
  localparam int DRAIN_CYCLES = 5;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    OFF,
    HOLD,
    ENABLE,
    READY,
    CLEAR,
    MARCH,
    DRAIN,
    RESULT,
    STOP,
    DISABLE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       select_sync;
  logic       start_sync;
  logic       start_previous;
  logic       start_pending;
  logic       start_edge;
  logic [2:0] element;         // 0: w0, 1: r0 w1, 2: r1 w0, 3: r0 w1 down, 4: r1 w0 down, 5: r0
  logic       step;            // 0: first operation of the element, 1: second
  logic [8:0] address;
  logic       read_op;
  logic       write_op;
  logic       last_op;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       done;
  logic       fail_any;
  logic       running;
  logic [MBIST_MACROS-1:0] fail_macro;
  logic       command_enable;
  logic       command_access;
  logic       command_write;
  logic       command_read;
  logic [8:0] command_address;
  logic       command_data;
  logic       command_check;
  logic       command_expect;
  logic       command_clear;
  logic       march_issue;
  logic       address_load;
  logic       result_load;

  // TCK SIGNALS
  sync_2ff u_select_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_select),
    .q(select_sync)
  );

  sync_2ff u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_start),
    .q(start_sync)
  );

  assign start_edge = start_sync ^ start_previous;

  // MARCH SEQUENCE
  assign read_op = (element != 3'd0) && !step;
  assign write_op = (element == 3'd0) || step;
  assign last_op = (element == 3'd0) || (element == LAST_ELEMENT) || step;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == 9'd0) : (address == LAST_ADDRESS);

  // BANK ENABLES
  // Only OFF, STOP and DISABLE run with select low, so CLEAR, MARCH and DRAIN act only
  // while select_sync is high.
  assign march_issue = select_sync && (state == MARCH);
  assign address_load = select_sync && ((state == CLEAR) || ((state == MARCH) && last_op));
  assign result_load = select_sync && ((state == CLEAR) || ((state == DRAIN) && (wait_count == '0)));

  // COMMAND
  always_comb begin
    mbist_cmd = '0;
    mbist_cmd[MBIST_EN] = command_enable;
    mbist_cmd[MBIST_MEN] = command_access;
    mbist_cmd[MBIST_WEN] = command_write;
    mbist_cmd[MBIST_REN] = command_read;
    mbist_cmd[MBIST_ADDR_LSB +: 9] = command_address;
    mbist_cmd[MBIST_DATA] = command_data;
    mbist_cmd[MBIST_CHECK] = command_check;
    mbist_cmd[MBIST_EXPECT] = command_expect;
    mbist_cmd[MBIST_CLEAR] = command_clear;
  end

  // CONTROL
  // Reset leaves the hold on for 8 cycles, so that the divided host clock runs while the
  // host domain's reset is still asserted. Its synchroniser is then cleared by a clock
  // edge as well as by the level, which a simulation from a random start needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISABLE;
      wait_count <= 3'd7;
      start_previous <= 1'b0;
      start_pending <= 1'b0;
      element <= '0;
      step <= 1'b0;
      bist_hold <= 1'b1;
      command_enable <= 1'b0;
      command_access <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_check <= 1'b0;
      command_clear <= 1'b1;
      done <= 1'b0;
      running <= 1'b0;
    end else begin
      start_previous <= start_sync;
      if (start_edge) begin
        start_pending <= 1'b1;
      end

      // idle command unless a state below issues one
      command_access <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_check <= 1'b0;
      command_clear <= 1'b0;

      if (wait_count != '0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (!select_sync && state != OFF && state != STOP && state != DISABLE) begin
        state <= STOP;
        wait_count <= 3'(IDLE_CYCLES - 1);
        running <= 1'b0;
      end else begin
        case (state)
          OFF: begin
            start_pending <= 1'b0;
            command_clear <= 1'b1;
            if (select_sync) begin
              state <= HOLD;
              bist_hold <= 1'b1;
              wait_count <= 3'(IDLE_CYCLES - 1);
            end
          end

          HOLD: begin
            if (wait_count == '0) begin
              state <= ENABLE;
              command_enable <= 1'b1;
              wait_count <= 3'(IDLE_CYCLES - 1);
            end
          end

          ENABLE: begin
            if (wait_count == '0) begin
              state <= READY;
            end
          end

          READY: begin
            if (start_pending) begin
              state <= CLEAR;
              wait_count <= 3'(CLEAR_CYCLES - 1);
            end
          end

          // a start edge in here needs nothing more, the run starts from the top anyway
          CLEAR: begin
            start_pending <= 1'b0;
            command_clear <= 1'b1;
            done <= 1'b0;
            running <= 1'b1;
            element <= '0;
            step <= 1'b0;
            if (wait_count == '0) begin
              state <= MARCH;
            end
          end

          MARCH: begin
            command_access <= 1'b1;
            command_write <= write_op;
            command_read <= read_op;
            command_check <= read_op;
            step <= !last_op;
            if (last_op && last_address) begin
              element <= element + 3'd1;
            end
            if (start_edge) begin
              state <= CLEAR;
              wait_count <= 3'(CLEAR_CYCLES - 1);
            end else if (last_op && last_address && element == LAST_ELEMENT) begin
              state <= DRAIN;
              wait_count <= 3'(DRAIN_CYCLES - 1);
            end
          end

          // the last compare lands DRAIN_CYCLES after the last read leaves here
          DRAIN: begin
            if (wait_count == '0) begin
              state <= RESULT;
            end
          end

          // done rises a cycle after the fail bits, for the TAP's bitwise synchronisers
          RESULT: begin
            state <= READY;
            done <= 1'b1;
            running <= 1'b0;
          end

          STOP: begin
            if (wait_count == '0) begin
              state <= DISABLE;
              command_enable <= 1'b0;
              wait_count <= 3'(IDLE_CYCLES - 1);
            end
          end

          // The hold is released off clk_host edges. The host reset synchroniser, timed from
          // clk_core, would take a release on such an edge one clk_host cycle after simulation.
          DISABLE: begin
            if (wait_count == '0 && !host_edge_next) begin
              state <= OFF;
              bist_hold <= 1'b0;
            end
          end

          default: begin
            state <= OFF;
          end
        endcase
      end
    end
  end

  // MARCH COMMAND FIELDS
  logic clk_march;

  // Gates in front of reset flops also open while reset is low, because a reset held from
  // time zero has no falling edge and simulation then applies it only at a clock edge.
  clock_gate u_gate_march (
    .clk(clk),
    .enable(!rst_n || march_issue),
    .test_enable(test_enable),
    .gated_clk(clk_march)
  );

  always_ff @(posedge clk_march or negedge rst_n) begin
    if (!rst_n) begin
      command_address <= '0;
      command_data <= 1'b0;
      command_expect <= 1'b0;
    end else begin
      command_address <= address;
      command_data <= element[0];
      command_expect <= ~element[0];
    end
  end

  // MARCH ADDRESS
  logic clk_address;

  clock_gate u_gate_address (
    .clk(clk),
    .enable(!rst_n || address_load),
    .test_enable(test_enable),
    .gated_clk(clk_address)
  );

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (state == CLEAR) begin
      address <= '0;
    end else if (last_address) begin
      address <= next_descending ? LAST_ADDRESS : 9'd0;
    end else if (descending) begin
      address <= address - 9'd1;
    end else begin
      address <= address + 9'd1;
    end
  end

  // RESULT
  logic clk_result;

  clock_gate u_gate_result (
    .clk(clk),
    .enable(!rst_n || result_load),
    .test_enable(test_enable),
    .gated_clk(clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      fail_macro <= '0;
      fail_any <= 1'b0;
    end else if (state == CLEAR) begin
      fail_macro <= '0;
      fail_any <= 1'b0;
    end else begin
      fail_macro <= mbist_fail;
      fail_any <= |mbist_fail;
    end
  end

  // STATUS
  assign bist_status = {running, fail_macro, fail_any, done};

endmodule

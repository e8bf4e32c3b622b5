// IEEE 1149.1 test access port with IDCODE, boundary scan, bypass and the BIST status register.
module tap
  import mbrx_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,    // update latches open on the falling edge in Update-DR
  output logic        extest,
  input  logic        bsr_tdo,
  output logic        bist_select,
  output logic        bist_start,
  input  logic [11:0] bist_status    // clk_core register
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic        select_bsr;
  logic        select_idcode;
  logic [31:0] dr_shift;       // IDCODE, or the status in bits 11:0
  logic        bypass;
  logic        dr_out;
  logic [11:0] status_sync;
  logic [11:0] status_held;
  logic        done_previous;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // CURRENT INSTRUCTION
  // changes on the falling edge in Update-IR or Test-Logic-Reset
  always_comb begin
    instruction_next = instruction;
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end
  end

  // The decodes are registers so that the pad muxes and bist_select never glitch
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      select_bsr <= 1'b0;
      select_idcode <= 1'b1;
      extest <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      instruction <= instruction_next;
      select_bsr <= (instruction_next == IR_EXTEST) || (instruction_next == IR_SAMPLE);
      select_idcode <= instruction_next == IR_IDCODE;
      extest <= instruction_next == IR_EXTEST;
      bist_select <= instruction_next == IR_MBIST;
    end
  end

  // BIST START
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (bist_select && state != RUN_TEST_IDLE && state_next == RUN_TEST_IDLE) begin
      bist_start <= ~bist_start;
    end
  end

  // BIST STATUS
  for (genvar b = 0; b < 12; b++) begin : g_status_sync
    sync_2ff u_sync (
      .clk(tck),
      .rst_n(trst_n),
      .d(bist_status[b]),
      .q(status_sync[b])
    );
  end

  // A status is taken only when done has not moved since the last TCK edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_previous <= 1'b0;
      status_held <= '0;
    end else begin
      done_previous <= status_sync[0];
      if (status_sync[0] == done_previous) begin
        status_held <= status_sync;
      end
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (bist_select) begin
        dr_shift <= {20'd0, status_held};
      end
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (bist_select) begin
        dr_shift[11:0] <= {tdi, dr_shift[11:1]};
      end
    end
  end

  assign bsr_capture = select_bsr && (state == CAPTURE_DR);
  assign bsr_shift = select_bsr && (state == SHIFT_DR);
  assign bsr_update = select_bsr && (state == UPDATE_DR);

  // TDO
  always_comb begin
    if (select_bsr) begin
      dr_out = bsr_tdo;
    end else if (select_idcode || bist_select) begin
      dr_out = dr_shift[0];
    end else begin
      dr_out = bypass;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_out;
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule

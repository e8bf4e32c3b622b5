// Shared constants of the asmara-mbrx receiver.
package mbrx_pkg;

  // CHANNELS AND TRAIL FORMAT
  localparam int CHANNELS = 32;
  localparam logic [31:0] PREAMBLE = 32'h487785C9;  // bit n is symbol n, 1 means -1
  localparam logic [1:0] GUARD = 2'b10;             // g0 = +1, g1 = -1
  localparam int HEADER_SYMBOLS = 24;
  localparam int PACKET_POSITIONS = 256;

  // MEMORY BIST COMMAND
  localparam int MBIST_CMD_W = 17;
  localparam int MBIST_EN = 0;
  localparam int MBIST_MEN = 1;
  localparam int MBIST_WEN = 2;
  localparam int MBIST_REN = 3;
  localparam int MBIST_ADDR_LSB = 4;                // addr[8:0] in bits 12:4
  localparam int MBIST_DATA = 13;
  localparam int MBIST_CHECK = 14;
  localparam int MBIST_EXPECT = 15;
  localparam int MBIST_CLEAR = 16;
  localparam int MBIST_MACROS = 9;

  // HOST FRAMES
  localparam logic [7:0] CMD_WRITE = 8'h57;
  localparam logic [7:0] CMD_READ = 8'h52;
  localparam logic [7:0] FRAME_PACKET = 8'h5A;
  localparam logic [7:0] FRAME_READ = 8'h5B;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_VERSION = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_THR_K = 8'h03;
  localparam logic [7:0] REG_THR_MIN = 8'h04;
  localparam logic [7:0] REG_FRAC_SHIFT = 8'h05;
  localparam logic [7:0] REG_FLOOR_SHIFT = 8'h06;
  localparam logic [7:0] REG_END_LEVEL = 8'h07;
  localparam logic [7:0] REG_RATE_SNR1 = 8'h08;
  localparam logic [7:0] REG_RATE_SNR2 = 8'h09;
  localparam logic [7:0] REG_STATE_SELECT = 8'h0A;
  localparam logic [7:0] REG_SAMPLES_HI = 8'h10;
  localparam logic [7:0] REG_SAMPLES_LO = 8'h11;
  localparam logic [7:0] REG_DROPPED = 8'h12;
  localparam logic [7:0] REG_TRAILS_OPENED = 8'h13;
  localparam logic [7:0] REG_TRAILS_RESTARTED = 8'h14;
  localparam logic [7:0] REG_HEADER_FAILS = 8'h15;
  localparam logic [7:0] REG_BUFFER_CLEARS = 8'h16;
  localparam logic [7:0] REG_SOFT_DISCARDS = 8'h17;
  localparam logic [7:0] REG_PACKETS_QUEUED = 8'h18;
  localparam logic [7:0] REG_CRC_FAILS = 8'h19;
  localparam logic [7:0] REG_PACKETS_SENT = 8'h1A;
  localparam logic [7:0] REG_RX_ERRORS = 8'h1B;
  localparam logic [7:0] REG_OPEN_HI = 8'h20;
  localparam logic [7:0] REG_OPEN_LO = 8'h21;
  localparam logic [7:0] REG_PENDING_HI = 8'h22;
  localparam logic [7:0] REG_PENDING_LO = 8'h23;
  localparam logic [7:0] REG_STATUS = 8'h24;
  localparam logic [7:0] REG_STATE_WORD0 = 8'h30;   // to 0x3B
  localparam logic [7:0] REG_FLOOR0 = 8'h40;        // to 0x5F

  localparam logic [15:0] ID_VALUE = 16'h4D42;
  localparam logic [15:0] VERSION_VALUE = 16'h0001;

  // TAP
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D42001;

endpackage

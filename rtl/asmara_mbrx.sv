// Chip top of asmara-mbrx: pad ring, test access port, boundary scan and the core.
module asmara_mbrx (
  input  wire       smp_clk,
  input  wire       smp_sync,
  input  wire [7:0] smp_i,
  input  wire [7:0] smp_q,
  input  wire [7:0] host_rx_data,
  input  wire       host_rx_valid,
  output wire [7:0] host_tx_data,
  output wire       host_tx_valid,
  output wire       host_clk,
  output wire       host_rx_ready,
  input  wire       host_tx_ready,
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       jtag_tck,
  input  wire       jtag_tms,
  input  wire       jtag_tdi,
  output wire       jtag_tdo,
  input  wire       jtag_trst_n
);

  // Input ports reach their pads over plain nets, because a simulator will not
  // join an input port to the inout pin of the pad model.
  wire         pad_smp_clk;
  wire         pad_smp_sync;
  wire         pad_smp_i_0;
  wire         pad_smp_i_1;
  wire         pad_smp_i_2;
  wire         pad_smp_i_3;
  wire         pad_smp_i_4;
  wire         pad_smp_i_5;
  wire         pad_smp_i_6;
  wire         pad_smp_i_7;
  wire         pad_smp_q_0;
  wire         pad_smp_q_1;
  wire         pad_smp_q_2;
  wire         pad_smp_q_3;
  wire         pad_smp_q_4;
  wire         pad_smp_q_5;
  wire         pad_smp_q_6;
  wire         pad_smp_q_7;
  wire         pad_host_rx_data_0;
  wire         pad_host_rx_data_1;
  wire         pad_host_rx_data_2;
  wire         pad_host_rx_data_3;
  wire         pad_host_rx_data_4;
  wire         pad_host_rx_data_5;
  wire         pad_host_rx_data_6;
  wire         pad_host_rx_data_7;
  wire         pad_host_rx_valid;
  wire         pad_host_tx_ready;
  wire         pad_clk;
  wire         pad_rst_n;
  wire         pad_test_mode;
  wire         pad_scan_en;
  wire         pad_jtag_tck;
  wire         pad_jtag_tms;
  wire         pad_jtag_tdi;
  wire         pad_jtag_trst_n;

  logic        smp_clk_in;
  logic        smp_sync_in;
  logic [7:0]  smp_i_in;
  logic [7:0]  smp_q_in;
  logic [7:0]  host_rx_data_in;
  logic        host_rx_valid_in;
  logic        host_tx_ready_in;
  logic        clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        jtag_tck_in;
  logic        jtag_tms_in;
  logic        jtag_tdi_in;
  logic        jtag_trst_n_in;
  logic        scan_en_core;
  logic [7:0]  core_host_tx_data;
  logic        core_host_tx_valid;
  logic        core_host_clk;
  logic        core_host_rx_ready;
  logic [7:0]  host_tx_data_out;
  logic        host_tx_valid_out;
  logic        host_clk_out;
  logic        host_rx_ready_out;
  logic        tdo;
  logic        tdo_enable;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_tdo;
  logic        extest;
  logic [42:0] bsr_cell_in;
  logic [10:0] bsr_drive;
  logic        bist_select;
  logic        bist_start;
  logic [11:0] bist_status;
  logic [7:0]  scan_tie;
  logic [7:0]  scan_out;

  assign pad_smp_clk = smp_clk;
  assign pad_smp_sync = smp_sync;
  assign pad_smp_i_0 = smp_i[0];
  assign pad_smp_i_1 = smp_i[1];
  assign pad_smp_i_2 = smp_i[2];
  assign pad_smp_i_3 = smp_i[3];
  assign pad_smp_i_4 = smp_i[4];
  assign pad_smp_i_5 = smp_i[5];
  assign pad_smp_i_6 = smp_i[6];
  assign pad_smp_i_7 = smp_i[7];
  assign pad_smp_q_0 = smp_q[0];
  assign pad_smp_q_1 = smp_q[1];
  assign pad_smp_q_2 = smp_q[2];
  assign pad_smp_q_3 = smp_q[3];
  assign pad_smp_q_4 = smp_q[4];
  assign pad_smp_q_5 = smp_q[5];
  assign pad_smp_q_6 = smp_q[6];
  assign pad_smp_q_7 = smp_q[7];
  assign pad_host_rx_data_0 = host_rx_data[0];
  assign pad_host_rx_data_1 = host_rx_data[1];
  assign pad_host_rx_data_2 = host_rx_data[2];
  assign pad_host_rx_data_3 = host_rx_data[3];
  assign pad_host_rx_data_4 = host_rx_data[4];
  assign pad_host_rx_data_5 = host_rx_data[5];
  assign pad_host_rx_data_6 = host_rx_data[6];
  assign pad_host_rx_data_7 = host_rx_data[7];
  assign pad_host_rx_valid = host_rx_valid;
  assign pad_host_tx_ready = host_tx_ready;
  assign pad_clk = clk;
  assign pad_rst_n = rst_n;
  assign pad_test_mode = test_mode;
  assign pad_scan_en = scan_en;
  assign pad_jtag_tck = jtag_tck;
  assign pad_jtag_tms = jtag_tms;
  assign pad_jtag_tdi = jtag_tdi;
  assign pad_jtag_trst_n = jtag_trst_n;

  // WEST PADS
  sg13g2_IOPadIn u_pad_smp_clk (.pad(pad_smp_clk), .p2c(smp_clk_in));
  sg13g2_IOPadIn u_pad_smp_sync (.pad(pad_smp_sync), .p2c(smp_sync_in));
  sg13g2_IOPadIn u_pad_smp_i_0 (.pad(pad_smp_i_0), .p2c(smp_i_in[0]));
  sg13g2_IOPadIn u_pad_smp_i_1 (.pad(pad_smp_i_1), .p2c(smp_i_in[1]));
  sg13g2_IOPadIn u_pad_smp_i_2 (.pad(pad_smp_i_2), .p2c(smp_i_in[2]));
  sg13g2_IOPadIn u_pad_smp_i_3 (.pad(pad_smp_i_3), .p2c(smp_i_in[3]));
  sg13g2_IOPadIn u_pad_smp_i_4 (.pad(pad_smp_i_4), .p2c(smp_i_in[4]));
  sg13g2_IOPadIn u_pad_smp_i_5 (.pad(pad_smp_i_5), .p2c(smp_i_in[5]));
  sg13g2_IOPadIn u_pad_smp_i_6 (.pad(pad_smp_i_6), .p2c(smp_i_in[6]));
  sg13g2_IOPadIn u_pad_smp_i_7 (.pad(pad_smp_i_7), .p2c(smp_i_in[7]));
  sg13g2_IOPadIn u_pad_smp_q_0 (.pad(pad_smp_q_0), .p2c(smp_q_in[0]));
  sg13g2_IOPadIn u_pad_smp_q_1 (.pad(pad_smp_q_1), .p2c(smp_q_in[1]));
  sg13g2_IOPadIn u_pad_smp_q_2 (.pad(pad_smp_q_2), .p2c(smp_q_in[2]));
  sg13g2_IOPadIn u_pad_smp_q_3 (.pad(pad_smp_q_3), .p2c(smp_q_in[3]));
  sg13g2_IOPadIn u_pad_smp_q_4 (.pad(pad_smp_q_4), .p2c(smp_q_in[4]));
  sg13g2_IOPadIn u_pad_smp_q_5 (.pad(pad_smp_q_5), .p2c(smp_q_in[5]));
  sg13g2_IOPadIn u_pad_smp_q_6 (.pad(pad_smp_q_6), .p2c(smp_q_in[6]));
  sg13g2_IOPadIn u_pad_smp_q_7 (.pad(pad_smp_q_7), .p2c(smp_q_in[7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();

  // EAST PADS
  sg13g2_IOPadIn u_pad_host_rx_data_0 (.pad(pad_host_rx_data_0), .p2c(host_rx_data_in[0]));
  sg13g2_IOPadIn u_pad_host_rx_data_1 (.pad(pad_host_rx_data_1), .p2c(host_rx_data_in[1]));
  sg13g2_IOPadIn u_pad_host_rx_data_2 (.pad(pad_host_rx_data_2), .p2c(host_rx_data_in[2]));
  sg13g2_IOPadIn u_pad_host_rx_data_3 (.pad(pad_host_rx_data_3), .p2c(host_rx_data_in[3]));
  sg13g2_IOPadIn u_pad_host_rx_data_4 (.pad(pad_host_rx_data_4), .p2c(host_rx_data_in[4]));
  sg13g2_IOPadIn u_pad_host_rx_data_5 (.pad(pad_host_rx_data_5), .p2c(host_rx_data_in[5]));
  sg13g2_IOPadIn u_pad_host_rx_data_6 (.pad(pad_host_rx_data_6), .p2c(host_rx_data_in[6]));
  sg13g2_IOPadIn u_pad_host_rx_data_7 (.pad(pad_host_rx_data_7), .p2c(host_rx_data_in[7]));
  sg13g2_IOPadIn u_pad_host_rx_valid (.pad(pad_host_rx_valid), .p2c(host_rx_valid_in));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (.pad(host_tx_data[0]), .c2p(host_tx_data_out[0]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (.pad(host_tx_data[1]), .c2p(host_tx_data_out[1]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (.pad(host_tx_data[2]), .c2p(host_tx_data_out[2]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (.pad(host_tx_data[3]), .c2p(host_tx_data_out[3]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_4 (.pad(host_tx_data[4]), .c2p(host_tx_data_out[4]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_5 (.pad(host_tx_data[5]), .c2p(host_tx_data_out[5]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_6 (.pad(host_tx_data[6]), .c2p(host_tx_data_out[6]));
  sg13g2_IOPadOut16mA u_pad_host_tx_data_7 (.pad(host_tx_data[7]), .c2p(host_tx_data_out[7]));
  sg13g2_IOPadOut16mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(host_tx_valid_out));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // NORTH PADS
  sg13g2_IOPadOut16mA u_pad_host_clk (.pad(host_clk), .c2p(host_clk_out));
  sg13g2_IOPadOut16mA u_pad_host_rx_ready (.pad(host_rx_ready), .c2p(host_rx_ready_out));
  sg13g2_IOPadIn u_pad_host_tx_ready (.pad(pad_host_tx_ready), .p2c(host_tx_ready_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_clk (.pad(pad_clk), .p2c(clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(pad_rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(pad_test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(pad_scan_en), .p2c(scan_en_in));
  sg13g2_IOPadIn u_pad_jtag_tck (.pad(pad_jtag_tck), .p2c(jtag_tck_in));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad(pad_jtag_tms), .p2c(jtag_tms_in));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad(pad_jtag_tdi), .p2c(jtag_tdi_in));
  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(tdo), .c2p_en(tdo_enable));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(pad_jtag_trst_n), .p2c(jtag_trst_n_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // SCAN PLACEHOLDERS
  // The stitch script moves each buffer input from its tie cell to the last flop of chain i
  (* keep *) sg13g2_tielo u_scan_tie_0 (.L_LO(scan_tie[0]));
  (* keep *) sg13g2_tielo u_scan_tie_1 (.L_LO(scan_tie[1]));
  (* keep *) sg13g2_tielo u_scan_tie_2 (.L_LO(scan_tie[2]));
  (* keep *) sg13g2_tielo u_scan_tie_3 (.L_LO(scan_tie[3]));
  (* keep *) sg13g2_tielo u_scan_tie_4 (.L_LO(scan_tie[4]));
  (* keep *) sg13g2_tielo u_scan_tie_5 (.L_LO(scan_tie[5]));
  (* keep *) sg13g2_tielo u_scan_tie_6 (.L_LO(scan_tie[6]));
  (* keep *) sg13g2_tielo u_scan_tie_7 (.L_LO(scan_tie[7]));
  (* keep *) sg13g2_buf_1 u_scan_out_0 (.A(scan_tie[0]), .X(scan_out[0]));
  (* keep *) sg13g2_buf_1 u_scan_out_1 (.A(scan_tie[1]), .X(scan_out[1]));
  (* keep *) sg13g2_buf_1 u_scan_out_2 (.A(scan_tie[2]), .X(scan_out[2]));
  (* keep *) sg13g2_buf_1 u_scan_out_3 (.A(scan_tie[3]), .X(scan_out[3]));
  (* keep *) sg13g2_buf_1 u_scan_out_4 (.A(scan_tie[4]), .X(scan_out[4]));
  (* keep *) sg13g2_buf_1 u_scan_out_5 (.A(scan_tie[5]), .X(scan_out[5]));
  (* keep *) sg13g2_buf_1 u_scan_out_6 (.A(scan_tie[6]), .X(scan_out[6]));
  (* keep *) sg13g2_buf_1 u_scan_out_7 (.A(scan_tie[7]), .X(scan_out[7]));

  // scan_en reaches the clock gates here, and the flops after the scan swap, through this buffer's output
  (* keep *) sg13g2_buf_1 u_scan_en_buf (.A(scan_en_in), .X(scan_en_core));

  // OUTPUT PAD MUXES
  // Scan-out wins over EXTEST, so that shift works whatever state the TAP was left in
  assign host_tx_data_out = test_mode_in ? scan_out : (extest ? bsr_drive[7:0] : core_host_tx_data);
  assign host_tx_valid_out = extest ? bsr_drive[8] : core_host_tx_valid;
  assign host_rx_ready_out = extest ? bsr_drive[10] : core_host_rx_ready;

  // host_clk carries clk_host_fwd, so its EXTEST select is a clock mux cell
  clock_mux u_host_clk_bsr_mux (
    .clk0(core_host_clk),
    .clk1(bsr_drive[9]),
    .select(extest),
    .clk_out(host_clk_out)
  );

  // TEST ACCESS PORT
  tap u_tap (
    .tck(jtag_tck_in),
    .trst_n(jtag_trst_n_in),
    .tms(jtag_tms_in),
    .tdi(jtag_tdi_in),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bsr_capture(bsr_capture),
    .bsr_shift(bsr_shift),
    .bsr_update(bsr_update),
    .extest(extest),
    .bsr_tdo(bsr_tdo),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .bist_status(bist_status)
  );

  // BOUNDARY SCAN
  // cell 0 is next to TDI, cell 42 next to TDO
  assign bsr_cell_in = {
    core_host_tx_valid,      // 42
    core_host_tx_data,       // 41..34
    host_rx_valid_in,        // 33
    host_rx_data_in,         // 32..25
    host_tx_ready_in,        // 24
    core_host_rx_ready,      // 23
    core_host_clk,           // 22
    smp_q_in,                // 21..14
    smp_i_in,                // 13..6
    smp_sync_in,             // 5
    smp_clk_in,              // 4
    scan_en_core,            // 3
    test_mode_in,            // 2
    rst_n_in,                // 1
    clk_in                   // 0
  };

  boundary_scan u_bsr (
    .tck(jtag_tck_in),
    .trst_n(jtag_trst_n_in),
    .tdi(jtag_tdi_in),
    .capture(bsr_capture),
    .shift(bsr_shift),
    .update(bsr_update),
    .cell_in(bsr_cell_in),
    .drive(bsr_drive),
    .tdo(bsr_tdo)
  );

  // CORE
  asmara_core u_core (
    .clk(clk_in),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .scan_en(scan_en_core),
    .smp_clk(smp_clk_in),
    .smp_sync(smp_sync_in),
    .smp_i(smp_i_in),
    .smp_q(smp_q_in),
    .host_rx_data(host_rx_data_in),
    .host_rx_valid(host_rx_valid_in),
    .host_tx_ready(host_tx_ready_in),
    .host_tx_data(core_host_tx_data),
    .host_tx_valid(core_host_tx_valid),
    .host_rx_ready(core_host_rx_ready),
    .host_clk(core_host_clk),
    .bist_select(bist_select),
    .bist_start(bist_start),
    .bist_status(bist_status)
  );

endmodule

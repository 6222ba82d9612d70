// Malambo-UNB chip with pad ring

module malambo_chip (
  input  logic       smp_clk,
  input  logic [11:0] smp_data,
  input  logic       hst_clk,
  input  logic [7:0] hst_in_data,
  input  logic       hst_in_valid,
  output logic       hst_in_ready,
  output logic [7:0] hst_out_data,
  output logic       hst_out_valid,
  input  logic       hst_out_ready,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       tst_mode,
  input  logic       tst_scan_en,
  output logic       sts_busy,
  output logic       sts_irq
);

  // Core side of the pads
  logic       smp_clk_core;
  logic [11:0] smp_data_core;
  logic       hst_clk_core;
  logic [7:0] hst_in_data_core;
  logic       hst_in_valid_core;
  logic       hst_in_ready_core;
  logic [7:0] hst_out_data_core;
  logic       hst_out_valid_core;
  logic       hst_out_ready_core;
  logic       core_clk_core;
  logic       rst_n_core;
  logic       tst_mode_core;
  logic       tst_scan_en_core;
  logic       sts_busy_core;
  logic       sts_irq_core;

  // Signal pads
  sg13g2_IOPadIn u_pad_smp_clk (
    .pad(smp_clk),
    .p2c(smp_clk_core)
  );

  sg13g2_IOPadIn u_pad_smp_data0 (
    .pad(smp_data[0]),
    .p2c(smp_data_core[0])
  );

  sg13g2_IOPadIn u_pad_smp_data1 (
    .pad(smp_data[1]),
    .p2c(smp_data_core[1])
  );

  sg13g2_IOPadIn u_pad_smp_data2 (
    .pad(smp_data[2]),
    .p2c(smp_data_core[2])
  );

  sg13g2_IOPadIn u_pad_smp_data3 (
    .pad(smp_data[3]),
    .p2c(smp_data_core[3])
  );

  sg13g2_IOPadIn u_pad_smp_data4 (
    .pad(smp_data[4]),
    .p2c(smp_data_core[4])
  );

  sg13g2_IOPadIn u_pad_smp_data5 (
    .pad(smp_data[5]),
    .p2c(smp_data_core[5])
  );

  sg13g2_IOPadIn u_pad_smp_data6 (
    .pad(smp_data[6]),
    .p2c(smp_data_core[6])
  );

  sg13g2_IOPadIn u_pad_smp_data7 (
    .pad(smp_data[7]),
    .p2c(smp_data_core[7])
  );

  sg13g2_IOPadIn u_pad_smp_data8 (
    .pad(smp_data[8]),
    .p2c(smp_data_core[8])
  );

  sg13g2_IOPadIn u_pad_smp_data9 (
    .pad(smp_data[9]),
    .p2c(smp_data_core[9])
  );

  sg13g2_IOPadIn u_pad_smp_data10 (
    .pad(smp_data[10]),
    .p2c(smp_data_core[10])
  );

  sg13g2_IOPadIn u_pad_smp_data11 (
    .pad(smp_data[11]),
    .p2c(smp_data_core[11])
  );

  sg13g2_IOPadIn u_pad_hst_clk (
    .pad(hst_clk),
    .p2c(hst_clk_core)
  );

  sg13g2_IOPadIn u_pad_hst_in_data0 (
    .pad(hst_in_data[0]),
    .p2c(hst_in_data_core[0])
  );

  sg13g2_IOPadIn u_pad_hst_in_data1 (
    .pad(hst_in_data[1]),
    .p2c(hst_in_data_core[1])
  );

  sg13g2_IOPadIn u_pad_hst_in_data2 (
    .pad(hst_in_data[2]),
    .p2c(hst_in_data_core[2])
  );

  sg13g2_IOPadIn u_pad_hst_in_data3 (
    .pad(hst_in_data[3]),
    .p2c(hst_in_data_core[3])
  );

  sg13g2_IOPadIn u_pad_hst_in_data4 (
    .pad(hst_in_data[4]),
    .p2c(hst_in_data_core[4])
  );

  sg13g2_IOPadIn u_pad_hst_in_data5 (
    .pad(hst_in_data[5]),
    .p2c(hst_in_data_core[5])
  );

  sg13g2_IOPadIn u_pad_hst_in_data6 (
    .pad(hst_in_data[6]),
    .p2c(hst_in_data_core[6])
  );

  sg13g2_IOPadIn u_pad_hst_in_data7 (
    .pad(hst_in_data[7]),
    .p2c(hst_in_data_core[7])
  );

  sg13g2_IOPadIn u_pad_hst_in_valid (
    .pad(hst_in_valid),
    .p2c(hst_in_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_hst_in_ready (
    .pad(hst_in_ready),
    .c2p(hst_in_ready_core)
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data0 (
    .pad(hst_out_data[0]),
    .c2p(hst_out_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data1 (
    .pad(hst_out_data[1]),
    .c2p(hst_out_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data2 (
    .pad(hst_out_data[2]),
    .c2p(hst_out_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data3 (
    .pad(hst_out_data[3]),
    .c2p(hst_out_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data4 (
    .pad(hst_out_data[4]),
    .c2p(hst_out_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data5 (
    .pad(hst_out_data[5]),
    .c2p(hst_out_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data6 (
    .pad(hst_out_data[6]),
    .c2p(hst_out_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_data7 (
    .pad(hst_out_data[7]),
    .c2p(hst_out_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_hst_out_valid (
    .pad(hst_out_valid),
    .c2p(hst_out_valid_core)
  );

  sg13g2_IOPadIn u_pad_hst_out_ready (
    .pad(hst_out_ready),
    .p2c(hst_out_ready_core)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_tst_mode (
    .pad(tst_mode),
    .p2c(tst_mode_core)
  );

  sg13g2_IOPadIn u_pad_tst_scan_en (
    .pad(tst_scan_en),
    .p2c(tst_scan_en_core)
  );

  sg13g2_IOPadOut16mA u_pad_sts_busy (
    .pad(sts_busy),
    .c2p(sts_busy_core)
  );

  sg13g2_IOPadOut16mA u_pad_sts_irq (
    .pad(sts_irq),
    .c2p(sts_irq_core)
  );

  // Supply pads, three core and three I/O on each side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  malambo_core u_core (
    .smp_clk(smp_clk_core),
    .smp_data(smp_data_core),
    .hst_clk(hst_clk_core),
    .hst_in_data(hst_in_data_core),
    .hst_in_valid(hst_in_valid_core),
    .hst_in_ready(hst_in_ready_core),
    .hst_out_data(hst_out_data_core),
    .hst_out_valid(hst_out_valid_core),
    .hst_out_ready(hst_out_ready_core),
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .tst_mode(tst_mode_core),
    .tst_scan_en(tst_scan_en_core),
    .sts_busy(sts_busy_core),
    .sts_irq(sts_irq_core)
  );

endmodule

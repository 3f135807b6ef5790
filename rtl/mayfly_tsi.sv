// ----------------------------------------------------------------------
// mayfly_tsi.sv  MAYFLY-TSI chip top, pad ring and core
// ----------------------------------------------------------------------

module mayfly_tsi (
  // Ingress telecom bus
  input  wire       line_clk,
  input  wire [7:0] rx_data,
  input  wire       rx_parity,
  input  wire       rx_spe,
  input  wire       rx_c1j1v1,

  // Egress telecom bus
  output wire [7:0] tx_data,
  output wire       tx_parity,
  output wire       tx_spe,
  output wire       tx_c1j1v1,

  // Host
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq_n,

  // Test
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       bist_start,
  output wire       bist_done,
  output wire       bist_fail,

  // Alarms
  output wire       alarm_los,
  output wire       alarm_lop,
  output wire       alarm_ais,
  output wire       alarm_lof,
  output wire       alarm_lomf
);

  wire [7:0] rx_data_core;
  wire       rx_parity_core;
  wire       rx_spe_core;
  wire       rx_c1j1v1_core;
  wire       line_clk_core;
  wire       core_clk_core;
  wire       rst_n_core;
  wire       spi_sclk_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire       bist_start_core;

  wire [7:0] tx_data_core;
  wire [7:0] tx_data_pad;
  wire       tx_parity_pad;
  wire       tx_spe_pad;
  wire       tx_c1j1v1_pad;
  wire [7:0] scan_out;
  wire       spi_miso_core;
  wire       irq_n_core;
  wire       bist_done_core;
  wire       bist_fail_core;
  wire       alarm_los_core;
  wire       alarm_lop_core;
  wire       alarm_ais_core;
  wire       alarm_lof_core;
  wire       alarm_lomf_core;

  // ====================================================================
  // Pad ring, written by scripts/gen_pad_ring.py rtl
  // ====================================================================

  // West side, position 1 first
  (* keep *) sg13g2_IOPadIOVss u_pad_w01_iovss ();
  (* keep *) sg13g2_IOPadVss u_pad_w02_vss ();
  sg13g2_IOPadIn u_pad_rx_data0 (.pad(rx_data[0]), .p2c(rx_data_core[0]));
  sg13g2_IOPadIn u_pad_rx_data1 (.pad(rx_data[1]), .p2c(rx_data_core[1]));
  sg13g2_IOPadIn u_pad_rx_data2 (.pad(rx_data[2]), .p2c(rx_data_core[2]));
  sg13g2_IOPadIn u_pad_rx_data3 (.pad(rx_data[3]), .p2c(rx_data_core[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_w07_iovdd ();
  sg13g2_IOPadIn u_pad_line_clk (.pad(line_clk), .p2c(line_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_w09_vdd ();
  sg13g2_IOPadIn u_pad_rx_data4 (.pad(rx_data[4]), .p2c(rx_data_core[4]));
  sg13g2_IOPadIn u_pad_rx_data5 (.pad(rx_data[5]), .p2c(rx_data_core[5]));
  sg13g2_IOPadIn u_pad_rx_data6 (.pad(rx_data[6]), .p2c(rx_data_core[6]));
  sg13g2_IOPadIn u_pad_rx_data7 (.pad(rx_data[7]), .p2c(rx_data_core[7]));
  sg13g2_IOPadIn u_pad_rx_parity (.pad(rx_parity), .p2c(rx_parity_core));
  sg13g2_IOPadIn u_pad_rx_spe (.pad(rx_spe), .p2c(rx_spe_core));
  sg13g2_IOPadIn u_pad_rx_c1j1v1 (.pad(rx_c1j1v1), .p2c(rx_c1j1v1_core));

  // East side, position 1 first
  (* keep *) sg13g2_IOPadIOVss u_pad_e01_iovss ();
  sg13g2_IOPadOut16mA u_pad_tx_data0 (.pad(tx_data[0]), .c2p(tx_data_pad[0]));
  sg13g2_IOPadOut16mA u_pad_tx_data1 (.pad(tx_data[1]), .c2p(tx_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_tx_data2 (.pad(tx_data[2]), .c2p(tx_data_pad[2]));
  sg13g2_IOPadOut16mA u_pad_tx_data3 (.pad(tx_data[3]), .c2p(tx_data_pad[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_e06_iovdd ();
  sg13g2_IOPadOut16mA u_pad_tx_data4 (.pad(tx_data[4]), .c2p(tx_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_tx_data5 (.pad(tx_data[5]), .c2p(tx_data_pad[5]));
  sg13g2_IOPadOut16mA u_pad_tx_data6 (.pad(tx_data[6]), .c2p(tx_data_pad[6]));
  sg13g2_IOPadOut16mA u_pad_tx_data7 (.pad(tx_data[7]), .c2p(tx_data_pad[7]));
  (* keep *) sg13g2_IOPadIOVss u_pad_e11_iovss ();
  sg13g2_IOPadOut16mA u_pad_tx_parity (.pad(tx_parity), .c2p(tx_parity_pad));
  sg13g2_IOPadOut16mA u_pad_tx_spe (.pad(tx_spe), .c2p(tx_spe_pad));
  sg13g2_IOPadOut16mA u_pad_tx_c1j1v1 (.pad(tx_c1j1v1), .c2p(tx_c1j1v1_pad));
  (* keep *) sg13g2_IOPadVdd u_pad_e15_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_e16_vss ();

  // North side, position 1 first
  (* keep *) sg13g2_IOPadIOVdd u_pad_n01_iovdd ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadIOVss u_pad_n06_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_n07_vdd ();
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadVss u_pad_n09_vss ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadOut4mA u_pad_irq_n (.pad(irq_n), .c2p(irq_n_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_n12_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n13_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_n14_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n15_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n16_iovss ();

  // South side, position 1 first
  (* keep *) sg13g2_IOPadIOVdd u_pad_s01_iovdd ();
  (* keep *) sg13g2_IOPadVss u_pad_s02_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_s03_vdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s04_iovss ();
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(bist_start_core));
  sg13g2_IOPadOut4mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut4mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
  (* keep *) sg13g2_IOPadVss u_pad_s10_vss ();
  sg13g2_IOPadOut4mA u_pad_alarm_los (.pad(alarm_los), .c2p(alarm_los_core));
  sg13g2_IOPadOut4mA u_pad_alarm_lop (.pad(alarm_lop), .c2p(alarm_lop_core));
  sg13g2_IOPadOut4mA u_pad_alarm_ais (.pad(alarm_ais), .c2p(alarm_ais_core));
  sg13g2_IOPadOut4mA u_pad_alarm_lof (.pad(alarm_lof), .c2p(alarm_lof_core));
  sg13g2_IOPadOut4mA u_pad_alarm_lomf (.pad(alarm_lomf), .c2p(alarm_lomf_core));
  (* keep *) sg13g2_IOPadIOVdd u_pad_s16_iovdd ();

  // ====================================================================
  // Scan outputs on the egress bus
  // ====================================================================

  // Scan stitching connects each chain's last flop to A1 of its
  // multiplexer. Until then the chain ends are tied low.
  assign scan_out = 8'h00;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_mux
      sg13g2_mux2_2 u_scan_mux (
        .A0 (tx_data_core[bit_index]),
        .A1 (scan_out[bit_index]),
        .S  (test_mode_core),
        .X  (tx_data_pad[bit_index])
      );
    end
  endgenerate

  // ====================================================================
  // Core
  // ====================================================================

  mayfly_core u_core (
    .core_clk   (core_clk_core),
    .line_clk   (line_clk_core),
    .spi_sclk   (spi_sclk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .rx_data    (rx_data_core),
    .rx_parity  (rx_parity_core),
    .rx_spe     (rx_spe_core),
    .rx_c1j1v1  (rx_c1j1v1_core),
    .tx_data    (tx_data_core),
    .tx_parity  (tx_parity_pad),
    .tx_spe     (tx_spe_pad),
    .tx_c1j1v1  (tx_c1j1v1_pad),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq_n      (irq_n_core),
    .bist_start (bist_start_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core),
    .alarm_los  (alarm_los_core),
    .alarm_lop  (alarm_lop_core),
    .alarm_ais  (alarm_ais_core),
    .alarm_lof  (alarm_lof_core),
    .alarm_lomf (alarm_lomf_core)
  );

endmodule

// ----------------------------------------------------------------------
// mbist_tb.sv  MBIST run from the bist_start pin
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD  = 8.5734;
  localparam real LINE_PERIOD  = 51.44;
  localparam int  RESET_CYCLES = 40;
  localparam int  INIT_CYCLES  = 600;
  localparam int  TIMEOUT      = 80000;

  logic       core_clk   = 1'b0;
  logic       line_clk   = 1'b0;
  logic       spi_sclk   = 1'b0;
  logic       rst_n      = 1'b0;
  logic       spi_cs_n   = 1'b1;
  logic       spi_mosi   = 1'b0;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic       bist_start = 1'b0;
  logic [7:0] rx_data    = 8'h00;
  logic       rx_parity  = 1'b0;
  logic       rx_spe     = 1'b0;
  logic       rx_c1j1v1  = 1'b0;

  wire  [7:0] tx_data;
  wire        tx_parity;
  wire        tx_spe;
  wire        tx_c1j1v1;
  wire        spi_miso;
  wire        irq_n;
  wire        bist_done;
  wire        bist_fail;
  wire        alarm_los;
  wire        alarm_lop;
  wire        alarm_ais;
  wire        alarm_lof;
  wire        alarm_lomf;

  mayfly_tsi dut (
    .line_clk   (line_clk),
    .rx_data    (rx_data),
    .rx_parity  (rx_parity),
    .rx_spe     (rx_spe),
    .rx_c1j1v1  (rx_c1j1v1),
    .tx_data    (tx_data),
    .tx_parity  (tx_parity),
    .tx_spe     (tx_spe),
    .tx_c1j1v1  (tx_c1j1v1),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq_n      (irq_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .alarm_los  (alarm_los),
    .alarm_lop  (alarm_lop),
    .alarm_ais  (alarm_ais),
    .alarm_lof  (alarm_lof),
    .alarm_lomf (alarm_lomf)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINE_PERIOD / 2) line_clk = ~line_clk;

  // ====================================================================
  // Sequence
  // ====================================================================

  // +expect_fail is given with a stuck bit in one macro model
  bit expect_fail;
  int cycles;
  int fail_cycle;
  bit passed;

  initial begin
    expect_fail = $test$plusargs("expect_fail");

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    repeat (INIT_CYCLES) @(posedge core_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("ERROR before the start: bist_done %b, bist_fail %b", bist_done, bist_fail);
    end

    // The pin stays high, as in the mbist mode; its rising edge starts
    #(CORE_PERIOD / 4);
    bist_start = 1'b1;
    $display("bist_start raised at %0.1f ns", $realtime);

    cycles     = 0;
    fail_cycle = -1;
    while (bist_done !== 1'b1 && cycles < TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
      if (bist_fail !== 1'b0 && fail_cycle < 0) begin
        fail_cycle = cycles;
      end
      if (cycles % 10000 == 0) begin
        $display("  %0d cycles", cycles);
      end
    end
    repeat (4) @(posedge core_clk);

    $display("bist_done %b after %0d core cycles, bist_fail %b (first seen in cycle %0d)",
             bist_done, cycles, bist_fail, fail_cycle);
    if (expect_fail) begin
      passed = (bist_done === 1'b1) && (bist_fail === 1'b1);
    end else begin
      passed = (bist_done === 1'b1) && (bist_fail === 1'b0) && (fail_cycle < 0);
    end
    if (expect_fail) begin
      $display("MBIST SIM %s, stuck cell, failure expected", passed ? "PASS" : "FAIL");
    end else begin
      $display("MBIST SIM %s, clean memories", passed ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------
// reset_tb.sv  Four-state check of the outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD   = 8.5734;
  localparam real LINE_PERIOD   = 51.44;
  localparam int  RESET_CYCLES  = 40;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES    = 800;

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
  // Output check
  // ====================================================================

  localparam int OUTPUTS = 20;

  logic [OUTPUTS-1:0] outputs;
  string              names [OUTPUTS];
  int                 unknown [OUTPUTS];
  realtime            first_unknown [OUTPUTS];
  int                 samples = 0;
  bit                 checking = 1'b0;

  assign outputs = {tx_data, tx_parity, tx_spe, tx_c1j1v1, spi_miso, irq_n,
                    bist_done, bist_fail, alarm_los, alarm_lop, alarm_ais,
                    alarm_lof, alarm_lomf};

  initial begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      names[12 + bit_index] = $sformatf("tx_data[%0d]", bit_index);
    end
    names[11] = "tx_parity";
    names[10] = "tx_spe";
    names[9]  = "tx_c1j1v1";
    names[8]  = "spi_miso";
    names[7]  = "irq_n";
    names[6]  = "bist_done";
    names[5]  = "bist_fail";
    names[4]  = "alarm_los";
    names[3]  = "alarm_lop";
    names[2]  = "alarm_ais";
    names[1]  = "alarm_lof";
    names[0]  = "alarm_lomf";
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
  end

  // Sampled just before each core edge, so every line-domain output is
  // seen several times per line period
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  int failures;

  initial begin
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    $display("Reset released at %0.1f ns, outputs checked from %0.1f ns",
             $realtime, SETTLE_CYCLES * CORE_PERIOD);

    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("Ran %0d core cycles after reset, %0d samples", RUN_CYCLES, samples);

    failures = 0;
    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("ERROR %s unknown in %0d samples, first at %0.1f ns",
                 names[index], unknown[index], first_unknown[index]);
      end
    end
    $display("Outputs at the end: %b", outputs);
    if (failures == 0 && samples > RUN_CYCLES && !$isunknown(outputs)) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
    end
    $finish;
  end

endmodule

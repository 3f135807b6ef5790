// ----------------------------------------------------------------------
// crg.sv  Clock multiplexers, reset synchronizers and soft resets
// ----------------------------------------------------------------------

module crg #(
  parameter int SOFT_RESET_CYCLES = 16
) (
  input  logic core_clk,
  input  logic line_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic bist_start,
  input  logic soft_reset_core,
  input  logic soft_reset_line,
  input  logic soft_reset_spi,
  output logic clk_core,
  output logic clk_line,
  output logic clk_spi,
  output logic rst_core_n,
  output logic rst_spi_n,
  output logic rst_ing_core_n,
  output logic rst_ing_line_n,
  output logic rst_egr_core_n,
  output logic rst_egr_line_n,
  output logic bist_start_sync
);

  localparam int COUNT_WIDTH = $clog2(SOFT_RESET_CYCLES);

  // ====================================================================
  // Clocks
  // ====================================================================

  assign clk_core = core_clk;

  clock_mux u_line_clk_mux (
    .clk_func  (line_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_line)
  );

  clock_mux u_spi_clk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  // ====================================================================
  // Chip reset and soft reset pulses
  // ====================================================================

  logic rst_chip_n;

  reset_sync u_rst_chip (
    .clk       (clk_core),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_chip_n)
  );

  logic [COUNT_WIDTH-1:0] pulse_count;
  logic                   pulse_core;
  logic                   pulse_line;
  logic                   pulse_spi;
  logic                   pulse_start;

  assign pulse_start = soft_reset_core | soft_reset_line | soft_reset_spi;

  // The pulse logic sees only the chip reset, so a core soft reset cannot
  // cut its own pulse short. A new request restarts the count.
  always_ff @(posedge clk_core or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      pulse_count <= '0;
      pulse_core  <= 1'b0;
      pulse_line  <= 1'b0;
      pulse_spi   <= 1'b0;
    end else if (pulse_start) begin
      pulse_count <= COUNT_WIDTH'(SOFT_RESET_CYCLES - 1);
      pulse_core  <= pulse_core | soft_reset_core;
      pulse_line  <= pulse_line | soft_reset_line;
      pulse_spi   <= pulse_spi  | soft_reset_spi;
    end else if (pulse_count != '0) begin
      pulse_count <= pulse_count - 1'b1;
    end else begin
      pulse_core  <= 1'b0;
      pulse_line  <= 1'b0;
      pulse_spi   <= 1'b0;
    end
  end

  // Reset requests per domain
  logic soft_core;
  logic soft_line;
  logic soft_spi;
  logic core_request_n;
  logic spi_request_n;
  logic fifo_request_n;

  // Soft resets are masked in test mode, where every reset comes from the pin.
  assign soft_core = pulse_core & ~test_mode;
  assign soft_line = pulse_line & ~test_mode;
  assign soft_spi  = pulse_spi  & ~test_mode;

  assign core_request_n = rst_chip_n & ~soft_core;
  assign fifo_request_n = rst_chip_n & ~(soft_core | soft_line);

  // The core reset also resets the SPI side of the host handshake, so a
  // request left high by the write that reset the core is never replayed.
  assign spi_request_n  = rst_chip_n & ~(soft_core | soft_spi);

  // ====================================================================
  // Domain resets
  // ====================================================================

  reset_sync u_rst_core (
    .clk       (clk_core),
    .arst_n    (core_request_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  // ====================================================================
  // SPI domain reset
  // ====================================================================

  // spi_sclk runs only during a transfer, so the release is timed by the
  // core clock and allowed only once spi_cs_n has been seen high. The SPI
  // flops that this reset holds do not change on the first clock of a
  // transfer, so a release that meets that clock is harmless.
  logic spi_release_n;
  logic cs_high;
  logic spi_run;

  reset_sync u_rst_spi (
    .clk       (clk_core),
    .arst_n    (spi_request_n),
    .test_mode (test_mode),
    .rst_n     (spi_release_n)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_cs_sync (
    .clk   (clk_core),
    .rst_n (spi_release_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk_core or negedge spi_release_n) begin
    if (!spi_release_n) begin
      spi_run <= 1'b0;
    end else if (cs_high) begin
      spi_run <= 1'b1;
    end
  end

  assign rst_spi_n = test_mode ? spi_release_n : spi_run;

  // ====================================================================
  // Bus FIFO resets
  // ====================================================================

  reset_sync u_rst_ing_core (
    .clk       (clk_core),
    .arst_n    (fifo_request_n),
    .test_mode (test_mode),
    .rst_n     (rst_ing_core_n)
  );

  reset_sync u_rst_ing_line (
    .clk       (clk_line),
    .arst_n    (fifo_request_n),
    .test_mode (test_mode),
    .rst_n     (rst_ing_line_n)
  );

  reset_sync u_rst_egr_core (
    .clk       (clk_core),
    .arst_n    (fifo_request_n),
    .test_mode (test_mode),
    .rst_n     (rst_egr_core_n)
  );

  reset_sync u_rst_egr_line (
    .clk       (clk_line),
    .arst_n    (fifo_request_n),
    .test_mode (test_mode),
    .rst_n     (rst_egr_line_n)
  );

  // ====================================================================
  // MBIST start pin
  // ====================================================================

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_bist_start_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (bist_start),
    .q     (bist_start_sync)
  );

endmodule

// ----------------------------------------------------------------------
// scan_shift_tb.sv  Shift through all eight scan chains
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic       core_clk   = 1'b0;
  logic       line_clk   = 1'b0;
  logic       spi_sclk   = 1'b0;
  logic       rst_n      = 1'b1;
  logic       spi_cs_n   = 1'b0;
  logic       spi_mosi   = 1'b0;
  logic       test_mode  = 1'b1;
  logic       scan_en    = 1'b1;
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

  // ====================================================================
  // Pattern and checks
  // ====================================================================

  localparam int MAX_CYCLES = 4096;

  logic pattern [8][MAX_CYCLES];
  int   pin_errors  = 0;
  int   pin_checks  = 0;
  int   cell_errors = 0;
  int   cell_checks = 0;

  // A cell at a shift position holds the bit that entered its chain that
  // many cycles before the current one.
  task automatic check_cell(input int chain, input int position, input int cycle,
                            input logic value, input string name);
    logic expected;
    expected = pattern[chain][cycle - position];
    cell_checks++;
    if (value !== expected) begin
      cell_errors++;
      if (cell_errors <= 20) begin
        $display("ERROR chain %0d cell %s at shift position %0d holds %b, expected %b",
                 chain, name, position, value, expected);
      end
    end
  endtask

  `include "scan_chains.svh"

  int longest;
  int cycles;
  int cell_cycle;
  int seed = 32'h5ca7_0001;

  initial begin
    longest = 0;
    for (int chain = 0; chain < 8; chain++) begin
      longest = (chain_length(chain) > longest) ? chain_length(chain) : longest;
    end
    cycles     = 2 * longest + 16;
    cell_cycle = longest + 8;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than the pattern store");
    end

    // Random bits, with the first bits of every chain marked so a shift
    // that is one cycle short or long cannot match by chance
    for (int chain = 0; chain < 8; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom(seed) % 2;
      end
      pattern[chain][0] = 1'b1;
      pattern[chain][1] = 1'b0;
      pattern[chain][2] = 1'b1;
      pattern[chain][3] = 1'b1;
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("Chain %0d shifts in %0d cycles", chain, chain_length(chain));
    end
    $display("Shifting %0d cycles at %0.1f ns", cycles, PERIOD);

    // Input after each rising edge, output strobe late in the low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      #(PERIOD / 8);
      for (int chain = 0; chain < 8; chain++) begin
        rx_data[chain] = pattern[chain][cycle];
      end
      #(PERIOD * 3 / 8);
      core_clk = 1'b0;
      #(PERIOD / 4);

      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= chain_length(chain)) begin
          pin_checks++;
          if (tx_data[chain] !== pattern[chain][cycle - chain_length(chain)]) begin
            pin_errors++;
            if (pin_errors <= 20) begin
              $display("ERROR tx_data[%0d] in cycle %0d is %b, expected bit %0d = %b",
                       chain, cycle, tx_data[chain], cycle - chain_length(chain),
                       pattern[chain][cycle - chain_length(chain)]);
            end
          end
        end
      end
      if (cycle == cell_cycle) begin
        check_cells(cycle);
      end
      #(PERIOD / 4);
    end

    $display("Pins: %0d bits checked, %0d wrong", pin_checks, pin_errors);
    $display("Cells: %0d of %0d checked, %0d wrong", cell_checks, CELLS, cell_errors);
    if (pin_errors == 0 && cell_errors == 0 && cell_checks == CELLS && pin_checks > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule

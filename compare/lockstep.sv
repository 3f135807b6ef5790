// ----------------------------------------------------------------------
// lockstep.sv  Release 1.0 reference beside the chip, ports compared
// ----------------------------------------------------------------------

module compare_lockstep (
  input wire       line_clk,
  input wire [7:0] rx_data,
  input wire       rx_parity,
  input wire       rx_spe,
  input wire       rx_c1j1v1,
  input wire       core_clk,
  input wire       rst_n,
  input wire       spi_sclk,
  input wire       spi_cs_n,
  input wire       spi_mosi,
  input wire       test_mode,
  input wire       scan_en,
  input wire       bist_start,

  input wire [7:0] tx_data,
  input wire       tx_parity,
  input wire       tx_spe,
  input wire       tx_c1j1v1,
  input wire       spi_miso,
  input wire       irq_n,
  input wire       bist_done,
  input wire       bist_fail,
  input wire       alarm_los,
  input wire       alarm_lop,
  input wire       alarm_ais,
  input wire       alarm_lof,
  input wire       alarm_lomf
);

  // ====================================================================
  // Reference
  // ====================================================================

  wire [7:0] ref_tx_data;
  wire       ref_tx_parity;
  wire       ref_tx_spe;
  wire       ref_tx_c1j1v1;
  wire       ref_spi_miso;
  wire       ref_irq_n;
  wire       ref_bist_done;
  wire       ref_bist_fail;
  wire       ref_alarm_los;
  wire       ref_alarm_lop;
  wire       ref_alarm_ais;
  wire       ref_alarm_lof;
  wire       ref_alarm_lomf;

  ref_mayfly_tsi u_ref (
    .line_clk   (line_clk),
    .rx_data    (rx_data),
    .rx_parity  (rx_parity),
    .rx_spe     (rx_spe),
    .rx_c1j1v1  (rx_c1j1v1),
    .tx_data    (ref_tx_data),
    .tx_parity  (ref_tx_parity),
    .tx_spe     (ref_tx_spe),
    .tx_c1j1v1  (ref_tx_c1j1v1),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (ref_spi_miso),
    .irq_n      (ref_irq_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_start (bist_start),
    .bist_done  (ref_bist_done),
    .bist_fail  (ref_bist_fail),
    .alarm_los  (ref_alarm_los),
    .alarm_lop  (ref_alarm_lop),
    .alarm_ais  (ref_alarm_ais),
    .alarm_lof  (ref_alarm_lof),
    .alarm_lomf (ref_alarm_lomf)
  );

  // ====================================================================
  // Comparison
  // ====================================================================

  // Outputs are sampled at both edges of each clock, before the edge has
  // acted, so every sample holds what the edges before it have settled.
  // The first mismatches are printed, and the run stops at the limit
  // (+compare_limit=N).
  int      max_mismatches = 10;
  int      mismatches     = 0;
  longint  core_cycles    = 0;
  longint  line_cycles    = 0;
  longint  spi_cycles     = 0;
  longint  samples        = 0;
  realtime first_time     = 0.0;
  string   first_port     = "";

  initial void'($value$plusargs("compare_limit=%d", max_mismatches));

  function automatic string bits(input int width, input logic [7:0] value);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      case (value[i])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return $sformatf("%0d'b%s", width, text);
  endfunction

  task automatic compare_port(input string port, input int width, input logic [7:0] design_value,
                              input logic [7:0] reference_value, input string at);
    if (design_value !== reference_value) begin
      mismatches++;
      if (mismatches == 1) begin
        first_time = $realtime;
        first_port = port;
      end
      if (mismatches <= max_mismatches)
        $display("[%0.3f ns] COMPARE MISMATCH %s at %s: design %s, reference %s", $realtime, port, at,
                 bits(width, design_value), bits(width, reference_value));
    end
  endtask

  task automatic compare_outputs(input string at);
    samples++;
    compare_port("tx_data",    8, tx_data,           ref_tx_data,           at);
    compare_port("tx_parity",  1, {7'b0, tx_parity},  {7'b0, ref_tx_parity},  at);
    compare_port("tx_spe",     1, {7'b0, tx_spe},     {7'b0, ref_tx_spe},     at);
    compare_port("tx_c1j1v1",  1, {7'b0, tx_c1j1v1},  {7'b0, ref_tx_c1j1v1},  at);
    compare_port("spi_miso",   1, {7'b0, spi_miso},   {7'b0, ref_spi_miso},   at);
    compare_port("irq_n",      1, {7'b0, irq_n},      {7'b0, ref_irq_n},      at);
    compare_port("bist_done",  1, {7'b0, bist_done},  {7'b0, ref_bist_done},  at);
    compare_port("bist_fail",  1, {7'b0, bist_fail},  {7'b0, ref_bist_fail},  at);
    compare_port("alarm_los",  1, {7'b0, alarm_los},  {7'b0, ref_alarm_los},  at);
    compare_port("alarm_lop",  1, {7'b0, alarm_lop},  {7'b0, ref_alarm_lop},  at);
    compare_port("alarm_ais",  1, {7'b0, alarm_ais},  {7'b0, ref_alarm_ais},  at);
    compare_port("alarm_lof",  1, {7'b0, alarm_lof},  {7'b0, ref_alarm_lof},  at);
    compare_port("alarm_lomf", 1, {7'b0, alarm_lomf}, {7'b0, ref_alarm_lomf}, at);
    if (mismatches >= max_mismatches) begin
      $display("[%0.3f ns] COMPARE FAIL %0d mismatches, run stopped", $realtime, mismatches);
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycles++;
    compare_outputs("core_clk rise");
  end

  always @(negedge core_clk) compare_outputs("core_clk fall");

  always @(posedge line_clk) begin
    line_cycles++;
    compare_outputs("line_clk rise");
  end

  always @(negedge line_clk) compare_outputs("line_clk fall");

  always @(posedge spi_sclk) begin
    spi_cycles++;
    compare_outputs("spi_sclk rise");
  end

  always @(negedge spi_sclk) compare_outputs("spi_sclk fall");

  // ====================================================================
  // Result
  // ====================================================================

  final begin
    $display("COMPARE cycles core_clk %0d line_clk %0d spi_sclk %0d, %0d samples of 13 ports",
             core_cycles, line_cycles, spi_cycles, samples);
    if (mismatches > 0)
      $display("COMPARE FAIL %0d mismatches, first on %s at %0.3f ns", mismatches, first_port, first_time);
    else if (core_cycles == 0 || line_cycles == 0)
      $display("COMPARE FAIL no cycles compared");
    else
      $display("COMPARE PASS");
  end

endmodule

// ======================================================================
// Placement beside the design under test
// ======================================================================

bind mayfly_tsi compare_lockstep u_compare (
  .line_clk   (line_clk),
  .rx_data    (rx_data),
  .rx_parity  (rx_parity),
  .rx_spe     (rx_spe),
  .rx_c1j1v1  (rx_c1j1v1),
  .core_clk   (core_clk),
  .rst_n      (rst_n),
  .spi_sclk   (spi_sclk),
  .spi_cs_n   (spi_cs_n),
  .spi_mosi   (spi_mosi),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .bist_start (bist_start),
  .tx_data    (tx_data),
  .tx_parity  (tx_parity),
  .tx_spe     (tx_spe),
  .tx_c1j1v1  (tx_c1j1v1),
  .spi_miso   (spi_miso),
  .irq_n      (irq_n),
  .bist_done  (bist_done),
  .bist_fail  (bist_fail),
  .alarm_los  (alarm_los),
  .alarm_lop  (alarm_lop),
  .alarm_ais  (alarm_ais),
  .alarm_lof  (alarm_lof),
  .alarm_lomf (alarm_lomf)
);

// ----------------------------------------------------------------------
// clock_gate.sv  Integrated clock gate with a test enable
// ----------------------------------------------------------------------

// The enable is latched while clk is low and gates the next high phase;
// test_en opens the gate, and every gate takes scan_en there, so that all
// are open in scan shift. Synthesis and layout keep the kit's scan clock
// gate sg13g2_slgcp_1. The model below, of the same function, serves
// simulators that have no model of the kit's cell: define
// CLOCK_GATE_MODEL to use it.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

`ifdef CLOCK_GATE_MODEL
  logic en_latched;

  always_latch begin
    if (!clk) en_latched = en | test_en;
  end

  assign gclk = clk & en_latched;
`else
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );
`endif

endmodule

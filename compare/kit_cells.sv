// ----------------------------------------------------------------------
// kit_cells.sv  Two-state models of the kit cells in the RTL
// ----------------------------------------------------------------------

// The kit's pad models have inout supply and pad pins, and its cell
// models are built from UDPs, so the comparison uses these models of the
// same function. The clock gate has its own model in rtl/clock_gate.sv,
// selected with CLOCK_GATE_MODEL.

// ======================================================================
// Signal pads
// ======================================================================

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

// ======================================================================
// Supply pads
// ======================================================================

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// ======================================================================
// Standard cells
// ======================================================================

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

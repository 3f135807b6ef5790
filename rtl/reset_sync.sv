// ----------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta   <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_q <= meta;
    end
  end

  // Scan takes the reset straight from the pin.
  assign rst_n = test_mode ? arst_n : sync_q;

endmodule

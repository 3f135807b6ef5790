// ----------------------------------------------------------------------
// sram_512x16.sv  Registered 512x16 single-port SRAM wrapper
// ----------------------------------------------------------------------

module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  output logic [15:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [15:0] din_q;
  logic [15:0] bm_q;
  logic [15:0] dout;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      din_q  <= '0;
      bm_q   <= '0;
    end else begin
      men_q  <= req;
      wen_q  <= req & we;
      ren_q  <= req & ~we;
      addr_q <= addr;
      din_q  <= wdata;
      bm_q   <= wmask;
    end
  end

  // The BIST port is tied off, since MBIST uses the functional port.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // Output capture beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule

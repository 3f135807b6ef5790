// ----------------------------------------------------------------------
// tsi_wr.sv  TSI write side, DS0 write with signaling carry
// ----------------------------------------------------------------------

module tsi_wr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_tu12,
  input  logic             mem_busy,

  input  logic             ds0_valid,
  input  logic [6:0]       ds0_trib,
  input  logic [4:0]       ds0_index,
  input  logic [7:0]       ds0_byte,
  input  logic [3:0]       ds0_sig_mask,
  input  logic [3:0]       ds0_sig,
  input  logic             write_page,

  input  logic             port_busy,
  input  logic [7:0][15:0] dm_rdata,
  output logic             ingress_req,
  output logic             ingress_we,
  output logic [2:0]       ingress_macro,
  output logic [8:0]       ingress_addr,
  output logic [15:0]      ingress_wdata
);

  logic       accept;
  logic [8:0] address;

  logic       hold_page;
  logic [1:0] hold_bank;
  logic [8:0] hold_addr;
  logic [7:0] hold_byte;
  logic [3:0] hold_sig;
  logic [3:0] hold_mask;

  logic       read_pending;
  logic [2:0] read_wait;
  logic       write_pending;
  logic [3:0] write_sig;

  logic       issue_read;
  logic       issue_write;
  logic [15:0] carry_word;

  // ====================================================================
  // Channel address
  // ====================================================================

  // Channel 24 T + d (or 32 T + d) lies in bank d mod 4, so only the
  // word address needs the tributary.
  assign accept  = ds0_valid && !mem_busy;
  assign address = cfg_tu12 ? {ds0_trib[5:0], ds0_index[4:2]}
                            : {ds0_trib, 2'b00} + {1'b0, ds0_trib, 1'b0} + {6'd0, ds0_index[4:2]};

  // ====================================================================
  // Held DS0
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_page <= 1'b0;
      hold_bank <= '0;
      hold_addr <= '0;
      hold_byte <= '0;
      hold_sig  <= '0;
      hold_mask <= '0;
    end else if (accept) begin
      hold_page <= write_page;
      hold_bank <= ds0_index[1:0];
      hold_addr <= address;
      hold_byte <= ds0_byte;
      hold_sig  <= ds0_sig;
      hold_mask <= ds0_sig_mask;
    end
  end

  // ====================================================================
  // Carry read, then write
  // ====================================================================

  // The egress read takes both pages in its cycle, so each ingress
  // access waits at most one cycle and one DS0 is done before the next.
  assign issue_read  = read_pending && !port_busy;
  assign issue_write = write_pending && !port_busy;
  assign carry_word  = dm_rdata[{~hold_page, hold_bank}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_wait     <= '0;
      write_pending <= 1'b0;
      write_sig     <= '0;
    end else begin
      read_pending  <= accept || (read_pending && port_busy);
      read_wait     <= {read_wait[1:0], issue_read};
      write_pending <= read_wait[2] || (write_pending && port_busy);
      if (read_wait[2]) begin
        write_sig <= (carry_word[11:8] & ~hold_mask) | (hold_sig & hold_mask);
      end
    end
  end

  // ====================================================================
  // Port request
  // ====================================================================

  assign ingress_req   = issue_read || issue_write;
  assign ingress_we    = issue_write;
  assign ingress_macro = {hold_page ^ ~write_pending, hold_bank};
  assign ingress_addr  = hold_addr;
  assign ingress_wdata = {3'b000, 1'b1, write_sig, hold_byte};

  // ====================================================================
  // Assertions
  // ====================================================================

  // A new DS0 comes no earlier than the write of the previous one.
  assert property (@(posedge clk) disable iff (!rst_n)
    !accept || (!read_pending && read_wait == 3'b000 && !(write_pending && port_busy)));

endmodule

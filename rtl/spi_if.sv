// ----------------------------------------------------------------------
// spi_if.sv  SPI slave and request/acknowledge bridge
// ----------------------------------------------------------------------

module spi_if (
  input  logic        clk_spi,
  input  logic        rst_spi_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,
  output logic        host_req,
  output logic        host_we,
  output logic [14:0] host_addr,
  output logic [15:0] host_wdata,
  input  logic        host_ack,
  input  logic [15:0] host_rdata,
  output logic        host_read_done,
  output logic [14:0] host_read_done_addr,
  output logic        host_addr_load,
  output logic [14:0] host_addr_next
);

  localparam logic [5:0] COMMAND_LAST = 6'd15;
  localparam logic [5:0] DUMMY_LAST   = 6'd23;
  localparam logic [5:0] WRITE_LAST   = 6'd31;
  localparam logic [5:0] READ_LAST    = 6'd39;
  localparam logic [5:0] COUNT_STOP   = 6'd40;

  // Crossing signals
  logic        req_spi;
  logic        ack_core;
  logic        ack_spi;
  logic        done_spi;
  logic        done_ack_core;
  logic        done_ack_spi;
  logic        hold_we;
  logic [14:0] hold_addr;
  logic [15:0] hold_wdata;
  logic [15:0] rdata_hold;

  // ====================================================================
  // SPI transfer state, cleared while spi_cs_n is high
  // ====================================================================

  logic        xfer_clear_n;
  logic [5:0]  bit_count;
  logic [15:0] shift;
  logic        cmd_read;
  logic [14:0] cmd_addr;
  logic        issued;
  logic        captured;

  assign xfer_clear_n = ~spi_cs_n;

  // Phase decode at the current rising edge
  logic [15:0] command;
  logic        command_end;
  logic        write_end;
  logic        read_end;
  logic        capture_window;
  logic        data_phase;
  logic        shift_in;
  logic        handshake_idle;
  logic        read_start;
  logic        write_start;
  logic        capture;

  assign command        = {shift[14:0], spi_mosi};
  assign command_end    = (bit_count == COMMAND_LAST);
  assign write_end      = (bit_count == WRITE_LAST) & ~cmd_read;
  assign read_end       = (bit_count == READ_LAST) & cmd_read;
  assign capture_window = cmd_read & (bit_count > COMMAND_LAST) & (bit_count <= DUMMY_LAST);
  assign data_phase     = cmd_read & (bit_count > DUMMY_LAST) & (bit_count <= READ_LAST);
  assign shift_in       = ~cmd_read & (bit_count <= WRITE_LAST);
  assign handshake_idle = ~req_spi & ~ack_spi;
  assign read_start     = command_end & command[15] & handshake_idle;
  assign write_start    = write_end & handshake_idle;
  assign capture        = capture_window & issued & req_spi & ack_spi & ~captured;

  always_ff @(posedge clk_spi or negedge xfer_clear_n) begin
    if (!xfer_clear_n) begin
      bit_count <= '0;
      shift     <= '0;
      cmd_read  <= 1'b0;
      cmd_addr  <= '0;
      issued    <= 1'b0;
      captured  <= 1'b0;
    end else begin
      if (bit_count != COUNT_STOP) begin
        bit_count <= bit_count + 1'b1;
      end

      // Command
      if (command_end) begin
        cmd_read <= command[15];
        cmd_addr <= command[14:0];
        issued   <= read_start;
      end

      // Shift register: MOSI in, read data out
      if (command_end & command[15]) begin
        shift <= 16'hFFFF;
      end else if (shift_in) begin
        shift <= command;
      end else if (capture) begin
        shift <= rdata_hold;
      end else if (data_phase) begin
        shift <= {shift[14:0], 1'b0};
      end

      if (capture) begin
        captured <= 1'b1;
      end
    end
  end

  // MISO changes on the falling edge, so the master has half a period of
  // setup before it samples on the next rising edge.
  logic miso_next;

  assign miso_next = data_phase & shift[15];

  always_ff @(negedge clk_spi or negedge xfer_clear_n) begin
    if (!xfer_clear_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_next;
    end
  end

  // ====================================================================
  // SPI side of the handshakes, kept across transfers
  // ====================================================================

  // A request stays high until the core acknowledges it, which may only be
  // seen on the clocks of the next transfer. A new request waits until the
  // acknowledge of the last one has fallen.
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      req_spi    <= 1'b0;
      hold_we    <= 1'b0;
      hold_addr  <= '0;
      hold_wdata <= '0;
    end else if (read_start) begin
      req_spi    <= 1'b1;
      hold_we    <= 1'b0;
      hold_addr  <= command[14:0];
    end else if (write_start) begin
      req_spi    <= 1'b1;
      hold_we    <= 1'b1;
      hold_addr  <= cmd_addr;
      hold_wdata <= command;
    end else if (ack_spi) begin
      req_spi    <= 1'b0;
    end
  end

  // Read complete after the last data bit, only for data that the master
  // actually received
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      done_spi <= 1'b0;
    end else if (read_end & captured & ~done_spi & ~done_ack_spi) begin
      done_spi <= 1'b1;
    end else if (done_ack_spi) begin
      done_spi <= 1'b0;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_spi_n),
    .d     (ack_core),
    .q     (ack_spi)
  );

  sync_2ff u_done_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_spi_n),
    .d     (done_ack_core),
    .q     (done_ack_spi)
  );

  // ====================================================================
  // Core side
  // ====================================================================

  logic req_core;
  logic done_core;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_spi),
    .q     (req_core)
  );

  sync_2ff u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_spi),
    .q     (done_core)
  );

  // The hold registers are stable while the synchronized request is high,
  // and the read data hold is stable while the acknowledge is high. The
  // load of host_addr and its value leave the bridge, so that the register
  // unit loads its decoded read select at the same edge.
  assign host_addr_load = ~host_ack & req_core & ~ack_core & ~host_req;
  assign host_addr_next = hold_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req   <= 1'b0;
      host_we    <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
      ack_core   <= 1'b0;
      rdata_hold <= '0;
    end else begin
      if (host_ack) begin
        host_req   <= 1'b0;
        ack_core   <= 1'b1;
        rdata_hold <= host_rdata;
      end else if (host_addr_load) begin
        host_req   <= 1'b1;
        host_we    <= hold_we;
        host_addr  <= hold_addr;
        host_wdata <= hold_wdata;
      end else if (~req_core) begin
        ack_core   <= 1'b0;
      end
    end
  end

  // Read complete strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_ack_core  <= 1'b0;
      host_read_done <= 1'b0;
    end else begin
      done_ack_core  <= done_core;
      host_read_done <= done_core & ~done_ack_core;
    end
  end

  assign host_read_done_addr = host_addr;

endmodule

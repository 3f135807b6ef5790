// ----------------------------------------------------------------------
// egr_if.sv  Egress FIFO, frame alignment and bus outputs
// ----------------------------------------------------------------------

module egr_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_write,
  input  logic [10:0] fifo_data,
  output logic        fifo_ready,
  output logic        realign,

  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        line_c1_seen,
  output logic [7:0]  tx_data,
  output logic        tx_parity,
  output logic        tx_spe,
  output logic        tx_c1j1v1
);

  localparam int unsigned DEPTH       = 32;
  localparam logic [5:0]  READY_LEVEL = 6'd24;

  // line_c1_seen rises two edges after the ingress C1 is at the pins.
  // Loading 2418 then puts the egress C1 on the pins 16 line clocks
  // after that ingress C1, which is 2446 clocks after the one before.
  localparam logic [11:0] C1_LOAD       = 12'd2418;
  localparam logic [11:0] LAST_POSITION = 12'd2429;

  function automatic logic [5:0] gray_encode(input logic [5:0] value);
    gray_encode = value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] gray_decode(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    gray_decode = result;
  endfunction

  // ====================================================================
  // Storage, written in the core domain
  // ====================================================================

  logic [10:0] entry [DEPTH];
  logic [5:0]  write_pointer;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray;
  logic [5:0]  read_gray_sync;
  logic [5:0]  read_pointer_sync;
  logic [5:0]  level;
  logic        reader_live;
  logic        writer_enable;
  logic        accept;

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // The mapper starts writing only once the reader is out of reset.
  // Writes already in flight end within 8 cycles, inside the reset,
  // which lasts at least 16 cycles unless it also resets the mapper.
  sync_2ff u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reader_live),
    .q     (writer_enable)
  );

  assign read_pointer_sync = gray_decode(read_gray_sync);
  assign level             = write_pointer - read_pointer_sync;
  assign accept            = fifo_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      write_gray    <= 6'd0;
      fifo_ready    <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 6'd1;
        write_gray    <= gray_encode(write_pointer + 6'd1);
      end
      fifo_ready <= writer_enable & (level <= READY_LEVEL);
    end
  end

  // Every clock gate is open while the core is in reset. The flops need no
  // clock to reset, but a simulation in which rst_n starts low and never
  // falls resets them only on a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Entries, one clock gate each
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = (accept & (write_pointer[4:0] == 5'(i))) | in_reset;

    clock_gate u_gate_entry (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (scan_en),
      .gclk    (entry_clock[i])
    );

    logic [10:0] entry_q;

    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= 11'd0;
      end else begin
        entry_q <= fifo_data;
      end
    end

    assign entry[i] = entry_q;
  end

  // ====================================================================
  // Realign event into the core domain
  // ====================================================================

  logic realign_toggle;
  logic realign_sync;
  logic realign_seen;

  sync_2ff u_realign_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (realign_toggle),
    .q     (realign_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_seen <= 1'b0;
      realign      <= 1'b0;
    end else begin
      realign_seen <= realign_sync;
      realign      <= realign_sync ^ realign_seen;
    end
  end

  // ====================================================================
  // Line side
  // ====================================================================

  logic [5:0]  write_gray_sync;
  logic [5:0]  read_pointer;
  logic [11:0] position;
  logic        aligned;
  logic        empty;
  logic [10:0] head;
  logic        head_tag;
  logic        match;
  logic        send;
  logic        discard;
  logic        lost;

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (clk_line),
      .rst_n (rst_line_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // The head entry is stable: its write pointer step passed through
  // the synchronizer after the entry was written.
  assign empty    = (read_gray == write_gray_sync);
  assign head     = entry[read_pointer[4:0]];
  assign head_tag = head[10];
  assign match    = ~empty & (head_tag == (position == 12'd0));
  assign send     = match & (aligned | head_tag);
  assign discard  = ~aligned & ~empty & ~head_tag;
  assign lost     = aligned & ~match;

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      reader_live    <= 1'b0;
      read_pointer   <= 6'd0;
      read_gray      <= 6'd0;
      position       <= 12'd0;
      aligned        <= 1'b0;
      realign_toggle <= 1'b0;
    end else begin
      reader_live <= 1'b1;
      if (send | discard) begin
        read_pointer <= read_pointer + 6'd1;
        read_gray    <= gray_encode(read_pointer + 6'd1);
      end
      if (line_c1_seen) begin
        position <= C1_LOAD;
      end else if (position == LAST_POSITION) begin
        position <= 12'd0;
      end else begin
        position <= position + 12'd1;
      end
      aligned <= send;
      if (lost) begin
        realign_toggle <= ~realign_toggle;
      end
    end
  end

  // Output register, idle unless a byte is sent
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      tx_data   <= 8'd0;
      tx_parity <= 1'b1;
      tx_spe    <= 1'b0;
      tx_c1j1v1 <= 1'b0;
    end else begin
      tx_data   <= send ? head[7:0] : 8'd0;
      tx_parity <= send ? ~^head[7:0] : 1'b1;
      tx_spe    <= send & head[8];
      tx_c1j1v1 <= send & head[9];
    end
  end

  // ====================================================================
  // Interface checks
  // ====================================================================

  a_no_overflow : assert property (@(posedge clk)
    !accept || (level != 6'd32));

endmodule

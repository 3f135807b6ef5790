// ----------------------------------------------------------------------
// ing_if.sv  Ingress bus capture and line-to-core FIFO
// ----------------------------------------------------------------------

module ing_if (
  input  logic       clk_line,
  input  logic       rst_line_n,
  input  logic [7:0] rx_data,
  input  logic       rx_parity,
  input  logic       rx_spe,
  input  logic       rx_c1j1v1,
  output logic       line_c1_seen,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,
  output logic       ing_valid,
  input  logic       ing_pop,
  output logic [7:0] ing_byte,
  output logic       ing_c1,
  output logic       ing_parity_error,
  output logic       ing_overflow
);

  localparam int DEPTH       = 16;
  localparam int ADDR_BITS   = 4;
  localparam int ENTRY_BITS  = 10;

  // ====================================================================
  // Line domain
  // ====================================================================

  logic [7:0]            rx_data_q;
  logic                  rx_parity_q;
  logic                  rx_spe_q;
  logic                  rx_c1j1v1_q;
  logic                  line_c1;
  logic                  line_parity_error;
  logic [ENTRY_BITS-1:0] line_entry;

  logic [ENTRY_BITS-1:0] fifo_mem [DEPTH];
  logic [ADDR_BITS:0]    write_bin;
  logic [ADDR_BITS:0]    write_bin_next;
  logic [ADDR_BITS:0]    write_gray;
  logic [ADDR_BITS:0]    read_gray_line;
  logic                  write_enable;
  logic                  fifo_full;
  logic                  fifo_write;
  logic                  overflow_toggle;

  logic                  read_ready;
  logic [ADDR_BITS:0]    read_gray;

  // Pin capture
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      rx_data_q   <= '0;
      rx_parity_q <= 1'b0;
      rx_spe_q    <= 1'b0;
      rx_c1j1v1_q <= 1'b0;
    end else begin
      rx_data_q   <= rx_data;
      rx_parity_q <= rx_parity;
      rx_spe_q    <= rx_spe;
      rx_c1j1v1_q <= rx_c1j1v1;
    end
  end

  assign line_c1           = rx_c1j1v1_q & ~rx_spe_q;
  assign line_parity_error = ~(^{rx_data_q, rx_parity_q});
  assign line_entry        = {line_c1, line_parity_error, rx_data_q};

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      line_c1_seen <= 1'b0;
    end else begin
      line_c1_seen <= line_c1;
    end
  end

  // The writer starts only once the reader's release has been seen, so
  // that the two pointers always leave reset together.
  sync_2ff u_read_ready_sync (
    .clk   (clk_line),
    .rst_n (rst_line_n),
    .d     (read_ready),
    .q     (write_enable)
  );

  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_read_gray_sync
    sync_2ff u_sync (
      .clk   (clk_line),
      .rst_n (rst_line_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_line[bit_index])
    );
  end

  // Write pointer
  assign fifo_full      = (write_gray == {~read_gray_line[ADDR_BITS:ADDR_BITS-1],
                                          read_gray_line[ADDR_BITS-2:0]});
  assign fifo_write     = write_enable & ~fifo_full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (fifo_write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        fifo_mem[entry] <= '0;
      end
    end else if (fifo_write) begin
      fifo_mem[write_bin[ADDR_BITS-1:0]] <= line_entry;
    end
  end

  // Overflow event, carried as a toggle
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      overflow_toggle <= 1'b0;
    end else if (write_enable & fifo_full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // ====================================================================
  // Core domain
  // ====================================================================

  logic [ADDR_BITS:0]    read_bin;
  logic [ADDR_BITS:0]    read_bin_next;
  logic [ADDR_BITS:0]    write_gray_core;
  logic                  fifo_empty;
  logic                  fifo_take;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [7:0]            head_byte;
  logic                  head_c1;
  logic                  head_valid;
  logic                  overflow_toggle_core;
  logic                  overflow_toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= 1'b1;
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_write_gray_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  // Head register; entries are drained unseen while accept is low
  assign fifo_empty    = (read_gray == write_gray_core);
  assign fifo_take     = ~fifo_empty & (~head_valid | ing_pop | ~accept);
  assign read_bin_next = read_bin + 1'b1;
  assign read_entry    = fifo_mem[read_bin[ADDR_BITS-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      head_byte <= '0;
      head_c1   <= 1'b0;
    end else if (fifo_take) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      head_byte <= read_entry[7:0];
      head_c1   <= read_entry[9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid       <= 1'b0;
      ing_parity_error <= 1'b0;
    end else begin
      head_valid       <= accept & (fifo_take | (head_valid & ~ing_pop));
      ing_parity_error <= accept & fifo_take & read_entry[8];
    end
  end

  assign ing_valid = head_valid;
  assign ing_byte  = head_byte;
  assign ing_c1    = head_c1;

  // Overflow event into the core
  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_toggle_seen <= 1'b0;
      ing_overflow         <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_core;
      ing_overflow         <= overflow_toggle_core ^ overflow_toggle_seen;
    end
  end

  // ====================================================================
  // Interface rules
  // ====================================================================

  a_pop_needs_valid : assert property (@(posedge clk) !ing_pop || ing_valid);

endmodule

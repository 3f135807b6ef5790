// ----------------------------------------------------------------------
// mayfly_core.sv  MAYFLY-TSI core, units and memories
// ----------------------------------------------------------------------

module mayfly_core (
  input  logic       core_clk,
  input  logic       line_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic [7:0] rx_data,
  input  logic       rx_parity,
  input  logic       rx_spe,
  input  logic       rx_c1j1v1,

  output logic [7:0] tx_data,
  output logic       tx_parity,
  output logic       tx_spe,
  output logic       tx_c1j1v1,

  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,

  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail,

  output logic       alarm_los,
  output logic       alarm_lop,
  output logic       alarm_ais,
  output logic       alarm_lof,
  output logic       alarm_lomf
);

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic clk;
  logic clk_line;
  logic clk_spi;
  logic rst_core_n;
  logic rst_spi_n;
  logic rst_ing_core_n;
  logic rst_ing_line_n;
  logic rst_egr_core_n;
  logic rst_egr_line_n;
  logic soft_reset_core;
  logic soft_reset_line;
  logic soft_reset_spi;
  logic bist_start_sync;

  crg u_crg (
    .core_clk        (core_clk),
    .line_clk        (line_clk),
    .spi_sclk        (spi_sclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .bist_start      (bist_start),
    .soft_reset_core (soft_reset_core),
    .soft_reset_line (soft_reset_line),
    .soft_reset_spi  (soft_reset_spi),
    .clk_core        (clk),
    .clk_line        (clk_line),
    .clk_spi         (clk_spi),
    .rst_core_n      (rst_core_n),
    .rst_spi_n       (rst_spi_n),
    .rst_ing_core_n  (rst_ing_core_n),
    .rst_ing_line_n  (rst_ing_line_n),
    .rst_egr_core_n  (rst_egr_core_n),
    .rst_egr_line_n  (rst_egr_line_n),
    .bist_start_sync (bist_start_sync)
  );

  // ====================================================================
  // Configuration and status
  // ====================================================================

  logic        cfg_tu12;
  logic        cfg_ds1_esf;
  logic        cfg_e1_crc4;
  logic        cfg_e1_cas;
  logic [7:0]  cfg_idle_byte;
  logic [3:0]  cfg_idle_sig;

  logic        mem_busy;
  logic        init_busy;
  logic        bist_running;
  logic        bist_start_reg;
  logic [3:0]  bist_fail_macro;

  // ====================================================================
  // Ingress interface
  // ====================================================================

  logic        ing_valid;
  logic        ing_pop;
  logic [7:0]  ing_byte;
  logic        ing_c1;
  logic        ing_parity_error;
  logic        ing_overflow;
  logic        line_c1_seen;

  ing_if u_ing_if (
    .clk_line         (clk_line),
    .rst_line_n       (rst_ing_line_n),
    .rx_data          (rx_data),
    .rx_parity        (rx_parity),
    .rx_spe           (rx_spe),
    .rx_c1j1v1        (rx_c1j1v1),
    .line_c1_seen     (line_c1_seen),
    .clk              (clk),
    .rst_n            (rst_ing_core_n),
    .accept           (~mem_busy),
    .ing_valid        (ing_valid),
    .ing_pop          (ing_pop),
    .ing_byte         (ing_byte),
    .ing_c1           (ing_c1),
    .ing_parity_error (ing_parity_error),
    .ing_overflow     (ing_overflow)
  );

  // ====================================================================
  // STS-1 / AU-4 pointer interpreter and ingress slot sequencer
  // ====================================================================

  logic        slot_start;
  logic [6:0]  slot_trib;
  logic [5:0]  slot_index;
  logic [1:0]  slot_vphase;
  logic [7:0]  slot_byte;
  logic [11:0] slot_position;
  logic        slot_path_ok;
  logic        path_los;
  logic [2:0]  path_lop;
  logic [2:0]  path_ais;
  logic        path_ptr_event;

  sts_ptr u_sts_ptr (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .cfg_tu12       (cfg_tu12),
    .ing_valid      (ing_valid),
    .ing_pop        (ing_pop),
    .ing_byte       (ing_byte),
    .ing_c1         (ing_c1),
    .slot_start     (slot_start),
    .slot_trib      (slot_trib),
    .slot_index     (slot_index),
    .slot_vphase    (slot_vphase),
    .slot_byte      (slot_byte),
    .slot_position  (slot_position),
    .slot_path_ok   (slot_path_ok),
    .path_los       (path_los),
    .path_lop       (path_lop),
    .path_ais       (path_ais),
    .path_ptr_event (path_ptr_event)
  );

  // ====================================================================
  // Ingress tributary pipeline: VT pointer, framers, signaling
  // ====================================================================

  logic        frm_ctx_req;
  logic        frm_ctx_we;
  logic [7:0]  frm_ctx_addr;
  logic [63:0] frm_ctx_wdata;
  logic [63:0] frm_ctx_rdata;

  logic [63:0] ctx_word0;
  logic        ctx_word0_valid;
  logic [63:0] vt_word0_next;

  logic        vt_valid;
  logic [6:0]  vt_trib;
  logic [1:0]  vt_class;
  logic [4:0]  vt_ds0;
  logic [1:0]  vt_block;
  logic        vt_block_start;
  logic [7:0]  vt_byte;
  logic [11:0] vt_position;
  logic        vt_trib_ok;
  logic        vt_lop;
  logic        vt_ais;
  logic        vt_ptr_event;

  vt_ptr u_vt_ptr (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .cfg_tu12        (cfg_tu12),
    .slot_start      (slot_start),
    .slot_trib       (slot_trib),
    .slot_index      (slot_index),
    .slot_vphase     (slot_vphase),
    .slot_byte       (slot_byte),
    .slot_position   (slot_position),
    .slot_path_ok    (slot_path_ok),
    .ctx_word0       (ctx_word0),
    .ctx_word0_valid (ctx_word0_valid),
    .word0_next      (vt_word0_next),
    .vt_valid        (vt_valid),
    .vt_trib         (vt_trib),
    .vt_class        (vt_class),
    .vt_ds0          (vt_ds0),
    .vt_block        (vt_block),
    .vt_block_start  (vt_block_start),
    .vt_byte         (vt_byte),
    .vt_position     (vt_position),
    .vt_trib_ok      (vt_trib_ok),
    .vt_lop          (vt_lop),
    .vt_ais          (vt_ais),
    .vt_ptr_event    (vt_ptr_event)
  );

  logic [63:0] ctx_word2;
  logic        ctx_word2_valid;
  logic [23:0] sig_word2_next;

  logic        frm_status_valid;
  logic [6:0]  frm_status_trib;
  logic        frm_lof;
  logic        frm_crc_error;

  frm_bank u_frm_bank (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .cfg_tu12         (cfg_tu12),
    .cfg_ds1_esf      (cfg_ds1_esf),
    .cfg_e1_crc4      (cfg_e1_crc4),
    .slot_start       (slot_start),
    .slot_trib        (slot_trib),
    .ctx_req          (frm_ctx_req),
    .ctx_we           (frm_ctx_we),
    .ctx_addr         (frm_ctx_addr),
    .ctx_wdata        (frm_ctx_wdata),
    .ctx_rdata        (frm_ctx_rdata),
    .ctx_word0        (ctx_word0),
    .ctx_word0_valid  (ctx_word0_valid),
    .vt_word0_next    (vt_word0_next),
    .ctx_word2        (ctx_word2),
    .ctx_word2_valid  (ctx_word2_valid),
    .sig_word2_next   (sig_word2_next),
    .vt_valid         (vt_valid),
    .vt_trib          (vt_trib),
    .vt_class         (vt_class),
    .vt_ds0           (vt_ds0),
    .vt_block         (vt_block),
    .vt_block_start   (vt_block_start),
    .vt_byte          (vt_byte),
    .vt_trib_ok       (vt_trib_ok),
    .frm_status_valid (frm_status_valid),
    .frm_status_trib  (frm_status_trib),
    .frm_lof          (frm_lof),
    .frm_crc_error    (frm_crc_error)
  );

  logic        ds0_valid;
  logic [6:0]  ds0_trib;
  logic [4:0]  ds0_index;
  logic [7:0]  ds0_byte;
  logic [3:0]  ds0_sig_mask;
  logic [3:0]  ds0_sig;
  logic        ds0_first;
  logic [11:0] ds0_position;
  logic        ds0_trib_ok;
  logic        sig_status_valid;
  logic [6:0]  sig_status_trib;
  logic        sig_lomf;

  sig_ext u_sig_ext (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .cfg_tu12         (cfg_tu12),
    .cfg_e1_cas       (cfg_e1_cas),
    .ctx_word2        (ctx_word2),
    .ctx_word2_valid  (ctx_word2_valid),
    .word2_next       (sig_word2_next),
    .vt_valid         (vt_valid),
    .vt_trib          (vt_trib),
    .vt_class         (vt_class),
    .vt_ds0           (vt_ds0),
    .vt_block         (vt_block),
    .vt_block_start   (vt_block_start),
    .vt_byte          (vt_byte),
    .vt_position      (vt_position),
    .vt_trib_ok       (vt_trib_ok),
    .ds0_valid        (ds0_valid),
    .ds0_trib         (ds0_trib),
    .ds0_index        (ds0_index),
    .ds0_byte         (ds0_byte),
    .ds0_sig_mask     (ds0_sig_mask),
    .ds0_sig          (ds0_sig),
    .ds0_first        (ds0_first),
    .ds0_position     (ds0_position),
    .ds0_trib_ok      (ds0_trib_ok),
    .sig_status_valid (sig_status_valid),
    .sig_status_trib  (sig_status_trib),
    .sig_lomf         (sig_lomf)
  );

  // ====================================================================
  // Time-slot interchange
  // ====================================================================

  logic [7:0]       dm_req;
  logic [7:0]       dm_we;
  logic [7:0][8:0]  dm_addr;
  logic [7:0][15:0] dm_wdata;
  logic [7:0][15:0] dm_wmask;
  logic [7:0][15:0] dm_rdata;
  logic [3:0]       cm_req;
  logic [3:0]       cm_we;
  logic [3:0][8:0]  cm_addr;
  logic [3:0][15:0] cm_wdata;
  logic [3:0][15:0] cm_wmask;
  logic [3:0][15:0] cm_rdata;

  logic        egr_rd_req;
  logic [10:0] egr_rd_channel;
  logic [11:0] egr_rd_position;
  logic        egr_rd_valid;
  logic [7:0]  egr_rd_byte;
  logic [3:0]  egr_rd_sig;
  logic        egr_rd_ok;

  logic        cm_host_req;
  logic        cm_host_we;
  logic [10:0] cm_host_addr;
  logic [15:0] cm_host_wdata;
  logic        cm_host_ack;
  logic [15:0] cm_host_rdata;

  tsi_ctl u_tsi_ctl (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .cfg_tu12       (cfg_tu12),
    .mem_busy       (mem_busy),
    .ds0_valid      (ds0_valid),
    .ds0_trib       (ds0_trib),
    .ds0_index      (ds0_index),
    .ds0_byte       (ds0_byte),
    .ds0_sig_mask   (ds0_sig_mask),
    .ds0_sig        (ds0_sig),
    .ds0_first      (ds0_first),
    .ds0_position   (ds0_position),
    .ds0_trib_ok    (ds0_trib_ok),
    .egr_rd_req     (egr_rd_req),
    .egr_rd_channel (egr_rd_channel),
    .egr_rd_position(egr_rd_position),
    .egr_rd_valid   (egr_rd_valid),
    .egr_rd_byte    (egr_rd_byte),
    .egr_rd_sig     (egr_rd_sig),
    .egr_rd_ok      (egr_rd_ok),
    .cm_host_req    (cm_host_req),
    .cm_host_we     (cm_host_we),
    .cm_host_addr   (cm_host_addr),
    .cm_host_wdata  (cm_host_wdata),
    .cm_host_ack    (cm_host_ack),
    .cm_host_rdata  (cm_host_rdata),
    .dm_req         (dm_req),
    .dm_we          (dm_we),
    .dm_addr        (dm_addr),
    .dm_wdata       (dm_wdata),
    .dm_wmask       (dm_wmask),
    .dm_rdata       (dm_rdata),
    .cm_req         (cm_req),
    .cm_we          (cm_we),
    .cm_addr        (cm_addr),
    .cm_wdata       (cm_wdata),
    .cm_wmask       (cm_wmask),
    .cm_rdata       (cm_rdata)
  );

  // ====================================================================
  // Egress mapper and interface
  // ====================================================================

  logic        egr_ctx_req;
  logic        egr_ctx_we;
  logic [7:0]  egr_ctx_addr;
  logic [63:0] egr_ctx_wdata;
  logic [63:0] egr_ctx_rdata;

  logic        egr_fifo_write;
  logic [10:0] egr_fifo_data;
  logic        egr_fifo_ready;
  logic        egr_realign;

  egr_map u_egr_map (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .cfg_tu12       (cfg_tu12),
    .cfg_ds1_esf    (cfg_ds1_esf),
    .cfg_e1_crc4    (cfg_e1_crc4),
    .cfg_e1_cas     (cfg_e1_cas),
    .cfg_idle_byte  (cfg_idle_byte),
    .cfg_idle_sig   (cfg_idle_sig),
    .mem_busy       (mem_busy),
    .ctx_req        (egr_ctx_req),
    .ctx_we         (egr_ctx_we),
    .ctx_addr       (egr_ctx_addr),
    .ctx_wdata      (egr_ctx_wdata),
    .ctx_rdata      (egr_ctx_rdata),
    .egr_rd_req     (egr_rd_req),
    .egr_rd_channel (egr_rd_channel),
    .egr_rd_position(egr_rd_position),
    .egr_rd_valid   (egr_rd_valid),
    .egr_rd_byte    (egr_rd_byte),
    .egr_rd_sig     (egr_rd_sig),
    .egr_rd_ok      (egr_rd_ok),
    .fifo_write     (egr_fifo_write),
    .fifo_data      (egr_fifo_data),
    .fifo_ready     (egr_fifo_ready)
  );

  egr_if u_egr_if (
    .clk          (clk),
    .rst_n        (rst_egr_core_n),
    .scan_en      (scan_en),
    .fifo_write   (egr_fifo_write),
    .fifo_data    (egr_fifo_data),
    .fifo_ready   (egr_fifo_ready),
    .realign      (egr_realign),
    .clk_line     (clk_line),
    .rst_line_n   (rst_egr_line_n),
    .line_c1_seen (line_c1_seen),
    .tx_data      (tx_data),
    .tx_parity    (tx_parity),
    .tx_spe       (tx_spe),
    .tx_c1j1v1    (tx_c1j1v1)
  );

  // ====================================================================
  // Host port and registers
  // ====================================================================

  logic        host_req;
  logic        host_we;
  logic [14:0] host_addr;
  logic [15:0] host_wdata;
  logic        host_ack;
  logic [15:0] host_rdata;
  logic        host_read_done;
  logic [14:0] host_read_done_addr;
  logic        host_addr_load;
  logic [14:0] host_addr_next;

  spi_if u_spi_if (
    .clk_spi             (clk_spi),
    .rst_spi_n           (rst_spi_n),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .host_req            (host_req),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_ack            (host_ack),
    .host_rdata          (host_rdata),
    .host_read_done      (host_read_done),
    .host_read_done_addr (host_read_done_addr),
    .host_addr_load      (host_addr_load),
    .host_addr_next      (host_addr_next)
  );

  regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .host_req            (host_req),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_ack            (host_ack),
    .host_rdata          (host_rdata),
    .host_read_done      (host_read_done),
    .host_read_done_addr (host_read_done_addr),
    .host_addr_load      (host_addr_load),
    .host_addr_next      (host_addr_next),
    .cm_host_req         (cm_host_req),
    .cm_host_we          (cm_host_we),
    .cm_host_addr        (cm_host_addr),
    .cm_host_wdata       (cm_host_wdata),
    .cm_host_ack         (cm_host_ack),
    .cm_host_rdata       (cm_host_rdata),
    .cfg_tu12            (cfg_tu12),
    .cfg_ds1_esf         (cfg_ds1_esf),
    .cfg_e1_crc4         (cfg_e1_crc4),
    .cfg_e1_cas          (cfg_e1_cas),
    .cfg_idle_byte       (cfg_idle_byte),
    .cfg_idle_sig        (cfg_idle_sig),
    .soft_reset_core     (soft_reset_core),
    .soft_reset_line     (soft_reset_line),
    .soft_reset_spi      (soft_reset_spi),
    .bist_start_reg      (bist_start_reg),
    .mem_busy            (mem_busy),
    .init_busy           (init_busy),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_macro     (bist_fail_macro),
    .ing_parity_error    (ing_parity_error),
    .ing_overflow        (ing_overflow),
    .path_los            (path_los),
    .path_lop            (path_lop),
    .path_ais            (path_ais),
    .path_ptr_event      (path_ptr_event),
    .vt_valid            (vt_valid),
    .vt_trib             (vt_trib),
    .vt_lop              (vt_lop),
    .vt_ais              (vt_ais),
    .vt_ptr_event        (vt_ptr_event),
    .frm_status_valid    (frm_status_valid),
    .frm_status_trib     (frm_status_trib),
    .frm_lof             (frm_lof),
    .frm_crc_error       (frm_crc_error),
    .sig_status_valid    (sig_status_valid),
    .sig_status_trib     (sig_status_trib),
    .sig_lomf            (sig_lomf),
    .egr_realign         (egr_realign),
    .irq_n               (irq_n),
    .alarm_los           (alarm_los),
    .alarm_lop           (alarm_lop),
    .alarm_ais           (alarm_ais),
    .alarm_lof           (alarm_lof),
    .alarm_lomf          (alarm_lomf)
  );

  // ====================================================================
  // MBIST, initializer and memory port multiplexers
  // ====================================================================

  logic             frm_mem_req;
  logic             frm_mem_we;
  logic [7:0]       frm_mem_addr;
  logic [63:0]      frm_mem_wdata;
  logic [63:0]      frm_mem_wmask;
  logic             egr_mem_req;
  logic             egr_mem_we;
  logic [7:0]       egr_mem_addr;
  logic [63:0]      egr_mem_wdata;
  logic [63:0]      egr_mem_wmask;
  logic [7:0]       dm_mem_req;
  logic [7:0]       dm_mem_we;
  logic [7:0][8:0]  dm_mem_addr;
  logic [7:0][15:0] dm_mem_wdata;
  logic [7:0][15:0] dm_mem_wmask;
  logic [3:0]       cm_mem_req;
  logic [3:0]       cm_mem_we;
  logic [3:0][8:0]  cm_mem_addr;
  logic [3:0][15:0] cm_mem_wdata;
  logic [3:0][15:0] cm_mem_wmask;

  mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .bist_start_pin  (bist_start_sync),
    .bist_start_reg  (bist_start_reg),
    .mem_busy        (mem_busy),
    .init_busy       (init_busy),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .frm_req         (frm_ctx_req),
    .frm_we          (frm_ctx_we),
    .frm_addr        (frm_ctx_addr),
    .frm_wdata       (frm_ctx_wdata),
    .egr_req         (egr_ctx_req),
    .egr_we          (egr_ctx_we),
    .egr_addr        (egr_ctx_addr),
    .egr_wdata       (egr_ctx_wdata),
    .dm_req          (dm_req),
    .dm_we           (dm_we),
    .dm_addr         (dm_addr),
    .dm_wdata        (dm_wdata),
    .dm_wmask        (dm_wmask),
    .cm_req          (cm_req),
    .cm_we           (cm_we),
    .cm_addr         (cm_addr),
    .cm_wdata        (cm_wdata),
    .cm_wmask        (cm_wmask),
    .frm_mem_req     (frm_mem_req),
    .frm_mem_we      (frm_mem_we),
    .frm_mem_addr    (frm_mem_addr),
    .frm_mem_wdata   (frm_mem_wdata),
    .frm_mem_wmask   (frm_mem_wmask),
    .frm_mem_rdata   (frm_ctx_rdata),
    .egr_mem_req     (egr_mem_req),
    .egr_mem_we      (egr_mem_we),
    .egr_mem_addr    (egr_mem_addr),
    .egr_mem_wdata   (egr_mem_wdata),
    .egr_mem_wmask   (egr_mem_wmask),
    .egr_mem_rdata   (egr_ctx_rdata),
    .dm_mem_req      (dm_mem_req),
    .dm_mem_we       (dm_mem_we),
    .dm_mem_addr     (dm_mem_addr),
    .dm_mem_wdata    (dm_mem_wdata),
    .dm_mem_wmask    (dm_mem_wmask),
    .dm_mem_rdata    (dm_rdata),
    .cm_mem_req      (cm_mem_req),
    .cm_mem_we       (cm_mem_we),
    .cm_mem_addr     (cm_mem_addr),
    .cm_mem_wdata    (cm_mem_wdata),
    .cm_mem_wmask    (cm_mem_wmask),
    .cm_mem_rdata    (cm_rdata)
  );

  // ====================================================================
  // Memories
  // ====================================================================

  sram_256x64 u_frm_ctx (
    .clk   (clk),
    .rst_n (rst_core_n),
    .req   (frm_mem_req),
    .we    (frm_mem_we),
    .addr  (frm_mem_addr),
    .wdata (frm_mem_wdata),
    .wmask (frm_mem_wmask),
    .rdata (frm_ctx_rdata)
  );

  sram_256x64 u_egr_ctx (
    .clk   (clk),
    .rst_n (rst_core_n),
    .req   (egr_mem_req),
    .we    (egr_mem_we),
    .addr  (egr_mem_addr),
    .wdata (egr_mem_wdata),
    .wmask (egr_mem_wmask),
    .rdata (egr_ctx_rdata)
  );

  sram_512x16 u_dm_a0 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[0]), .we(dm_mem_we[0]), .addr(dm_mem_addr[0]), .wdata(dm_mem_wdata[0]), .wmask(dm_mem_wmask[0]), .rdata(dm_rdata[0]));
  sram_512x16 u_dm_a1 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[1]), .we(dm_mem_we[1]), .addr(dm_mem_addr[1]), .wdata(dm_mem_wdata[1]), .wmask(dm_mem_wmask[1]), .rdata(dm_rdata[1]));
  sram_512x16 u_dm_a2 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[2]), .we(dm_mem_we[2]), .addr(dm_mem_addr[2]), .wdata(dm_mem_wdata[2]), .wmask(dm_mem_wmask[2]), .rdata(dm_rdata[2]));
  sram_512x16 u_dm_a3 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[3]), .we(dm_mem_we[3]), .addr(dm_mem_addr[3]), .wdata(dm_mem_wdata[3]), .wmask(dm_mem_wmask[3]), .rdata(dm_rdata[3]));
  sram_512x16 u_dm_b0 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[4]), .we(dm_mem_we[4]), .addr(dm_mem_addr[4]), .wdata(dm_mem_wdata[4]), .wmask(dm_mem_wmask[4]), .rdata(dm_rdata[4]));
  sram_512x16 u_dm_b1 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[5]), .we(dm_mem_we[5]), .addr(dm_mem_addr[5]), .wdata(dm_mem_wdata[5]), .wmask(dm_mem_wmask[5]), .rdata(dm_rdata[5]));
  sram_512x16 u_dm_b2 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[6]), .we(dm_mem_we[6]), .addr(dm_mem_addr[6]), .wdata(dm_mem_wdata[6]), .wmask(dm_mem_wmask[6]), .rdata(dm_rdata[6]));
  sram_512x16 u_dm_b3 (.clk(clk), .rst_n(rst_core_n), .req(dm_mem_req[7]), .we(dm_mem_we[7]), .addr(dm_mem_addr[7]), .wdata(dm_mem_wdata[7]), .wmask(dm_mem_wmask[7]), .rdata(dm_rdata[7]));

  sram_512x16 u_cm0 (.clk(clk), .rst_n(rst_core_n), .req(cm_mem_req[0]), .we(cm_mem_we[0]), .addr(cm_mem_addr[0]), .wdata(cm_mem_wdata[0]), .wmask(cm_mem_wmask[0]), .rdata(cm_rdata[0]));
  sram_512x16 u_cm1 (.clk(clk), .rst_n(rst_core_n), .req(cm_mem_req[1]), .we(cm_mem_we[1]), .addr(cm_mem_addr[1]), .wdata(cm_mem_wdata[1]), .wmask(cm_mem_wmask[1]), .rdata(cm_rdata[1]));
  sram_512x16 u_cm2 (.clk(clk), .rst_n(rst_core_n), .req(cm_mem_req[2]), .we(cm_mem_we[2]), .addr(cm_mem_addr[2]), .wdata(cm_mem_wdata[2]), .wmask(cm_mem_wmask[2]), .rdata(cm_rdata[2]));
  sram_512x16 u_cm3 (.clk(clk), .rst_n(rst_core_n), .req(cm_mem_req[3]), .we(cm_mem_we[3]), .addr(cm_mem_addr[3]), .wdata(cm_mem_wdata[3]), .wmask(cm_mem_wmask[3]), .rdata(cm_rdata[3]));

endmodule

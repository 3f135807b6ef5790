// ----------------------------------------------------------------------
// tsi_ctl.sv  TSI page map, memory ports and host access
// ----------------------------------------------------------------------

module tsi_ctl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_tu12,
  input  logic             mem_busy,

  input  logic             ds0_valid,
  input  logic [6:0]       ds0_trib,
  input  logic [4:0]       ds0_index,
  input  logic [7:0]       ds0_byte,
  input  logic [3:0]       ds0_sig_mask,
  input  logic [3:0]       ds0_sig,
  input  logic             ds0_first,
  input  logic [11:0]      ds0_position,
  input  logic             ds0_trib_ok,

  input  logic             egr_rd_req,
  input  logic [10:0]      egr_rd_channel,
  input  logic [11:0]      egr_rd_position,
  output logic             egr_rd_valid,
  output logic [7:0]       egr_rd_byte,
  output logic [3:0]       egr_rd_sig,
  output logic             egr_rd_ok,

  input  logic             cm_host_req,
  input  logic             cm_host_we,
  input  logic [10:0]      cm_host_addr,
  input  logic [15:0]      cm_host_wdata,
  output logic             cm_host_ack,
  output logic [15:0]      cm_host_rdata,

  output logic [7:0]       dm_req,
  output logic [7:0]       dm_we,
  output logic [7:0][8:0]  dm_addr,
  output logic [7:0][15:0] dm_wdata,
  output logic [7:0][15:0] dm_wmask,
  input  logic [7:0][15:0] dm_rdata,
  output logic [3:0]       cm_req,
  output logic [3:0]       cm_we,
  output logic [3:0][8:0]  cm_addr,
  output logic [3:0][15:0] cm_wdata,
  output logic [3:0][15:0] cm_wmask,
  input  logic [3:0][15:0] cm_rdata
);

  localparam int         TRIBS       = 84;
  localparam int         GROUP_TRIBS = 4;
  localparam int         GROUPS      = TRIBS / GROUP_TRIBS;
  localparam logic [1:0] AGE_DEAD    = 2'd3;
  localparam logic [1:0] AGE_LAST    = 2'd2;

  // ====================================================================
  // Page map
  // ====================================================================

  // Per tributary: the page being written, the position (in units of 32
  // bytes) and frame parity of the last flip, the valid flag, and the
  // age of the last flip in ticks of 8192 cycles.
  logic [TRIBS-1:0]      page;
  logic [TRIBS-1:0][6:0] flip_unit;
  logic [TRIBS-1:0]      flip_parity;
  logic [TRIBS-1:0]      trib_valid;

  logic [6:0]  ingress_unit;
  logic        ingress_parity;
  logic [12:0] tick_count;
  logic        tick;

  logic       accept;
  logic [6:0] position_unit;
  logic       frame_wrap;
  logic       parity_next;
  logic       write_page;

  assign accept        = ds0_valid && !mem_busy;
  assign position_unit = ds0_position[11:5];
  assign frame_wrap    = position_unit < ingress_unit;
  assign parity_next   = ingress_parity ^ frame_wrap;
  assign write_page    = page[ds0_trib] ^ ds0_first;

  // Ingress position and tick
  // The tick is registered from the count one below its end, so that the
  // age gates take it from a flop rather than from a 13-input AND.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_unit   <= '0;
      ingress_parity <= 1'b0;
      tick_count     <= '0;
      tick           <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      tick       <= tick_count == 13'h1FFE;
      if (accept) begin
        ingress_unit   <= position_unit;
        ingress_parity <= parity_next;
      end
    end
  end

  // Every clock gate is open while the core is in reset. The flops need no
  // clock to reset, but a simulation in which rst_n starts low and never
  // falls resets them only on a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Page flips, one gate per tributary
  for (genvar t = 0; t < TRIBS; t++) begin : g_flip
    logic       flip_enable;
    logic       flip_clk;
    logic       entry_page;
    logic [6:0] entry_unit;
    logic       entry_parity;

    assign flip_enable = (accept && ds0_first && ds0_trib == 7'(t)) || in_reset;

    clock_gate u_gate_flip (.clk(clk), .en(flip_enable), .test_en(scan_en), .gclk(flip_clk));

    always_ff @(posedge flip_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_page   <= 1'b0;
        entry_unit   <= '0;
        entry_parity <= 1'b0;
      end else begin
        entry_page   <= ~entry_page;
        entry_unit   <= position_unit;
        entry_parity <= parity_next;
      end
    end

    assign page[t]        = entry_page;
    assign flip_unit[t]   = entry_unit;
    assign flip_parity[t] = entry_parity;
  end

  // A tributary is valid from the second flip after it was last bad
  // or silent, so one whole frame lies in its pages. No flip for three
  // ticks (at least 16384 cycles) counts as silent. One gate serves four
  // tributaries, and each keeps its own load conditions behind it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_age
    logic age_enable;
    logic age_clk;

    assign age_enable = mem_busy || tick || (accept && (ds0_first || !ds0_trib_ok) && ds0_trib / 7'(GROUP_TRIBS) == 7'(g))
                        || in_reset;

    clock_gate u_gate_age (.clk(clk), .en(age_enable), .test_en(scan_en), .gclk(age_clk));

    for (genvar i = 0; i < GROUP_TRIBS; i++) begin : g_trib
      localparam int T = GROUP_TRIBS * g + i;

      logic       entry_valid;
      logic [1:0] entry_age;

      always_ff @(posedge age_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
          entry_age   <= AGE_DEAD;
        end else if (mem_busy || (accept && !ds0_trib_ok && ds0_trib == 7'(T))) begin
          entry_valid <= 1'b0;
          entry_age   <= AGE_DEAD;
        end else if (accept && ds0_first && ds0_trib == 7'(T)) begin
          entry_valid <= entry_age != AGE_DEAD;
          entry_age   <= '0;
        end else if (tick && entry_age != AGE_DEAD) begin
          entry_valid <= entry_valid && entry_age != AGE_LAST;
          entry_age   <= entry_age + 1'b1;
        end
      end

      assign trib_valid[T] = entry_valid;
    end
  end

  // ====================================================================
  // Write and read sides
  // ====================================================================

  logic        ingress_req;
  logic        ingress_we;
  logic [2:0]  ingress_macro;
  logic [8:0]  ingress_addr;
  logic [15:0] ingress_wdata;

  logic        data_req;
  logic [1:0]  data_bank;
  logic [8:0]  data_addr;
  logic [6:0]  lookup_trib;

  tsi_wr u_tsi_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_tu12      (cfg_tu12),
    .mem_busy      (mem_busy),
    .ds0_valid     (ds0_valid),
    .ds0_trib      (ds0_trib),
    .ds0_index     (ds0_index),
    .ds0_byte      (ds0_byte),
    .ds0_sig_mask  (ds0_sig_mask),
    .ds0_sig       (ds0_sig),
    .write_page    (write_page),
    .port_busy     (data_req),
    .dm_rdata      (dm_rdata),
    .ingress_req   (ingress_req),
    .ingress_we    (ingress_we),
    .ingress_macro (ingress_macro),
    .ingress_addr  (ingress_addr),
    .ingress_wdata (ingress_wdata)
  );

  tsi_rd u_tsi_rd (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_tu12        (cfg_tu12),
    .mem_busy        (mem_busy),
    .egr_rd_req      (egr_rd_req),
    .egr_rd_channel  (egr_rd_channel),
    .egr_rd_position (egr_rd_position),
    .egr_rd_valid    (egr_rd_valid),
    .egr_rd_byte     (egr_rd_byte),
    .egr_rd_sig      (egr_rd_sig),
    .egr_rd_ok       (egr_rd_ok),
    .cm_rdata        (cm_rdata),
    .data_req        (data_req),
    .data_bank       (data_bank),
    .data_addr       (data_addr),
    .dm_rdata        (dm_rdata),
    .lookup_trib     (lookup_trib),
    .lookup_page     (page[lookup_trib]),
    .lookup_unit     (flip_unit[lookup_trib]),
    .lookup_parity   (flip_parity[lookup_trib]),
    .lookup_valid    (trib_valid[lookup_trib]),
    .ingress_unit    (ingress_unit),
    .ingress_parity  (ingress_parity)
  );

  // ====================================================================
  // Data-memory ports
  // ====================================================================

  // The egress read takes one bank in both pages and has priority.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dm_req[i]   = (data_req && data_bank == 2'(i)) || (ingress_req && ingress_macro == 3'(i));
      dm_we[i]    = ingress_we && ingress_macro == 3'(i);
      dm_addr[i]  = data_req ? data_addr : ingress_addr;
      dm_wdata[i] = ingress_wdata;
      dm_wmask[i] = 16'hFFFF;
    end
  end

  // ====================================================================
  // Host access to the connection memory
  // ====================================================================

  logic        host_busy;
  logic [2:0]  host_read;
  logic [15:0] host_entry;
  logic        host_start;
  logic        host_issue;
  logic        host_refuse;

  // The egress read wins the cycle, so the host waits at most one cycle
  // for its turn. During initialization the access is answered at once.
  assign host_start  = cm_host_req && !host_busy;
  assign host_issue  = host_start && !egr_rd_req && !mem_busy;
  assign host_refuse = host_start && mem_busy;
  assign host_entry  = cm_rdata[cm_host_addr[10:9]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy     <= 1'b0;
      host_read     <= '0;
      cm_host_ack   <= 1'b0;
      cm_host_rdata <= '0;
    end else begin
      host_busy   <= (host_busy || host_issue || host_refuse) && !cm_host_ack;
      host_read   <= {host_read[1:0], host_issue && !cm_host_we};
      cm_host_ack <= (host_issue && cm_host_we) || host_read[2] || host_refuse;
      if (host_read[2]) begin
        cm_host_rdata <= {3'b000, host_entry[12:0]};
      end else if (host_refuse) begin
        cm_host_rdata <= 16'hFFFF;
      end
    end
  end

  // ====================================================================
  // Connection-memory ports
  // ====================================================================

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      cm_req[m]   = (egr_rd_req && egr_rd_channel[10:9] == 2'(m)) || (host_issue && cm_host_addr[10:9] == 2'(m));
      cm_we[m]    = host_issue && cm_host_we;
      cm_addr[m]  = egr_rd_req ? egr_rd_channel[8:0] : cm_host_addr[8:0];
      cm_wdata[m] = {3'b000, cm_host_wdata[12:0]};
      cm_wmask[m] = 16'hFFFF;
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Egress requests at least six cycles apart. The check waits until
  // rst_n has been sampled high at the five edges before, so that no
  // sample from before a reset shorter than one cycle takes part.
  let settled = $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5);

  assert property (@(posedge clk) disable iff (!rst_n)
    settled && egr_rd_req |-> !($past(egr_rd_req, 1) || $past(egr_rd_req, 2) || $past(egr_rd_req, 3)
                                || $past(egr_rd_req, 4) || $past(egr_rd_req, 5)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !ds0_valid || ds0_trib < 7'(TRIBS));

endmodule

// ----------------------------------------------------------------------
// regs.sv  Host registers, alarms, counters and interrupt
// ----------------------------------------------------------------------

module regs #(
  parameter int TRIBS      = 84,
  parameter int TRIBS_TU12 = 63
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [14:0] host_addr,
  input  logic [15:0] host_wdata,
  output logic        host_ack,
  output logic [15:0] host_rdata,
  input  logic        host_read_done,
  input  logic [14:0] host_read_done_addr,
  input  logic        host_addr_load,
  input  logic [14:0] host_addr_next,

  output logic        cm_host_req,
  output logic        cm_host_we,
  output logic [10:0] cm_host_addr,
  output logic [15:0] cm_host_wdata,
  input  logic        cm_host_ack,
  input  logic [15:0] cm_host_rdata,

  output logic        cfg_tu12,
  output logic        cfg_ds1_esf,
  output logic        cfg_e1_crc4,
  output logic        cfg_e1_cas,
  output logic [7:0]  cfg_idle_byte,
  output logic [3:0]  cfg_idle_sig,

  output logic        soft_reset_core,
  output logic        soft_reset_line,
  output logic        soft_reset_spi,
  output logic        bist_start_reg,

  input  logic        mem_busy,
  input  logic        init_busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_macro,

  input  logic        ing_parity_error,
  input  logic        ing_overflow,
  input  logic        path_los,
  input  logic [2:0]  path_lop,
  input  logic [2:0]  path_ais,
  input  logic        path_ptr_event,
  input  logic        vt_valid,
  input  logic [6:0]  vt_trib,
  input  logic        vt_lop,
  input  logic        vt_ais,
  input  logic        vt_ptr_event,
  input  logic        frm_status_valid,
  input  logic [6:0]  frm_status_trib,
  input  logic        frm_lof,
  input  logic        frm_crc_error,
  input  logic        sig_status_valid,
  input  logic [6:0]  sig_status_trib,
  input  logic        sig_lomf,
  input  logic        egr_realign,

  output logic        irq_n,
  output logic        alarm_los,
  output logic        alarm_lop,
  output logic        alarm_ais,
  output logic        alarm_lof,
  output logic        alarm_lomf
);

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [14:0] ADDR_ID            = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL       = 15'h0001;
  localparam logic [14:0] ADDR_RESET         = 15'h0002;
  localparam logic [14:0] ADDR_STATUS        = 15'h0003;
  localparam logic [14:0] ADDR_BIST_STATUS   = 15'h0004;
  localparam logic [14:0] ADDR_IDLE_CODE     = 15'h0005;
  localparam logic [14:0] ADDR_ALARM         = 15'h0010;
  localparam logic [14:0] ADDR_ALARM_EVENT   = 15'h0011;
  localparam logic [14:0] ADDR_IRQ_ENABLE    = 15'h0012;
  localparam logic [14:0] ADDR_PARITY_COUNT  = 15'h0013;
  localparam logic [14:0] ADDR_CRC_COUNT     = 15'h0014;
  localparam logic [14:0] ADDR_POINTER_COUNT = 15'h0015;
  localparam logic [14:0] ADDR_PATH_STATUS   = 15'h0020;
  localparam logic [7:0]  PAGE_TRIB_STATUS   = 8'h02;
  localparam logic [3:0]  PAGE_CONNECTION    = 4'h1;

  localparam logic [15:0] DEVICE_ID          = 16'h4D59;
  localparam logic [11:0] IDLE_CODE_RESET    = 12'h07F;
  localparam logic [15:0] BUSY_DATA          = 16'hFFFF;

  // ====================================================================
  // Access control
  // ====================================================================

  logic start;
  logic is_connection;
  logic served;
  logic write_served;

  assign start         = host_req & ~host_ack & ~cm_host_req;
  assign is_connection = (host_addr[14:11] == PAGE_CONNECTION);
  assign served        = start & ~mem_busy;
  assign write_served  = served & host_we;

  logic write_control;
  logic write_reset;
  logic write_idle;
  logic write_event;
  logic write_enable;
  logic in_reset;

  assign write_control = write_served & (host_addr == ADDR_CONTROL);
  assign write_reset   = write_served & (host_addr == ADDR_RESET);
  assign write_idle    = write_served & (host_addr == ADDR_IDLE_CODE);
  assign write_event   = write_served & (host_addr == ADDR_ALARM_EVENT);
  assign write_enable  = write_served & (host_addr == ADDR_IRQ_ENABLE);

  // Every clock gate is open while the core is in reset. The flops need no
  // clock to reset, but a simulation in which rst_n starts low and never
  // falls resets them only on a clock edge.
  assign in_reset = ~rst_n;

  // ====================================================================
  // Configuration
  // ====================================================================

  logic [11:0] idle_code;
  logic        idle_load;
  logic        idle_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tu12    <= 1'b0;
      cfg_ds1_esf <= 1'b0;
      cfg_e1_crc4 <= 1'b0;
      cfg_e1_cas  <= 1'b0;
    end else if (write_control) begin
      cfg_tu12    <= host_wdata[0];
      cfg_ds1_esf <= host_wdata[1];
      cfg_e1_crc4 <= host_wdata[2];
      cfg_e1_cas  <= host_wdata[3];
    end
  end

  // The configuration outputs fan out across the core, so the read
  // multiplexer takes CONTROL from a copy of its own (kept apart from the
  // outputs in synthesis), loaded with them
  logic [3:0] control_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_copy <= '0;
    end else if (write_control) begin
      control_copy <= host_wdata[3:0];
    end
  end

  a_control_copy : assert property (@(posedge clk) disable iff (!rst_n)
    control_copy == {cfg_e1_cas, cfg_e1_crc4, cfg_ds1_esf, cfg_tu12});

  assign idle_load = write_idle | in_reset;

  clock_gate u_gate_idle (.clk(clk), .en(idle_load), .test_en(scan_en), .gclk(idle_clk));

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_code <= IDLE_CODE_RESET;
    end else begin
      idle_code <= host_wdata[11:0];
    end
  end

  assign cfg_idle_byte = idle_code[7:0];
  assign cfg_idle_sig  = idle_code[11:8];

  // Self-clearing command bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_reg  <= 1'b0;
      soft_reset_core <= 1'b0;
      soft_reset_line <= 1'b0;
      soft_reset_spi  <= 1'b0;
    end else begin
      bist_start_reg  <= write_control & host_wdata[4];
      soft_reset_core <= write_reset & host_wdata[0];
      soft_reset_line <= write_reset & host_wdata[1];
      soft_reset_spi  <= write_reset & host_wdata[2];
    end
  end

  // ====================================================================
  // Tributary status
  // ====================================================================

  // Groups of eight tributaries, the last one taking the remainder, so
  // that every gate has at least 8 flops
  localparam int GROUP_TRIBS = 8;
  localparam int GROUPS      = TRIBS / GROUP_TRIBS;

  logic [TRIBS-1:0] trib_lop;
  logic [TRIBS-1:0] trib_ais;
  logic [TRIBS-1:0] trib_lof;
  logic [TRIBS-1:0] trib_lomf;

  for (genvar g = 0; g < GROUPS; g++) begin : g_trib_group
    localparam int FIRST = g * GROUP_TRIBS;
    localparam int LAST  = (g == GROUPS - 1) ? TRIBS - 1 : FIRST + GROUP_TRIBS - 1;

    logic             vt_load;
    logic             frm_load;
    logic             sig_load;
    logic             vt_clk;
    logic             frm_clk;
    logic             sig_clk;
    logic [LAST:FIRST] lop;
    logic [LAST:FIRST] ais;
    logic [LAST:FIRST] lof;
    logic [LAST:FIRST] lomf;

    function automatic logic in_group(input logic [6:0] trib);
      return (int'(trib) >= FIRST) && (int'(trib) <= LAST);
    endfunction

    assign vt_load  = (vt_valid & in_group(vt_trib)) | in_reset;
    assign frm_load = (frm_status_valid & in_group(frm_status_trib)) | in_reset;
    assign sig_load = (sig_status_valid & in_group(sig_status_trib)) | in_reset;

    clock_gate u_gate_vt (.clk(clk), .en(vt_load), .test_en(scan_en), .gclk(vt_clk));
    clock_gate u_gate_frm (.clk(clk), .en(frm_load), .test_en(scan_en), .gclk(frm_clk));
    clock_gate u_gate_sig (.clk(clk), .en(sig_load), .test_en(scan_en), .gclk(sig_clk));

    always_ff @(posedge vt_clk or negedge rst_n) begin
      if (!rst_n) begin
        lop <= '0;
        ais <= '0;
      end else begin
        for (int t = FIRST; t <= LAST; t++) begin
          if (vt_valid && (vt_trib == 7'(t))) begin
            lop[t] <= vt_lop;
            ais[t] <= vt_ais;
          end
        end
      end
    end

    always_ff @(posedge frm_clk or negedge rst_n) begin
      if (!rst_n) begin
        lof <= '0;
      end else begin
        for (int t = FIRST; t <= LAST; t++) begin
          if (frm_status_valid && (frm_status_trib == 7'(t))) begin
            lof[t] <= frm_lof;
          end
        end
      end
    end

    always_ff @(posedge sig_clk or negedge rst_n) begin
      if (!rst_n) begin
        lomf <= '0;
      end else begin
        for (int t = FIRST; t <= LAST; t++) begin
          if (sig_status_valid && (sig_status_trib == 7'(t))) begin
            lomf[t] <= sig_lomf;
          end
        end
      end
    end

    assign trib_lop[LAST:FIRST]  = lop;
    assign trib_ais[LAST:FIRST]  = ais;
    assign trib_lof[LAST:FIRST]  = lof;
    assign trib_lomf[LAST:FIRST] = lomf;
  end

  // Tributaries in use
  logic [TRIBS-1:0] in_use;

  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      in_use[t] = ~cfg_tu12 | (t < TRIBS_TU12);
    end
  end

  // ====================================================================
  // Alarms and events
  // ====================================================================

  logic [4:0] alarm_state;
  logic [4:0] alarm_prev;
  logic [4:0] alarm_change;
  logic       lomf_level;
  logic       lomf_next;

  assign lomf_level = |(trib_lomf & in_use);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_state <= '0;
      alarm_prev  <= '0;
    end else begin
      alarm_state[0] <= path_los;
      alarm_state[1] <= (|path_lop) | (|(trib_lop & in_use));
      alarm_state[2] <= (|path_ais) | (|(trib_ais & in_use));
      alarm_state[3] <= |(trib_lof & in_use);
      alarm_state[4] <= lomf_next;
      alarm_prev     <= alarm_state;
    end
  end

  // LOS, LOP, AIS and LOF report a raise and a clear. LOMF reports its
  // raise only, because the read that clears it would otherwise post an
  // event and interrupt the host that read it.
  assign alarm_change[3:0] = alarm_state[3:0] ^ alarm_prev[3:0];
  assign alarm_change[4]   = alarm_state[4] & ~alarm_prev[4];

  assign alarm_los  = alarm_state[0];
  assign alarm_lop  = alarm_state[1];
  assign alarm_ais  = alarm_state[2];
  assign alarm_lof  = alarm_state[3];
  assign alarm_lomf = alarm_state[4];

  logic [1:0] line_event;
  logic [6:0] event_set;

  assign line_event = {ing_overflow, egr_realign};
  assign event_set  = {line_event, alarm_change};

  // ALARM_EVENT, write one to clear, and the event wins
  logic [6:0] alarm_event;
  logic [6:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_event <= '0;
      irq_enable  <= '0;
      irq_n       <= 1'b1;
    end else begin
      if (write_event) begin
        alarm_event <= (alarm_event & ~host_wdata[6:0]) | event_set;
      end else begin
        alarm_event <= alarm_event | event_set;
      end
      if (write_enable) begin
        irq_enable <= host_wdata[6:0];
      end
      irq_n <= ~|(alarm_event & irq_enable);
    end
  end

  // ====================================================================
  // Read select
  // ====================================================================

  // The read multiplexer takes a one-hot select that is decoded from the
  // address the bridge loads into host_addr and registered here at the
  // same edge, under the same synchronized request. It therefore always
  // equals the decode of host_addr, and the read keeps its cycle, while
  // the path from the bridge's address register across the core ends at
  // these registers instead of at host_rdata.
  localparam int SEL_ID      = 0;
  localparam int SEL_CONTROL = 1;
  localparam int SEL_STATUS  = 2;
  localparam int SEL_BIST    = 3;
  localparam int SEL_IDLE    = 4;
  localparam int SEL_ALARM   = 5;
  localparam int SEL_EVENT   = 6;
  localparam int SEL_ENABLE  = 7;
  localparam int SEL_PARITY  = 8;
  localparam int SEL_CRC     = 9;
  localparam int SEL_POINTER = 10;
  localparam int SEL_PATH    = 11;
  localparam int SEL_TRIB    = 12;
  localparam int SELECTS     = 13;
  localparam int TRIB_ROWS   = (TRIBS + 7) / 8;

  function automatic logic [SELECTS-1:0] read_decode(input logic [14:0] addr);
    logic [SELECTS-1:0] select;
    select = '0;
    case (addr)
      ADDR_ID            : select[SEL_ID]      = 1'b1;
      ADDR_CONTROL       : select[SEL_CONTROL] = 1'b1;
      ADDR_STATUS        : select[SEL_STATUS]  = 1'b1;
      ADDR_BIST_STATUS   : select[SEL_BIST]    = 1'b1;
      ADDR_IDLE_CODE     : select[SEL_IDLE]    = 1'b1;
      ADDR_ALARM         : select[SEL_ALARM]   = 1'b1;
      ADDR_ALARM_EVENT   : select[SEL_EVENT]   = 1'b1;
      ADDR_IRQ_ENABLE    : select[SEL_ENABLE]  = 1'b1;
      ADDR_PARITY_COUNT  : select[SEL_PARITY]  = 1'b1;
      ADDR_CRC_COUNT     : select[SEL_CRC]     = 1'b1;
      ADDR_POINTER_COUNT : select[SEL_POINTER] = 1'b1;
      ADDR_PATH_STATUS   : select[SEL_PATH]    = 1'b1;
      default            : select[SEL_TRIB]    = (addr[14:7] == PAGE_TRIB_STATUS);
    endcase
    return select;
  endfunction

  // Tributary index in two one-hot parts, eight tributaries to a row
  function automatic logic [TRIB_ROWS-1:0] trib_row(input logic [14:0] addr);
    return TRIB_ROWS'(1) << addr[6:3];
  endfunction

  function automatic logic [7:0] trib_column(input logic [14:0] addr);
    return 8'(1) << addr[2:0];
  endfunction

  // A tributary is in use unless TU-12 mode leaves it out
  function automatic logic trib_in_use(input logic [14:0] addr, input logic tu12);
    return ~tu12 | (addr[6:0] < 7'(TRIBS_TU12));
  endfunction

  logic [SELECTS-1:0]   read_select;
  logic [TRIB_ROWS-1:0] read_trib_row;
  logic [7:0]           read_trib_column;
  logic                 read_trib_in_use;

  // The in-use term is registered with the select: CONTROL is written by
  // an earlier request, so it is settled at the edge that loads host_addr
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select      <= read_decode('0);
      read_trib_row    <= trib_row('0);
      read_trib_column <= trib_column('0);
      read_trib_in_use <= 1'b1;
    end else if (host_addr_load) begin
      read_select      <= read_decode(host_addr_next);
      read_trib_row    <= trib_row(host_addr_next);
      read_trib_column <= trib_column(host_addr_next);
      read_trib_in_use <= trib_in_use(host_addr_next, control_copy[0]);
    end
  end

  // The select always equals the decode of host_addr
  a_read_select : assert property (@(posedge clk) disable iff (!rst_n)
    (read_select == read_decode(host_addr)) && (read_trib_row == trib_row(host_addr)) &&
    (read_trib_column == trib_column(host_addr)));

  // At every sample of a read, the in-use term equals that of host_addr
  // under the present CONTROL
  a_read_trib_in_use : assert property (@(posedge clk) disable iff (!rst_n)
    (start & ~host_we) |-> (read_trib_in_use == trib_in_use(host_addr, control_copy[0])));

  // ====================================================================
  // Clear on read
  // ====================================================================

  // A read records what it returned. The read-complete strobe of that
  // register then removes exactly that, so anything counted or raised
  // after the capture stays for the next read.
  logic        done_alarm;
  logic        done_parity;
  logic        done_crc;
  logic        done_pointer;
  logic        read_alarm;
  logic        read_counter;
  logic        read_capture;
  logic        capture_clk;
  logic [15:0] read_value;
  logic [15:0] returned;
  logic        returned_valid;
  logic [1:0]  armed;
  logic [1:0]  alarm_sticky;

  // The strobe's address is held in the SPI domain, so its decode is
  // registered before it reaches the counters and stays within one core
  // period of the crossing bound.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_alarm   <= 1'b0;
      done_parity  <= 1'b0;
      done_crc     <= 1'b0;
      done_pointer <= 1'b0;
    end else begin
      done_alarm   <= host_read_done & (host_read_done_addr == ADDR_ALARM);
      done_parity  <= host_read_done & (host_read_done_addr == ADDR_PARITY_COUNT) & returned_valid;
      done_crc     <= host_read_done & (host_read_done_addr == ADDR_CRC_COUNT) & returned_valid;
      done_pointer <= host_read_done & (host_read_done_addr == ADDR_POINTER_COUNT) & returned_valid;
    end
  end

  assign read_alarm   = start & ~host_we & read_select[SEL_ALARM];
  assign read_counter = read_select[SEL_PARITY] | read_select[SEL_CRC] | read_select[SEL_POINTER];

  assign read_capture = (start & ~host_we) | in_reset;

  clock_gate u_gate_capture (.clk(clk), .en(read_capture), .test_en(scan_en), .gclk(capture_clk));

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned       <= '0;
      returned_valid <= 1'b0;
    end else begin
      returned       <= read_value;
      returned_valid <= ~mem_busy & read_counter;
    end
  end

  // LOMF held until read, and the alarm present in the strobe cycle wins.
  // A read served while the memories are busy returns 0xFFFF and clears
  // nothing. Bit 7 of ALARM reads 0, so a set bit 7 in the held read data
  // marks such a read.
  logic lomf_clear;

  assign lomf_clear = done_alarm & returned[4] & ~host_rdata[7];
  assign lomf_next  = lomf_level | (alarm_state[4] & ~lomf_clear);

  // ALARM event bits 5 and 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= '0;
      alarm_sticky <= '0;
    end else begin
      if (read_alarm) begin
        armed <= mem_busy ? 2'b00 : (alarm_sticky & ~line_event);
      end else if (done_alarm) begin
        armed <= '0;
      end else begin
        armed <= armed & ~line_event;
      end

      if (done_alarm) begin
        alarm_sticky <= (alarm_sticky & ~armed) | line_event;
      end else begin
        alarm_sticky <= alarm_sticky | line_event;
      end
    end
  end

  // Counters
  logic [15:0] parity_count;
  logic [15:0] crc_count;
  logic        parity_event;
  logic        crc_event;
  logic        parity_load;
  logic        crc_load;
  logic        parity_clk;
  logic        crc_clk;

  assign parity_event = ing_parity_error;
  assign crc_event    = frm_status_valid & frm_crc_error;
  assign parity_load  = done_parity | parity_event | in_reset;
  assign crc_load     = done_crc | crc_event | in_reset;

  function automatic logic [15:0] count_next(
    input logic [15:0] count,
    input logic        clear,
    input logic [15:0] taken,
    input logic [1:0]  events
  );
    logic [15:0] kept;
    logic [16:0] sum;
    kept = clear ? (count - taken) : count;
    sum  = {1'b0, kept} + {15'b0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  clock_gate u_gate_parity (.clk(clk), .en(parity_load), .test_en(scan_en), .gclk(parity_clk));
  clock_gate u_gate_crc (.clk(clk), .en(crc_load), .test_en(scan_en), .gclk(crc_clk));

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_count <= '0;
    end else begin
      parity_count <= count_next(parity_count, done_parity, returned, {1'b0, parity_event});
    end
  end

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_count <= '0;
    end else begin
      crc_count <= count_next(crc_count, done_crc, returned, {1'b0, crc_event});
    end
  end

  // The pointer events come from the far side of the core, so they are
  // registered here and added to the stored count on the way out. The count
  // read or cleared in each cycle is still that of a counter taking the
  // events at once, because a saturating sum taken in two steps equals the
  // one taken in one.
  logic [1:0]  pointer_pending;
  logic [15:0] pointer_stored;
  logic [16:0] pointer_sum;
  logic        pointer_full;
  logic [15:0] pointer_count;
  logic [15:0] pointer_left;
  logic        pointer_load;
  logic        pointer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_pending <= '0;
    end else begin
      pointer_pending <= {1'b0, path_ptr_event} + {1'b0, vt_valid & vt_ptr_event};
    end
  end

  assign pointer_sum   = {1'b0, pointer_stored} + {15'b0, pointer_pending};
  assign pointer_full  = pointer_sum[16];
  assign pointer_count = pointer_full ? 16'hFFFF : pointer_sum[15:0];

  // What a clear leaves, taken beside the sum rather than after it
  assign pointer_left  = pointer_full ? ~returned : (pointer_stored - returned + 16'(pointer_pending));
  assign pointer_load  = done_pointer | (pointer_pending != 2'd0) | in_reset;

  clock_gate u_gate_pointer (.clk(clk), .en(pointer_load), .test_en(scan_en), .gclk(pointer_clk));

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_stored <= '0;
    end else begin
      pointer_stored <= done_pointer ? pointer_left : pointer_count;
    end
  end

  // ====================================================================
  // Read data
  // ====================================================================

  logic [3:0] trib_status;

  always_comb begin
    trib_status = '0;
    for (int t = 0; t < TRIBS; t++) begin
      if (read_trib_row[t / 8] & read_trib_column[t % 8]) begin
        trib_status = trib_status | {trib_lomf[t], trib_lof[t], trib_ais[t], trib_lop[t]};
      end
    end
    trib_status = trib_status & {4{read_trib_in_use}};
  end

  always_comb begin
    read_value = ({16{read_select[SEL_ID]}}      & DEVICE_ID) |
                 ({16{read_select[SEL_CONTROL]}} & {12'b0, control_copy}) |
                 ({16{read_select[SEL_STATUS]}}  & {12'b0, bist_fail, bist_done, bist_running, init_busy}) |
                 ({16{read_select[SEL_BIST]}}    & {11'b0, bist_fail, bist_fail_macro}) |
                 ({16{read_select[SEL_IDLE]}}    & {4'b0, idle_code}) |
                 ({16{read_select[SEL_ALARM]}}   & {9'b0, alarm_sticky, alarm_state}) |
                 ({16{read_select[SEL_EVENT]}}   & {9'b0, alarm_event}) |
                 ({16{read_select[SEL_ENABLE]}}  & {9'b0, irq_enable}) |
                 ({16{read_select[SEL_PARITY]}}  & parity_count) |
                 ({16{read_select[SEL_CRC]}}     & crc_count) |
                 ({16{read_select[SEL_POINTER]}} & pointer_count) |
                 ({16{read_select[SEL_PATH]}}    & {7'b0, path_los, 1'b0, path_ais, 1'b0, path_lop}) |
                 ({16{read_select[SEL_TRIB]}}    & {12'b0, trib_status});
  end

  // ====================================================================
  // Host handshake and connection memory access
  // ====================================================================

  assign cm_host_we    = host_we;
  assign cm_host_addr  = host_addr[10:0];
  assign cm_host_wdata = {3'b0, host_wdata[12:0]};

  // Every acknowledge loads the read data
  logic answer;
  logic rdata_load;
  logic rdata_clk;

  assign answer     = (cm_host_req & cm_host_ack) | (start & ~(served & is_connection));
  assign rdata_load = answer | in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_host_req <= 1'b0;
      host_ack    <= 1'b0;
    end else begin
      host_ack <= answer;
      if (cm_host_req & cm_host_ack) begin
        cm_host_req <= 1'b0;
      end else if (served & is_connection) begin
        cm_host_req <= 1'b1;
      end
    end
  end

  clock_gate u_gate_rdata (.clk(clk), .en(rdata_load), .test_en(scan_en), .gclk(rdata_clk));

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else if (cm_host_req) begin
      host_rdata <= cm_host_rdata;
    end else begin
      host_rdata <= mem_busy ? BUSY_DATA : read_value;
    end
  end

endmodule

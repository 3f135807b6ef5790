// ----------------------------------------------------------------------
// frm_bank.sv  Framer bank and ingress context port
// ----------------------------------------------------------------------

module frm_bank #(
  parameter int FRAME_CANDIDATES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_tu12,
  input  logic        cfg_ds1_esf,
  input  logic        cfg_e1_crc4,

  input  logic        slot_start,
  input  logic [6:0]  slot_trib,

  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [63:0] ctx_wdata,
  input  logic [63:0] ctx_rdata,

  output logic [63:0] ctx_word0,
  output logic        ctx_word0_valid,
  input  logic [63:0] vt_word0_next,
  output logic [63:0] ctx_word2,
  output logic        ctx_word2_valid,
  input  logic [23:0] sig_word2_next,

  input  logic        vt_valid,
  input  logic [6:0]  vt_trib,
  input  logic [1:0]  vt_class,
  input  logic [4:0]  vt_ds0,
  input  logic [1:0]  vt_block,
  input  logic        vt_block_start,
  input  logic [7:0]  vt_byte,
  input  logic        vt_trib_ok,

  output logic        frm_status_valid,
  output logic [6:0]  frm_status_trib,
  output logic        frm_lof,
  output logic        frm_crc_error
);

  // ====================================================================
  // Parameter check
  // ====================================================================

  // Word 1 holds five bits per candidate, the in-frame flag and three
  // bits of framing error history.
  localparam int WORD1_BITS = 5 * FRAME_CANDIDATES + 4;

  if (FRAME_CANDIDATES < 4 || FRAME_CANDIDATES > 12) begin : g_candidates_range
    $error("FRAME_CANDIDATES must be 4 to 12");
  end

  if (WORD1_BITS > 64) begin : g_word1_fit
    $error("frame search candidates do not fit context word 1");
  end

  // ====================================================================
  // Configuration
  // ====================================================================

  // Local copies of the format bits keep the long wires from the register
  // block and their fanout out of the context paths. A format change takes
  // effect one cycle later.
  logic       tu12_q;
  logic       esf_q;
  logic       crc4_q;
  logic [4:0] last_code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tu12_q      <= 1'b0;
      esf_q       <= 1'b0;
      crc4_q      <= 1'b0;
      last_code_q <= 5'd12;
    end else begin
      tu12_q <= cfg_tu12;
      esf_q  <= cfg_ds1_esf;
      crc4_q <= cfg_e1_crc4;
      if (cfg_tu12) begin
        last_code_q <= cfg_e1_crc4 ? 5'd16 : 5'd2;
      end else begin
        last_code_q <= cfg_ds1_esf ? 5'd24 : 5'd12;
      end
    end
  end

  // ====================================================================
  // Slot sequence
  // ====================================================================

  // stage[k] is high in cycle s + k of the slot that started in cycle s
  logic [5:1] stage;
  logic [7:0] slot_base;
  logic [7:0] base_q;

  assign slot_base = {slot_trib, 1'b0} + {1'b0, slot_trib};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage  <= '0;
      base_q <= '0;
    end else begin
      stage <= {stage[4:1], slot_start};
      if (slot_start) begin
        base_q <= slot_base;
      end
    end
  end

  // ====================================================================
  // Context port
  // ====================================================================

  // Read words 0, 1, 2 in s to s + 2, write them back in s + 3 to s + 5
  logic [1:0]  word_select;
  logic [63:0] word1_next;
  logic [63:0] word2_next;

  always_comb begin
    if (stage[1] | stage[4]) begin
      word_select = 2'd1;
    end else if (stage[2] | stage[5]) begin
      word_select = 2'd2;
    end else begin
      word_select = 2'd0;
    end
  end

  assign ctx_req  = slot_start | (|stage[5:1]);
  assign ctx_we   = |stage[5:3];
  assign ctx_addr = slot_start ? slot_base : base_q + {6'd0, word_select};

  always_comb begin
    if (stage[3]) begin
      ctx_wdata = vt_word0_next;
    end else if (stage[4]) begin
      ctx_wdata = word1_next;
    end else begin
      ctx_wdata = word2_next;
    end
  end

  assign ctx_word0       = ctx_rdata;
  assign ctx_word0_valid = stage[3];
  assign ctx_word2       = ctx_rdata;
  assign ctx_word2_valid = stage[5];

  // ====================================================================
  // Word 1: frame search, cycle s + 4
  // ====================================================================

  localparam int CANDIDATE_BITS = 5 * FRAME_CANDIDATES;

  logic                      in_frame_next;
  logic [2:0]                error_history_next;
  logic [CANDIDATE_BITS-1:0] candidates_next;
  logic [4:0]                frame_code;
  logic                      in_frame_q;
  logic [4:0]                frame_code_q;

  frm_search #(
    .CANDIDATES (FRAME_CANDIDATES)
  ) u_search (
    .cfg_tu12           (tu12_q),
    .cfg_ds1_esf        (esf_q),
    .cfg_e1_crc4        (crc4_q),
    .last_code          (last_code_q),
    .in_frame           (ctx_rdata[63]),
    .error_history      (ctx_rdata[62:60]),
    .candidates         (ctx_rdata[CANDIDATE_BITS-1:0]),
    .vt_class           (vt_class),
    .vt_ds0             (vt_ds0),
    .vt_byte            (vt_byte),
    .vt_trib_ok         (vt_trib_ok),
    .in_frame_next      (in_frame_next),
    .error_history_next (error_history_next),
    .candidates_next    (candidates_next),
    .frame_code         (frame_code)
  );

  assign word1_next = {in_frame_next, error_history_next, {(60 - CANDIDATE_BITS){1'b0}}, candidates_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q   <= 1'b0;
      frame_code_q <= '0;
    end else if (stage[4]) begin
      in_frame_q   <= in_frame_next;
      frame_code_q <= frame_code;
    end
  end

  // ====================================================================
  // Word 2: CRC check, cycle s + 5
  // ====================================================================

  logic [14:0] crc_word_next;
  logic        crc_error;

  frm_crc u_crc (
    .cfg_tu12      (tu12_q),
    .cfg_ds1_esf   (esf_q),
    .cfg_e1_crc4   (crc4_q),
    .crc_word      (ctx_rdata[14:0]),
    .in_frame      (in_frame_q),
    .frame_code    (frame_code_q),
    .vt_class      (vt_class),
    .vt_ds0        (vt_ds0),
    .vt_byte       (vt_byte),
    .crc_word_next (crc_word_next),
    .crc_error     (crc_error)
  );

  assign word2_next = {sig_word2_next, 25'd0, crc_word_next};

  // ====================================================================
  // Status, cycle s + 6
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_status_valid <= 1'b0;
      frm_status_trib  <= '0;
      frm_lof          <= 1'b0;
      frm_crc_error    <= 1'b0;
    end else begin
      frm_status_valid <= stage[5];
      if (stage[5]) begin
        frm_status_trib <= vt_trib;
        frm_lof         <= ~in_frame_q;
        frm_crc_error   <= crc_error;
      end
    end
  end

  // ====================================================================
  // Interface assertions
  // ====================================================================

  logic ctx_read;
  logic ctx_write;

  assign ctx_read  = ctx_req & ~ctx_we;
  assign ctx_write = ctx_req & ctx_we;

  // The checks below look up to five cycles back, so each waits until
  // rst_n has been sampled high at the five edges before. A pulse on the
  // pin shorter than one cycle holds rst_n low at only four edges, and the
  // oldest sample would otherwise come from before the reset.
  let settled = $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5);

  // Slots of one pipeline never overlap
  assert property (@(posedge clk) disable iff (!rst_n) settled && slot_start |-> !$past(slot_start, 1) && !$past(slot_start, 2)
                                                 && !$past(slot_start, 3) && !$past(slot_start, 4) && !$past(slot_start, 5));

  // Order r0 r1 r2 w0 w1 w2 on addresses 3T to 3T + 2
  assert property (@(posedge clk) disable iff (!rst_n) slot_start |-> ctx_read && ctx_addr == 8'(3 * slot_trib));
  assert property (@(posedge clk) disable iff (!rst_n) settled && $past(slot_start, 1) |-> ctx_read && ctx_addr == $past(ctx_addr, 1) + 8'd1);
  assert property (@(posedge clk) disable iff (!rst_n) settled && $past(slot_start, 2) |-> ctx_read && ctx_addr == $past(ctx_addr, 2) + 8'd2);
  assert property (@(posedge clk) disable iff (!rst_n) settled && $past(slot_start, 3) |-> ctx_write && ctx_addr == $past(ctx_addr, 3));
  assert property (@(posedge clk) disable iff (!rst_n) settled && $past(slot_start, 4) |-> ctx_write && ctx_addr == $past(ctx_addr, 4) + 8'd1);
  assert property (@(posedge clk) disable iff (!rst_n) settled && $past(slot_start, 5) |-> ctx_write && ctx_addr == $past(ctx_addr, 5) + 8'd2);
  assert property (@(posedge clk) disable iff (!rst_n) settled && ctx_req |-> slot_start || $past(slot_start, 1) || $past(slot_start, 2)
                                                         || $past(slot_start, 3) || $past(slot_start, 4) || $past(slot_start, 5));

  // A write leaves in the cycle after its own word was captured, so the
  // word-0 write data sees old word 0 and never word 1 or 2
  assert property (@(posedge clk) disable iff (!rst_n) settled && ctx_write |-> $past(ctx_read, 3) && $past(ctx_addr, 3) == ctx_addr);
  assert property (@(posedge clk) disable iff (!rst_n) settled && ctx_write && ctx_word0_valid |-> $past(slot_start, 3)
                                                                           && $past(ctx_addr, 3) == ctx_addr);

  // vt_ptr answers every slot in s + 4, and its fields stay for s + 5
  assert property (@(posedge clk) disable iff (!rst_n) vt_valid == stage[4]);
  assert property (@(posedge clk) disable iff (!rst_n) stage[5] |-> $stable(vt_trib) && $stable(vt_class) && $stable(vt_ds0)
                                               && $stable(vt_byte) && $stable(vt_trib_ok)
                                               && $stable(vt_block) && $stable(vt_block_start));

endmodule

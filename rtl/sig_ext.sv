// ----------------------------------------------------------------------
// sig_ext.sv  Signaling extractor and data-memory write request
// ----------------------------------------------------------------------

module sig_ext (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_tu12,
  input  logic        cfg_e1_cas,

  input  logic [63:0] ctx_word2,
  input  logic        ctx_word2_valid,
  output logic [23:0] word2_next,

  input  logic        vt_valid,
  input  logic [6:0]  vt_trib,
  input  logic [1:0]  vt_class,
  input  logic [4:0]  vt_ds0,
  input  logic [1:0]  vt_block,
  input  logic        vt_block_start,
  input  logic [7:0]  vt_byte,
  input  logic [11:0] vt_position,
  input  logic        vt_trib_ok,

  output logic        ds0_valid,
  output logic [6:0]  ds0_trib,
  output logic [4:0]  ds0_index,
  output logic [7:0]  ds0_byte,
  output logic [3:0]  ds0_sig_mask,
  output logic [3:0]  ds0_sig,
  output logic        ds0_first,
  output logic [11:0] ds0_position,
  output logic        ds0_trib_ok,

  output logic        sig_status_valid,
  output logic [6:0]  sig_status_trib,
  output logic        sig_lomf
);

  // ====================================================================
  // Word 2 fields, bits 63 to 40
  // ====================================================================

  logic [23:0] state;
  logic        aligned;
  logic        last_error;
  logic        pending_valid;
  logic [3:0]  pending_low;
  logic [3:0]  pending_high;
  logic [3:0]  count;
  logic [1:0]  ds1_phase;
  logic [4:0]  good_blocks;

  assign state         = ctx_word2[63:40];
  assign aligned       = state[0];
  assign last_error    = state[1];
  assign pending_valid = state[2];
  assign pending_low   = state[6:3];
  assign pending_high  = state[10:7];
  assign count         = state[14:11];
  assign ds1_phase     = state[16:15];
  assign good_blocks   = state[21:17];

  // ====================================================================
  // DS1 signaling byte {P1, P0, S1, S2, S3, S4, F, R}
  // ====================================================================

  // Six blocks per phase and phases in the order A, B, C, D. While the
  // multiframe is held, phase and count run on by themselves, so one bad
  // byte is one error. During LOMF they follow the received phase.
  logic [1:0]  ds1_received_phase;
  logic [1:0]  ds1_expected_phase;
  logic [2:0]  ds1_expected_count;
  logic        ds1_block_error;
  logic        ds1_aligned_next;
  logic [23:0] ds1_state_next;

  assign ds1_received_phase = vt_byte[7:6];
  assign ds1_expected_phase = (count[2:0] >= 3'd5) ? ds1_phase + 2'd1 : ds1_phase;
  assign ds1_expected_count = (count[2:0] >= 3'd5) ? 3'd0 : count[2:0] + 3'd1;
  assign ds1_block_error    = (count[2:0] > 3'd5) | (ds1_received_phase != ds1_expected_phase);

  always_comb begin
    if (aligned) begin
      ds1_aligned_next = ~(ds1_block_error & last_error);
    end else begin
      ds1_aligned_next = ~ds1_block_error & (good_blocks == 5'd23);
    end
  end

  always_comb begin
    ds1_state_next      = '0;
    ds1_state_next[0]   = ds1_aligned_next;
    ds1_state_next[1]   = ds1_block_error;
    ds1_state_next[2]   = ds1_aligned_next & ~ds1_block_error;
    ds1_state_next[6:3] = vt_byte[5:2];
    if (aligned) begin
      ds1_state_next[13:11] = ds1_expected_count;
      ds1_state_next[16:15] = ds1_expected_phase;
    end else begin
      ds1_state_next[16:15] = ds1_received_phase;
      if (ds1_received_phase == ds1_phase) begin
        ds1_state_next[13:11] = (count[2:0] == 3'd7) ? 3'd7 : count[2:0] + 3'd1;
      end
    end
    if (!ds1_aligned_next && !ds1_block_error) begin
      ds1_state_next[21:17] = good_blocks + 5'd1;
    end
  end

  // ====================================================================
  // E1 time slot 16, CAS multiframe
  // ====================================================================

  // Frame 0 is found by four zero bits. Frame f carries ABCD of time
  // slot f, already passed and written in the next frame, and of time
  // slot f + 16, written later in this frame.
  logic [3:0]  cas_frame;
  logic        cas_alignment_error;
  logic        cas_aligned_next;
  logic [23:0] cas_state_next;

  assign cas_frame           = count + 4'd1;
  assign cas_alignment_error = (cas_frame == 4'd0) & (vt_byte[7:4] != 4'd0);

  always_comb begin
    if (aligned) begin
      cas_aligned_next = ~(cas_alignment_error & last_error);
    end else begin
      cas_aligned_next = vt_byte[7:4] == 4'd0;
    end
  end

  always_comb begin
    cas_state_next        = '0;
    cas_state_next[0]     = cas_aligned_next;
    cas_state_next[6:3]   = vt_byte[3:0];
    cas_state_next[10:7]  = vt_byte[7:4];
    if (aligned) begin
      cas_state_next[1]     = (cas_frame == 4'd0) ? cas_alignment_error : last_error;
      cas_state_next[2]     = cas_aligned_next & (cas_frame != 4'd0);
      cas_state_next[14:11] = cas_frame;
    end
  end

  // ====================================================================
  // New word 2 bits
  // ====================================================================

  logic ds1_signaling_slot;
  logic cas_slot;

  assign ds1_signaling_slot = ~cfg_tu12 & (vt_class == 2'd2);
  assign cas_slot           = cfg_tu12 & cfg_e1_cas & (vt_class == 2'd3) & (vt_ds0 == 5'd16);

  always_comb begin
    if (!vt_trib_ok || (cfg_tu12 && !cfg_e1_cas)) begin
      word2_next = '0;
    end else if (ds1_signaling_slot) begin
      word2_next = ds1_state_next;
    end else if (cas_slot) begin
      word2_next = cas_state_next;
    end else begin
      word2_next = state;
    end
  end

  // ====================================================================
  // Signaling bits for this DS0
  // ====================================================================

  // A pending bit is written with the next byte of its own channel
  logic       ds1_match;
  logic       cas_match;
  logic [3:0] phase_mask;
  logic       ds1_bit;
  logic [3:0] sig_mask;
  logic [3:0] sig_bits;

  assign ds1_match  = pending_valid & (vt_ds0[4:2] == count[2:0]);
  assign cas_match  = pending_valid & (vt_ds0[3:0] == count);
  assign phase_mask = 4'b1000 >> ds1_phase;
  assign ds1_bit    = pending_low[~vt_ds0[1:0]];

  always_comb begin
    sig_mask = 4'd0;
    sig_bits = 4'd0;
    if (cfg_tu12) begin
      if (cas_match) begin
        sig_mask = 4'b1111;
        sig_bits = vt_ds0[4] ? pending_low : pending_high;
      end
    end else if (ds1_match) begin
      sig_mask = phase_mask;
      sig_bits = ds1_bit ? phase_mask : 4'd0;
    end
  end

  // ====================================================================
  // Data-memory write and status, cycle s + 6
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds0_valid        <= 1'b0;
      ds0_trib         <= '0;
      ds0_index        <= '0;
      ds0_byte         <= '0;
      ds0_sig_mask     <= '0;
      ds0_sig          <= '0;
      ds0_first        <= 1'b0;
      ds0_position     <= '0;
      ds0_trib_ok      <= 1'b0;
      sig_status_valid <= 1'b0;
      sig_status_trib  <= '0;
      sig_lomf         <= 1'b0;
    end else begin
      ds0_valid        <= ctx_word2_valid & (vt_class == 2'd3);
      sig_status_valid <= ctx_word2_valid;
      if (ctx_word2_valid) begin
        ds0_trib        <= vt_trib;
        ds0_index       <= vt_ds0;
        ds0_byte        <= vt_byte;
        ds0_sig_mask    <= sig_mask;
        ds0_sig         <= sig_bits;
        ds0_first       <= vt_ds0 == 5'd0;
        ds0_position    <= vt_position;
        ds0_trib_ok     <= vt_trib_ok;
        sig_status_trib <= vt_trib;
        sig_lomf        <= ~word2_next[0] & ~(cfg_tu12 & ~cfg_e1_cas);
      end
    end
  end

  // ====================================================================
  // Interface assertions
  // ====================================================================

  assert property (@(posedge clk) disable iff (!rst_n) ctx_word2_valid |-> $past(vt_valid, 1));
  assert property (@(posedge clk) disable iff (!rst_n) ctx_word2_valid |-> $stable(vt_block) && $stable(vt_block_start));

endmodule

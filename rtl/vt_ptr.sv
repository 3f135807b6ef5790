// ----------------------------------------------------------------------
// vt_ptr.sv  VT1.5/TU-12 pointer interpreter and byte classifier
// ----------------------------------------------------------------------

module vt_ptr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_tu12,

  input  logic        slot_start,
  input  logic [6:0]  slot_trib,
  input  logic [5:0]  slot_index,
  input  logic [1:0]  slot_vphase,
  input  logic [7:0]  slot_byte,
  input  logic [11:0] slot_position,
  input  logic        slot_path_ok,

  input  logic [63:0] ctx_word0,
  input  logic        ctx_word0_valid,
  output logic [63:0] word0_next,

  output logic        vt_valid,
  output logic [6:0]  vt_trib,
  output logic [1:0]  vt_class,
  output logic [4:0]  vt_ds0,
  output logic [1:0]  vt_block,
  output logic        vt_block_start,
  output logic [7:0]  vt_byte,
  output logic [11:0] vt_position,
  output logic        vt_trib_ok,
  output logic        vt_lop,
  output logic        vt_ais,
  output logic        vt_ptr_event
);

  localparam logic [7:0] VT15_POINTER_MAX  = 8'd103;
  localparam logic [7:0] TU12_POINTER_MAX  = 8'd139;
  localparam logic [7:0] VT15_BLOCK_BYTES  = 8'd26;
  localparam logic [7:0] TU12_BLOCK_BYTES  = 8'd35;

  // Pointer states; the search state is the all-zero word
  localparam logic [1:0] STATE_NORMAL = 2'd1;
  localparam logic [1:0] STATE_LOP    = 2'd2;
  localparam logic [1:0] STATE_AIS    = 2'd3;

  // Byte classes
  localparam logic [1:0] CLASS_NONE      = 2'd0;
  localparam logic [1:0] CLASS_OVERHEAD  = 2'd1;
  localparam logic [1:0] CLASS_SIGNALING = 2'd2;
  localparam logic [1:0] CLASS_DS0       = 2'd3;

  // ====================================================================
  // Slot decode, registered ahead of the context read
  // ====================================================================

  logic       slot_v1;
  logic       slot_v2;
  logic       slot_v3;
  logic       slot_after_v3;
  logic       slot_envelope;
  logic [7:0] slot_offset;
  logic       slot_byte_ones;
  logic       slot_byte_in_range;
  logic [7:0] pointer_max;
  logic [7:0] block_bytes;
  logic [1:0] frame_in_envelope;

  assign pointer_max       = cfg_tu12 ? TU12_POINTER_MAX : VT15_POINTER_MAX;
  assign block_bytes       = cfg_tu12 ? TU12_BLOCK_BYTES : VT15_BLOCK_BYTES;
  assign frame_in_envelope = slot_vphase - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_v1            <= 1'b0;
      slot_v2            <= 1'b0;
      slot_v3            <= 1'b0;
      slot_after_v3      <= 1'b0;
      slot_envelope      <= 1'b0;
      slot_offset        <= '0;
      slot_byte_ones     <= 1'b0;
      slot_byte_in_range <= 1'b0;
    end else if (slot_start) begin
      slot_v1            <= (slot_index == 6'd0) & (slot_vphase == 2'd0);
      slot_v2            <= (slot_index == 6'd0) & (slot_vphase == 2'd1);
      slot_v3            <= (slot_index == 6'd0) & (slot_vphase == 2'd2);
      slot_after_v3      <= (slot_index == 6'd1) & (slot_vphase == 2'd2);
      slot_envelope      <= (slot_index != 6'd0);
      slot_offset        <= 8'(frame_in_envelope * block_bytes) + 8'(slot_index) - 8'd1;
      slot_byte_ones     <= (slot_byte == 8'hFF);
      slot_byte_in_range <= (slot_byte <= pointer_max);
    end
  end

  // ====================================================================
  // Context word 0 fields
  // ====================================================================

  logic [1:0] word_state;
  logic [7:0] word_pointer;
  logic [7:0] word_new_pointer;
  logic [1:0] word_new_count;
  logic [2:0] word_invalid_count;
  logic [1:0] word_ais_count;
  logic       word_justify_inc;
  logic       word_justify_dec;
  logic       word_synced;
  logic [1:0] word_block;
  logic [5:0] word_block_byte;
  logic [7:0] word_v1;

  assign word_state         = ctx_word0[1:0];
  assign word_pointer       = ctx_word0[9:2];
  assign word_new_pointer   = ctx_word0[17:10];
  assign word_new_count     = ctx_word0[19:18];
  assign word_invalid_count = ctx_word0[22:20];
  assign word_ais_count     = ctx_word0[24:23];
  assign word_justify_inc   = ctx_word0[25];
  assign word_justify_dec   = ctx_word0[26];
  assign word_synced        = ctx_word0[27];
  assign word_block         = ctx_word0[29:28];
  assign word_block_byte    = ctx_word0[35:30];
  assign word_v1            = ctx_word0[43:36];

  // ====================================================================
  // VT SPE byte position
  // ====================================================================

  logic       normal;
  logic       is_spe;
  logic       v5_match;
  logic [1:0] block_now;
  logic [5:0] block_byte_now;
  logic [1:0] block_after;
  logic [5:0] block_byte_after;
  logic       synced_now;

  assign normal = (word_state == STATE_NORMAL);

  // Stuff opportunities
  assign is_spe = (slot_envelope & ~(slot_after_v3 & word_justify_inc))
                | (slot_v3 & word_justify_dec);

  assign v5_match = slot_envelope & is_spe & (slot_offset == word_pointer);

  assign block_now      = v5_match ? '0 : word_block;
  assign block_byte_now = v5_match ? '0 : word_block_byte;
  assign synced_now     = word_synced | (v5_match & normal);

  always_comb begin
    if (block_byte_now == 6'(block_bytes - 8'd1)) begin
      block_after      = block_now + 1'b1;
      block_byte_after = '0;
    end else begin
      block_after      = block_now;
      block_byte_after = block_byte_now + 1'b1;
    end
  end

  // ====================================================================
  // Pointer interpretation at V2
  // ====================================================================

  logic [9:0] word_value;
  logic [9:0] word_diff;
  logic [3:0] ndf_match_enabled;
  logic [3:0] ndf_match_normal;
  logic [2:0] i_inverted;
  logic [2:0] d_inverted;
  logic       ndf_enabled;
  logic       ndf_normal;
  logic       all_ones;
  logic       in_range;
  logic       i_major;
  logic       d_major;
  logic       same;
  logic       new_same;

  function automatic logic at_least_three(input logic [3:0] bits);
    return (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
         | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
  endfunction

  assign word_value        = {word_v1[1:0], slot_byte};
  assign word_diff         = word_value ^ {2'b00, word_pointer};
  assign ndf_match_enabled = ~(word_v1[7:4] ^ 4'b1001);
  assign ndf_match_normal  = ~(word_v1[7:4] ^ 4'b0110);
  assign i_inverted        = 3'(word_diff[9]) + 3'(word_diff[7]) + 3'(word_diff[5])
                           + 3'(word_diff[3]) + 3'(word_diff[1]);
  assign d_inverted        = 3'(word_diff[8]) + 3'(word_diff[6]) + 3'(word_diff[4])
                           + 3'(word_diff[2]) + 3'(word_diff[0]);

  assign ndf_enabled = at_least_three(ndf_match_enabled);
  assign ndf_normal  = at_least_three(ndf_match_normal);
  assign all_ones    = (word_v1 == 8'hFF) & slot_byte_ones;
  assign in_range    = (word_v1[1:0] == 2'b00) & slot_byte_in_range;
  assign i_major     = (i_inverted >= 3'd3);
  assign d_major     = (d_inverted >= 3'd3);
  assign same        = (word_diff == 10'd0);
  assign new_same    = (word_value == {2'b00, word_new_pointer}) & (word_new_count != 2'd0);

  logic rule_same;
  logic rule_inc;
  logic rule_dec;
  logic rule_ndf;
  logic rule_new;
  logic rule_accept;
  logic rule_invalid;

  // A new value counts even where it reads as an increment or decrement,
  // and its third equal word takes priority over the justification.
  assign rule_same    = normal & ndf_normal & same;
  assign rule_ndf     = ndf_enabled & in_range;
  assign rule_new     = ndf_normal & in_range & ~rule_same;
  assign rule_accept  = rule_new & new_same & (word_new_count == 2'd2);
  assign rule_inc     = normal & ndf_normal & i_major & ~d_major & ~rule_accept;
  assign rule_dec     = normal & ndf_normal & d_major & ~i_major & ~rule_accept;
  assign rule_invalid = ~(rule_same | rule_inc | rule_dec | rule_ndf | rule_accept | all_ones);

  // ====================================================================
  // New word 0
  // ====================================================================

  logic [1:0] state_next;
  logic [7:0] pointer_next;
  logic [7:0] new_pointer_next;
  logic [1:0] new_count_next;
  logic [2:0] invalid_count_next;
  logic [1:0] ais_count_next;
  logic       justify_inc_next;
  logic       justify_dec_next;
  logic       synced_next;
  logic [1:0] block_next;
  logic [5:0] block_byte_next;
  logic [7:0] v1_next;
  logic       pointer_event;

  always_comb begin
    state_next         = word_state;
    pointer_next       = word_pointer;
    new_pointer_next   = word_new_pointer;
    new_count_next     = word_new_count;
    invalid_count_next = word_invalid_count;
    ais_count_next     = word_ais_count;
    justify_inc_next   = word_justify_inc;
    justify_dec_next   = word_justify_dec;
    synced_next        = synced_now;
    block_next         = word_block;
    block_byte_next    = word_block_byte;
    v1_next            = word_v1;
    pointer_event      = 1'b0;

    if (is_spe) begin
      block_next      = block_after;
      block_byte_next = block_byte_after;
    end

    if (slot_v1) begin
      v1_next = slot_byte;
    end

    // The pointer moves at V3, so that a V5 ahead of the stuff
    // opportunity is still found at the old offset.
    if (slot_v3 & word_justify_inc) begin
      pointer_next = (word_pointer == pointer_max) ? '0 : word_pointer + 1'b1;
    end
    if (slot_v3 & word_justify_dec) begin
      pointer_next     = (word_pointer == 8'd0) ? pointer_max : word_pointer - 1'b1;
      justify_dec_next = 1'b0;
    end
    if (slot_after_v3) begin
      justify_inc_next = 1'b0;
    end

    if (slot_v2) begin
      justify_inc_next   = rule_inc;
      justify_dec_next   = rule_dec;
      pointer_event      = rule_inc | rule_dec | rule_ndf | rule_accept;
      invalid_count_next = rule_invalid ? ((word_invalid_count == 3'd7) ? 3'd7 : word_invalid_count + 1'b1)
                                        : '0;
      ais_count_next     = all_ones ? ((word_ais_count == 2'd2) ? 2'd2 : word_ais_count + 1'b1)
                                    : '0;
      new_count_next     = (rule_new & ~rule_accept) ? (new_same ? word_new_count + 1'b1 : 2'd1)
                                                     : '0;
      if (rule_new) begin
        new_pointer_next = word_value[7:0];
      end
      // A new data flag that repeats the active pointer moves nothing,
      // so V5 stays found.
      if (rule_ndf | rule_accept) begin
        pointer_next = word_value[7:0];
        state_next   = STATE_NORMAL;
        if (!normal || (word_value[7:0] != word_pointer)) begin
          synced_next = 1'b0;
        end
      end else if (all_ones & (word_ais_count == 2'd2)) begin
        state_next  = STATE_AIS;
        synced_next = 1'b0;
      end else if (rule_invalid & (word_invalid_count == 3'd7)) begin
        state_next  = STATE_LOP;
        synced_next = 1'b0;
      end
    end
  end

  // A slot whose path is not in the normal state restarts the search.
  assign word0_next = slot_path_ok ? {20'd0,
                                      v1_next,
                                      block_byte_next,
                                      block_next,
                                      synced_next,
                                      justify_dec_next,
                                      justify_inc_next,
                                      ais_count_next,
                                      invalid_count_next,
                                      new_count_next,
                                      new_pointer_next,
                                      pointer_next,
                                      state_next}
                                   : '0;

  // ====================================================================
  // Classification
  // ====================================================================

  logic       trib_ok;
  logic [1:0] byte_class;

  assign trib_ok = slot_path_ok & (state_next == STATE_NORMAL) & synced_next;

  always_comb begin
    if (!is_spe) begin
      byte_class = CLASS_NONE;
    end else if (block_byte_now == 6'd0) begin
      byte_class = CLASS_OVERHEAD;
    end else if (block_byte_now == 6'd1) begin
      byte_class = cfg_tu12 ? CLASS_NONE : CLASS_SIGNALING;
    end else if (block_byte_now == 6'(TU12_BLOCK_BYTES - 8'd1)) begin
      byte_class = CLASS_NONE;
    end else begin
      byte_class = CLASS_DS0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vt_valid       <= 1'b0;
      vt_trib        <= '0;
      vt_class       <= CLASS_NONE;
      vt_ds0         <= '0;
      vt_block       <= '0;
      vt_block_start <= 1'b0;
      vt_byte        <= '0;
      vt_position    <= '0;
      vt_trib_ok     <= 1'b0;
      vt_lop         <= 1'b0;
      vt_ais         <= 1'b0;
      vt_ptr_event   <= 1'b0;
    end else begin
      vt_valid <= ctx_word0_valid;
      if (ctx_word0_valid) begin
        vt_trib        <= slot_trib;
        vt_class       <= trib_ok ? byte_class : CLASS_NONE;
        vt_ds0         <= 5'(block_byte_now - 6'd2);
        vt_block       <= block_now;
        vt_block_start <= trib_ok & is_spe & (block_byte_now == 6'd0);
        vt_byte        <= slot_byte;
        vt_position    <= slot_position;
        vt_trib_ok     <= trib_ok;
        vt_lop         <= slot_path_ok & (state_next == STATE_LOP);
        vt_ais         <= slot_path_ok & (state_next == STATE_AIS);
        vt_ptr_event   <= slot_path_ok & pointer_event;
      end
    end
  end

endmodule

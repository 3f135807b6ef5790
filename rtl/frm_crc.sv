// ----------------------------------------------------------------------
// frm_crc.sv  CRC-6 and CRC-4 check, context word 2
// ----------------------------------------------------------------------

module frm_crc (
  input  logic        cfg_tu12,
  input  logic        cfg_ds1_esf,
  input  logic        cfg_e1_crc4,
  input  logic [14:0] crc_word,
  input  logic        in_frame,
  input  logic [4:0]  frame_code,
  input  logic [1:0]  vt_class,
  input  logic [4:0]  vt_ds0,
  input  logic [7:0]  vt_byte,
  output logic [14:0] crc_word_next,
  output logic        crc_error
);

  // ====================================================================
  // Word 2 fields
  // ====================================================================

  localparam logic [1:0] CRC_IDLE     = 2'd0;
  localparam logic [1:0] CRC_FIRST    = 2'd1;
  localparam logic [1:0] CRC_CHECKING = 2'd2;

  logic [5:0] remainder;
  logic [5:0] expected;
  logic       mismatch_seen;
  logic [1:0] state;

  assign remainder     = crc_word[5:0];
  assign expected      = crc_word[11:6];
  assign mismatch_seen = crc_word[12];
  assign state         = crc_word[14:13];

  // ====================================================================
  // Polynomials, most significant bit first
  // ====================================================================

  function automatic logic [5:0] crc6_bits(input logic [5:0] crc,
                                           input logic [7:0] data);
    logic [5:0] value;
    logic       feedback;
    value = crc;
    for (int b = 7; b >= 0; b--) begin
      feedback = data[b] ^ value[5];
      value    = {value[4:0], 1'b0} ^ {4'b0000, feedback, feedback};
    end
    crc6_bits = value;
  endfunction

  function automatic logic [5:0] crc6_one(input logic [5:0] crc);
    crc6_one = {crc[4:0], 1'b0} ^ {4'b0000, ~crc[5], ~crc[5]};
  endfunction

  function automatic logic [3:0] crc4_bits(input logic [3:0] crc,
                                           input logic [7:0] data);
    logic [3:0] value;
    logic       feedback;
    value = crc;
    for (int b = 7; b >= 0; b--) begin
      feedback = data[b] ^ value[3];
      value    = {value[2:0], 1'b0} ^ {2'b00, feedback, feedback};
    end
    crc4_bits = value;
  endfunction

  // ====================================================================
  // Slot kind and multiframe points
  // ====================================================================

  // Frame codes are positions plus one. ESF restarts at frame 1 and
  // compares C1 to C6 in frames 2, 6 to 22. E1 restarts at each
  // submultiframe and compares C1 to C4 in its even frames.
  logic       crc_on;
  logic       framing_slot;
  logic       payload_slot;
  logic       block_start;
  logic       check_slot;
  logic       last_check;
  logic       received_bit;

  assign crc_on       = cfg_tu12 ? cfg_e1_crc4 : cfg_ds1_esf;
  assign framing_slot = cfg_tu12 ? (vt_class == 2'd3) & (vt_ds0 == 5'd0) : (vt_class == 2'd2);
  assign payload_slot = (vt_class == 2'd3) & ~framing_slot;

  always_comb begin
    if (cfg_tu12) begin
      block_start  = frame_code[2:0] == 3'd1;
      check_slot   = frame_code[0];
      last_check   = frame_code[2:0] == 3'd7;
      received_bit = vt_byte[7];
    end else begin
      block_start  = frame_code == 5'd1;
      check_slot   = frame_code[1:0] == 2'd2;
      last_check   = frame_code == 5'd22;
      received_bit = vt_byte[1];
    end
  end

  // ====================================================================
  // Remainder update
  // ====================================================================

  logic [5:0] framing_base;
  logic [7:0] e1_framing_data;
  logic [5:0] remainder_next;

  assign framing_base    = block_start ? 6'd0 : remainder;
  assign e1_framing_data = {vt_byte[7] & ~frame_code[0], vt_byte[6:0]};

  // The F bit enters the CRC-6 as 1, and the C bits of the FAS as 0.
  always_comb begin
    remainder_next = remainder;
    if (framing_slot) begin
      if (cfg_tu12) begin
        remainder_next = {2'b00, crc4_bits(framing_base[3:0], e1_framing_data)};
      end else begin
        remainder_next = crc6_one(framing_base);
      end
    end else if (payload_slot) begin
      if (cfg_tu12) begin
        remainder_next = {2'b00, crc4_bits(remainder[3:0], vt_byte)};
      end else begin
        remainder_next = crc6_bits(remainder, vt_byte);
      end
    end
  end

  // ====================================================================
  // Comparison with the received check bits
  // ====================================================================

  logic [1:0] state_next;
  logic [5:0] reference;
  logic       reference_bit;
  logic       compare;
  logic       differs;
  logic [5:0] expected_next;
  logic       mismatch_next;

  always_comb begin
    state_next = state;
    reference  = expected;
    if (framing_slot & block_start) begin
      state_next = (state == CRC_IDLE) ? CRC_FIRST : CRC_CHECKING;
      reference  = remainder;
    end
  end

  assign reference_bit = cfg_tu12 ? reference[3] : reference[5];
  assign compare       = framing_slot & check_slot & (state_next == CRC_CHECKING);
  assign differs       = received_bit ^ reference_bit;
  assign expected_next = compare ? {reference[4:0], 1'b0} : reference;
  assign mismatch_next = compare ? ~last_check & (mismatch_seen | differs) : mismatch_seen;

  // ====================================================================
  // New word 2 bits and error event
  // ====================================================================

  always_comb begin
    crc_word_next = '0;
    if (crc_on & in_frame) begin
      crc_word_next[5:0]   = remainder_next;
      crc_word_next[11:6]  = expected_next;
      crc_word_next[12]    = mismatch_next;
      crc_word_next[14:13] = state_next;
    end
  end

  assign crc_error = crc_on & in_frame & compare & last_check & (mismatch_seen | differs);

endmodule

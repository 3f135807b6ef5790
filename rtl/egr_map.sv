// ----------------------------------------------------------------------
// egr_map.sv  Egress mapper, framing and signaling insertion
// ----------------------------------------------------------------------

module egr_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_tu12,
  input  logic        cfg_ds1_esf,
  input  logic        cfg_e1_crc4,
  input  logic        cfg_e1_cas,
  input  logic [7:0]  cfg_idle_byte,
  input  logic [3:0]  cfg_idle_sig,
  input  logic        mem_busy,

  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [63:0] ctx_wdata,
  input  logic [63:0] ctx_rdata,

  output logic        egr_rd_req,
  output logic [10:0] egr_rd_channel,
  output logic [11:0] egr_rd_position,
  input  logic        egr_rd_valid,
  input  logic [7:0]  egr_rd_byte,
  input  logic [3:0]  egr_rd_sig,
  input  logic        egr_rd_ok,

  output logic        fifo_write,
  output logic [10:0] fifo_data,
  input  logic        fifo_ready
);

  // ====================================================================
  // Slot sequencer
  // ====================================================================

  logic        trib_start;
  logic [6:0]  trib_number;
  logic [5:0]  trib_index;
  logic [5:0]  trib_block;
  logic        other_start;
  logic [10:0] other_data;

  egr_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_tu12        (cfg_tu12),
    .cfg_e1_cas      (cfg_e1_cas),
    .fifo_ready      (fifo_ready),
    .trib_start      (trib_start),
    .trib_number     (trib_number),
    .trib_index      (trib_index),
    .trib_block      (trib_block),
    .other_start     (other_start),
    .other_data      (other_data),
    .egr_rd_req      (egr_rd_req),
    .egr_rd_channel  (egr_rd_channel),
    .egr_rd_position (egr_rd_position)
  );

  // ====================================================================
  // Slot timing
  // ====================================================================

  // stage[k] is high in cycle t0 + k of a tributary slot that started
  // in t0. The DS0 answer and old context word 2 both arrive in t0 + 7.
  logic [7:1] stage;
  logic [2:0] busy_count;
  logic       busy_recent;
  logic       slot_busy;

  assign busy_recent = mem_busy | (busy_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= 7'd0;
      busy_count <= 3'd0;
      slot_busy  <= 1'b0;
    end else begin
      stage <= {stage[6:1], trib_start};
      if (mem_busy) begin
        busy_count <= 3'd7;
      end else if (busy_count != 3'd0) begin
        busy_count <= busy_count - 3'd1;
      end
      slot_busy <= busy_recent;
    end
  end

  // ====================================================================
  // Context port
  // ====================================================================

  // Only word 2 carries egress state, read in t0 + 4, written in t0 + 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req  <= 1'b0;
      ctx_we   <= 1'b0;
      ctx_addr <= 8'd0;
    end else begin
      ctx_req <= stage[3] | (stage[6] & ~busy_recent);
      ctx_we  <= stage[6];
      if (stage[3]) begin
        ctx_addr <= {1'b0, trib_number} + {trib_number, 1'b0} + 8'd2;
      end
    end
  end

  // ====================================================================
  // Byte classification, loaded at the end of the slot
  // ====================================================================

  logic [4:0] ds1_block;
  logic [4:0] ds1_next;
  logic [3:0] ds1_frame;
  logic [2:0] ds1_quad;
  logic [2:0] sf_pair;
  logic [3:0] e1_frame;
  logic [3:0] e1_next;
  logic [4:0] ds0_number;
  logic [1:0] vphase;

  logic       class_vbyte;
  logic       class_v5;
  logic       class_signaling;
  logic       class_data;
  logic       class_ts0;
  logic       class_cas;
  logic [7:0] class_value;
  logic       class_mark;
  logic [1:0] class_phase;
  logic       class_fbit;
  logic       class_fcrc;
  logic       class_facc;
  logic [2:0] class_fsel;
  logic       class_restart;
  logic       class_even;
  logic       class_cas_zero;
  logic       class_capture_bit;
  logic       class_capture_low;
  logic       class_capture_high;
  logic [1:0] class_capture_slot;
  logic [1:0] class_capture_phase;

  always_comb begin
    ds1_block  = (trib_block >= 6'd24) ? 5'(trib_block - 6'd24) : trib_block[4:0];
    ds1_next   = (ds1_block == 5'd23) ? 5'd0 : ds1_block + 5'd1;
    ds1_frame  = (ds1_block >= 5'd12) ? 4'(ds1_block - 5'd12) : ds1_block[3:0];
    ds1_quad   = ds1_block[4:2];
    sf_pair    = ds1_frame[3:1];
    e1_frame   = trib_block[3:0];
    e1_next    = e1_frame + 4'd1;
    ds0_number = 5'(trib_index - 6'd3);
    vphase     = trib_block[1:0] + 2'd1;

    class_vbyte         = 1'b0;
    class_v5            = 1'b0;
    class_signaling     = 1'b0;
    class_data          = 1'b0;
    class_ts0           = 1'b0;
    class_cas           = 1'b0;
    class_value         = 8'h00;
    class_mark          = 1'b0;
    class_phase         = 2'(ds1_block / 5'd6);
    class_fbit          = 1'b1;
    class_fcrc          = 1'b0;
    class_facc          = 1'b0;
    class_fsel          = 3'd0;
    class_restart       = 1'b0;
    class_even          = ~e1_frame[0];
    class_cas_zero      = (e1_frame == 4'd0);
    class_capture_bit   = 1'b0;
    class_capture_low   = 1'b0;
    class_capture_high  = 1'b0;
    class_capture_slot  = ds0_number[1:0];
    class_capture_phase = cfg_tu12 ? {1'b0, e1_next[0]} : 2'(ds1_next / 5'd6);

    if (trib_index == 6'd0) begin
      // V1 to V4
      class_vbyte = 1'b1;
      class_mark  = (vphase == 2'd0);
      if (vphase == 2'd0) begin
        class_value = cfg_tu12 ? 8'h68 : 8'h6C;
      end
    end else if (trib_index == 6'd1) begin
      // V5, J2, N2 or K4
      class_v5 = (trib_block[1:0] == 2'd0);
    end else if (!cfg_tu12) begin
      if (trib_index == 6'd2) begin
        class_signaling = 1'b1;
        class_restart   = (ds1_block == 5'd0);
        if (cfg_ds1_esf) begin
          if (ds1_block[1:0] == 2'd3) begin
            class_fbit = (ds1_quad == 3'd2) | (ds1_quad == 3'd4) | (ds1_quad == 3'd5);
          end else if (ds1_block[1:0] == 2'd1) begin
            class_fcrc = 1'b1;
            class_fsel = 3'd5 - ds1_quad;
          end
        end else if (ds1_frame[0] == 1'b0) begin
          class_fbit = ~sf_pair[0];
        end else begin
          class_fbit = (sf_pair >= 3'd2) & (sf_pair <= 3'd4);
        end
      end else begin
        class_data        = 1'b1;
        class_capture_bit = (ds0_number[4:2] == 3'(ds1_next % 5'd6));
      end
    end else if (trib_index == 6'd2 || trib_index == 6'd35) begin
      // Fixed stuff, sent as the default zero
    end else if (ds0_number == 5'd0) begin
      // E1 time slot 0
      class_ts0     = 1'b1;
      class_restart = (e1_frame[2:0] == 3'd0);
      if (cfg_e1_crc4) begin
        if (e1_frame[0] == 1'b0) begin
          class_facc = (e1_frame[2:0] == 3'd0);
          class_fcrc = (e1_frame[2:0] != 3'd0);
          class_fsel = 3'd3 - {1'b0, e1_frame[2:1]};
        end else begin
          class_fbit = (e1_frame[3:1] == 3'd2) | (e1_frame[3:1] >= 3'd4);
        end
      end
    end else if (cfg_e1_cas && ds0_number == 5'd16) begin
      class_cas = 1'b1;
    end else begin
      class_data         = 1'b1;
      class_capture_high = cfg_e1_cas && (e1_next != 4'd0) && (ds0_number == {1'b0, e1_next});
      class_capture_low  = cfg_e1_cas && (e1_next != 4'd0) && (ds0_number == {1'b1, e1_next});
    end
  end

  logic       slot_vbyte;
  logic       slot_v5;
  logic       slot_signaling;
  logic       slot_data;
  logic       slot_ts0;
  logic       slot_cas;
  logic [7:0] slot_value;
  logic       slot_mark;
  logic [1:0] slot_phase;
  logic       slot_fbit;
  logic       slot_fcrc;
  logic       slot_facc;
  logic [2:0] slot_fsel;
  logic       slot_restart;
  logic       slot_even;
  logic       slot_cas_zero;
  logic       slot_capture_bit;
  logic       slot_capture_low;
  logic       slot_capture_high;
  logic [1:0] slot_capture_slot;
  logic [1:0] slot_capture_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_vbyte         <= 1'b0;
      slot_v5            <= 1'b0;
      slot_signaling     <= 1'b0;
      slot_data          <= 1'b0;
      slot_ts0           <= 1'b0;
      slot_cas           <= 1'b0;
      slot_value         <= 8'h00;
      slot_mark          <= 1'b0;
      slot_phase         <= 2'd0;
      slot_fbit          <= 1'b0;
      slot_fcrc          <= 1'b0;
      slot_facc          <= 1'b0;
      slot_fsel          <= 3'd0;
      slot_restart       <= 1'b0;
      slot_even          <= 1'b0;
      slot_cas_zero      <= 1'b0;
      slot_capture_bit   <= 1'b0;
      slot_capture_low   <= 1'b0;
      slot_capture_high  <= 1'b0;
      slot_capture_slot  <= 2'd0;
      slot_capture_phase <= 2'd0;
    end else if (stage[5]) begin
      slot_vbyte         <= class_vbyte;
      slot_v5            <= class_v5;
      slot_signaling     <= class_signaling;
      slot_data          <= class_data;
      slot_ts0           <= class_ts0;
      slot_cas           <= class_cas;
      slot_value         <= class_value;
      slot_mark          <= class_mark;
      slot_phase         <= class_phase;
      slot_fbit          <= class_fbit;
      slot_fcrc          <= class_fcrc;
      slot_facc          <= class_facc;
      slot_fsel          <= class_fsel;
      slot_restart       <= class_restart;
      slot_even          <= class_even;
      slot_cas_zero      <= class_cas_zero;
      slot_capture_bit   <= class_capture_bit;
      slot_capture_low   <= class_capture_low;
      slot_capture_high  <= class_capture_high;
      slot_capture_slot  <= class_capture_slot;
      slot_capture_phase <= class_capture_phase;
    end
  end

  // ====================================================================
  // Byte and context update
  // ====================================================================

  function automatic logic [5:0] crc6_step(input logic [5:0] crc, input logic data);
    logic feedback;
    feedback  = crc[5] ^ data;
    crc6_step = {crc[4:0], 1'b0} ^ {4'd0, feedback, feedback};
  endfunction

  function automatic logic [5:0] crc6_byte(input logic [5:0] crc, input logic [7:0] data);
    logic [5:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      value = crc6_step(value, data[i]);
    end
    crc6_byte = value;
  endfunction

  function automatic logic [3:0] crc4_byte(input logic [3:0] crc, input logic [7:0] data);
    logic [3:0] value;
    logic       feedback;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[3] ^ data[i];
      value    = {value[2:0], 1'b0} ^ {2'd0, feedback, feedback};
    end
    crc4_byte = value;
  endfunction

  function automatic logic [1:0] bip2(input logic [7:0] data);
    bip2 = {data[7] ^ data[5] ^ data[3] ^ data[1], data[6] ^ data[4] ^ data[2] ^ data[0]};
  endfunction

  // Context word 2
  logic [25:0] old_word;
  logic [5:0]  old_crc;
  logic [5:0]  old_send;
  logic [1:0]  old_bip;
  logic [3:0]  old_sig;
  logic [3:0]  old_cas_even;
  logic [3:0]  old_cas_odd;

  assign old_word     = slot_busy ? 26'd0 : ctx_rdata[25:0];
  assign old_crc      = old_word[5:0];
  assign old_send     = old_word[11:6];
  assign old_bip      = old_word[13:12];
  assign old_sig      = old_word[17:14];
  assign old_cas_even = old_word[21:18];
  assign old_cas_odd  = old_word[25:22];

  logic       ds0_idle;
  logic [7:0] ds0_byte;
  logic [3:0] ds0_sig;
  logic       frame_bit;
  logic [7:0] out_byte;
  logic [7:0] crc_data;
  logic [5:0] crc_base;
  logic [5:0] new_crc;
  logic [5:0] new_send;
  logic [1:0] new_bip;
  logic [3:0] new_sig;
  logic [3:0] new_cas_even;
  logic [3:0] new_cas_odd;

  always_comb begin
    ds0_idle = slot_busy | ~egr_rd_ok;
    ds0_byte = ds0_idle ? cfg_idle_byte : egr_rd_byte;
    ds0_sig  = ds0_idle ? cfg_idle_sig : egr_rd_sig;

    if (slot_facc) begin
      frame_bit = old_crc[3];
    end else if (slot_fcrc) begin
      frame_bit = old_send[slot_fsel];
    end else begin
      frame_bit = slot_fbit;
    end

    // Transmitted byte
    if (slot_data) begin
      out_byte = ds0_byte;
    end else if (slot_v5) begin
      out_byte = {old_bip, 6'b001000};
    end else if (slot_signaling) begin
      out_byte = {slot_phase, old_sig, frame_bit, 1'b0};
    end else if (slot_ts0) begin
      out_byte = {frame_bit, slot_even ? 7'b0011011 : 7'b1011111};
    end else if (slot_cas) begin
      if (slot_cas_zero) begin
        out_byte = 8'h0B;
      end else begin
        out_byte = {slot_even ? old_cas_even : old_cas_odd, old_sig};
      end
    end else begin
      out_byte = slot_value;
    end

    // BIP-2 over the VT SPE, restarted with V5
    if (slot_vbyte) begin
      new_bip = old_bip;
    end else if (slot_v5) begin
      new_bip = bip2(out_byte);
    end else begin
      new_bip = old_bip ^ bip2(out_byte);
    end

    // CRC-6 with the F bit taken as 1, CRC-4 with the C bits taken as 0
    crc_base = slot_restart ? 6'd0 : old_crc;
    crc_data = {out_byte[7] & ~(slot_ts0 & slot_even), out_byte[6:0]};
    new_send = slot_restart ? old_crc : old_send;
    new_crc  = old_crc;
    if (!cfg_tu12) begin
      if (slot_signaling) begin
        new_crc = crc6_step(crc_base, 1'b1);
      end else if (slot_data) begin
        new_crc = crc6_byte(crc_base, out_byte);
      end
    end else if (slot_data | slot_ts0 | slot_cas) begin
      new_crc = {2'd0, crc4_byte(crc_base[3:0], crc_data)};
    end

    // Signaling for the next block or frame
    new_sig      = old_sig;
    new_cas_even = old_cas_even;
    new_cas_odd  = old_cas_odd;
    if (slot_capture_bit) begin
      new_sig[2'd3 - slot_capture_slot] = ds0_sig[2'd3 - slot_capture_phase];
    end
    if (slot_capture_low) begin
      new_sig = ds0_sig;
    end
    if (slot_capture_high) begin
      if (slot_capture_phase[0]) begin
        new_cas_odd = ds0_sig;
      end else begin
        new_cas_even = ds0_sig;
      end
    end
  end

  assign ctx_wdata = {38'd0, new_cas_odd, new_cas_even, new_sig, new_bip, new_send, new_crc};

  // ====================================================================
  // FIFO write
  // ====================================================================

  // Other bytes are written 3 cycles after their slot starts and
  // tributary bytes 8 cycles after, which keeps the bus order and never
  // puts two writes in one cycle.
  logic        other_valid_1;
  logic        other_valid_2;
  logic [10:0] other_data_1;
  logic [10:0] other_data_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_valid_1 <= 1'b0;
      other_valid_2 <= 1'b0;
      other_data_1  <= 11'd0;
      other_data_2  <= 11'd0;
      fifo_write    <= 1'b0;
      fifo_data     <= 11'd0;
    end else begin
      other_valid_1 <= other_start;
      other_valid_2 <= other_valid_1;
      other_data_1  <= other_data;
      other_data_2  <= other_data_1;
      fifo_write    <= stage[7] | other_valid_2;
      if (stage[7]) begin
        fifo_data <= {1'b0, slot_mark, 1'b1, out_byte};
      end else if (other_valid_2) begin
        fifo_data <= other_data_2;
      end
    end
  end

  // ====================================================================
  // Interface checks
  // ====================================================================

  // Every flag here is reset, so the checks need no reset qualifier
  a_read_latency : assert property (@(posedge clk)
    !egr_rd_valid || stage[7]);

  a_write_order : assert property (@(posedge clk)
    !(stage[7] && other_valid_2));

endmodule

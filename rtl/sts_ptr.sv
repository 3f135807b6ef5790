// ----------------------------------------------------------------------
// sts_ptr.sv  STS-1/AU-4 pointer interpreter and ingress slot sequencer
// ----------------------------------------------------------------------

module sts_ptr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_tu12,

  input  logic        ing_valid,
  output logic        ing_pop,
  input  logic [7:0]  ing_byte,
  input  logic        ing_c1,

  output logic        slot_start,
  output logic [6:0]  slot_trib,
  output logic [5:0]  slot_index,
  output logic [1:0]  slot_vphase,
  output logic [7:0]  slot_byte,
  output logic [11:0] slot_position,
  output logic        slot_path_ok,

  output logic        path_los,
  output logic [2:0]  path_lop,
  output logic [2:0]  path_ais,
  output logic        path_ptr_event
);

  localparam int          PATHS          = 3;
  localparam int          SLOT_CYCLES    = 6;
  localparam logic [9:0]  POINTER_MAX    = 10'd782;
  localparam logic [11:0] POSITION_LAST  = 12'd2429;
  localparam logic [7:0]  IDLE_LIMIT     = 8'd255;
  localparam logic [12:0] C1_GAP_LOST    = 13'd4860;
  localparam logic [12:0] C1_GAP_FRAME   = 13'd2429;
  localparam logic [9:0]  ENVELOPE_ROW_0 = 10'd522;

  // Pointer states
  localparam logic [1:0] STATE_SEARCH = 2'd0;
  localparam logic [1:0] STATE_NORMAL = 2'd1;
  localparam logic [1:0] STATE_LOP    = 2'd2;
  localparam logic [1:0] STATE_AIS    = 2'd3;

  // SPE lock levels
  localparam logic [1:0] LOCK_NONE   = 2'd0;
  localparam logic [1:0] LOCK_J1     = 2'd1;
  localparam logic [1:0] LOCK_H4     = 2'd2;
  localparam logic [1:0] LOCK_PHASE  = 2'd3;

  // ====================================================================
  // Per-path state
  // ====================================================================

  logic [9:0] pointer       [PATHS];
  logic [9:0] new_pointer   [PATHS];
  logic [1:0] new_count     [PATHS];
  logic [2:0] invalid_count [PATHS];
  logic [1:0] ais_count     [PATHS];
  logic [1:0] state         [PATHS];
  logic [1:0] lock          [PATHS];
  logic       justify_inc   [PATHS];
  logic       justify_dec   [PATHS];
  logic [7:0] h1_byte       [PATHS];
  logic [3:0] spe_row       [PATHS];
  logic [6:0] spe_column    [PATHS];
  logic [1:0] vphase        [PATHS];

  // ====================================================================
  // Byte position of the head
  // ====================================================================

  logic [11:0] position;
  logic [3:0]  row;
  logic [6:0]  column;
  logic [1:0]  lane;
  logic [9:0]  envelope;
  logic [2:0]  busy;

  logic        pop;
  logic [1:0]  path;
  logic        lane_first;
  logic        lane_last;
  logic        row_3;
  logic        is_h1;
  logic        is_h2;
  logic        is_h3;
  logic        in_envelope;
  logic        is_spe;
  logic        j1_match;
  logic [3:0]  spe_row_now;
  logic [6:0]  spe_column_now;
  logic        spe_step;
  logic [3:0]  spe_row_after;
  logic [6:0]  spe_column_after;
  logic        spe_first;
  logic        is_h4;
  logic        is_trib;
  logic        byte_path_ok;

  assign pop = ing_valid & (busy == 3'd0);

  // Every clock gate is open while the core is in reset. The flops need no
  // clock to reset, but a simulation in which rst_n starts low and never
  // falls resets them only on a clock edge.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Head position and tributary stage, loaded only at a pop
  logic pop_load;
  logic pop_clock;

  assign pop_load = pop | in_reset;

  clock_gate u_gate_pop (
    .clk     (clk),
    .en      (pop_load),
    .test_en (scan_en),
    .gclk    (pop_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (pop & is_trib) begin
      busy <= 3'(SLOT_CYCLES - 1);
    end else if (busy != 3'd0) begin
      busy <= busy - 1'b1;
    end
  end

  // The C1 byte is row 0, column 6, so it is always transport overhead.
  always_ff @(posedge pop_clock or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      row      <= '0;
      column   <= 7'd2;
      lane     <= '0;
      envelope <= ENVELOPE_ROW_0;
    end else if (ing_c1) begin
      position <= 12'd1;
      row      <= '0;
      column   <= 7'd2;
      lane     <= 2'd1;
      envelope <= ENVELOPE_ROW_0;
    end else begin
      position <= (position == POSITION_LAST) ? '0 : position + 1'b1;
      lane     <= lane_last ? '0 : lane + 1'b1;
      if (lane_last) begin
        column <= (column == 7'd89) ? '0 : column + 1'b1;
      end
      if (lane_last & (column == 7'd89)) begin
        row <= (row == 4'd8) ? '0 : row + 1'b1;
      end
      if (lane_last & in_envelope) begin
        envelope <= (envelope == POINTER_MAX) ? '0 : envelope + 1'b1;
      end
    end
  end

  // ====================================================================
  // Byte classification
  // ====================================================================

  assign path       = cfg_tu12 ? 2'd0 : lane;
  assign lane_first = ~cfg_tu12 | (lane == 2'd0);
  assign lane_last  = (lane == 2'd2);
  assign row_3      = (row == 4'd3);

  assign is_h1       = ~ing_c1 & row_3 & (column == 7'd0) & lane_first;
  assign is_h2       = ~ing_c1 & row_3 & (column == 7'd1) & lane_first;
  assign is_h3       = ~ing_c1 & row_3 & (column == 7'd2);
  assign in_envelope = ~ing_c1 & (column >= 7'd3);

  // Stuff opportunities
  assign is_spe = (is_h3 & justify_dec[path])
                | (in_envelope & ~(row_3 & (column == 7'd3) & justify_inc[path]));

  assign j1_match = is_spe & in_envelope & lane_first & (envelope == pointer[path]);

  assign spe_row_now    = j1_match ? '0 : spe_row[path];
  assign spe_column_now = j1_match ? '0 : spe_column[path];

  // A VC-4 column spans three lanes.
  assign spe_step = ~cfg_tu12 | lane_last;

  always_comb begin
    spe_row_after    = spe_row_now;
    spe_column_after = spe_column_now;
    if (spe_step) begin
      if (spe_column_now == 7'd86) begin
        spe_column_after = '0;
        spe_row_after    = (spe_row_now == 4'd8) ? '0 : spe_row_now + 1'b1;
      end else begin
        spe_column_after = spe_column_now + 1'b1;
      end
    end
  end

  assign spe_first = is_spe & lane_first & (spe_row_now == 4'd0) & (spe_column_now == 7'd0);
  assign is_h4     = is_spe & lane_first & (spe_row_now == 4'd5) & (spe_column_now == 7'd0)
                   & (lock[path] != LOCK_NONE);

  assign is_trib = is_spe & (cfg_tu12 ? (spe_column_now >= 7'd3)
                                      : ((spe_column_now != 7'd0)
                                       & (spe_column_now != 7'd29)
                                       & (spe_column_now != 7'd58)));

  assign byte_path_ok = (state[path] == STATE_NORMAL) & (lock[path] == LOCK_PHASE);

  // ====================================================================
  // Pointer interpretation, two stages after H2
  // ====================================================================

  logic        word_load;
  logic        word_clock;
  logic        word_valid;
  logic [1:0]  word_path;
  logic [15:0] word;

  assign word_load = (pop & is_h2) | in_reset;

  clock_gate u_gate_word (
    .clk     (clk),
    .en      (word_load),
    .test_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pop & is_h2;
    end
  end

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_path <= '0;
      word      <= '0;
    end else begin
      word_path <= path;
      word      <= {h1_byte[path], ing_byte};
    end
  end

  // Stage 1: compare the word with the path state
  logic [9:0]  word_value;
  logic [9:0]  word_diff;
  logic [3:0]  ndf_match_enabled;
  logic [3:0]  ndf_match_normal;
  logic [2:0]  i_inverted;
  logic [2:0]  d_inverted;

  logic        flag_valid;
  logic [1:0]  flag_path;
  logic [9:0]  flag_value;
  logic        flag_ndf_enabled;
  logic        flag_ndf_normal;
  logic        flag_all_ones;
  logic        flag_in_range;
  logic        flag_i_major;
  logic        flag_d_major;
  logic        flag_same;
  logic        flag_new_same;

  assign word_value        = word[9:0];
  assign word_diff         = word_value ^ pointer[word_path];
  assign ndf_match_enabled = ~(word[15:12] ^ 4'b1001);
  assign ndf_match_normal  = ~(word[15:12] ^ 4'b0110);
  assign i_inverted        = 3'(word_diff[9]) + 3'(word_diff[7]) + 3'(word_diff[5])
                           + 3'(word_diff[3]) + 3'(word_diff[1]);
  assign d_inverted        = 3'(word_diff[8]) + 3'(word_diff[6]) + 3'(word_diff[4])
                           + 3'(word_diff[2]) + 3'(word_diff[0]);

  function automatic logic at_least_three(input logic [3:0] bits);
    return (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
         | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
  endfunction

  logic flag_load;
  logic flag_clock;

  assign flag_load = word_valid | in_reset;

  clock_gate u_gate_flag (
    .clk     (clk),
    .en      (flag_load),
    .test_en (scan_en),
    .gclk    (flag_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= word_valid;
    end
  end

  always_ff @(posedge flag_clock or negedge rst_n) begin
    if (!rst_n) begin
      flag_path        <= '0;
      flag_value       <= '0;
      flag_ndf_enabled <= 1'b0;
      flag_ndf_normal  <= 1'b0;
      flag_all_ones    <= 1'b0;
      flag_in_range    <= 1'b0;
      flag_i_major     <= 1'b0;
      flag_d_major     <= 1'b0;
      flag_same        <= 1'b0;
      flag_new_same    <= 1'b0;
    end else begin
      flag_path        <= word_path;
      flag_value       <= word_value;
      flag_ndf_enabled <= at_least_three(ndf_match_enabled);
      flag_ndf_normal  <= at_least_three(ndf_match_normal);
      flag_all_ones    <= (word == 16'hFFFF);
      flag_in_range    <= (word_value <= POINTER_MAX);
      flag_i_major     <= (i_inverted >= 3'd3);
      flag_d_major     <= (d_inverted >= 3'd3);
      flag_same        <= (word_diff == 10'd0);
      flag_new_same    <= (word_value == new_pointer[word_path]) & (new_count[word_path] != 2'd0);
    end
  end

  // Stage 2: apply the rules
  logic       rule_normal;
  logic       rule_same;
  logic       rule_inc;
  logic       rule_dec;
  logic       rule_ndf;
  logic       rule_new;
  logic       rule_accept;
  logic       rule_invalid;
  logic       rule_ais;
  logic       rule_lop;
  logic [9:0] pointer_inc;
  logic [9:0] pointer_dec;

  // A new value counts even where it reads as an increment or decrement,
  // and its third equal word takes priority over the justification.
  assign rule_normal  = (state[flag_path] == STATE_NORMAL);
  assign rule_same    = rule_normal & flag_ndf_normal & flag_same;
  assign rule_ndf     = flag_ndf_enabled & flag_in_range;
  assign rule_new     = flag_ndf_normal & flag_in_range & ~rule_same;
  assign rule_accept  = rule_new & flag_new_same & (new_count[flag_path] == 2'd2);
  assign rule_inc     = rule_normal & flag_ndf_normal & flag_i_major & ~flag_d_major & ~rule_accept;
  assign rule_dec     = rule_normal & flag_ndf_normal & flag_d_major & ~flag_i_major & ~rule_accept;
  assign rule_invalid = ~(rule_same | rule_inc | rule_dec | rule_ndf | rule_accept | flag_all_ones);
  assign rule_ais     = flag_all_ones & (ais_count[flag_path] == 2'd2);
  assign rule_lop     = rule_invalid & (invalid_count[flag_path] == 3'd7);

  assign pointer_inc = (pointer[flag_path] == POINTER_MAX) ? '0 : pointer[flag_path] + 1'b1;
  assign pointer_dec = (pointer[flag_path] == 10'd0) ? POINTER_MAX : pointer[flag_path] - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_ptr_event <= 1'b0;
    end else begin
      path_ptr_event <= flag_valid & (rule_inc | rule_dec | rule_ndf | rule_accept);
    end
  end

  // ====================================================================
  // Per-path state update
  // ====================================================================

  // One clock gate per path, open for the path's pointer word and bytes
  logic [PATHS-1:0] path_load;
  logic [PATHS-1:0] path_clock;

  for (genvar n = 0; n < PATHS; n++) begin : g_path
    assign path_load[n] = (flag_valid & (flag_path == 2'(n)))
                        | (pop & (path == 2'(n)))
                        | in_reset;

    clock_gate u_gate_path (
      .clk     (clk),
      .en      (path_load[n]),
      .test_en (scan_en),
      .gclk    (path_clock[n])
    );

    logic [9:0] pointer_q;
    logic [9:0] new_pointer_q;
    logic [1:0] new_count_q;
    logic [2:0] invalid_count_q;
    logic [1:0] ais_count_q;
    logic [1:0] state_q;
    logic [1:0] lock_q;
    logic       justify_inc_q;
    logic       justify_dec_q;
    logic [7:0] h1_byte_q;
    logic [3:0] spe_row_q;
    logic [6:0] spe_column_q;
    logic [1:0] vphase_next_q;
    logic [1:0] vphase_q;

    always_ff @(posedge path_clock[n] or negedge rst_n) begin
      if (!rst_n) begin
        pointer_q       <= '0;
        new_pointer_q   <= '0;
        new_count_q     <= '0;
        invalid_count_q <= '0;
        ais_count_q     <= '0;
        state_q         <= STATE_SEARCH;
        lock_q          <= LOCK_NONE;
        justify_inc_q   <= 1'b0;
        justify_dec_q   <= 1'b0;
        h1_byte_q       <= '0;
        spe_row_q       <= '0;
        spe_column_q    <= '0;
        vphase_next_q   <= '0;
        vphase_q        <= '0;
      end else begin
        // Pointer word
        if (flag_valid & (flag_path == 2'(n))) begin
          justify_inc_q   <= rule_inc;
          justify_dec_q   <= rule_dec;
          invalid_count_q <= rule_invalid ? ((invalid_count_q == 3'd7) ? 3'd7 : invalid_count_q + 1'b1)
                                          : '0;
          ais_count_q     <= flag_all_ones ? ((ais_count_q == 2'd2) ? 2'd2 : ais_count_q + 1'b1)
                                           : '0;
          new_count_q     <= (rule_new & ~rule_accept) ? (flag_new_same ? new_count_q + 1'b1 : 2'd1)
                                                       : '0;
          if (rule_new) begin
            new_pointer_q <= flag_value;
          end
          // A new data flag that repeats the active pointer moves nothing,
          // so the SPE lock is kept.
          if (rule_ndf | rule_accept) begin
            pointer_q <= flag_value;
            state_q   <= STATE_NORMAL;
            if ((state_q != STATE_NORMAL) || (flag_value != pointer_q)) begin
              lock_q <= LOCK_NONE;
            end
          end else if (rule_inc) begin
            pointer_q <= pointer_inc;
          end else if (rule_dec) begin
            pointer_q <= pointer_dec;
          end else if (rule_ais) begin
            state_q <= STATE_AIS;
            lock_q  <= LOCK_NONE;
          end else if (rule_lop) begin
            state_q <= STATE_LOP;
            lock_q  <= LOCK_NONE;
          end
        end

        // Bytes of the path
        if (pop & (path == 2'(n))) begin
          if (is_h1) begin
            h1_byte_q <= ing_byte;
          end
          if (is_spe) begin
            spe_row_q    <= spe_row_after;
            spe_column_q <= spe_column_after;
          end
          if (spe_first) begin
            vphase_q <= vphase_next_q;
          end
          if (is_h4) begin
            vphase_next_q <= ing_byte[1:0];
          end
          if (j1_match & (state_q == STATE_NORMAL) & (lock_q == LOCK_NONE)) begin
            lock_q <= LOCK_J1;
          end else if (spe_first & (lock_q == LOCK_H4)) begin
            lock_q <= LOCK_PHASE;
          end else if (is_h4 & (lock_q == LOCK_J1)) begin
            lock_q <= LOCK_H4;
          end
        end
      end
    end

    assign pointer[n]       = pointer_q;
    assign new_pointer[n]   = new_pointer_q;
    assign new_count[n]     = new_count_q;
    assign invalid_count[n] = invalid_count_q;
    assign ais_count[n]     = ais_count_q;
    assign state[n]         = state_q;
    assign lock[n]          = lock_q;
    assign justify_inc[n]   = justify_inc_q;
    assign justify_dec[n]   = justify_dec_q;
    assign h1_byte[n]       = h1_byte_q;
    assign spe_row[n]       = spe_row_q;
    assign spe_column[n]    = spe_column_q;
    assign vphase[n]        = vphase_q;
  end

  // ====================================================================
  // Slot pipeline
  // ====================================================================

  logic        trib_valid;
  logic [1:0]  trib_lane;
  logic [3:0]  trib_row;
  logic [6:0]  trib_column;
  logic [7:0]  trib_byte;
  logic [11:0] trib_position;
  logic [1:0]  trib_vphase;
  logic        trib_path_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trib_valid <= 1'b0;
    end else begin
      trib_valid <= pop & is_trib;
    end
  end

  always_ff @(posedge pop_clock or negedge rst_n) begin
    if (!rst_n) begin
      trib_lane     <= '0;
      trib_row      <= '0;
      trib_column   <= '0;
      trib_byte     <= '0;
      trib_position <= '0;
      trib_vphase   <= '0;
      trib_path_ok  <= 1'b0;
    end else if (is_trib) begin
      trib_lane     <= lane;
      trib_row      <= spe_row_now;
      trib_column   <= spe_column_now;
      trib_byte     <= ing_byte;
      trib_position <= position;
      trib_vphase   <= vphase[path];
      trib_path_ok  <= byte_path_ok;
    end
  end

  // Tributary number and byte index from the SPE column
  logic [6:0] column_offset;
  logic [6:0] trib_member;
  logic [3:0] member_group;
  logic [2:0] member_rest;
  logic [1:0] tu_within;
  logic [1:0] tu_column;
  logic [6:0] next_trib;
  logic [5:0] next_index;

  always_comb begin
    if (cfg_tu12) begin
      column_offset = 7'd3;
    end else if (trib_column > 7'd58) begin
      column_offset = 7'd3;
    end else if (trib_column > 7'd29) begin
      column_offset = 7'd2;
    end else begin
      column_offset = 7'd1;
    end
  end

  assign trib_member = trib_column - column_offset;

  always_comb begin
    member_group = '0;
    member_rest  = trib_member[2:0];
    for (int group = 1; group < 12; group++) begin
      if (trib_member >= 7'(7 * group)) begin
        member_group = 4'(group);
        member_rest  = 3'(trib_member - 7'(7 * group));
      end
    end
  end

  always_comb begin
    tu_within = '0;
    tu_column = '0;
    for (int group = 0; group < 12; group++) begin
      if (member_group == 4'(group)) begin
        tu_within = 2'(group % 3);
        tu_column = 2'(group / 3);
      end
    end
  end

  always_comb begin
    if (cfg_tu12) begin
      next_trib  = 7'(21 * trib_lane) + 7'(3 * member_rest) + 7'(tu_within);
      next_index = 6'(4 * trib_row) + 6'(tu_column);
    end else begin
      next_trib  = 7'(28 * trib_lane) + 7'(4 * member_rest) + 7'(member_group[1:0]);
      next_index = 6'(3 * trib_row) + 6'(member_group[3:2]);
    end
  end

  logic slot_load;
  logic slot_clock;

  assign slot_load = trib_valid | in_reset;

  clock_gate u_gate_slot (
    .clk     (clk),
    .en      (slot_load),
    .test_en (scan_en),
    .gclk    (slot_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= trib_valid;
    end
  end

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_trib     <= '0;
      slot_index    <= '0;
      slot_vphase   <= '0;
      slot_byte     <= '0;
      slot_position <= '0;
      slot_path_ok  <= 1'b0;
    end else begin
      slot_trib     <= next_trib;
      slot_index    <= next_index;
      slot_vphase   <= trib_vphase;
      slot_byte     <= trib_byte;
      slot_position <= trib_position;
      slot_path_ok  <= trib_path_ok;
    end
  end

  // ====================================================================
  // Loss of signal
  // ====================================================================

  logic [7:0]  idle_count;
  logic [12:0] c1_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (ing_valid) begin
      idle_count <= '0;
    end else if (idle_count != IDLE_LIMIT) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // No C1 is known after reset, so the gap starts saturated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_gap <= C1_GAP_LOST;
    end else if (pop & ing_c1) begin
      c1_gap <= '0;
    end else if (pop & (c1_gap != C1_GAP_LOST)) begin
      c1_gap <= c1_gap + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_los <= 1'b0;
    end else if ((~ing_valid & (idle_count == IDLE_LIMIT))
               | (pop & ~ing_c1 & (c1_gap == C1_GAP_LOST - 1'b1))) begin
      path_los <= 1'b1;
    end else if (pop & ing_c1 & (c1_gap == C1_GAP_FRAME)) begin
      path_los <= 1'b0;
    end
  end

  // ====================================================================
  // Path alarms
  // ====================================================================

  for (genvar n = 0; n < PATHS; n++) begin : g_path_alarm
    if (n == 0) begin : g_au4
      assign path_lop[n] = (state[n] == STATE_LOP);
      assign path_ais[n] = (state[n] == STATE_AIS);
    end else begin : g_sts1
      assign path_lop[n] = ~cfg_tu12 & (state[n] == STATE_LOP);
      assign path_ais[n] = ~cfg_tu12 & (state[n] == STATE_AIS);
    end
  end

  assign ing_pop = pop;

  // ====================================================================
  // Interface rules
  // ====================================================================

  // A slot starts while the sequencer still holds off the next pop.
  a_slot_spacing : assert property (@(posedge clk)
    !slot_start || (busy == 3'(SLOT_CYCLES - 2)));

endmodule

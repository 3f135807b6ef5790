// ----------------------------------------------------------------------
// mayfly_model_pkg.sv  Reference model of the MAYFLY-TSI bus formats
// ----------------------------------------------------------------------

package mayfly_model_pkg;

  // Every function is otherwise inlined into each caller in a Verilator
  // build, which multiplies the bench's size through the CRC and mapping
  // loops. The no_inline_task comments keep the larger pure functions out
  // of line.

  // ====================================================================
  // Frame geometry
  // ====================================================================

  localparam int FRAME_BYTES       = 2430;
  localparam int ROW_BYTES         = 270;
  localparam int ROWS              = 9;
  localparam int TOH_COLUMNS       = 9;
  localparam int C1_COLUMN         = 6;
  localparam int CHANNELS          = 2016;
  localparam int OUTPUTS           = 2048;
  localparam int EGRESS_OFFSET     = 2446;
  localparam int CYCLES_PER_FRAME  = 14580;
  localparam int STS1_SPE_BYTES    = 783;
  localparam int VC4_BYTES         = 2349;
  localparam int STS1_SPE_COLUMNS  = 87;
  localparam int VC4_COLUMNS       = 261;
  localparam int POINTER_RANGE     = 783;
  localparam int MIN_TRIB_DISTANCE = 63;

  // ====================================================================
  // Registers
  // ====================================================================

  localparam logic [14:0] REG_ID            = 15'h0000;
  localparam logic [14:0] REG_CONTROL       = 15'h0001;
  localparam logic [14:0] REG_RESET         = 15'h0002;
  localparam logic [14:0] REG_STATUS        = 15'h0003;
  localparam logic [14:0] REG_BIST_STATUS   = 15'h0004;
  localparam logic [14:0] REG_IDLE_CODE     = 15'h0005;
  localparam logic [14:0] REG_ALARM         = 15'h0010;
  localparam logic [14:0] REG_ALARM_EVENT   = 15'h0011;
  localparam logic [14:0] REG_IRQ_ENABLE    = 15'h0012;
  localparam logic [14:0] REG_PARITY_COUNT  = 15'h0013;
  localparam logic [14:0] REG_CRC_COUNT     = 15'h0014;
  localparam logic [14:0] REG_POINTER_COUNT = 15'h0015;
  localparam logic [14:0] REG_PATH_STATUS   = 15'h0020;
  localparam logic [14:0] REG_TRIB_STATUS   = 15'h0100;
  localparam logic [14:0] REG_CONNECTION    = 15'h0800;

  localparam logic [15:0] ID_VALUE          = 16'h4D59;
  localparam logic [15:0] IDLE_CODE_RESET   = 16'h007F;
  localparam logic [15:0] CONNECTION_RESET  = 16'h0800;
  localparam logic [15:0] BUSY_READ         = 16'hFFFF;

  localparam int CONTROL_TU12     = 0;
  localparam int CONTROL_DS1_ESF  = 1;
  localparam int CONTROL_E1_CRC4  = 2;
  localparam int CONTROL_E1_CAS   = 3;
  localparam int CONTROL_BIST_RUN = 4;

  localparam int ALARM_LOS        = 0;
  localparam int ALARM_LOP        = 1;
  localparam int ALARM_AIS        = 2;
  localparam int ALARM_LOF        = 3;
  localparam int ALARM_LOMF       = 4;
  localparam int ALARM_REALIGN    = 5;
  localparam int ALARM_OVERFLOW   = 6;

  localparam int TRIB_LOP         = 0;
  localparam int TRIB_AIS         = 1;
  localparam int TRIB_LOF         = 2;
  localparam int TRIB_LOMF        = 3;

  localparam int CONNECTION_IDLE     = 11;
  localparam int CONNECTION_LOOPBACK = 12;

  // ALARM_EVENT one core cycle on. 'state' and 'previous' are the ALARM
  // state bits of the last two cycles, 'clear' the data of a write of
  // ALARM_EVENT in this cycle, else 0. An event beats the clear.
  function automatic logic [6:0] alarm_event_next(logic [6:0] current, logic [4:0] state, logic [4:0] previous,
                                                  logic [1:0] line_events, logic [6:0] clear);
    logic [6:0] set;
    set[3:0] = state[3:0] ^ previous[3:0];
    set[4]   = state[4] & ~previous[4];
    set[6:5] = line_events;
    return (current & ~clear) | set;
  endfunction

  // ====================================================================
  // Pointer words
  // ====================================================================

  localparam logic [3:0] NDF_NORMAL  = 4'b0110;
  localparam logic [3:0] NDF_ENABLED = 4'b1001;
  localparam logic [1:0] SS_SONET    = 2'b00;
  localparam logic [1:0] SS_SDH      = 2'b10;
  localparam logic [1:0] SS_VT15     = 2'b11;
  localparam logic [1:0] SS_TU12     = 2'b10;

  localparam logic [9:0] I_BITS = 10'b1010101010;
  localparam logic [9:0] D_BITS = 10'b0101010101;

  typedef enum int {
    EVENT_NONE,
    EVENT_INCREMENT,
    EVENT_DECREMENT,
    EVENT_NDF,
    EVENT_NEW_POINTER,
    EVENT_AIS,
    EVENT_LOP,
    EVENT_REPEAT_NDF,
    EVENT_WORD
  } pointer_event_t;

  // ====================================================================
  // Egress constants
  // ====================================================================

  localparam logic [7:0] A1_BYTE           = 8'hF6;
  localparam logic [7:0] A2_BYTE           = 8'h28;
  localparam logic [7:0] J0_BYTE           = 8'h01;
  localparam logic [7:0] C2_BYTE           = 8'h02;
  localparam logic [7:0] CONCAT_H1_BYTE    = 8'h93;
  localparam logic [7:0] CONCAT_H2_BYTE    = 8'hFF;
  localparam logic [7:0] V1_VT15_BYTE      = 8'h6C;
  localparam logic [7:0] V1_TU12_BYTE      = 8'h68;
  localparam logic [7:0] H1_STS1_BYTE      = 8'h60;
  localparam logic [7:0] H1_AU4_BYTE       = 8'h68;
  localparam logic [5:0] V5_LOW_BITS       = 6'b001000;
  localparam logic [7:0] CAS_FRAME0_BYTE   = 8'h0B;

  // ====================================================================
  // Integer helpers
  // ====================================================================

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  function automatic int floor_div(int value, int base);
    return (value - modulo(value, base)) / base;
  endfunction

  function automatic int distance(int a, int b, int base);
    int d;
    d = modulo(a - b, base);
    if (d >= base / 2) d -= base;
    return d;
  endfunction

  function automatic logic odd_parity(logic [7:0] data);
    return ~(^data);
  endfunction

  // ====================================================================
  // Positions
  // ====================================================================

  // Position 0 is C1 (row 0, column 6).
  function automatic int position_of(int row, int column);
    return modulo(row * ROW_BYTES + column - C1_COLUMN, FRAME_BYTES);
  endfunction

  // ====================================================================
  // Tributary geometry
  // ====================================================================

  function automatic int tributaries(bit tu12);
    return tu12 ? 63 : 84;
  endfunction

  function automatic int ds0_per_trib(bit tu12);
    return tu12 ? 32 : 24;
  endfunction

  function automatic int vt_frame_bytes(bit tu12);
    return tu12 ? 36 : 27;
  endfunction

  function automatic int block_bytes(bit tu12);
    return tu12 ? 35 : 26;
  endfunction

  function automatic int vt_pointer_range(bit tu12);
    return tu12 ? 140 : 104;
  endfunction

  function automatic int channel_of(bit tu12, int trib, int ds0);
    return trib * ds0_per_trib(tu12) + ds0;
  endfunction

  function automatic int trib_of(bit tu12, int channel);
    return channel / ds0_per_trib(tu12);
  endfunction

  function automatic int ds0_of(bit tu12, int channel);
    return channel % ds0_per_trib(tu12);
  endfunction

  // Block byte k of a DS0 or time slot.
  function automatic int ds0_block_byte(int ds0);
    return ds0 + 2;
  endfunction

  // Ingress or egress channel that is switched (TU-12 time slots 0 and
  // 16 are regenerated on egress).
  function automatic bit egress_switched(bit tu12, bit e1_cas, int channel);
    int ds0;
    if (channel >= CHANNELS) return 0;
    if (!tu12) return 1;
    ds0 = ds0_of(1, channel);
    if (ds0 == 0) return 0;
    if (ds0 == 16 && e1_cas) return 0;
    return 1;
  endfunction

  // ====================================================================
  // Transport frame slots
  // ====================================================================

  typedef enum int {
    SLOT_TOH,
    SLOT_H1,
    SLOT_H2,
    SLOT_H3,
    SLOT_CONCAT,
    SLOT_PAYLOAD
  } slot_kind_t;

  typedef struct {
    slot_kind_t kind;
    int         path;       // STS-1 0 to 2, or 0 for the AU-4
    int         offset;     // payload offset from the byte after H3, in bytes
    int         h3_index;   // 0 to 2 for the three AU-4 H3 bytes
    bit         same_frame; // rows 3 to 8: offset belongs to this frame's window
  } slot_t;

  // The window of frame F is rows 3 to 8 of F and rows 0 to 2 of F + 1.
  function automatic slot_t frame_slot(bit tu12, int row, int column);
    /*verilator no_inline_task*/
    slot_t slot;
    int    path_column;
    slot.kind       = SLOT_TOH;
    slot.path       = 0;
    slot.offset     = 0;
    slot.h3_index   = 0;
    slot.same_frame = (row >= 3);

    if (column < TOH_COLUMNS) begin
      if (row == 3) begin
        if (tu12) begin
          if (column == 0) slot.kind = SLOT_H1;
          else if (column == 3) slot.kind = SLOT_H2;
          else if (column >= 6) begin
            slot.kind     = SLOT_H3;
            slot.h3_index = column - 6;
          end else slot.kind = SLOT_CONCAT;
        end else begin
          slot.path = column % 3;
          if (column < 3) slot.kind = SLOT_H1;
          else if (column < 6) slot.kind = SLOT_H2;
          else slot.kind = SLOT_H3;
        end
      end
      return slot;
    end

    slot.kind = SLOT_PAYLOAD;
    if (tu12) begin
      slot.offset = modulo(row - 3, ROWS) * VC4_COLUMNS + (column - TOH_COLUMNS);
    end else begin
      slot.path   = column % 3;
      path_column = column / 3 - 3;
      slot.offset = modulo(row - 3, ROWS) * STS1_SPE_COLUMNS + path_column;
    end
    return slot;
  endfunction

  // ====================================================================
  // SPE contents
  // ====================================================================

  typedef enum int {
    SPE_POH,
    SPE_FIXED,
    SPE_NPI,
    SPE_TRIB
  } spe_kind_t;

  typedef struct {
    spe_kind_t kind;
    int        row;     // SPE row 0 to 8
    int        trib;
    int        index;   // byte index within the tributary's frame
  } spe_byte_t;

  // STS-1 SPE byte i of STS-1 n, counted from J1.
  function automatic spe_byte_t sts1_spe_byte(int path, int spe_index);
    /*verilator no_inline_task*/
    spe_byte_t b;
    int column;
    int m;
    b.row   = spe_index / STS1_SPE_COLUMNS;
    column  = spe_index % STS1_SPE_COLUMNS;
    b.trib  = 0;
    b.index = 0;
    if (column == 0) begin
      b.kind = SPE_POH;
      return b;
    end
    if (column == 29 || column == 58) begin
      b.kind = SPE_FIXED;
      return b;
    end
    m = column - 1 - (column > 29 ? 1 : 0) - (column > 58 ? 1 : 0);
    b.kind  = SPE_TRIB;
    b.trib  = 28 * path + 4 * (m % 7) + (m / 7) % 4;
    b.index = 3 * b.row + m / 28;
    return b;
  endfunction

  // VC-4 byte i, counted from J1.
  function automatic spe_byte_t vc4_byte(int spe_index);
    /*verilator no_inline_task*/
    spe_byte_t b;
    int column;
    int tug3;
    int j;
    int m;
    b.row   = spe_index / VC4_COLUMNS;
    column  = spe_index % VC4_COLUMNS;
    b.trib  = 0;
    b.index = 0;
    if (column == 0) begin
      b.kind = SPE_POH;
      return b;
    end
    if (column < 3) begin
      b.kind = SPE_FIXED;
      return b;
    end
    tug3 = (column - 3) % 3;
    j    = (column - 3) / 3;
    if (j < 2) begin
      b.kind  = SPE_NPI;
      b.index = j;
      return b;
    end
    m = j - 2;
    b.kind  = SPE_TRIB;
    b.trib  = 21 * tug3 + 3 * (m % 7) + (m / 7) % 3;
    b.index = 4 * b.row + m / 21;
    return b;
  endfunction

  function automatic spe_byte_t spe_byte(bit tu12, int path, int spe_index);
    /*verilator no_inline_task*/
    return tu12 ? vc4_byte(spe_index) : sts1_spe_byte(path, spe_index);
  endfunction

  // SPE index of a tributary byte (inverse of the two functions above).
  function automatic int trib_spe_index(bit tu12, int trib, int index);
    /*verilator no_inline_task*/
    int row;
    int m;
    int column;
    if (tu12) begin
      row    = index / 4;
      m      = (index % 4) * 21 + ((trib % 21) % 3) * 7 + (trib % 21) / 3;
      column = 3 + 3 * (m + 2) + trib / 21;
      return row * VC4_COLUMNS + column;
    end
    row    = index / 3;
    m      = (index % 3) * 28 + (trib % 4) * 7 + (trib % 28) / 4;
    column = m + 1 + (m >= 28 ? 1 : 0) + (m >= 56 ? 1 : 0);
    return row * STS1_SPE_COLUMNS + column;
  endfunction

  function automatic int trib_path(bit tu12, int trib);
    return tu12 ? 0 : trib / 28;
  endfunction

  // Frame position of a payload offset with a fixed pointer (offset
  // counted from the byte after the last H3).
  function automatic int offset_position(bit tu12, int path, int offset);
    /*verilator no_inline_task*/
    int row;
    int column;
    if (tu12) begin
      row    = 3 + offset / VC4_COLUMNS;
      column = TOH_COLUMNS + offset % VC4_COLUMNS;
    end else begin
      row    = 3 + offset / STS1_SPE_COLUMNS;
      column = TOH_COLUMNS + 3 * (offset % STS1_SPE_COLUMNS) + path;
    end
    return position_of(row % ROWS, column);
  endfunction

  // ====================================================================
  // VT superframe
  // ====================================================================

  // Superframe offset of tributary frame byte index (1 and up) in the
  // frame of V phase 'phase', counted from the byte after V2.
  function automatic int vt_offset(bit tu12, int phase, int index);
    return modulo(phase - 1, 4) * (vt_frame_bytes(tu12) - 1) + index - 1;
  endfunction

  function automatic int vt_positive_stuff_offset(bit tu12);
    return vt_frame_bytes(tu12) - 1;
  endfunction

  // Frame position of egress DS0 'ds0' of output tributary 'trib'; the
  // egress has every pointer at 0, so the block lies in the V2 to V1
  // frames at byte index k + 1.
  function automatic int egress_ds0_position(bit tu12, int channel);
    /*verilator no_inline_task*/
    int trib;
    int index;
    int spe_index;
    trib      = trib_of(tu12, channel);
    index     = ds0_block_byte(ds0_of(tu12, channel)) + 1;
    spe_index = trib_spe_index(tu12, trib, index);
    return offset_position(tu12, trib_path(tu12, trib), spe_index);
  endfunction

  // ====================================================================
  // Pointer words
  // ====================================================================

  function automatic logic [15:0] pointer_word(logic [3:0] ndf, logic [1:0] ss, int value);
    logic [9:0] v;
    v = value[9:0];
    return {ndf, ss, v};
  endfunction

  function automatic logic [15:0] increment_word(logic [1:0] ss, int value);
    logic [9:0] v;
    v = value[9:0] ^ I_BITS;
    return {NDF_NORMAL, ss, v};
  endfunction

  function automatic logic [15:0] decrement_word(logic [1:0] ss, int value);
    logic [9:0] v;
    v = value[9:0] ^ D_BITS;
    return {NDF_NORMAL, ss, v};
  endfunction

  // Neither NDF pattern matches 0000 in three bits, so this never
  // classifies as a valid, increment, decrement or new pointer.
  function automatic logic [15:0] invalid_word(int salt);
    logic [11:0] low;
    low = 12'(salt * 37 + 5);
    return {4'b0000, low};
  endfunction

  // ====================================================================
  // CRC and BIP
  // ====================================================================

  function automatic logic [5:0] crc6_bit(logic [5:0] crc, logic data);
    logic feedback;
    feedback = crc[5] ^ data;
    crc      = {crc[4:0], 1'b0};
    if (feedback) crc ^= 6'b000011;
    return crc;
  endfunction

  function automatic logic [5:0] crc6_byte(logic [5:0] crc, logic [7:0] data);
    /*verilator no_inline_task*/
    for (int b = 7; b >= 0; b--) crc = crc6_bit(crc, data[b]);
    return crc;
  endfunction

  function automatic logic [3:0] crc4_bit(logic [3:0] crc, logic data);
    logic feedback;
    feedback = crc[3] ^ data;
    crc      = {crc[2:0], 1'b0};
    if (feedback) crc ^= 4'b0011;
    return crc;
  endfunction

  function automatic logic [3:0] crc4_byte(logic [3:0] crc, logic [7:0] data);
    /*verilator no_inline_task*/
    for (int b = 7; b >= 0; b--) crc = crc4_bit(crc, data[b]);
    return crc;
  endfunction

  function automatic logic [1:0] bip2(logic [7:0] data);
    return {data[7] ^ data[5] ^ data[3] ^ data[1], data[6] ^ data[4] ^ data[2] ^ data[0]};
  endfunction

  // ====================================================================
  // DS1 and E1 framing
  // ====================================================================

  // ESF frames are 1 to 24, SF frames 1 to 12.
  function automatic bit esf_is_fps(int frame);
    return (frame % 4) == 0;
  endfunction

  function automatic bit esf_is_crc(int frame);
    return (frame % 4) == 2;
  endfunction

  function automatic logic esf_fps_bit(int frame);
    logic [5:0] pattern;
    pattern = 6'b001011;
    return pattern[5 - (frame / 4 - 1)];
  endfunction

  // CRC bit C1 to C6 carried by frame 2, 6, ... 22.
  function automatic logic esf_crc_bit(logic [5:0] crc, int frame);
    return crc[5 - (frame - 2) / 4];
  endfunction

  function automatic logic sf_f_bit(int frame);
    logic [5:0] ft;
    logic [5:0] fs;
    ft = 6'b101010;
    fs = 6'b001110;
    if (frame % 2 == 1) return ft[5 - (frame - 1) / 2];
    return fs[5 - (frame / 2 - 1)];
  endfunction

  localparam logic [6:0] E1_FAS = 7'b0011011;

  // M bits of odd frames 1 to 11, then the E bits in 13 and 15.
  function automatic logic e1_m_bit(int frame);
    logic [5:0] pattern;
    pattern = 6'b001011;
    if (frame >= 13) return 1'b1;
    return pattern[5 - (frame - 1) / 2];
  endfunction

  // Time slot 0 of E1 frame 'frame' (0 to 15); crc_bit is C1 to C4 for
  // even frames, taken by the caller from the previous submultiframe.
  function automatic logic [7:0] e1_ts0(int frame, bit crc4, logic crc_bit, logic [4:0] spare);
    if (frame % 2 == 0) return {crc4 ? crc_bit : 1'b1, E1_FAS};
    return {crc4 ? e1_m_bit(frame) : 1'b1, 1'b1, spare[4], spare[3:0], 1'b1};
  endfunction

  function automatic logic e1_crc_bit(logic [3:0] crc, int frame);
    return crc[3 - (frame % 8) / 2];
  endfunction

  // ====================================================================
  // Signaling
  // ====================================================================

  // DS1 signaling byte {P1, P0, S1, S2, S3, S4, F, R}.
  function automatic logic [7:0] ds1_signaling_byte(int phase, logic [3:0] s, logic f, logic r);
    logic [1:0] p;
    p = phase[1:0];
    return {p, s, f, r};
  endfunction

  // Bit 'phase' of ABCD (A is phase 0, held in bit 3).
  function automatic logic abcd_bit(logic [3:0] abcd, int phase);
    return abcd[3 - phase];
  endfunction

  // ====================================================================
  // Payload
  // ====================================================================

  function automatic logic [31:0] mix32(logic [31:0] x);
    /*verilator no_inline_task*/
    x ^= x >> 16;
    x *= 32'h7FEB352D;
    x ^= x >> 15;
    x *= 32'h846CA68B;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [7:0] random_byte(int seed, int channel, int block);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = mix32(32'(seed) * 32'h9E3779B1 ^ 32'(channel) * 32'h85EBCA77 ^ 32'(block) * 32'hC2B2AE3D);
    return x[7:0];
  endfunction

  function automatic logic [31:0] random_word(int seed, int a, int b);
    /*verilator no_inline_task*/
    return mix32(32'(seed) * 32'h27D4EB2F ^ 32'(a) * 32'h165667B1 ^ 32'(b) * 32'hD3A2646C);
  endfunction

  // ====================================================================
  // Expected egress overhead
  // ====================================================================

  // Transport overhead byte of the egress frame; pointer and
  // concatenation bytes included.
  function automatic logic [7:0] egress_toh_byte(bit tu12, int row, int column);
    if (row == 0) begin
      if (column < 3) return A1_BYTE;
      if (column < 6) return A2_BYTE;
      return J0_BYTE;
    end
    if (row == 3) begin
      if (tu12) begin
        if (column == 0) return H1_AU4_BYTE;
        if (column == 1 || column == 2) return CONCAT_H1_BYTE;
        if (column == 4 || column == 5) return CONCAT_H2_BYTE;
        return 8'h00;
      end
      if (column < 3) return H1_STS1_BYTE;
      return 8'h00;
    end
    return 8'h00;
  endfunction

  // Path overhead byte of SPE row 'row'; H4 carries the next V phase.
  function automatic logic [7:0] egress_poh_byte(int row, int next_phase);
    logic [1:0] p;
    p = next_phase[1:0];
    if (row == 2) return C2_BYTE;
    if (row == 5) return {6'b0, p};
    return 8'h00;
  endfunction

  // TUG-3 columns 0 and 1: the null pointer indication, then stuff
  function automatic logic [7:0] egress_npi_byte(int tug3_column, int row);
    if (tug3_column != 0) return 8'h00;
    if (row == 0) return 8'h93;
    if (row == 1) return 8'hE0;
    return 8'h00;
  endfunction

  function automatic logic [7:0] egress_v_byte(bit tu12, int phase);
    if (phase == 0) return tu12 ? V1_TU12_BYTE : V1_VT15_BYTE;
    return 8'h00;
  endfunction

  // ====================================================================
  // Egress byte classification
  // ====================================================================

  typedef enum int {
    EGRESS_TOH,
    EGRESS_POH,
    EGRESS_FIXED,
    EGRESS_NPI,
    EGRESS_V,
    EGRESS_BLOCK
  } egress_kind_t;

  typedef struct {
    egress_kind_t kind;
    int           path;
    int           spe_row;
    int           trib;
    int           index;        // tributary frame byte index
    int           block_in_sf;  // 0 to 3 for block bytes
    int           block_byte;   // k, 0 to 25 or 0 to 34
    bit           window_start; // first payload byte of a window
  } egress_slot_t;

  // Egress frames carry every pointer at 0, so SPE byte i sits at window
  // offset i and VT superframe byte s at superframe offset s.
  function automatic egress_slot_t egress_classify(bit tu12, int row, int column, int phase);
    /*verilator no_inline_task*/
    egress_slot_t e;
    slot_t        slot;
    spe_byte_t    b;
    int           offset;
    slot = frame_slot(tu12, row, column);
    e.kind         = EGRESS_TOH;
    e.path         = slot.path;
    e.spe_row      = 0;
    e.trib         = 0;
    e.index        = 0;
    e.block_in_sf  = 0;
    e.block_byte   = 0;
    e.window_start = (row == 3 && column == TOH_COLUMNS);
    if (slot.kind != SLOT_PAYLOAD) return e;
    b = spe_byte(tu12, slot.path, slot.offset);
    e.spe_row = b.row;
    case (b.kind)
      SPE_POH:   e.kind = EGRESS_POH;
      SPE_FIXED: e.kind = EGRESS_FIXED;
      SPE_NPI: begin
        e.kind  = EGRESS_NPI;
        e.index = b.index;
      end
      default: begin
        e.trib  = b.trib;
        e.index = b.index;
        if (b.index == 0) e.kind = EGRESS_V;
        else begin
          e.kind        = EGRESS_BLOCK;
          offset        = vt_offset(tu12, phase, b.index);
          e.block_in_sf = offset / block_bytes(tu12);
          e.block_byte  = offset % block_bytes(tu12);
        end
      end
    endcase
    return e;
  endfunction

  // Source channel of an output; the output itself with loopback
  function automatic int connection_source(logic [15:0] connection, int output_channel);
    if (connection[CONNECTION_LOOPBACK]) return output_channel;
    return int'(connection[10:0]);
  endfunction

endpackage

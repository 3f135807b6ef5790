// ----------------------------------------------------------------------
// tsi_rd.sv  TSI read side, egress DS0 read pipeline
// ----------------------------------------------------------------------

module tsi_rd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_tu12,
  input  logic             mem_busy,

  input  logic             egr_rd_req,
  input  logic [10:0]      egr_rd_channel,
  input  logic [11:0]      egr_rd_position,
  output logic             egr_rd_valid,
  output logic [7:0]       egr_rd_byte,
  output logic [3:0]       egr_rd_sig,
  output logic             egr_rd_ok,

  input  logic [3:0][15:0] cm_rdata,
  output logic             data_req,
  output logic [1:0]       data_bank,
  output logic [8:0]       data_addr,
  input  logic [7:0][15:0] dm_rdata,

  output logic [6:0]       lookup_trib,
  input  logic             lookup_page,
  input  logic [6:0]       lookup_unit,
  input  logic             lookup_parity,
  input  logic             lookup_valid,
  input  logic [6:0]       ingress_unit,
  input  logic             ingress_parity
);

  // Positions are compared in units of 32 bytes, 76 to the frame. The
  // target is 82 bytes after the ingress byte that meets the egress byte
  // on the line (16 + 66), and the window and age limits are in units.
  localparam logic [11:0] FRAME_BYTES   = 12'd2430;
  localparam logic [11:0] TARGET_OFFSET = 12'd82;
  localparam logic [7:0]  FRAME_UNITS   = 8'd76;
  localparam logic [7:0]  WINDOW_UNITS  = 8'd20;
  localparam logic [7:0]  AGE_UNITS     = 8'd38;

  // ====================================================================
  // Stage 0: request, target position
  // ====================================================================

  logic [11:0] target_sum;
  logic [11:0] target_wrapped;
  logic [6:0]  target_unit;

  assign target_sum     = egr_rd_position + TARGET_OFFSET;
  assign target_wrapped = target_sum - FRAME_BYTES;
  assign target_unit    = (target_sum >= FRAME_BYTES) ? target_wrapped[11:5] : target_sum[11:5];

  // ====================================================================
  // Stages 1 to 3: connection-memory read in flight
  // ====================================================================

  logic [2:0]       stage_valid;
  logic [2:0][10:0] stage_channel;
  logic [2:0][6:0]  stage_target;
  logic [2:0]       stage_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_channel <= '0;
      stage_target  <= '0;
      stage_busy    <= '0;
    end else begin
      stage_valid   <= {stage_valid[1:0], egr_rd_req};
      stage_channel <= {stage_channel[1:0], egr_rd_channel};
      stage_target  <= {stage_target[1:0], target_unit};
      stage_busy    <= {stage_busy[1:0], mem_busy};
    end
  end

  // ====================================================================
  // Stage 3: source decode, data-memory read of both pages
  // ====================================================================

  logic [15:0] entry;
  logic [10:0] source;
  logic        source_in_range;
  logic [15:0] third;
  logic [6:0]  source_trib;

  assign entry           = cm_rdata[stage_channel[2][10:9]];
  assign source          = entry[12] ? stage_channel[2] : entry[10:0];
  assign source_in_range = source[10:5] != 6'h3F;

  // Tributary = source / 24, as (source / 8) * 171 / 512.
  assign third       = source[10:3] * 8'd171;
  assign source_trib = cfg_tu12 ? {1'b0, source[10:5]} : third[15:9];

  assign data_req  = stage_valid[2];
  assign data_bank = source[1:0];
  assign data_addr = source[10:2];

  logic       decode_valid;
  logic [1:0] decode_bank;
  logic [6:0] decode_target;
  logic       decode_usable;

  // Sources 2016 to 2047 look up tributary 0 and are never usable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid  <= 1'b0;
      decode_bank   <= '0;
      decode_target <= '0;
      decode_usable <= 1'b0;
      lookup_trib   <= '0;
    end else begin
      decode_valid  <= stage_valid[2];
      decode_bank   <= source[1:0];
      decode_target <= stage_target[2];
      decode_usable <= !entry[11] && source_in_range && !stage_busy[2] && !mem_busy;
      lookup_trib   <= source_in_range ? source_trib : 7'd0;
    end
  end

  // ====================================================================
  // Stage 4: page map lookup
  // ====================================================================

  logic       select_valid;
  logic [1:0] select_bank;
  logic [6:0] select_target;
  logic       select_usable;
  logic       select_page;
  logic [6:0] select_flip_unit;
  logic       select_flip_parity;
  logic [6:0] select_ingress_unit;
  logic       select_ingress_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid          <= 1'b0;
      select_bank           <= '0;
      select_target         <= '0;
      select_usable         <= 1'b0;
      select_page           <= 1'b0;
      select_flip_unit      <= '0;
      select_flip_parity    <= 1'b0;
      select_ingress_unit   <= '0;
      select_ingress_parity <= 1'b0;
    end else begin
      select_valid          <= decode_valid;
      select_bank           <= decode_bank;
      select_target         <= decode_target;
      select_usable         <= decode_usable && lookup_valid;
      select_page           <= lookup_page;
      select_flip_unit      <= lookup_unit;
      select_flip_parity    <= lookup_parity;
      select_ingress_unit   <= ingress_unit;
      select_ingress_parity <= ingress_parity;
    end
  end

  // ====================================================================
  // Stage 5: page choice
  // ====================================================================

  // The page being written holds the wanted frame only when its flip is
  // within the window after the target and has not been accepted yet,
  // which shows as an age of more than half a frame.
  logic [7:0] window_difference;
  logic [7:0] window_distance;
  logic       in_window;
  logic [8:0] age_difference;
  logic [8:0] age_distance;
  logic       age_old;
  logic       read_current;

  assign window_difference = {1'b0, select_target} - {1'b0, select_flip_unit};
  assign window_distance   = window_difference[7] ? window_difference + FRAME_UNITS : window_difference;
  assign in_window         = window_distance < WINDOW_UNITS;

  assign age_difference = {2'b00, select_ingress_unit} - {2'b00, select_flip_unit}
                        + ((select_ingress_parity ^ select_flip_parity) ? {1'b0, FRAME_UNITS} : 9'd0);
  assign age_distance   = age_difference[8] ? age_difference + {FRAME_UNITS, 1'b0} : age_difference;
  assign age_old        = age_distance >= {1'b0, AGE_UNITS};
  assign read_current   = in_window && age_old;

  logic       read_valid;
  logic [1:0] read_bank;
  logic       read_usable;
  logic       read_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_bank   <= '0;
      read_usable <= 1'b0;
      read_page   <= 1'b0;
    end else begin
      read_valid  <= select_valid;
      read_bank   <= select_bank;
      read_usable <= select_usable;
      read_page   <= select_page ^ ~read_current;
    end
  end

  // ====================================================================
  // Stage 6: page and bank multiplexer
  // ====================================================================

  logic [15:0] word;

  assign word = dm_rdata[{read_page, read_bank}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_rd_valid <= 1'b0;
      egr_rd_byte  <= '0;
      egr_rd_sig   <= '0;
      egr_rd_ok    <= 1'b0;
    end else begin
      egr_rd_valid <= read_valid;
      egr_rd_byte  <= word[7:0];
      egr_rd_sig   <= word[11:8];
      egr_rd_ok    <= read_usable && word[12];
    end
  end

endmodule

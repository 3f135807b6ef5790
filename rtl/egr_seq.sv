// ----------------------------------------------------------------------
// egr_seq.sv  Egress slot sequencer and byte position decode
// ----------------------------------------------------------------------

module egr_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_tu12,
  input  logic        cfg_e1_cas,
  input  logic        fifo_ready,

  output logic        trib_start,
  output logic [6:0]  trib_number,
  output logic [5:0]  trib_index,
  output logic [5:0]  trib_block,
  output logic        other_start,
  output logic [10:0] other_data,

  output logic        egr_rd_req,
  output logic [10:0] egr_rd_channel,
  output logic [11:0] egr_rd_position
);

  localparam logic [11:0] LAST_POSITION = 12'd2429;
  localparam logic [8:0]  LAST_COLUMN   = 9'd269;
  localparam logic [5:0]  LAST_BLOCK    = 6'd47;

  // ====================================================================
  // Position counters
  // ====================================================================

  // The counters run one byte ahead of the decode register below, so
  // that a slot can start in every cycle.
  logic [3:0]  row;
  logic [8:0]  column;
  logic [1:0]  third;
  logic [6:0]  group;
  logic [2:0]  lane;
  logic [1:0]  sub;
  logic [1:0]  trib_column;
  logic [11:0] position;
  logic [5:0]  block;
  logic        member_step;
  logic        column_step;

  // Within a run of tributary columns, lane and sub follow the VT group
  // and VT (TUG-2 and TU-12) of each column, so no division is needed.
  assign member_step = cfg_tu12 ? (group >= 7'd3)
                                : (group != 7'd0) && (group != 7'd28) && (group != 7'd29) &&
                                  (group != 7'd57) && (group != 7'd58);
  assign column_step = !cfg_tu12 && (group == 7'd29 || group == 7'd58);

  logic [2:0]  hold;
  logic        start;

  assign start = (hold == 3'd0) & fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row      <= 4'd0;
      column   <= 9'd7;
      third    <= 2'd0;
      group       <= 7'd0;
      lane        <= 3'd0;
      sub         <= 2'd0;
      trib_column <= 2'd0;
      position    <= 12'd1;
      block    <= 6'd0;
    end else if (start) begin
      position <= (position == LAST_POSITION) ? 12'd0 : position + 12'd1;

      if (column == LAST_COLUMN) begin
        column <= 9'd0;
        row    <= (row == 4'd8) ? 4'd0 : row + 4'd1;
      end else begin
        column <= column + 9'd1;
      end

      if (column == 9'd8) begin
        third       <= 2'd0;
        group       <= 7'd0;
        lane        <= 3'd0;
        sub         <= 2'd0;
        trib_column <= 2'd0;
      end else if (third == 2'd2) begin
        third <= 2'd0;
        group <= group + 7'd1;
        if (column_step) begin
          lane        <= 3'd0;
          sub         <= 2'd0;
          trib_column <= trib_column + 2'd1;
        end else if (member_step) begin
          if (lane != 3'd6) begin
            lane <= lane + 3'd1;
          end else if (cfg_tu12 && sub == 2'd2) begin
            lane        <= 3'd0;
            sub         <= 2'd0;
            trib_column <= trib_column + 2'd1;
          end else begin
            lane <= 3'd0;
            sub  <= sub + 2'd1;
          end
        end
      end else begin
        third <= third + 2'd1;
      end

      // The SPE, and with it the VT multiframe, starts in row 3
      if (column == LAST_COLUMN && row == 4'd2) begin
        block <= (block == LAST_BLOCK) ? 6'd0 : block + 6'd1;
      end
    end
  end

  // ====================================================================
  // Byte decode
  // ====================================================================

  logic [3:0]  spe_row;
  logic [1:0]  next_phase;
  logic [6:0]  vt_number;
  logic [5:0]  vt_index;
  logic [6:0]  tu_number;
  logic [5:0]  tu_index;

  logic        decode_trib;
  logic        decode_tag;
  logic        decode_mark;
  logic        decode_spe;
  logic        decode_request;
  logic [7:0]  decode_value;
  logic [6:0]  decode_number;
  logic [5:0]  decode_index;

  always_comb begin
    spe_row    = (row >= 4'd3) ? row - 4'd3 : row + 4'd6;
    next_phase = block[1:0] + 2'd2;

    // VT1.5 in STS-1
    vt_number = 7'd28 * {5'd0, third} + {2'd0, lane, 2'd0} + {5'd0, sub};
    vt_index  = 6'd3 * {2'd0, spe_row} + {4'd0, trib_column};

    // TU-12 in AU-4
    tu_number = 7'd21 * {5'd0, third} + 7'd3 * {4'd0, lane} + {5'd0, sub};
    tu_index  = {spe_row, 2'd0} + {4'd0, trib_column};

    decode_trib   = 1'b0;
    decode_tag    = 1'b0;
    decode_mark   = 1'b0;
    decode_spe    = 1'b1;
    decode_value  = 8'h00;
    decode_number = cfg_tu12 ? tu_number : vt_number;
    decode_index  = cfg_tu12 ? tu_index : vt_index;

    if (column < 9'd9) begin
      // Transport overhead
      decode_spe = 1'b0;
      if (row == 4'd0) begin
        if (column < 9'd3) begin
          decode_value = 8'hF6;
        end else if (column < 9'd6) begin
          decode_value = 8'h28;
        end else if (column == 9'd6) begin
          decode_value = 8'h01;
          decode_tag   = 1'b1;
          decode_mark  = 1'b1;
        end
      end else if (row == 4'd3) begin
        if (!cfg_tu12) begin
          if (column < 9'd3) begin
            decode_value = 8'h60;
          end
        end else begin
          if (column == 9'd0) begin
            decode_value = 8'h68;
          end else if (column < 9'd3) begin
            decode_value = 8'h93;
          end else if (column == 9'd4 || column == 9'd5) begin
            decode_value = 8'hFF;
          end
        end
      end
    end else if (group == 7'd0 && (!cfg_tu12 || third == 2'd0)) begin
      // Path overhead
      decode_mark = (spe_row == 4'd0);
      if (spe_row == 4'd2) begin
        decode_value = 8'h02;
      end else if (spe_row == 4'd5) begin
        decode_value = {6'd0, next_phase};
      end
    end else if (!cfg_tu12) begin
      decode_trib = (group != 7'd29) && (group != 7'd58);
    end else if (group == 7'd1) begin
      // Null pointer indication of each TUG-3
      if (spe_row == 4'd0) begin
        decode_value = 8'h93;
      end else if (spe_row == 4'd1) begin
        decode_value = 8'hE0;
      end
    end else begin
      decode_trib = (group >= 7'd3);
    end

    if (cfg_tu12) begin
      decode_request = decode_trib && (tu_index >= 6'd4) && (tu_index <= 6'd34) &&
                       !(cfg_e1_cas && tu_index == 6'd19);
    end else begin
      decode_request = decode_trib && (vt_index >= 6'd3);
    end
  end

  // ====================================================================
  // Decode register of the next byte
  // ====================================================================

  logic        next_trib;
  logic        next_tag;
  logic        next_mark;
  logic        next_spe;
  logic        next_request;
  logic [7:0]  next_value;
  logic [6:0]  next_number;
  logic [5:0]  next_index;
  logic [5:0]  next_block;
  logic [11:0] next_position;

  // Reset loads the decode of position 0, the C1 byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_trib     <= 1'b0;
      next_tag      <= 1'b1;
      next_mark     <= 1'b1;
      next_spe      <= 1'b0;
      next_request  <= 1'b0;
      next_value    <= 8'h01;
      next_number   <= 7'd0;
      next_index    <= 6'd0;
      next_block    <= 6'd0;
      next_position <= 12'd0;
    end else if (start) begin
      next_trib     <= decode_trib;
      next_tag      <= decode_tag;
      next_mark     <= decode_mark;
      next_spe      <= decode_spe;
      next_request  <= decode_request;
      next_value    <= decode_value;
      next_number   <= decode_number;
      next_index    <= decode_index;
      next_block    <= block;
      next_position <= position;
    end
  end

  // ====================================================================
  // Slot start and DS0 request
  // ====================================================================

  logic [10:0] channel_base;
  logic [10:0] channel;

  always_comb begin
    channel_base = cfg_tu12 ? {next_number[5:0], 5'd0}
                            : {next_number, 4'd0} + {1'b0, next_number, 3'd0};
    channel      = channel_base + {5'd0, next_index} - 11'd3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold        <= 3'd0;
      trib_start  <= 1'b0;
      other_start <= 1'b0;
      egr_rd_req  <= 1'b0;
    end else begin
      if (start && next_trib) begin
        hold <= 3'd5;
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
      trib_start  <= start & next_trib;
      other_start <= start & ~next_trib;
      egr_rd_req  <= start & next_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trib_number     <= 7'd0;
      trib_index      <= 6'd0;
      trib_block      <= 6'd0;
      other_data      <= 11'd0;
      egr_rd_channel  <= 11'd0;
      egr_rd_position <= 12'd0;
    end else if (start) begin
      if (next_trib) begin
        trib_number <= next_number;
        trib_index  <= next_index;
        trib_block  <= next_block;
      end else begin
        other_data  <= {next_tag, next_mark, next_spe, next_value};
      end
      if (next_request) begin
        egr_rd_channel  <= channel;
        egr_rd_position <= next_position;
      end
    end
  end

endmodule

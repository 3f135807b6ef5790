// ----------------------------------------------------------------------
// frm_search.sv  Frame search and in-frame check, context word 1
// ----------------------------------------------------------------------

module frm_search #(
  parameter int CANDIDATES = 8
) (
  input  logic        cfg_tu12,
  input  logic        cfg_ds1_esf,
  input  logic        cfg_e1_crc4,
  input  logic [4:0]  last_code,
  input  logic                      in_frame,
  input  logic [2:0]                error_history,
  input  logic [5*CANDIDATES-1:0]   candidates,
  input  logic [1:0]  vt_class,
  input  logic [4:0]  vt_ds0,
  input  logic [7:0]  vt_byte,
  input  logic        vt_trib_ok,
  output logic                      in_frame_next,
  output logic [2:0]                error_history_next,
  output logic [5*CANDIDATES-1:0]   candidates_next,
  output logic [4:0]                frame_code
);

  // ====================================================================
  // Candidate fields
  // ====================================================================

  logic [CANDIDATES-1:0][4:0] candidate;

  assign candidate = candidates;

  // ====================================================================
  // Format
  // ====================================================================

  logic       esf;
  logic       framing_slot;
  logic       f_bit;
  logic [4:0] found_position;

  // Position L - 1 of a multiframe of L frames is code L
  assign esf            = ~cfg_tu12 & cfg_ds1_esf;
  assign found_position = last_code - 5'd1;

  assign framing_slot = cfg_tu12 ? (vt_class == 2'd3) & (vt_ds0 == 5'd0) : (vt_class == 2'd2);
  assign f_bit         = vt_byte[1];

  // ====================================================================
  // Framing bit check at a position
  // ====================================================================

  // Patterns hold their first bit in bit 0. FPS and the CRC-4 multiframe
  // alignment bits share the sequence 001011.
  localparam logic [7:0]  PATTERN_001011 = 8'b0011_0100;
  localparam logic [15:0] PATTERN_SF     = 16'h03B1;

  function automatic logic framing_error(input logic [4:0] position,
                                         input logic       tu12,
                                         input logic       ds1_esf,
                                         input logic       e1_crc4,
                                         input logic       f,
                                         input logic [7:0] ts0);
    logic fas_error;
    logic nfas_error;
    logic mfas_error;
    fas_error  = ts0[6:0] != 7'b001_1011;
    mfas_error = e1_crc4 & (position < 5'd12) & (ts0[7] != PATTERN_001011[position[3:1]]);
    nfas_error = ~ts0[6] | mfas_error;
    if (tu12) begin
      framing_error = position[0] ? nfas_error : fas_error;
    end else if (ds1_esf) begin
      framing_error = (position[1:0] == 2'd3) & (f != PATTERN_001011[position[4:2]]);
    end else begin
      framing_error = f != PATTERN_SF[position[3:0]];
    end
  endfunction

  // A stored code c in 1..L holds position c - 1 of the frame in progress,
  // so the frame that starts now has position c, or 0 after the last.
  function automatic logic [4:0] next_position(input logic [4:0] code,
                                               input logic [4:0] last);
    next_position = (code == last) ? 5'd0 : code;
  endfunction

  // ====================================================================
  // Candidates at a framing byte
  // ====================================================================

  logic [CANDIDATES-1:0][4:0] candidate_position;
  logic [CANDIDATES-1:0][4:0] candidate_advanced;
  logic [CANDIDATES-1:0]      candidate_found;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic survives;
      candidate_position[i] = next_position(candidate[i], last_code);
      survives              = (candidate[i] != 5'd0) & ~framing_error(candidate_position[i], cfg_tu12,
                                                                      cfg_ds1_esf, cfg_e1_crc4, f_bit, vt_byte);
      candidate_advanced[i] = survives ? candidate_position[i] + 5'd1 : 5'd0;
      candidate_found[i]    = survives & (candidate_position[i] == found_position);
    end
  end

  // ====================================================================
  // Candidate assignment between framing bytes
  // ====================================================================

  // Each slot offers one untried alignment to the first free candidate.
  // ESF also accepts a start at positions 0 to 2, before the first FPS
  // bit, so the most urgent of codes 3, 2, 1 and L is offered first.
  logic [3:0][4:0]            offer_code;
  logic [3:0]                 offer_open;
  logic [4:0]                 assign_code;
  logic                       assign_any;
  logic [CANDIDATES-1:0]      candidate_free;
  logic [CANDIDATES-1:0]      candidate_take;
  logic [CANDIDATES-1:0][4:0] candidate_assigned;

  assign offer_code[0] = 5'd3;
  assign offer_code[1] = 5'd2;
  assign offer_code[2] = 5'd1;
  assign offer_code[3] = last_code;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offer_open[k] = esf | (k == 3);
      for (int i = 0; i < CANDIDATES; i++) begin
        if (candidate[i] == offer_code[k]) begin
          offer_open[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    assign_code = offer_code[3];
    for (int k = 2; k >= 0; k--) begin
      if (offer_open[k]) begin
        assign_code = offer_code[k];
      end
    end
  end

  assign assign_any = |offer_open;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate_free[i]     = candidate[i] == 5'd0;
      candidate_take[i]     = candidate_free[i] & ~taken & assign_any;
      taken                 = taken | candidate_free[i];
      candidate_assigned[i] = candidate_take[i] ? assign_code : candidate[i];
    end
  end

  // ====================================================================
  // In-frame check
  // ====================================================================

  // DS1 leaves the frame on 2 errors in the last 4 framing bits, E1 on
  // 3 consecutive FAS errors. The frame position is held in candidate 0.
  logic       frame_checked;
  logic       frame_error;
  logic       loss_of_frame;

  assign frame_checked = cfg_tu12 ? ~candidate_position[0][0] : (~cfg_ds1_esf | (candidate_position[0][1:0] == 2'd3));
  assign frame_error   = frame_checked & framing_error(candidate_position[0], cfg_tu12, cfg_ds1_esf,
                                                       cfg_e1_crc4, f_bit, vt_byte);

  always_comb begin
    if (cfg_tu12) begin
      loss_of_frame = frame_error & error_history[0] & error_history[1];
    end else begin
      loss_of_frame = frame_error & (|error_history);
    end
  end

  // ====================================================================
  // New word 1
  // ====================================================================

  // In frame, candidate 0 carries the frame position and the others are 0
  logic [CANDIDATES-1:0][4:0] tracking;
  logic [2:0]                 tracking_history;
  logic [CANDIDATES-1:0][4:0] found;

  always_comb begin
    tracking         = '0;
    tracking[0]      = candidate[0];
    tracking_history = error_history;
    if (framing_slot) begin
      tracking[0] = candidate_position[0] + 5'd1;
      if (frame_checked) begin
        tracking_history = {error_history[1:0], frame_error};
      end
    end

    found    = '0;
    found[0] = last_code;
  end

  always_comb begin
    in_frame_next      = 1'b0;
    error_history_next = '0;
    candidates_next    = '0;
    if (!vt_trib_ok) begin
      candidates_next = '0;
    end else if (in_frame) begin
      if (!(framing_slot & loss_of_frame)) begin
        in_frame_next      = 1'b1;
        error_history_next = tracking_history;
        candidates_next    = tracking;
      end
    end else if (framing_slot & (|candidate_found)) begin
      in_frame_next   = 1'b1;
      candidates_next = found;
    end else if (framing_slot) begin
      candidates_next = candidate_advanced;
    end else begin
      candidates_next = candidate_assigned;
    end
  end

  assign frame_code = candidates_next[4:0];

endmodule

// ----------------------------------------------------------------------
// mbist.sv  March C- self-test, memory initializer, port multiplexers
// ----------------------------------------------------------------------

module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_start_pin,
  input  logic             bist_start_reg,
  output logic             mem_busy,
  output logic             init_busy,
  output logic             bist_running,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [3:0]       bist_fail_macro,

  // Unit requests
  input  logic             frm_req,
  input  logic             frm_we,
  input  logic [7:0]       frm_addr,
  input  logic [63:0]      frm_wdata,
  input  logic             egr_req,
  input  logic             egr_we,
  input  logic [7:0]       egr_addr,
  input  logic [63:0]      egr_wdata,
  input  logic [7:0]       dm_req,
  input  logic [7:0]       dm_we,
  input  logic [7:0][8:0]  dm_addr,
  input  logic [7:0][15:0] dm_wdata,
  input  logic [7:0][15:0] dm_wmask,
  input  logic [3:0]       cm_req,
  input  logic [3:0]       cm_we,
  input  logic [3:0][8:0]  cm_addr,
  input  logic [3:0][15:0] cm_wdata,
  input  logic [3:0][15:0] cm_wmask,

  // Memory wrapper ports
  output logic             frm_mem_req,
  output logic             frm_mem_we,
  output logic [7:0]       frm_mem_addr,
  output logic [63:0]      frm_mem_wdata,
  output logic [63:0]      frm_mem_wmask,
  input  logic [63:0]      frm_mem_rdata,
  output logic             egr_mem_req,
  output logic             egr_mem_we,
  output logic [7:0]       egr_mem_addr,
  output logic [63:0]      egr_mem_wdata,
  output logic [63:0]      egr_mem_wmask,
  input  logic [63:0]      egr_mem_rdata,
  output logic [7:0]       dm_mem_req,
  output logic [7:0]       dm_mem_we,
  output logic [7:0][8:0]  dm_mem_addr,
  output logic [7:0][15:0] dm_mem_wdata,
  output logic [7:0][15:0] dm_mem_wmask,
  input  logic [7:0][15:0] dm_mem_rdata,
  output logic [3:0]       cm_mem_req,
  output logic [3:0]       cm_mem_we,
  output logic [3:0][8:0]  cm_mem_addr,
  output logic [3:0][15:0] cm_mem_wdata,
  output logic [3:0][15:0] cm_mem_wmask,
  input  logic [3:0][15:0] cm_mem_rdata
);

  // Macro indices: 0 u_frm_ctx, 1 u_egr_ctx, 2 to 9 data memory, 10 to 13
  // connection memory
  localparam int          MACROS        = 14;
  localparam logic [3:0]  LAST_MACRO    = 4'd13;
  localparam int          DM_FIRST      = 2;
  localparam int          CM_FIRST      = 10;
  localparam int          READ_LATENCY  = 3;

  // March C- elements, then the pipeline drain
  localparam logic [2:0]  UP_W0         = 3'd0;
  localparam logic [2:0]  UP_R0_W1      = 3'd1;
  localparam logic [2:0]  UP_R1_W0      = 3'd2;
  localparam logic [2:0]  DOWN_R0_W1    = 3'd3;
  localparam logic [2:0]  DOWN_R1_W0    = 3'd4;
  localparam logic [2:0]  UP_R0         = 3'd5;
  localparam logic [2:0]  DRAIN         = 3'd6;
  localparam logic [8:0]  DRAIN_LAST    = 9'(READ_LATENCY);

  localparam logic [8:0]  INIT_LAST     = 9'd511;
  localparam logic [15:0] DM_INIT_MASK  = 16'h1000;
  localparam logic [15:0] CM_IDLE_ENTRY = 16'h0800;

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic       start_pin_prev;
  logic       start;
  logic [3:0] macro;
  logic [2:0] element;
  logic [8:0] addr;
  logic       second;
  logic       fail_seen;

  assign start = (bist_start_pin & ~start_pin_prev) | bist_start_reg;

  // Current operation
  logic       two_ops;
  logic       down;
  logic       context_macro;
  logic [8:0] top_addr;
  logic       element_end;
  logic       next_down;
  logic       march_op;
  logic       op_write;
  logic       op_read;
  logic       data_bit;

  assign two_ops       = (element >= UP_R0_W1) & (element <= DOWN_R1_W0);
  assign down          = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign context_macro = (macro < 4'(DM_FIRST));
  assign top_addr      = {~context_macro, 8'hFF};
  assign element_end   = (~two_ops | second) & (down ? (addr == '0) : (addr == top_addr));
  assign next_down     = (element == UP_R1_W0) | (element == DOWN_R0_W1);
  assign march_op      = bist_running & (element != DRAIN);
  assign op_write      = (element == UP_W0) | (two_ops & second);
  assign op_read       = march_op & ~op_write;
  assign data_bit      = element[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin_prev <= 1'b0;
      init_busy      <= 1'b1;
      bist_running   <= 1'b0;
      bist_done      <= 1'b0;
      bist_fail      <= 1'b0;
      macro          <= '0;
      element        <= UP_W0;
      addr           <= '0;
      second         <= 1'b0;
    end else begin
      start_pin_prev <= bist_start_pin;

      if (start & ~bist_running) begin
        init_busy    <= 1'b0;
        bist_running <= 1'b1;
        bist_done    <= 1'b0;
        bist_fail    <= 1'b0;
        macro        <= '0;
        element      <= UP_W0;
        addr         <= '0;
        second       <= 1'b0;
      end else if (init_busy) begin
        addr <= addr + 1'b1;
        if (addr == INIT_LAST) begin
          init_busy <= 1'b0;
        end
      end else if (bist_running) begin
        if (element == DRAIN) begin
          addr <= addr + 1'b1;
          if (addr == DRAIN_LAST) begin
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
            bist_fail    <= fail_seen;
            init_busy    <= 1'b1;
            addr         <= '0;
          end
        end else if (two_ops & ~second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!element_end) begin
            addr <= down ? (addr - 1'b1) : (addr + 1'b1);
          end else if (element == UP_R0) begin
            addr <= '0;
            if (macro == LAST_MACRO) begin
              element <= DRAIN;
            end else begin
              element <= UP_W0;
              macro   <= macro + 1'b1;
            end
          end else begin
            element <= element + 1'b1;
            addr    <= next_down ? top_addr : '0;
          end
        end
      end
    end
  end

  assign mem_busy = init_busy | bist_running;

  // ====================================================================
  // Read compare
  // ====================================================================

  // Each read is compared READ_LATENCY cycles after it was issued, when
  // the data is in the wrapper's output register.
  logic [READ_LATENCY-1:0]      pipe_valid;
  logic [READ_LATENCY-1:0]      pipe_expect;
  logic [READ_LATENCY-1:0][3:0] pipe_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid  <= '0;
      pipe_expect <= '0;
      pipe_macro  <= '0;
    end else begin
      pipe_valid  <= {pipe_valid[READ_LATENCY-2:0], op_read};
      pipe_expect <= {pipe_expect[READ_LATENCY-2:0], ~data_bit};
      pipe_macro  <= {pipe_macro[READ_LATENCY-2:0], macro};
    end
  end

  logic             expect_bit;
  logic [3:0]       compare_macro;
  logic [MACROS-1:0] mismatch;
  logic             error;

  assign expect_bit    = pipe_expect[READ_LATENCY-1];
  assign compare_macro = pipe_macro[READ_LATENCY-1];

  always_comb begin
    mismatch[0] = |(frm_mem_rdata ^ {64{expect_bit}});
    mismatch[1] = |(egr_mem_rdata ^ {64{expect_bit}});
    for (int i = 0; i < 8; i++) begin
      mismatch[DM_FIRST + i] = |(dm_mem_rdata[i] ^ {16{expect_bit}});
    end
    for (int i = 0; i < 4; i++) begin
      mismatch[CM_FIRST + i] = |(cm_mem_rdata[i] ^ {16{expect_bit}});
    end
  end

  assign error = pipe_valid[READ_LATENCY-1] & mismatch[compare_macro];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen       <= 1'b0;
      bist_fail_macro <= '0;
    end else if (start & ~bist_running) begin
      fail_seen       <= 1'b0;
      bist_fail_macro <= '0;
    end else if (error & ~fail_seen) begin
      fail_seen       <= 1'b1;
      bist_fail_macro <= compare_macro;
    end
  end

  // ====================================================================
  // Port multiplexers
  // ====================================================================

  logic [MACROS-1:0] test_select;
  logic              init_context;
  logic              busy_we;
  logic              test_bit;

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      test_select[i] = march_op & (macro == 4'(i));
    end
  end

  assign init_context = init_busy & ~addr[8];
  assign busy_we      = init_busy | op_write;
  assign test_bit     = bist_running & data_bit;

  // Context memories
  assign frm_mem_req   = mem_busy ? (init_context | test_select[0]) : frm_req;
  assign frm_mem_we    = mem_busy ? busy_we : frm_we;
  assign frm_mem_addr  = mem_busy ? addr[7:0] : frm_addr;
  assign frm_mem_wdata = mem_busy ? {64{test_bit}} : frm_wdata;
  assign frm_mem_wmask = '1;

  assign egr_mem_req   = mem_busy ? (init_context | test_select[1]) : egr_req;
  assign egr_mem_we    = mem_busy ? busy_we : egr_we;
  assign egr_mem_addr  = mem_busy ? addr[7:0] : egr_addr;
  assign egr_mem_wdata = mem_busy ? {64{test_bit}} : egr_wdata;
  assign egr_mem_wmask = '1;

  // Data memory: the initializer clears only the valid bit
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dm_mem_req[i]   = mem_busy ? (init_busy | test_select[DM_FIRST + i]) : dm_req[i];
      dm_mem_we[i]    = mem_busy ? busy_we : dm_we[i];
      dm_mem_addr[i]  = mem_busy ? addr : dm_addr[i];
      dm_mem_wdata[i] = mem_busy ? {16{test_bit}} : dm_wdata[i];
      dm_mem_wmask[i] = mem_busy ? (DM_INIT_MASK | {16{bist_running}}) : dm_wmask[i];
    end
  end

  // Connection memory: the initializer marks every entry idle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cm_mem_req[i]   = mem_busy ? (init_busy | test_select[CM_FIRST + i]) : cm_req[i];
      cm_mem_we[i]    = mem_busy ? busy_we : cm_we[i];
      cm_mem_addr[i]  = mem_busy ? addr : cm_addr[i];
      cm_mem_wdata[i] = mem_busy ? ({16{test_bit}} | (CM_IDLE_ENTRY & {16{init_busy}})) : cm_wdata[i];
      cm_mem_wmask[i] = mem_busy ? 16'hFFFF : cm_wmask[i];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tnr_regs_apb.sv    APB slave and register set, pclk side
// ----------------------------------------------------------------------------

module tnr_regs_apb (
  input  logic        pclk,
  input  logic        reset,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        config_request,
  input  logic        config_acknowledge,
  output logic        hold_enable,
  output logic [15:0] hold_bound,
  output logic [15:0] hold_spare,
  output logic        hold_commit,
  output logic        hold_fresh,
  output logic [1:0]  hold_sequence,
  output logic        hold_ref_valid,
  output logic [28:0] hold_rd_base,
  output logic [28:0] hold_wr_base,
  output logic [13:0] hold_tiles_y,
  output logic [13:0] hold_tiles_c,

  input  logic        status_request,
  output logic        status_acknowledge,
  input  logic        report_axi_error,
  input  logic        report_framing_error,
  input  logic        report_format_error,
  input  logic        report_taken,
  input  logic [1:0]  report_sequence,
  input  logic        report_resend
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       mapped;
  logic       is_ctrl;
  logic       is_status;
  logic       is_rd_base;
  logic       is_wr_base;
  logic       is_bound;
  logic       is_count;
  logic       is_spare;
  logic       is_commit;
  logic       access;
  logic       crossing;

  assign mapped     = (apb_paddr[11:5] == 7'd0);
  assign is_ctrl    = mapped & (apb_paddr[4:2] == 3'd0);
  assign is_status  = mapped & (apb_paddr[4:2] == 3'd1);
  assign is_rd_base = mapped & (apb_paddr[4:2] == 3'd2);
  assign is_wr_base = mapped & (apb_paddr[4:2] == 3'd3);
  assign is_bound   = mapped & (apb_paddr[4:2] == 3'd4);
  assign is_count   = mapped & (apb_paddr[4:2] == 3'd5);
  assign is_spare   = mapped & (apb_paddr[4:2] == 3'd6);
  assign is_commit  = mapped & (apb_paddr[4:2] == 3'd7);

  assign access   = apb_psel & apb_penable;
  assign crossing = apb_pwrite & (is_ctrl | is_bound | is_spare | (is_commit & apb_pwdata[0]));

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        started;
  logic        fresh;
  logic        send_pending;
  logic        send_commit;
  logic        have_commit;
  logic        pready_q;

  logic        ctrl_enable;
  logic        ctrl_ref_valid;
  logic [28:0] rd_base;
  logic [28:0] wr_base;
  logic [15:0] bound;
  logic [13:0] tiles_y;
  logic [13:0] tiles_c;
  logic [15:0] spare;
  logic        committed_ref_valid;
  logic [28:0] committed_rd_base;
  logic [28:0] committed_wr_base;
  logic [13:0] committed_tiles_y;
  logic [13:0] committed_tiles_c;
  logic [1:0]  sequence_number;
  logic        axi_error;
  logic        framing_error;
  logic        format_error;
  logic        commit_pending;

  logic        apply_plain;
  logic        apply_crossing;
  logic        start;
  logic        commit_now;
  logic        status_capture;
  logic        resend;
  logic        resend_commit;
  logic        taken;
  logic        enable_next;
  logic [15:0] bound_next;
  logic [15:0] spare_next;
  logic [1:0]  sequence_next;

  // A plain write completes in its first access cycle. A write that the core
  // must see is applied when the crossing is free, and completes once the
  // core has acknowledged the transfer that carries it.
  assign apply_plain    = access & apb_pwrite & pready_q;
  assign apply_crossing = access & crossing & ~started & ~fresh & (state == IDLE);
  assign start          = (state == IDLE) & (apply_crossing | send_pending);
  assign commit_now     = apply_crossing & is_commit;

  assign resend         = status_capture & report_resend;
  assign resend_commit  = resend & have_commit;
  assign taken          = status_capture & report_taken & (report_sequence == sequence_number);

  assign enable_next    = (apply_crossing & is_ctrl) ? apb_pwdata[0] : ctrl_enable;
  assign bound_next     = (apply_crossing & is_bound) ? apb_pwdata[15:0] : bound;
  assign spare_next     = (apply_crossing & is_spare) ? apb_pwdata[15:0] : spare;
  assign sequence_next  = sequence_number + {1'b0, commit_now | resend_commit};

  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_enable     <= 1'b0;
      ctrl_ref_valid  <= 1'b0;
      rd_base         <= 29'd0;
      wr_base         <= 29'd0;
      bound           <= 16'd0;
      tiles_y         <= 14'd0;
      tiles_c         <= 14'd0;
      spare           <= 16'd0;
      sequence_number <= 2'd0;
      have_commit     <= 1'b0;
    end else begin
      ctrl_enable     <= enable_next;
      bound           <= bound_next;
      spare           <= spare_next;
      sequence_number <= sequence_next;
      if (apply_crossing & is_ctrl) begin
        ctrl_ref_valid <= apb_pwdata[1];
      end
      if (apply_plain & is_rd_base) begin
        rd_base <= apb_pwdata[28:0];
      end
      if (apply_plain & is_wr_base) begin
        wr_base <= apb_pwdata[28:0];
      end
      if (apply_plain & is_count) begin
        tiles_y <= apb_pwdata[13:0];
        tiles_c <= apb_pwdata[29:16];
      end
      if (commit_now) begin
        have_commit <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      committed_ref_valid <= 1'b0;
      committed_rd_base   <= 29'd0;
      committed_wr_base   <= 29'd0;
      committed_tiles_y   <= 14'd0;
      committed_tiles_c   <= 14'd0;
    end else if (commit_now) begin
      committed_ref_valid <= ctrl_ref_valid;
      committed_rd_base   <= rd_base;
      committed_wr_base   <= wr_base;
      committed_tiles_y   <= tiles_y;
      committed_tiles_c   <= tiles_c;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer
  // --------------------------------------------------------------------------

  tnr_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (config_acknowledge),
    .q     (acknowledge_sync)
  );

  // After a reset the request starts only once the acknowledge of an
  // interrupted transfer has dropped.
  always_ff @(posedge pclk) begin
    if (reset) begin
      state          <= RELEASE;
      config_request <= 1'b0;
      started        <= 1'b0;
      send_pending   <= 1'b1;
      send_commit    <= 1'b0;
      fresh          <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state          <= REQUEST;
            config_request <= 1'b1;
            started        <= apply_crossing;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            state          <= RELEASE;
            config_request <= 1'b0;
            started        <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase

      if (start) begin
        send_pending <= 1'b0;
        send_commit  <= 1'b0;
        fresh        <= 1'b0;
      end else begin
        send_pending <= send_pending | resend;
        send_commit  <= send_commit | resend_commit;
      end
    end
  end

  // The held data changes only when a transfer starts
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_enable    <= enable_next;
      hold_bound     <= bound_next;
      hold_spare     <= spare_next;
      hold_commit    <= commit_now | resend_commit | send_commit;
      hold_fresh     <= fresh;
      hold_sequence  <= sequence_next;
      hold_ref_valid <= commit_now ? ctrl_ref_valid : committed_ref_valid;
      hold_rd_base   <= commit_now ? rd_base : committed_rd_base;
      hold_wr_base   <= commit_now ? wr_base : committed_wr_base;
      hold_tiles_y   <= commit_now ? tiles_y : committed_tiles_y;
      hold_tiles_c   <= commit_now ? tiles_c : committed_tiles_c;
    end
  end

  // --------------------------------------------------------------------------
  // Status transfer
  // --------------------------------------------------------------------------

  logic status_request_sync;

  tnr_sync u_status_request_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // The acknowledge follows the request even in reset, so events that arrive
  // during an APB reset are taken and lost.
  always_ff @(posedge pclk) begin
    status_acknowledge <= status_request_sync;
  end

  assign status_capture = status_request_sync & ~status_acknowledge & ~reset;

  // An event wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (reset) begin
      axi_error      <= 1'b0;
      framing_error  <= 1'b0;
      format_error   <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (apply_plain & is_status) begin
        axi_error     <= ~apb_pwdata[0] & axi_error;
        framing_error <= ~apb_pwdata[1] & framing_error;
        format_error  <= ~apb_pwdata[2] & format_error;
      end
      if (status_capture & report_axi_error) begin
        axi_error <= 1'b1;
      end
      if (status_capture & report_framing_error) begin
        framing_error <= 1'b1;
      end
      if (status_capture & report_format_error) begin
        format_error <= 1'b1;
      end
      if (commit_now | resend_commit) begin
        commit_pending <= 1'b1;
      end else if (taken) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and ready
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (apb_psel & ~pready_q) begin
      apb_prdata <= 32'd0;
      if (is_ctrl) begin
        apb_prdata[1:0] <= {ctrl_ref_valid, ctrl_enable};
      end
      if (is_status) begin
        apb_prdata[8] <= commit_pending;
        apb_prdata[2] <= format_error;
        apb_prdata[1] <= framing_error;
        apb_prdata[0] <= axi_error;
      end
      if (is_rd_base) begin
        apb_prdata[28:0] <= rd_base;
      end
      if (is_wr_base) begin
        apb_prdata[28:0] <= wr_base;
      end
      if (is_bound) begin
        apb_prdata[15:0] <= bound;
      end
      if (is_count) begin
        apb_prdata[13:0]  <= tiles_y;
        apb_prdata[29:16] <= tiles_c;
      end
      if (is_spare) begin
        apb_prdata[15:0] <= spare;
      end
    end
  end

  // Reads and plain writes end in the first access cycle. An access whose
  // setup cycle fell in the reset ends one cycle later.
  always_ff @(posedge pclk) begin
    if (reset) begin
      pready_q <= 1'b0;
    end else begin
      pready_q <= apb_psel & ~pready_q & ~crossing;
    end
  end

  assign apb_pready  = (pready_q | ((state == REQUEST) & acknowledge_sync & started)) & ~reset;
  assign apb_pslverr = 1'b0;

endmodule

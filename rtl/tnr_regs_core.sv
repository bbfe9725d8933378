// ----------------------------------------------------------------------------
// tnr_regs_core.sv    Configuration shadow and status events, clk side
// ----------------------------------------------------------------------------

module tnr_regs_core (
  input  logic        clk,
  input  logic        reset,

  input  logic        config_request,
  output logic        config_acknowledge,
  input  logic        hold_enable,
  input  logic [15:0] hold_bound,
  input  logic [15:0] hold_spare,
  input  logic        hold_commit,
  input  logic [1:0]  hold_sequence,
  input  logic        hold_ref_valid,
  input  logic [28:0] hold_rd_base,
  input  logic [28:0] hold_wr_base,
  input  logic [13:0] hold_tiles_y,
  input  logic [13:0] hold_tiles_c,

  output logic        status_request,
  input  logic        status_acknowledge,
  output logic        report_axi_error,
  output logic        report_framing_error,
  output logic        report_format_error,
  output logic        report_taken,
  output logic [1:0]  report_sequence,
  output logic        report_resend,

  output logic        cfg_enable,
  output logic [15:0] cfg_bound,
  output logic [15:0] cfg_spare,
  output logic        cfg_commit_valid,
  output logic        cfg_ref_valid,
  output logic [28:0] cfg_rd_base,
  output logic [28:0] cfg_wr_base,
  output logic [13:0] cfg_tiles_y,
  output logic [13:0] cfg_tiles_c,

  input  logic        st_axi_error,
  input  logic        st_framing_error,
  input  logic        st_format_error,
  input  logic        st_commit_taken
);

  // --------------------------------------------------------------------------
  // Configuration transfer
  // --------------------------------------------------------------------------

  logic       request_sync;
  logic       capture;
  logic [1:0] sequence_number;
  logic [1:0] sequence_taken;

  tnr_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (config_request),
    .q     (request_sync)
  );

  // The core takes no transfer while in reset, so an APB write waits for it
  assign capture = request_sync & ~config_acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable       <= 1'b0;
      cfg_bound        <= 16'd0;
      cfg_spare        <= 16'd0;
      cfg_commit_valid <= 1'b0;
      cfg_ref_valid    <= 1'b0;
      cfg_rd_base      <= 29'd0;
      cfg_wr_base      <= 29'd0;
      cfg_tiles_y      <= 14'd0;
      cfg_tiles_c      <= 14'd0;
      sequence_number  <= 2'd0;
    end else begin
      cfg_commit_valid <= capture & hold_commit;
      if (capture) begin
        cfg_enable <= hold_enable;
        cfg_bound  <= hold_bound;
        cfg_spare  <= hold_spare;
      end
      if (capture & hold_commit) begin
        cfg_ref_valid   <= hold_ref_valid;
        cfg_rd_base     <= hold_rd_base;
        cfg_wr_base     <= hold_wr_base;
        cfg_tiles_y     <= hold_tiles_y;
        cfg_tiles_c     <= hold_tiles_c;
        sequence_number <= hold_sequence;
      end
    end
  end

  // The sequencer reports a take one cycle after it copied the set, so the
  // number of that set is the one of the cycle before.
  always_ff @(posedge clk) begin
    sequence_taken <= sequence_number;
  end

  // --------------------------------------------------------------------------
  // Status transfer
  // --------------------------------------------------------------------------

  logic       acknowledge_sync;
  logic       send;
  logic       axi_event;
  logic       framing_event;
  logic       format_event;
  logic       taken_event;
  logic [1:0] taken_sequence;
  logic       resend_event;
  logic [5:0] settle;

  tnr_sync u_acknowledge_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (status_acknowledge),
    .q     (acknowledge_sync)
  );

  // A reset can cut a request that the APB side still takes up to two pclk
  // cycles later, so the held report stays unchanged for 32 cycles after the
  // reset until that acknowledge has had time to show.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 6'd0;
    end else if (!settle[5]) begin
      settle <= settle + 6'd1;
    end
  end

  assign send = settle[5] & ~reset & ~status_request & ~acknowledge_sync &
                (axi_event | framing_event | format_event | taken_event | resend_event);

  // The resend request is raised by the reset itself
  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      axi_event      <= 1'b0;
      framing_event  <= 1'b0;
      format_event   <= 1'b0;
      taken_event    <= 1'b0;
      resend_event   <= 1'b1;
    end else begin
      if (send) begin
        status_request <= 1'b1;
      end else if (acknowledge_sync) begin
        status_request <= 1'b0;
      end
      axi_event     <= (axi_event & ~send) | st_axi_error;
      framing_event <= (framing_event & ~send) | st_framing_error;
      format_event  <= (format_event & ~send) | st_format_error;
      taken_event   <= (taken_event & ~send) | st_commit_taken;
      resend_event  <= resend_event & ~send;
    end
  end

  always_ff @(posedge clk) begin
    if (st_commit_taken) begin
      taken_sequence <= sequence_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      report_axi_error     <= axi_event;
      report_framing_error <= framing_event;
      report_format_error  <= format_event;
      report_taken         <= taken_event;
      report_sequence      <= taken_sequence;
      report_resend        <= resend_event;
    end
  end

endmodule

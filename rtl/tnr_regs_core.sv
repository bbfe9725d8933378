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
  input  logic        hold_fresh,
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
  output logic        cfg_enable_lead,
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
  logic       renumber;
  logic       settled;
  logic [6:0] settle;
  logic [1:0] sequence_number;
  logic [1:0] sequence_taken;

  tnr_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (config_request),
    .q     (request_sync)
  );

  // Both synchronizers assert synchronously, so presetn that falls while
  // rst_n is low can reach the APB registers up to four pclk edges after the
  // core reset has ended. The core takes no transfer and sends no report
  // for 64 cycles after its reset, until such an APB reset has cleared any
  // request that was raised before it. An APB write waits for that.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 7'd0;
    end else if (!settle[6]) begin
      settle <= settle + 7'd1;
    end
  end

  assign settled = settle[6] & ~reset;
  assign capture = request_sync & ~config_acknowledge & settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_sync & settled;
    end
  end

  // The first transfer after an APB reset renumbers the sets kept through
  // it, since the APB side counts COMMITs from 0 again. A kept set's take
  // then matches no COMMIT made after the reset.
  assign renumber = capture & hold_fresh;

  // The input port forms its registered ready a cycle before the sample it
  // takes, from cfg_enable_lead, and the sample carries cfg_enable. ENABLE
  // therefore reaches the port's ready one cycle ahead of the samples, so
  // that a sample 0 is taken only when the ENABLE it carries is high.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable_lead  <= 1'b0;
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
      cfg_enable       <= cfg_enable_lead;
      if (capture) begin
        cfg_enable_lead <= hold_enable;
        cfg_bound       <= hold_bound;
        cfg_spare       <= hold_spare;
      end
      if (capture & hold_commit) begin
        cfg_ref_valid   <= hold_ref_valid;
        cfg_rd_base     <= hold_rd_base;
        cfg_wr_base     <= hold_wr_base;
        cfg_tiles_y     <= hold_tiles_y;
        cfg_tiles_c     <= hold_tiles_c;
      end
      if ((capture & hold_commit) | renumber) begin
        sequence_number <= hold_sequence;
      end
    end
  end

  // The sequencer reports a take one cycle after it copied the set, so the
  // number of that set is the one of the cycle before.
  always_ff @(posedge clk) begin
    sequence_taken <= renumber ? hold_sequence : sequence_number;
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

  tnr_sync u_acknowledge_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (status_acknowledge),
    .q     (acknowledge_sync)
  );

  // A reset can cut a request that the APB side still takes up to two pclk
  // cycles later, so the held report also stays unchanged until settled.
  assign send = settled & ~status_request & ~acknowledge_sync &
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
    if (renumber) begin
      taken_sequence <= hold_sequence;
    end else if (st_commit_taken) begin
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

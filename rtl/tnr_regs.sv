// ----------------------------------------------------------------------------
// tnr_regs.sv    Register file and its clock-domain crossings
// ----------------------------------------------------------------------------

module tnr_regs (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        clk,
  input  logic        core_reset,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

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

  logic        config_request;
  logic        config_acknowledge;
  logic        hold_enable;
  logic [15:0] hold_bound;
  logic [15:0] hold_spare;
  logic        hold_commit;
  logic        hold_fresh;
  logic [1:0]  hold_sequence;
  logic        hold_ref_valid;
  logic [28:0] hold_rd_base;
  logic [28:0] hold_wr_base;
  logic [13:0] hold_tiles_y;
  logic [13:0] hold_tiles_c;

  logic        status_request;
  logic        status_acknowledge;
  logic        report_axi_error;
  logic        report_framing_error;
  logic        report_format_error;
  logic        report_taken;
  logic [1:0]  report_sequence;
  logic        report_resend;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  tnr_regs_apb u_apb (
    .pclk                 (pclk),
    .reset                (apb_reset),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .hold_enable          (hold_enable),
    .hold_bound           (hold_bound),
    .hold_spare           (hold_spare),
    .hold_commit          (hold_commit),
    .hold_fresh           (hold_fresh),
    .hold_sequence        (hold_sequence),
    .hold_ref_valid       (hold_ref_valid),
    .hold_rd_base         (hold_rd_base),
    .hold_wr_base         (hold_wr_base),
    .hold_tiles_y         (hold_tiles_y),
    .hold_tiles_c         (hold_tiles_c),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .report_axi_error     (report_axi_error),
    .report_framing_error (report_framing_error),
    .report_format_error  (report_format_error),
    .report_taken         (report_taken),
    .report_sequence      (report_sequence),
    .report_resend        (report_resend)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  tnr_regs_core u_core (
    .clk                  (clk),
    .reset                (core_reset),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .hold_enable          (hold_enable),
    .hold_bound           (hold_bound),
    .hold_spare           (hold_spare),
    .hold_commit          (hold_commit),
    .hold_fresh           (hold_fresh),
    .hold_sequence        (hold_sequence),
    .hold_ref_valid       (hold_ref_valid),
    .hold_rd_base         (hold_rd_base),
    .hold_wr_base         (hold_wr_base),
    .hold_tiles_y         (hold_tiles_y),
    .hold_tiles_c         (hold_tiles_c),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .report_axi_error     (report_axi_error),
    .report_framing_error (report_framing_error),
    .report_format_error  (report_format_error),
    .report_taken         (report_taken),
    .report_sequence      (report_sequence),
    .report_resend        (report_resend),
    .cfg_enable           (cfg_enable),
    .cfg_enable_lead      (cfg_enable_lead),
    .cfg_bound            (cfg_bound),
    .cfg_spare            (cfg_spare),
    .cfg_commit_valid     (cfg_commit_valid),
    .cfg_ref_valid        (cfg_ref_valid),
    .cfg_rd_base          (cfg_rd_base),
    .cfg_wr_base          (cfg_wr_base),
    .cfg_tiles_y          (cfg_tiles_y),
    .cfg_tiles_c          (cfg_tiles_c),
    .st_axi_error         (st_axi_error),
    .st_framing_error     (st_framing_error),
    .st_format_error      (st_format_error),
    .st_commit_taken      (st_commit_taken)
  );

endmodule

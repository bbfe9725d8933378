// ----------------------------------------------------------------------------
// tnr_store.sv    Store control: sequencer, base store, AXI master
// ----------------------------------------------------------------------------

module tnr_store #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         first_valid,
  input  logic [1:0]   first_plane,
  input  logic [15:0]  first_tile,
  input  logic [39:0]  first_weight,
  input  logic         first_enable,
  input  logic [15:0]  first_bound,
  input  logic [15:0]  first_spare,
  output logic         first_accept,
  output logic         first_ready,
  input  logic         tile_drop,
  input  logic         tile_drop_slot,

  output logic         tile_start,
  output logic         tile_slot,
  output logic [13:0]  tile_linear,
  output logic         tile_use_ref,
  output logic         tile_store,
  output logic [39:0]  tile_weight,
  output logic [15:0]  tile_bound,
  output logic [15:0]  tile_spare,
  output logic [28:0]  tile_wr_base,
  output logic [1:0]   tile_frame,

  input  logic         cfg_enable,
  input  logic         cfg_enable_lead,
  input  logic         cfg_commit_valid,
  input  logic         cfg_ref_valid,
  input  logic [28:0]  cfg_rd_base,
  input  logic [28:0]  cfg_wr_base,
  input  logic [13:0]  cfg_tiles_y,
  input  logic [13:0]  cfg_tiles_c,

  output logic         st_axi_error,
  output logic         st_framing_error,
  output logic         st_format_error,
  output logic         st_commit_taken,

  output logic         rd_beat_valid,
  input  logic         rd_beat_ready,
  output logic         rd_beat_slot,
  output logic [6:0]   rd_beat_index,
  output logic [127:0] rd_beat_data,
  output logic         pf_done_valid,
  output logic         pf_done_slot,
  output logic         pf_done_ok,
  output logic [13:0]  pf_done_linear,
  output logic [1:0]   pf_done_frame,
  input  logic [1:0]   ref_ready,
  input  logic [1:0]   ref_ok,
  input  logic         ref_release_valid,
  input  logic         ref_release_slot,

  output logic         base_ref_valid,
  output logic         base_ref_slot,
  output logic [51:0]  base_ref_data,
  input  logic         base_ref_taken,
  input  logic         base_wr_valid,
  input  logic         base_wr_slot,
  input  logic [51:0]  base_wr_data,

  input  logic         packed_valid,
  input  logic         packed_slot,
  input  logic [7:0]   packed_beats,
  output logic         dr_req_valid,
  input  logic         dr_req_ready,
  output logic         dr_req_slot,
  output logic [6:0]   dr_req_beat,
  input  logic         dr_rsp_valid,
  input  logic [127:0] dr_rsp_data,
  output logic         dr_release_valid,
  output logic         dr_release_slot,

  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic        prefetch_start;
  logic        prefetch_slot;
  logic [28:0] prefetch_address;
  logic [13:0] prefetch_linear;
  logic [1:0]  prefetch_frame;
  logic        prefetch_idle;
  logic        prefetch_hit;
  logic        base_free;
  logic        drain_full;
  logic        read_error;
  logic        write_error;

  // --------------------------------------------------------------------------
  // Tile sequencer
  // --------------------------------------------------------------------------

  tnr_store_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .first_valid       (first_valid),
    .first_plane       (first_plane),
    .first_tile        (first_tile),
    .first_weight      (first_weight),
    .first_enable      (first_enable),
    .first_bound       (first_bound),
    .first_spare       (first_spare),
    .first_accept      (first_accept),
    .first_ready       (first_ready),
    .tile_drop         (tile_drop),
    .tile_start        (tile_start),
    .tile_slot         (tile_slot),
    .tile_linear       (tile_linear),
    .tile_use_ref      (tile_use_ref),
    .tile_store        (tile_store),
    .tile_weight       (tile_weight),
    .tile_bound        (tile_bound),
    .tile_spare        (tile_spare),
    .tile_wr_base      (tile_wr_base),
    .tile_frame        (tile_frame),
    .cfg_enable        (cfg_enable),
    .cfg_enable_lead   (cfg_enable_lead),
    .cfg_commit_valid  (cfg_commit_valid),
    .cfg_ref_valid     (cfg_ref_valid),
    .cfg_rd_base       (cfg_rd_base),
    .cfg_wr_base       (cfg_wr_base),
    .cfg_tiles_y       (cfg_tiles_y),
    .cfg_tiles_c       (cfg_tiles_c),
    .st_framing_error  (st_framing_error),
    .st_format_error   (st_format_error),
    .st_commit_taken   (st_commit_taken),
    .prefetch_start    (prefetch_start),
    .prefetch_slot     (prefetch_slot),
    .prefetch_address  (prefetch_address),
    .prefetch_linear   (prefetch_linear),
    .prefetch_frame    (prefetch_frame),
    .prefetch_idle     (prefetch_idle),
    .prefetch_hit      (prefetch_hit),
    .pf_done_valid     (pf_done_valid),
    .pf_done_ok        (pf_done_ok),
    .ref_ready         (ref_ready),
    .ref_ok            (ref_ok),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .base_free         (base_free),
    .drain_full        (drain_full)
  );

  // --------------------------------------------------------------------------
  // Base store
  // --------------------------------------------------------------------------

  tnr_store_base #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_base (
    .clk            (clk),
    .reset          (reset),
    .free           (base_free),
    .tile_start     (tile_start),
    .tile_slot      (tile_slot),
    .tile_linear    (tile_linear),
    .tile_store     (tile_store),
    .tile_use_ref   (tile_use_ref),
    .tile_drop      (tile_drop),
    .tile_drop_slot (tile_drop_slot),
    .base_ref_valid (base_ref_valid),
    .base_ref_slot  (base_ref_slot),
    .base_ref_data  (base_ref_data),
    .base_ref_taken (base_ref_taken),
    .base_wr_valid  (base_wr_valid),
    .base_wr_slot   (base_wr_slot),
    .base_wr_data   (base_wr_data)
  );

  // --------------------------------------------------------------------------
  // AXI read prefetch
  // --------------------------------------------------------------------------

  tnr_store_axi_read u_axi_read (
    .clk            (clk),
    .reset          (reset),
    .start          (prefetch_start),
    .start_slot     (prefetch_slot),
    .start_address  (prefetch_address),
    .start_linear   (prefetch_linear),
    .start_frame    (prefetch_frame),
    .idle           (prefetch_idle),
    .rd_beat_valid  (rd_beat_valid),
    .rd_beat_ready  (rd_beat_ready),
    .rd_beat_slot   (rd_beat_slot),
    .rd_beat_index  (rd_beat_index),
    .rd_beat_data   (rd_beat_data),
    .pf_done_valid  (pf_done_valid),
    .pf_done_slot   (pf_done_slot),
    .pf_done_ok     (pf_done_ok),
    .pf_done_linear (pf_done_linear),
    .pf_done_frame  (pf_done_frame),
    .axi_error      (read_error),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // --------------------------------------------------------------------------
  // AXI write drain
  // --------------------------------------------------------------------------

  tnr_store_axi_write u_axi_write (
    .clk              (clk),
    .reset            (reset),
    .tile_start       (tile_start),
    .tile_slot        (tile_slot),
    .tile_store       (tile_store),
    .tile_linear      (tile_linear),
    .tile_wr_base     (tile_wr_base),
    .tile_drop        (tile_drop),
    .full             (drain_full),
    .check_address    (prefetch_address),
    .check_hit        (prefetch_hit),
    .packed_valid     (packed_valid),
    .packed_slot      (packed_slot),
    .packed_beats     (packed_beats),
    .dr_req_valid     (dr_req_valid),
    .dr_req_ready     (dr_req_ready),
    .dr_req_slot      (dr_req_slot),
    .dr_req_beat      (dr_req_beat),
    .dr_rsp_valid     (dr_rsp_valid),
    .dr_rsp_data      (dr_rsp_data),
    .dr_release_valid (dr_release_valid),
    .dr_release_slot  (dr_release_slot),
    .axi_error        (write_error),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready)
  );

  assign st_axi_error = read_error | write_error;

endmodule

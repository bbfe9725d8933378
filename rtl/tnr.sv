// ----------------------------------------------------------------------------
// tnr.sv    Hanksite-TNR top level and input port
// ----------------------------------------------------------------------------

module tnr #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [9:0]   pix_in_data,
  input  logic [1:0]   pix_in_plane,
  input  logic [15:0]  pix_in_tile,
  input  logic [39:0]  pix_in_weight,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [9:0]   pix_out_data,
  output logic         pix_out_last,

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
  output logic         axi_rready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int SAMPLES = TILE_WIDTH * TILE_WIDTH;
  localparam int COUNT_BITS = $clog2(SAMPLES);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       core_reset;
  logic       reset_reduce;
  logic       reset_blend;
  logic       reset_decompress;
  logic       reset_compress;
  logic       reset_store;
  logic       reset_regs;
  logic       apb_reset;

  // One copy of the core reset for each unit and one for the input port
  tnr_reset_sync #(
    .COPIES (7)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      ({reset_regs, reset_store, reset_compress, reset_decompress, reset_blend, reset_reduce, core_reset})
  );

  tnr_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset)
  );

  // Chains are stitched by the flow, which drives these ports from the last
  // scan flop of each chain.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Tile descriptor bus
  // --------------------------------------------------------------------------

  logic         tile_start;
  logic         tile_slot;
  logic [13:0]  tile_linear;
  logic         tile_use_ref;
  logic         tile_store;
  logic [39:0]  tile_weight;
  logic [15:0]  tile_bound;
  logic [15:0]  tile_spare;
  logic [28:0]  tile_wr_base;
  logic [1:0]   tile_frame;
  logic         tile_drop;
  logic         tile_drop_slot;
  logic         cfg_enable;
  logic         cfg_enable_lead;
  logic [15:0]  cfg_bound;
  logic [15:0]  cfg_spare;

  // --------------------------------------------------------------------------
  // Input port: pin register and two-entry skid buffer
  // --------------------------------------------------------------------------

  // The pin register loads in every cycle, so pix_in_valid fans out to one
  // flop instead of to every data flop of the slice. A sample in it that the
  // tag logic does not take at once moves into the skid buffer. Each sample
  // carries ENABLE, ERROR_BOUND and SPARE as they were when the pin accepted
  // it, and a tile takes those of its sample 0.
  logic         land_valid;
  logic [9:0]   land_data;
  logic [1:0]   land_plane;
  logic [15:0]  land_tile;
  logic [39:0]  land_weight;
  logic         land_enable;
  logic [15:0]  land_bound;
  logic [15:0]  land_spare;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic [9:0]   skid_data   [2];
  logic [1:0]   skid_plane  [2];
  logic [15:0]  skid_tile   [2];
  logic [39:0]  skid_weight [2];
  logic         skid_enable [2];
  logic [15:0]  skid_bound  [2];
  logic [15:0]  skid_spare  [2];
  logic         skid_push;
  logic         skid_pop;
  logic         slice_pop;
  logic         land_valid_next;
  logic [1:0]   skid_count_next;

  always_ff @(posedge clk) begin
    land_data   <= pix_in_data;
    land_plane  <= pix_in_plane;
    land_tile   <= pix_in_tile;
    land_weight <= pix_in_weight;
    land_enable <= cfg_enable;
    land_bound  <= cfg_bound;
    land_spare  <= cfg_spare;
  end

  assign land_valid_next = pix_in_valid & pix_in_ready;
  assign skid_pop        = slice_pop & (skid_count != 2'd0);
  assign skid_push       = land_valid & ~(slice_pop & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail]   <= land_data;
      skid_plane[skid_tail]  <= land_plane;
      skid_tile[skid_tail]   <= land_tile;
      skid_weight[skid_tail] <= land_weight;
      skid_enable[skid_tail] <= land_enable;
      skid_bound[skid_tail]  <= land_bound;
      skid_spare[skid_tail]  <= land_spare;
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Pin-side sample count. It counts the samples that have passed the pin
  // register, and restarts where a tag change opens a tile, so that the port
  // can hold off the sample 0 of a tile until the sequencer and the blend
  // can start it.
  logic [COUNT_BITS-1:0] pin_count;
  logic [COUNT_BITS-1:0] pin_count_stay;
  logic [COUNT_BITS-1:0] pin_count_next;
  logic [COUNT_BITS-1:0] pin_count_step;
  logic                  tag_change;
  logic                  in_valid;
  logic                  first_ready;
  logic                  start_allow;
  logic                  start_ready;
  logic                  ready_if_taken;
  logic                  ready_if_idle;

  always_comb begin
    pin_count_stay = pin_count;
    if (tag_change & in_valid) begin
      pin_count_stay = COUNT_BITS'(skid_count);
    end
  end

  assign pin_count_next = pin_count_stay + COUNT_BITS'(land_valid);
  assign start_ready    = first_ready & start_allow;
  assign pin_count_step = pin_count_next + 1'b1;

  // Both outcomes of the pin handshake are formed from registers, and
  // pix_in_valid only selects between them, to keep the pin path short.
  assign ready_if_taken = (skid_count_next == 2'd0) & ~((pin_count_step == '0) & ~start_ready);
  assign ready_if_idle  = (skid_count_next != 2'd2) & ~((pin_count_next == '0) & ~start_ready);

  // Ready leaves room for the sample in the pin register and one more
  always_ff @(posedge clk) begin
    if (core_reset) begin
      land_valid   <= 1'b0;
      skid_count   <= 2'd0;
      skid_head    <= 1'b0;
      skid_tail    <= 1'b0;
      pin_count    <= '0;
      pix_in_ready <= 1'b0;
    end else begin
      land_valid   <= land_valid_next;
      skid_count   <= skid_count_next;
      pin_count    <= pin_count_next;
      pix_in_ready <= land_valid_next ? ready_if_taken : ready_if_idle;
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample count, tag check and drop padding
  // --------------------------------------------------------------------------

  logic                  head_valid;
  logic [9:0]            head_data;
  logic [1:0]            head_plane;
  logic [15:0]           head_tile;
  logic [39:0]           head_weight;
  logic                  head_enable;
  logic [15:0]           head_bound;
  logic [15:0]           head_spare;
  logic [COUNT_BITS-1:0] sample_count;
  logic                  tile_open;
  logic                  padding;
  logic [1:0]            open_plane;
  logic [15:0]           open_tile;
  logic                  open_slot;
  logic                  in_allow;
  logic                  first_valid;
  logic                  first_accept;
  logic [9:0]            in_sample;
  logic                  in_first;
  logic                  in_last;

  assign head_valid  = (skid_count != 2'd0) | land_valid;
  assign head_data   = (skid_count != 2'd0) ? skid_data[skid_head]   : land_data;
  assign head_plane  = (skid_count != 2'd0) ? skid_plane[skid_head]  : land_plane;
  assign head_tile   = (skid_count != 2'd0) ? skid_tile[skid_head]   : land_tile;
  assign head_weight = (skid_count != 2'd0) ? skid_weight[skid_head] : land_weight;
  assign head_enable = (skid_count != 2'd0) ? skid_enable[skid_head] : land_enable;
  assign head_bound  = (skid_count != 2'd0) ? skid_bound[skid_head]  : land_bound;
  assign head_spare  = (skid_count != 2'd0) ? skid_spare[skid_head]  : land_spare;

  assign tag_change  = tile_open & head_valid & ~padding &
                       ((head_plane != open_plane) | (head_tile != open_tile));
  assign first_valid = ~tile_open & head_valid & in_allow;

  // Sample 0 goes in with the sequencer's accept. A tag change inside a tile
  // closes it with zero samples, and the waiting sample opens the next tile.
  always_comb begin
    in_valid  = 1'b0;
    in_sample = head_data;
    in_first  = 1'b0;
    slice_pop = 1'b0;
    if (!tile_open) begin
      in_valid  = first_accept;
      in_first  = 1'b1;
      slice_pop = first_accept;
    end else if (padding || tag_change) begin
      in_valid  = in_allow;
      in_sample = 10'd0;
    end else begin
      in_valid  = head_valid & in_allow;
      slice_pop = head_valid & in_allow;
    end
  end

  assign in_last = tile_open & (sample_count == COUNT_BITS'(SAMPLES - 1));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_count <= '0;
      tile_open    <= 1'b0;
      padding      <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        sample_count <= '0;
        tile_open    <= 1'b0;
        padding      <= 1'b0;
      end else begin
        sample_count <= sample_count + 1'b1;
        tile_open    <= 1'b1;
        if (tag_change) begin
          padding <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      open_plane <= head_plane;
      open_tile  <= head_tile;
      open_slot  <= tile_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_drop <= 1'b0;
    end else begin
      tile_drop <= tag_change & in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_drop_slot <= open_slot;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic         g0_valid;
  logic [9:0]   g0_data;
  logic         g1_valid;
  logic [12:0]  g1_data;
  logic         g2_valid;
  logic [12:0]  g2_data;
  logic         g3_valid;
  logic [12:0]  g3_data;
  logic         g4_valid;
  logic [12:0]  g4_data;

  tnr_reduce #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_reduce (
    .clk        (clk),
    .reset      (reset_reduce),
    .scan_mode  (scan_mode),
    .in_valid   (in_valid),
    .in_sample  (in_sample),
    .in_first   (in_first),
    .in_last    (in_last),
    .g0_valid   (g0_valid),
    .g0_data    (g0_data),
    .g1_valid   (g1_valid),
    .g1_data    (g1_data),
    .g2_valid   (g2_valid),
    .g2_data    (g2_data),
    .g3_valid   (g3_valid),
    .g3_data    (g3_data),
    .g4_valid   (g4_valid),
    .g4_data    (g4_data)
  );

  logic         r0_valid;
  logic         r0_ready;
  logic [11:0]  r0_data;
  logic         rc_req_valid;
  logic         rc_req_ready;
  logic         rc_req_slot;
  logic [1:0]   rc_req_level;
  logic [7:0]   rc_req_index;
  logic         rc_rsp_valid;
  logic [11:0]  rc_rsp_data;
  logic         ref_release_valid;
  logic         ref_release_slot;
  logic         base_ref_valid;
  logic         base_ref_slot;
  logic [51:0]  base_ref_data;
  logic         base_ref_taken;
  logic         base_wr_valid;
  logic         base_wr_slot;
  logic [51:0]  base_wr_data;
  logic         pack_valid;
  logic         pack_ready;
  logic         pack_slot;
  logic [1:0]   pack_level;
  logic         pack_is_width;
  logic [11:0]  pack_value;
  logic         pack_last;
  logic         pack0_valid;
  logic         pack0_ready;
  logic         pack0_slot;
  logic         pack0_is_width;
  logic [15:0]  pack0_value;
  logic         pack0_last;

  tnr_blend #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_blend (
    .clk               (clk),
    .reset             (reset_blend),
    .scan_mode         (scan_mode),
    .tile_start        (tile_start),
    .tile_slot         (tile_slot),
    .tile_linear       (tile_linear),
    .tile_use_ref      (tile_use_ref),
    .tile_store        (tile_store),
    .tile_weight       (tile_weight),
    .tile_bound        (tile_bound),
    .tile_spare        (tile_spare),
    .tile_wr_base      (tile_wr_base),
    .tile_drop         (tile_drop),
    .tile_drop_slot    (tile_drop_slot),
    .in_allow          (in_allow),
    .start_allow       (start_allow),
    .in_valid          (in_valid),
    .g0_valid          (g0_valid),
    .g0_data           (g0_data),
    .g1_valid          (g1_valid),
    .g1_data           (g1_data),
    .g2_valid          (g2_valid),
    .g2_data           (g2_data),
    .g3_valid          (g3_valid),
    .g3_data           (g3_data),
    .g4_valid          (g4_valid),
    .g4_data           (g4_data),
    .r0_valid          (r0_valid),
    .r0_ready          (r0_ready),
    .r0_data           (r0_data),
    .rc_req_valid      (rc_req_valid),
    .rc_req_ready      (rc_req_ready),
    .rc_req_slot       (rc_req_slot),
    .rc_req_level      (rc_req_level),
    .rc_req_index      (rc_req_index),
    .rc_rsp_valid      (rc_rsp_valid),
    .rc_rsp_data       (rc_rsp_data),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .base_ref_valid    (base_ref_valid),
    .base_ref_slot     (base_ref_slot),
    .base_ref_data     (base_ref_data),
    .base_ref_taken    (base_ref_taken),
    .base_wr_valid     (base_wr_valid),
    .base_wr_slot      (base_wr_slot),
    .base_wr_data      (base_wr_data),
    .pack_valid        (pack_valid),
    .pack_ready        (pack_ready),
    .pack_slot         (pack_slot),
    .pack_level        (pack_level),
    .pack_is_width     (pack_is_width),
    .pack_value        (pack_value),
    .pack_last         (pack_last),
    .pack0_valid       (pack0_valid),
    .pack0_ready       (pack0_ready),
    .pack0_slot        (pack0_slot),
    .pack0_is_width    (pack0_is_width),
    .pack0_value       (pack0_value),
    .pack0_last        (pack0_last),
    .out_valid         (pix_out_valid),
    .out_ready         (pix_out_ready),
    .out_data          (pix_out_data),
    .out_last          (pix_out_last)
  );

  logic         rd_beat_valid;
  logic         rd_beat_ready;
  logic         rd_beat_slot;
  logic [6:0]   rd_beat_index;
  logic [127:0] rd_beat_data;
  logic         pf_done_valid;
  logic         pf_done_slot;
  logic         pf_done_ok;
  logic [13:0]  pf_done_linear;
  logic [1:0]   pf_done_frame;
  logic [1:0]   ref_ready;
  logic [1:0]   ref_ok;

  tnr_decompress #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_decompress (
    .clk               (clk),
    .reset             (reset_decompress),
    .scan_mode         (scan_mode),
    .tile_start        (tile_start),
    .tile_slot         (tile_slot),
    .tile_linear       (tile_linear),
    .tile_use_ref      (tile_use_ref),
    .tile_store        (tile_store),
    .tile_weight       (tile_weight),
    .tile_bound        (tile_bound),
    .tile_spare        (tile_spare),
    .tile_wr_base      (tile_wr_base),
    .tile_drop         (tile_drop),
    .tile_drop_slot    (tile_drop_slot),
    .rd_beat_valid     (rd_beat_valid),
    .rd_beat_ready     (rd_beat_ready),
    .rd_beat_slot      (rd_beat_slot),
    .rd_beat_index     (rd_beat_index),
    .rd_beat_data      (rd_beat_data),
    .pf_done_valid     (pf_done_valid),
    .pf_done_slot      (pf_done_slot),
    .pf_done_ok        (pf_done_ok),
    .pf_done_linear    (pf_done_linear),
    .pf_done_frame     (pf_done_frame),
    .ref_ready         (ref_ready),
    .ref_ok            (ref_ok),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .r0_valid          (r0_valid),
    .r0_ready          (r0_ready),
    .r0_data           (r0_data),
    .rc_req_valid      (rc_req_valid),
    .rc_req_ready      (rc_req_ready),
    .rc_req_slot       (rc_req_slot),
    .rc_req_level      (rc_req_level),
    .rc_req_index      (rc_req_index),
    .rc_rsp_valid      (rc_rsp_valid),
    .rc_rsp_data       (rc_rsp_data)
  );

  logic         packed_valid;
  logic         packed_slot;
  logic [7:0]   packed_beats;
  logic         dr_req_valid;
  logic         dr_req_ready;
  logic         dr_req_slot;
  logic [6:0]   dr_req_beat;
  logic         dr_rsp_valid;
  logic [127:0] dr_rsp_data;
  logic         dr_release_valid;
  logic         dr_release_slot;

  tnr_compress #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_compress (
    .clk              (clk),
    .reset            (reset_compress),
    .scan_mode        (scan_mode),
    .tile_start       (tile_start),
    .tile_slot        (tile_slot),
    .tile_linear      (tile_linear),
    .tile_use_ref     (tile_use_ref),
    .tile_store       (tile_store),
    .tile_weight      (tile_weight),
    .tile_bound       (tile_bound),
    .tile_spare       (tile_spare),
    .tile_wr_base     (tile_wr_base),
    .tile_frame       (tile_frame),
    .tile_drop        (tile_drop),
    .tile_drop_slot   (tile_drop_slot),
    .pack_valid       (pack_valid),
    .pack_ready       (pack_ready),
    .pack_slot        (pack_slot),
    .pack_level       (pack_level),
    .pack_is_width    (pack_is_width),
    .pack_value       (pack_value),
    .pack_last        (pack_last),
    .pack0_valid      (pack0_valid),
    .pack0_ready      (pack0_ready),
    .pack0_slot       (pack0_slot),
    .pack0_is_width   (pack0_is_width),
    .pack0_value      (pack0_value),
    .pack0_last       (pack0_last),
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
    .dr_release_slot  (dr_release_slot)
  );

  logic         cfg_commit_valid;
  logic         cfg_ref_valid;
  logic [28:0]  cfg_rd_base;
  logic [28:0]  cfg_wr_base;
  logic [13:0]  cfg_tiles_y;
  logic [13:0]  cfg_tiles_c;
  logic         st_axi_error;
  logic         st_framing_error;
  logic         st_format_error;
  logic         st_commit_taken;

  tnr_store #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_store (
    .clk              (clk),
    .reset            (reset_store),
    .scan_mode        (scan_mode),
    .first_valid      (first_valid),
    .first_plane      (head_plane),
    .first_tile       (head_tile),
    .first_weight     (head_weight),
    .first_enable     (head_enable),
    .first_bound      (head_bound),
    .first_spare      (head_spare),
    .first_accept     (first_accept),
    .first_ready      (first_ready),
    .tile_drop        (tile_drop),
    .tile_drop_slot   (tile_drop_slot),
    .tile_start       (tile_start),
    .tile_slot        (tile_slot),
    .tile_linear      (tile_linear),
    .tile_use_ref     (tile_use_ref),
    .tile_store       (tile_store),
    .tile_weight      (tile_weight),
    .tile_bound       (tile_bound),
    .tile_spare       (tile_spare),
    .tile_wr_base     (tile_wr_base),
    .tile_frame       (tile_frame),
    .cfg_enable       (cfg_enable),
    .cfg_enable_lead  (cfg_enable_lead),
    .cfg_commit_valid (cfg_commit_valid),
    .cfg_ref_valid    (cfg_ref_valid),
    .cfg_rd_base      (cfg_rd_base),
    .cfg_wr_base      (cfg_wr_base),
    .cfg_tiles_y      (cfg_tiles_y),
    .cfg_tiles_c      (cfg_tiles_c),
    .st_axi_error     (st_axi_error),
    .st_framing_error (st_framing_error),
    .st_format_error  (st_format_error),
    .st_commit_taken  (st_commit_taken),
    .rd_beat_valid    (rd_beat_valid),
    .rd_beat_ready    (rd_beat_ready),
    .rd_beat_slot     (rd_beat_slot),
    .rd_beat_index    (rd_beat_index),
    .rd_beat_data     (rd_beat_data),
    .pf_done_valid    (pf_done_valid),
    .pf_done_slot     (pf_done_slot),
    .pf_done_ok       (pf_done_ok),
    .pf_done_linear   (pf_done_linear),
    .pf_done_frame    (pf_done_frame),
    .ref_ready        (ref_ready),
    .ref_ok           (ref_ok),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .base_ref_valid   (base_ref_valid),
    .base_ref_slot    (base_ref_slot),
    .base_ref_data    (base_ref_data),
    .base_ref_taken   (base_ref_taken),
    .base_wr_valid    (base_wr_valid),
    .base_wr_slot     (base_wr_slot),
    .base_wr_data     (base_wr_data),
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
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready)
  );

  tnr_regs u_regs (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .clk              (clk),
    .core_reset       (reset_regs),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_enable       (cfg_enable),
    .cfg_enable_lead  (cfg_enable_lead),
    .cfg_bound        (cfg_bound),
    .cfg_spare        (cfg_spare),
    .cfg_commit_valid (cfg_commit_valid),
    .cfg_ref_valid    (cfg_ref_valid),
    .cfg_rd_base      (cfg_rd_base),
    .cfg_wr_base      (cfg_wr_base),
    .cfg_tiles_y      (cfg_tiles_y),
    .cfg_tiles_c      (cfg_tiles_c),
    .st_axi_error     (st_axi_error),
    .st_framing_error (st_framing_error),
    .st_format_error  (st_format_error),
    .st_commit_taken  (st_commit_taken)
  );

endmodule

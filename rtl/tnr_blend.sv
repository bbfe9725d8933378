// ----------------------------------------------------------------------------
// tnr_blend.sv    Expand, blend, quantize and collapse of each tile
// ----------------------------------------------------------------------------

module tnr_blend #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         tile_start,
  input  logic         tile_slot,
  input  logic [13:0]  tile_linear,
  input  logic         tile_use_ref,
  input  logic         tile_store,
  input  logic [39:0]  tile_weight,
  input  logic [15:0]  tile_bound,
  input  logic [15:0]  tile_spare,
  input  logic [28:0]  tile_wr_base,
  input  logic         tile_drop,
  input  logic         tile_drop_slot,

  output logic         in_allow,
  output logic         start_allow,
  input  logic         in_valid,

  input  logic         g0_valid,
  input  logic [9:0]   g0_data,
  input  logic         g1_valid,
  input  logic [12:0]  g1_data,
  input  logic         g2_valid,
  input  logic [12:0]  g2_data,
  input  logic         g3_valid,
  input  logic [12:0]  g3_data,
  input  logic         g4_valid,
  input  logic [12:0]  g4_data,

  input  logic         r0_valid,
  output logic         r0_ready,
  input  logic [11:0]  r0_data,

  output logic         rc_req_valid,
  input  logic         rc_req_ready,
  output logic         rc_req_slot,
  output logic [1:0]   rc_req_level,
  output logic [7:0]   rc_req_index,
  input  logic         rc_rsp_valid,
  input  logic [11:0]  rc_rsp_data,

  output logic         ref_release_valid,
  output logic         ref_release_slot,

  input  logic         base_ref_valid,
  input  logic         base_ref_slot,
  input  logic [51:0]  base_ref_data,
  output logic         base_ref_taken,
  output logic         base_wr_valid,
  output logic         base_wr_slot,
  output logic [51:0]  base_wr_data,

  output logic         pack_valid,
  input  logic         pack_ready,
  output logic         pack_slot,
  output logic [1:0]   pack_level,
  output logic         pack_is_width,
  output logic [11:0]  pack_value,
  output logic         pack_last,

  output logic         pack0_valid,
  input  logic         pack0_ready,
  output logic         pack0_slot,
  output logic         pack0_is_width,
  output logic [15:0]  pack0_value,
  output logic         pack0_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [9:0]   out_data,
  output logic         out_last
);

  localparam int N      = TILE_WIDTH;
  localparam int LOG_N  = $clog2(N);
  localparam int SB     = 2 * LOG_N;
  localparam int WORDS  = N * N / 4;
  localparam int ADDR_1 = 0;
  localparam int ADDR_2 = ADDR_1 + (N / 2) * (N / 2) / 4;
  localparam int ADDR_3 = ADDR_2 + (N / 4) * (N / 4) / 4;
  localparam int ADDR_4 = ADDR_3 + (((N / 8) * (N / 8) / 4 > 0) ? (N / 8) * (N / 8) / 4 : 1);

  logic unused_descriptor;

  assign unused_descriptor = ^{tile_linear, tile_store, tile_spare, tile_wr_base};

  // ==========================================================================
  // Tile descriptors by slot
  // ==========================================================================

  logic [39:0] slot_weight [2];
  logic [15:0] slot_bound [2];
  logic [1:0]  slot_use_ref;
  logic [1:0]  slot_drop;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      slot_weight[tile_slot]  <= tile_weight;
      slot_bound[tile_slot]   <= tile_bound;
      slot_use_ref[tile_slot] <= tile_use_ref;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_drop <= '0;
    end else begin
      if (tile_start) begin
        slot_drop[tile_slot] <= 1'b0;
      end
      if (tile_drop) begin
        slot_drop[tile_drop_slot] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Level 0 words
  // ==========================================================================

  logic [SB-1:0] g0_count;
  logic [2:0]    g0_in_seq;
  logic [39:0]   g0_collect;
  logic          g0_pending;
  logic [63:0]   g0_word;
  logic [7:0]    g0_addr;
  logic          g0_slot;
  logic          g0_gnt;
  logic [2:0]    g0_seq;
  logic [8:0]    g0_words;
  logic          g0_tile_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      g0_count  <= '0;
      g0_in_seq <= '0;
    end else if (g0_valid) begin
      g0_count <= g0_count + 1'b1;
      if (g0_count == SB'(N * N - 1)) begin
        g0_in_seq <= g0_in_seq + 1'b1;
      end
    end
  end

  // The word is written from the collect register in the cycle after its
  // last sample, since level 0 has the first priority on its buffer
  always_ff @(posedge clk) begin
    if (g0_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (g0_count[1:0] == 2'(lane)) begin
          g0_collect[10*lane +: 10] <= g0_data;
        end
      end
      if (g0_count[1:0] == 2'd3) begin
        g0_addr <= 8'(g0_count >> 2);
        g0_slot <= g0_in_seq[0];
      end
    end
  end

  assign g0_word = {6'd0, g0_collect[39:30], 6'd0, g0_collect[29:20], 6'd0, g0_collect[19:10], 6'd0,
                    g0_collect[9:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      g0_pending <= 1'b0;
    end else if (g0_valid && (g0_count[1:0] == 2'd3)) begin
      g0_pending <= 1'b1;
    end else if (g0_gnt) begin
      g0_pending <= 1'b0;
    end
  end

  assign g0_tile_end = g0_gnt & (g0_words == 9'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      g0_seq   <= '0;
      g0_words <= '0;
    end else if (g0_gnt) begin
      if (g0_tile_end) begin
        g0_seq   <= g0_seq + 1'b1;
        g0_words <= '0;
      end else begin
        g0_words <= g0_words + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Level 1 to 4 words
  // ==========================================================================

  logic [9:0]  gk_count [1:4];
  logic [2:0]  gk_in_seq [1:4];
  logic [51:0] gk_collect [1:4];
  logic [4:1]  gk_valid;
  logic [12:0] gk_data [1:4];
  logic [4:1]  gk_pending;
  logic [63:0] gk_word [1:4];
  logic [6:0]  gk_addr [1:4];
  logic [4:1]  gk_slot;
  logic [4:1]  gk_gnt;
  logic [2:0]  gk_seq [1:4];
  logic [6:0]  gk_words [1:4];
  logic [11:0] g_seq;
  logic [19:0] g_rows;

  assign gk_valid   = {g4_valid, g3_valid, g2_valid, g1_valid};
  assign gk_data[1] = g1_data;
  assign gk_data[2] = g2_data;
  assign gk_data[3] = g3_data;
  assign gk_data[4] = g4_data;

  function automatic int level_samples(input int k);
    level_samples = (N >> k) * (N >> k);
  endfunction

  function automatic int level_address(input int k);
    case (k)
      1:       level_address = ADDR_1;
      2:       level_address = ADDR_2;
      3:       level_address = ADDR_3;
      default: level_address = ADDR_4;
    endcase
  endfunction

  for (genvar k = 1; k <= 4; k++) begin : g_level
    localparam int SAMPLES = level_samples(k);
    localparam int WORDS_K = (SAMPLES + 3) / 4;

    always_ff @(posedge clk) begin
      if (reset) begin
        gk_count[k]  <= '0;
        gk_in_seq[k] <= '0;
      end else if (gk_valid[k]) begin
        if (gk_count[k] == 10'(SAMPLES - 1)) begin
          gk_count[k]  <= '0;
          gk_in_seq[k] <= gk_in_seq[k] + 1'b1;
        end else begin
          gk_count[k] <= gk_count[k] + 1'b1;
        end
      end
    end

    // The word is written from the collect register itself. The next
    // sample of a level comes at least two cycles later, and the level
    // writes have the highest priorities, so the write is granted first.
    always_ff @(posedge clk) begin
      if (gk_valid[k]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (gk_count[k][1:0] == 2'(lane)) begin
            gk_collect[k][13*lane +: 13] <= gk_data[k];
          end
        end
        if ((gk_count[k][1:0] == 2'd3) || (gk_count[k] == 10'(SAMPLES - 1))) begin
          gk_addr[k] <= 7'(level_address(k)) + 7'(gk_count[k] >> 2);
          gk_slot[k] <= gk_in_seq[k][0];
        end
      end
    end

    assign gk_word[k] = {3'd0, gk_collect[k][51:39], 3'd0, gk_collect[k][38:26], 3'd0, gk_collect[k][25:13],
                         3'd0, gk_collect[k][12:0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        gk_pending[k] <= 1'b0;
      end else if (gk_valid[k] && ((gk_count[k][1:0] == 2'd3) || (gk_count[k] == 10'(SAMPLES - 1)))) begin
        gk_pending[k] <= 1'b1;
      end else if (gk_gnt[k]) begin
        gk_pending[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        gk_seq[k]   <= '0;
        gk_words[k] <= '0;
      end else if (gk_gnt[k]) begin
        if (gk_words[k] == 7'(WORDS_K - 1)) begin
          gk_seq[k]   <= gk_seq[k] + 1'b1;
          gk_words[k] <= '0;
        end else begin
          gk_words[k] <= gk_words[k] + 1'b1;
        end
      end
    end

    // Rows written of the level, four samples a word
    assign g_seq[3*(k-1) +: 3]  = gk_seq[k];
    assign g_rows[5*(k-1) +: 5] = 5'((32'(gk_words[k]) * 4) / (N >> k));
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [255:0] fine_read_data;
  logic [255:0] coarse_read_data;

  // Fine blend
  logic        fb_read_req;
  logic [7:0]  fb_read_addr;
  logic        fb_read_slot;
  logic        fb_read_gnt;
  logic        fb_write_req;
  logic [7:0]  fb_write_addr;
  logic        fb_write_slot;
  logic [63:0] fb_write_data;
  logic        fb_write_gnt;
  logic [2:0]  fb_seq;
  logic [8:0]  fb_words;
  logic [5:0]  fb_rows_written;
  logic [5:0]  fb_rows_released;
  logic        fb_r0_done;
  logic        fb_r0_done_slot;

  tnr_blend_fine #(
    .TILE_WIDTH (N)
  ) u_fine (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .slot_weight      ({slot_weight[1][7:0], slot_weight[0][7:0]}),
    .slot_bound       ({slot_bound[1][3:0], slot_bound[0][3:0]}),
    .slot_use_ref     (slot_use_ref),
    .g1_valid         (g1_valid),
    .g1_data          (g1_data),
    .g1_rows_written  (fb_rows_written),
    .g1_rows_released (fb_rows_released),
    .g0_seq           (g0_seq),
    .g0_words         (g0_words),
    .r0_valid         (r0_valid),
    .r0_ready         (r0_ready),
    .r0_data          (r0_data),
    .r0_done          (fb_r0_done),
    .r0_done_slot     (fb_r0_done_slot),
    .read_req         (fb_read_req),
    .read_addr        (fb_read_addr),
    .read_slot        (fb_read_slot),
    .read_gnt         (fb_read_gnt),
    .read_data        (fine_read_data),
    .write_req        (fb_write_req),
    .write_addr       (fb_write_addr),
    .write_slot       (fb_write_slot),
    .write_data       (fb_write_data),
    .write_gnt        (fb_write_gnt),
    .done_seq         (fb_seq),
    .done_words       (fb_words)
  );

  // Coarse blend
  logic         cb_window_req;
  logic [6:0]   cb_window_addr;
  logic         cb_window_slot;
  logic         cb_window_gnt;
  logic         cb_band_req;
  logic [6:0]   cb_band_addr;
  logic         cb_band_slot;
  logic         cb_band_gnt;
  logic         cb_q_req;
  logic [6:0]   cb_q_addr;
  logic         cb_q_slot;
  logic [63:0]  cb_q_data;
  logic         cb_q_gnt;
  logic         cb_base_req;
  logic [6:0]   cb_base_addr;
  logic         cb_base_slot;
  logic [63:0]  cb_base_data;
  logic         cb_base_gnt;
  logic [2:0]   cb_seq;
  logic         cb_started;
  logic [6:0]   cb_words_1;
  logic [4:0]   cb_words_2;
  logic [2:0]   cb_words_3;
  logic         cb_base_done;
  logic [167:0] cb_widths;
  logic         cb_done;
  logic         cb_done_slot;

  tnr_blend_coarse #(
    .TILE_WIDTH (N)
  ) u_coarse (
    .clk            (clk),
    .reset          (reset),
    .scan_mode      (scan_mode),
    .slot_weight    ({slot_weight[1], slot_weight[0]}),
    .slot_bound     ({slot_bound[1], slot_bound[0]}),
    .slot_use_ref   (slot_use_ref),
    .g_seq          (g_seq),
    .g_rows         (g_rows),
    .rc_req_valid   (rc_req_valid),
    .rc_req_ready   (rc_req_ready),
    .rc_req_slot    (rc_req_slot),
    .rc_req_level   (rc_req_level),
    .rc_req_index   (rc_req_index),
    .rc_rsp_valid   (rc_rsp_valid),
    .rc_rsp_data    (rc_rsp_data),
    .base_ref_valid (base_ref_valid),
    .base_ref_slot  (base_ref_slot),
    .base_ref_data  (base_ref_data),
    .base_ref_taken (base_ref_taken),
    .base_wr_valid  (base_wr_valid),
    .base_wr_slot   (base_wr_slot),
    .base_wr_data   (base_wr_data),
    .done           (cb_done),
    .done_slot      (cb_done_slot),
    .window_req     (cb_window_req),
    .window_addr    (cb_window_addr),
    .window_slot    (cb_window_slot),
    .window_gnt     (cb_window_gnt),
    .band_req       (cb_band_req),
    .band_addr      (cb_band_addr),
    .band_slot      (cb_band_slot),
    .band_gnt       (cb_band_gnt),
    .read_data      (coarse_read_data),
    .q_req          (cb_q_req),
    .q_addr         (cb_q_addr),
    .q_slot         (cb_q_slot),
    .q_data         (cb_q_data),
    .q_gnt          (cb_q_gnt),
    .base_req       (cb_base_req),
    .base_addr      (cb_base_addr),
    .base_slot      (cb_base_slot),
    .base_data      (cb_base_data),
    .base_gnt       (cb_base_gnt),
    .seq            (cb_seq),
    .started        (cb_started),
    .words_1        (cb_words_1),
    .words_2        (cb_words_2),
    .words_3        (cb_words_3),
    .base_done      (cb_base_done),
    .widths         (cb_widths)
  );

  // Coarse collapse
  logic        cc_g1_valid;
  logic [12:0] cc_g1_data;
  logic [5:0]  fc_rows_released;
  logic        cc_window_req;
  logic [6:0]  cc_window_addr;
  logic        cc_window_slot;
  logic        cc_window_gnt;
  logic        cc_band_req;
  logic [6:0]  cc_band_addr;
  logic        cc_band_slot;
  logic        cc_band_gnt;
  logic        cc_write_req;
  logic [6:0]  cc_write_addr;
  logic        cc_write_slot;
  logic [63:0] cc_write_data;
  logic        cc_write_gnt;

  tnr_collapse_coarse #(
    .TILE_WIDTH (N)
  ) u_collapse_coarse (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .slot_bound       ({slot_bound[1], slot_bound[0]}),
    .blend_seq        (cb_seq),
    .blend_started    (cb_started),
    .blend_words_1    (cb_words_1),
    .blend_words_2    (cb_words_2),
    .blend_words_3    (cb_words_3),
    .blend_base_done  (cb_base_done),
    .g1_valid         (cc_g1_valid),
    .g1_data          (cc_g1_data),
    .g1_rows_released (fc_rows_released),
    .window_req       (cc_window_req),
    .window_addr      (cc_window_addr),
    .window_slot      (cc_window_slot),
    .window_gnt       (cc_window_gnt),
    .band_req         (cc_band_req),
    .band_addr        (cc_band_addr),
    .band_slot        (cc_band_slot),
    .band_gnt         (cc_band_gnt),
    .read_data        (coarse_read_data),
    .write_req        (cc_write_req),
    .write_addr       (cc_write_addr),
    .write_slot       (cc_write_slot),
    .write_data       (cc_write_data),
    .write_gnt        (cc_write_gnt)
  );

  // Fine collapse
  logic        fc_read_req;
  logic [7:0]  fc_read_addr;
  logic        fc_read_slot;
  logic        fc_read_gnt;
  logic        fc_consumed;
  logic        fc_consumed_slot;
  logic [4:0]  out_count;
  logic        out_push;
  logic [10:0] out_push_data;

  tnr_collapse_fine #(
    .TILE_WIDTH (N),
    .OUT_DEPTH  (8)
  ) u_collapse_fine (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .slot_bound       ({slot_bound[1][3:0], slot_bound[0][3:0]}),
    .slot_drop        (slot_drop),
    .g1_valid         (cc_g1_valid),
    .g1_data          (cc_g1_data),
    .g1_rows_released (fc_rows_released),
    .q0_seq           (fb_seq),
    .q0_words         (fb_words),
    .read_req         (fc_read_req),
    .read_addr        (fc_read_addr),
    .read_slot        (fc_read_slot),
    .read_gnt         (fc_read_gnt),
    .read_data        (fine_read_data),
    .consumed         (fc_consumed),
    .consumed_slot    (fc_consumed_slot),
    .out_count        (out_count),
    .out_push         (out_push),
    .out_data         (out_push_data)
  );

  tnr_output_port #(
    .DEPTH (8)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .push      (out_push),
    .push_data (out_push_data),
    .count     (out_count),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  // Pack streams
  logic        pk_coarse_req;
  logic [6:0]  pk_coarse_addr;
  logic        pk_coarse_slot;
  logic        pk_coarse_gnt;
  logic        pk_fine_req;
  logic [7:0]  pk_fine_addr;
  logic        pk_fine_slot;
  logic        pk_fine_gnt;
  logic        pk_consumed;
  logic        pk_consumed_slot;
  logic [2:0]  pk_coarse_seq;

  tnr_blend_pack #(
    .TILE_WIDTH (N)
  ) u_pack (
    .clk              (clk),
    .reset            (reset),
    .coarse_seq       (cb_seq),
    .coarse_words_1   (cb_words_1),
    .coarse_words_2   (cb_words_2),
    .coarse_words_3   (cb_words_3),
    .coarse_widths    (cb_widths),
    .coarse_pack_seq  (pk_coarse_seq),
    .fine_seq         (fb_seq),
    .coarse_req       (pk_coarse_req),
    .coarse_addr      (pk_coarse_addr),
    .coarse_slot      (pk_coarse_slot),
    .coarse_gnt       (pk_coarse_gnt),
    .coarse_data      (coarse_read_data),
    .fine_req         (pk_fine_req),
    .fine_addr        (pk_fine_addr),
    .fine_slot        (pk_fine_slot),
    .fine_gnt         (pk_fine_gnt),
    .fine_data        (fine_read_data),
    .consumed         (pk_consumed),
    .consumed_slot    (pk_consumed_slot),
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
    .pack0_last       (pack0_last)
  );

  // ==========================================================================
  // Fine tile buffers
  // ==========================================================================

  // Writes that cannot wait come first
  logic [4:0]   fine_gnt;
  logic [1:0]   fine_ce;
  logic [1:0]   fine_we;
  logic [15:0]  fine_addr;
  logic [127:0] fine_wdata;
  logic [127:0] fine_rdata;
  logic [127:0] fine_rdata_q;
  logic [1:0]   fine_read_1;

  tnr_blend_arbiter #(
    .N  (5),
    .AW (8)
  ) u_fine_port (
    .req       ({pk_fine_req, fc_read_req, fb_read_req, fb_write_req, g0_pending}),
    .req_slot  ({pk_fine_slot, fc_read_slot, fb_read_slot, fb_write_slot, g0_slot}),
    .req_write ({1'b0, 1'b0, 1'b0, 1'b1, 1'b1}),
    .req_addr  ({pk_fine_addr, fc_read_addr, fb_read_addr, fb_write_addr, g0_addr}),
    .req_wdata ({64'd0, 64'd0, 64'd0, fb_write_data, g0_word}),
    .gnt       (fine_gnt),
    .ram_ce    (fine_ce),
    .ram_we    (fine_we),
    .ram_addr  (fine_addr),
    .ram_wdata (fine_wdata)
  );

  assign {pk_fine_gnt, fc_read_gnt, fb_read_gnt, fb_write_gnt, g0_gnt} = fine_gnt;

  tnr_sram_fine fine_ram_0 (
    .clk   (clk),
    .ce    (fine_ce[0]),
    .we    (fine_we[0]),
    .addr  (fine_addr[7:0]),
    .wdata (fine_wdata[63:0]),
    .rdata (fine_rdata[63:0])
  );

  tnr_sram_fine fine_ram_1 (
    .clk   (clk),
    .ce    (fine_ce[1]),
    .we    (fine_we[1]),
    .addr  (fine_addr[15:8]),
    .wdata (fine_wdata[127:64]),
    .rdata (fine_rdata[127:64])
  );

  // ==========================================================================
  // Coarse tile buffers
  // ==========================================================================

  logic [11:0]  coarse_gnt;
  logic [1:0]   coarse_ce;
  logic [1:0]   coarse_we;
  logic [13:0]  coarse_addr;
  logic [127:0] coarse_wdata;
  logic [127:0] coarse_rdata;
  logic [127:0] coarse_rdata_q;
  logic [1:0]   coarse_read_1;

  tnr_blend_arbiter #(
    .N  (12),
    .AW (7)
  ) u_coarse_port (
    .req       ({pk_coarse_req, cb_band_req, cb_window_req, cc_band_req, cc_window_req,
                 cb_base_req, cb_q_req, cc_write_req, gk_pending[4], gk_pending[3], gk_pending[2],
                 gk_pending[1]}),
    .req_slot  ({pk_coarse_slot, cb_band_slot, cb_window_slot, cc_band_slot, cc_window_slot,
                 cb_base_slot, cb_q_slot, cc_write_slot, gk_slot[4], gk_slot[3], gk_slot[2],
                 gk_slot[1]}),
    .req_write ({5'b00000, 7'b1111111}),
    .req_addr  ({pk_coarse_addr, cb_band_addr, cb_window_addr, cc_band_addr, cc_window_addr,
                 cb_base_addr, cb_q_addr, cc_write_addr, gk_addr[4], gk_addr[3], gk_addr[2],
                 gk_addr[1]}),
    .req_wdata ({320'd0, cb_base_data, cb_q_data, cc_write_data, gk_word[4], gk_word[3],
                 gk_word[2], gk_word[1]}),
    .gnt       (coarse_gnt),
    .ram_ce    (coarse_ce),
    .ram_we    (coarse_we),
    .ram_addr  (coarse_addr),
    .ram_wdata (coarse_wdata)
  );

  assign {pk_coarse_gnt, cb_band_gnt, cb_window_gnt, cc_band_gnt, cc_window_gnt, cb_base_gnt,
          cb_q_gnt, cc_write_gnt, gk_gnt[4], gk_gnt[3], gk_gnt[2], gk_gnt[1]} = coarse_gnt;

  tnr_sram_coarse coarse_ram_0 (
    .clk   (clk),
    .ce    (coarse_ce[0]),
    .we    (coarse_we[0]),
    .addr  (coarse_addr[6:0]),
    .wdata (coarse_wdata[63:0]),
    .rdata (coarse_rdata[63:0])
  );

  tnr_sram_coarse coarse_ram_1 (
    .clk   (clk),
    .ce    (coarse_ce[1]),
    .we    (coarse_we[1]),
    .addr  (coarse_addr[13:7]),
    .wdata (coarse_wdata[127:64]),
    .rdata (coarse_rdata[127:64])
  );

  // ==========================================================================
  // Read data registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_read_1   <= '0;
      coarse_read_1 <= '0;
    end else begin
      fine_read_1   <= fine_ce & ~fine_we;
      coarse_read_1 <= coarse_ce & ~coarse_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fine_read_1[b]) begin
        fine_rdata_q[64*b +: 64] <= fine_rdata[64*b +: 64];
      end
      if (coarse_read_1[b]) begin
        coarse_rdata_q[64*b +: 64] <= coarse_rdata[64*b +: 64];
      end
    end
  end

  assign fine_read_data   = {128'd0, fine_rdata_q};
  assign coarse_read_data = {128'd0, coarse_rdata_q};

  // ==========================================================================
  // Fine tile buffer hand-over
  // ==========================================================================

  // Words of each buffer that the collapse and the band 0 packer of the
  // tile two earlier have used. The count restarts when the buffer's next
  // tile has written its last level 0 word.
  logic [8:0] collapse_used [2];
  logic [8:0] pack_used [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        collapse_used[b] <= 9'(WORDS);
        pack_used[b]     <= 9'(WORDS);
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (g0_tile_end && (g0_slot == b[0])) begin
          collapse_used[b] <= '0;
          pack_used[b]     <= '0;
        end else begin
          if (fc_consumed && (fc_consumed_slot == b[0])) begin
            collapse_used[b] <= collapse_used[b] + 1'b1;
          end
          if (pk_consumed && (pk_consumed_slot == b[0])) begin
            pack_used[b] <= pack_used[b] + 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Input allowance
  // ==========================================================================

  logic [SB-1:0] in_count;
  logic [2:0]    in_seq;
  logic [SB-1:0] sent_count;
  logic [2:0]    sent_seq;
  logic [5:0]    rows_committed;
  logic [5:0]    sent_committed;
  logic          allow_if_sent;
  logic          allow_if_idle;

  function automatic logic commits_row(input logic [SB-1:0] sample);
    logic [LOG_N-1:0] y;
    y           = sample[SB-1:LOG_N];
    commits_row = (sample[LOG_N-1:0] == '0) &
                  (((y[0] == 1'b0) & (y >= LOG_N'(2))) | (y == LOG_N'(N - 1)));
  endfunction

  // The level 0 word of the next sample must be free of the tile two
  // earlier, the level 1 row it starts must not overwrite a row that the
  // fine lane still reads, and a tile starts only after the coarse pack of
  // the tile two earlier has read its bands.
  //
  // A tile also starts only once the band 0 pack of the tile two earlier
  // has read PACK_LEAD words. The pack sends 1,040 transfers a tile and
  // falls behind the input in a long stream, and an input that followed it
  // word by word would take the buffer port cycles that the pack, last in
  // priority, needs.
  localparam int PACK_LEAD = WORDS / 16;

  function automatic logic allow_next(input logic [SB-1:0] count,
                                      input logic [2:0]    seq,
                                      input logic [5:0]    committed);
    logic [7:0] word;
    logic       buffer;
    logic       handover_ok;
    logic       rows_ok;
    logic       pack_ok;
    word        = 8'(count >> 2);
    buffer      = seq[0];
    handover_ok = (collapse_used[buffer] > 9'(word)) & (pack_used[buffer] > 9'(word));
    rows_ok     = ~commits_row(count) | (6'(committed - fb_rows_released) <= 6'd3);
    pack_ok     = (count != '0) |
                  ((3'(seq - pk_coarse_seq) <= 3'd1) & (pack_used[buffer] >= 9'(PACK_LEAD)));
    allow_next  = handover_ok & rows_ok & pack_ok;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      in_count       <= '0;
      in_seq         <= '0;
      rows_committed <= '0;
    end else if (in_valid) begin
      in_count       <= sent_count;
      in_seq         <= sent_seq;
      rows_committed <= sent_committed;
    end
  end

  assign sent_count     = in_count + 1'b1;
  assign sent_seq       = in_seq + 3'((in_count == SB'(N * N - 1)) ? 1 : 0);
  assign sent_committed = rows_committed + 6'(commits_row(in_count) ? 1 : 0);

  // Both outcomes are formed from registers, and in_valid, which comes late
  // from the input port, only selects between them
  assign allow_if_sent = allow_next(sent_count, sent_seq, sent_committed);
  assign allow_if_idle = allow_next(in_count, in_seq, rows_committed);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_allow <= 1'b0;
    end else begin
      in_allow <= in_valid ? allow_if_sent : allow_if_idle;
    end
  end

  // Allowance of the next tile's sample 0, for the input port. It only
  // rises until that sample is sent, so a cycle of delay is safe.
  logic [2:0] start_seq;

  assign start_seq = in_seq + 3'((in_count != '0) ? 1 : 0);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_allow <= 1'b0;
    end else begin
      start_allow <= allow_next('0, start_seq, rows_committed);
    end
  end

  // ==========================================================================
  // Reference release
  // ==========================================================================

  logic [1:0] fine_released;
  logic [1:0] coarse_released;
  logic [1:0] both_released;

  assign both_released = fine_released & coarse_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_released     <= '0;
      coarse_released   <= '0;
      ref_release_valid <= 1'b0;
      ref_release_slot  <= 1'b0;
    end else begin
      ref_release_valid <= both_released[0] | both_released[1];
      ref_release_slot  <= ~both_released[0];
      for (int b = 0; b < 2; b++) begin
        if ((both_released[0] && (b == 0)) || (!both_released[0] && both_released[1] && (b == 1))) begin
          fine_released[b]   <= 1'b0;
          coarse_released[b] <= 1'b0;
        end else begin
          if (fb_r0_done && (fb_r0_done_slot == b[0])) begin
            fine_released[b] <= 1'b1;
          end
          if (cb_done && (cb_done_slot == b[0])) begin
            coarse_released[b] <= 1'b1;
          end
        end
      end
    end
  end

  logic unused_rows;

  assign unused_rows = ^fb_rows_written;

endmodule

// ----------------------------------------------------------------------------
// tnr_blend_coarse.sv    Coarse blend lane, levels 1 to 3 and the base
// ----------------------------------------------------------------------------

module tnr_blend_coarse #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // Descriptor fields of both slots
  input  logic [79:0]  slot_weight,
  input  logic [31:0]  slot_bound,
  input  logic [1:0]   slot_use_ref,

  // Rows of G1 to G4 written to the tile buffer
  input  logic [11:0]  g_seq,
  input  logic [19:0]  g_rows,

  // Reference of levels 1 to 3 and of the base
  output logic         rc_req_valid,
  input  logic         rc_req_ready,
  output logic         rc_req_slot,
  output logic [1:0]   rc_req_level,
  output logic [7:0]   rc_req_index,
  input  logic         rc_rsp_valid,
  input  logic [11:0]  rc_rsp_data,
  input  logic         base_ref_valid,
  input  logic         base_ref_slot,
  input  logic [51:0]  base_ref_data,
  output logic         base_ref_taken,
  output logic         base_wr_valid,
  output logic         base_wr_slot,
  output logic [51:0]  base_wr_data,
  output logic         done,
  output logic         done_slot,

  // Tile buffer: window reads, band reads, q and base writes
  output logic         window_req,
  output logic [6:0]   window_addr,
  output logic         window_slot,
  input  logic         window_gnt,
  output logic         band_req,
  output logic [6:0]   band_addr,
  output logic         band_slot,
  input  logic         band_gnt,
  input  logic [255:0] read_data,
  output logic         q_req,
  output logic [6:0]   q_addr,
  output logic         q_slot,
  output logic [63:0]  q_data,
  input  logic         q_gnt,
  output logic         base_req,
  output logic [6:0]   base_addr,
  output logic         base_slot,
  output logic [63:0]  base_data,
  input  logic         base_gnt,

  // Progress of the tile in the lane
  output logic [2:0]   seq,
  output logic         started,
  output logic [6:0]   words_1,
  output logic [4:0]   words_2,
  output logic [2:0]   words_3,
  output logic         base_done,

  // Group widths of bands 1 to 3, both slots
  output logic [167:0] widths
);

  localparam int N      = TILE_WIDTH;
  localparam int PB     = $clog2(N / 4);
  localparam int ADDR_1 = 0;
  localparam int ADDR_2 = ADDR_1 + (N / 2) * (N / 2) / 4;
  localparam int ADDR_3 = ADDR_2 + (N / 4) * (N / 4) / 4;
  localparam int ADDR_4 = ADDR_3 + (((N / 8) * (N / 8) / 4 > 0) ? (N / 8) * (N / 8) / 4 : 1);
  localparam int ADDR_B = ADDR_4 + 1;
  localparam int WORDS_3 = ((N / 8) * (N / 8) / 4 > 0) ? (N / 8) * (N / 8) / 4 : 1;
  localparam int ADDR_Q2 = ADDR_B + 1 + WORDS_3 + (N / 4) * (N / 4) / 4;
  localparam int ADDR_Q3 = ADDR_Q2 + (N / 4) * (N / 4) / 4;
  localparam int STAGES = 12;

  function automatic int size_of(input int k);
    size_of = N >> k;
  endfunction

  function automatic int groups_of(input int k);
    groups_of = ((N >> k) >= 4) ? ((N >> k) / 4) * ((N >> k) / 4) : 1;
  endfunction

  localparam int GROUP_1 = 0;
  localparam int GROUP_2 = GROUP_1 + ((N / 2 >= 4) ? (N / 8) * (N / 8) : 1);
  localparam int GROUP_3 = GROUP_2 + ((N / 4 >= 4) ? (N / 16) * (N / 16) : 1);

  // ==========================================================================
  // Tile progress of the reduce chain
  // ==========================================================================

  function automatic logic rows_ok(input logic [2:0] level_seq, input logic [4:0] level_rows,
                                   input logic [2:0] tile, input int need);
    logic [2:0] ahead;
    ahead   = level_seq - tile;
    rows_ok = ((ahead != 3'd0) & (ahead <= 3'd3)) |
              ((ahead == 3'd0) & (32'(level_rows) >= need));
  endfunction

  // ==========================================================================
  // Job selection
  // ==========================================================================

  // Base first, then level 3, 2 and 1. A pair that needs one of the last
  // two rows of the coarser level only becomes ready near the end of the
  // input, so it waits for the base and level 3 to keep the collapse early.
  logic [PB:0]  next_pair [1:4];
  logic         base_selected;
  logic         levels_open;
  logic         select;
  logic         select_base;
  logic [1:0]   select_level;
  logic [PB-1:0] select_pair;
  logic         job_room;
  logic         front_idle;
  logic [2:0]   tile;
  logic         tail_open;

  assign tile      = seq;
  assign tail_open = base_selected & (next_pair[3] == (PB + 1)'(N / 16));

  always_comb begin
    int need;
    need         = 0;
    select       = 1'b0;
    select_base  = 1'b0;
    select_level = 2'd1;
    select_pair  = '0;
    if (job_room) begin
      if (!base_selected && rows_ok(g_seq[9 +: 3], g_rows[15 +: 5], tile, N / 16) &&
          base_ref_valid && (base_ref_slot == tile[0])) begin
        select      = 1'b1;
        select_base = 1'b1;
      end else begin
        for (int k = 3; k >= 1; k--) begin
          if (!select && front_idle && (next_pair[k] < (PB + 1)'(size_of(k) / 2))) begin
            need = 32'(next_pair[k]) + 2;
            if (need > size_of(k + 1)) begin
              need = size_of(k + 1);
            end
            if (rows_ok(g_seq[3*k +: 3], g_rows[5*k +: 5], tile, need) &&
                ((32'(next_pair[k]) + 3 < size_of(k + 1)) || (k == 3) || tail_open)) begin
              select       = 1'b1;
              select_level = 2'(k);
              select_pair  = PB'(next_pair[k]);
            end
          end
        end
      end
    end
  end

  assign levels_open = (next_pair[1] != (PB + 1)'(N / 4)) | (next_pair[2] != (PB + 1)'(N / 8)) |
                       (next_pair[3] != (PB + 1)'(N / 16)) | ~base_selected;

  // ==========================================================================
  // Jobs for the band reader and the issue stage
  // ==========================================================================

  localparam int JW = 1 + 2 + PB;

  logic          band_job_valid;
  logic [JW-1:0] band_job;
  logic          band_job_pop;
  logic [1:0]    band_job_count;
  logic          issue_job_valid;
  logic [JW-1:0] issue_job;
  logic          issue_job_pop;
  logic [1:0]    issue_job_count;

  assign job_room = (band_job_count < 2'd2) & (issue_job_count < 2'd2);

  tnr_blend_fifo #(
    .WIDTH (JW),
    .DEPTH (2)
  ) u_band_jobs (
    .clk        (clk),
    .reset      (reset),
    .push       (select),
    .push_data  ({select_base, select_level, select_pair}),
    .pop        (band_job_pop),
    .head_valid (band_job_valid),
    .head_data  (band_job),
    .count      (band_job_count)
  );

  tnr_blend_fifo #(
    .WIDTH (JW),
    .DEPTH (2)
  ) u_issue_jobs (
    .clk        (clk),
    .reset      (reset),
    .push       (select),
    .push_data  ({select_base, select_level, select_pair}),
    .pop        (issue_job_pop),
    .head_valid (issue_job_valid),
    .head_data  (issue_job),
    .count      (issue_job_count)
  );

  // ==========================================================================
  // Window of the coarser level
  // ==========================================================================

  logic          loading;
  logic          load_slot;
  logic [1:0]    load_level;
  logic [PB-1:0] load_pair;
  logic [2:0]    load_issued;
  logic [2:0]    load_returned;
  logic [2:0]    load_total;
  logic [1:0]    load_row;
  logic          load_half;
  logic [4:0]    load_source_row;
  logic [4:0]    load_width;
  logic          window_busy;
  logic          window_start;
  logic [1:0]    return_row [1:3];
  logic [1:0]    return_half [1:3];
  logic [1:0]    return_lane [1:2];
  logic [3:1]    return_valid;
  logic [63:0]   return_word;
  logic [63:0]   return_shifted;
  logic [51:0]   return_values;

  assign front_idle = ~loading & ~window_busy & ~window_start;
  assign load_width = 5'(N >> (load_level + 1));
  assign load_total = (load_width >= 5'd8) ? 3'd6 : 3'd3;
  assign load_row   = (load_width >= 5'd8) ? 2'(load_issued >> 1) : 2'(load_issued);
  assign load_half  = (load_width >= 5'd8) ? load_issued[0] : 1'b0;

  always_comb begin
    load_source_row = 5'(load_pair);
    if ((load_row == 2'd0) && (load_pair != '0)) begin
      load_source_row = 5'(load_pair) - 5'd1;
    end else if ((load_row == 2'd2) && (5'(load_pair) + 5'd1 < load_width)) begin
      load_source_row = 5'(load_pair) + 5'd1;
    end
  end

  always_comb begin
    case (load_level)
      2'd1:    window_addr = 7'(ADDR_2) + 7'((8'(load_source_row) * 8'(load_width)) >> 2) + 7'(load_half);
      2'd2:    window_addr = 7'(ADDR_3) + 7'((8'(load_source_row) * 8'(load_width)) >> 2);
      default: window_addr = 7'(ADDR_4);
    endcase
  end

  assign window_req  = loading & (load_issued != load_total);
  assign window_slot = tile[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      loading       <= 1'b0;
      load_issued   <= '0;
      load_returned <= '0;
      window_start  <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (select && !select_base) begin
        loading       <= 1'b1;
        load_issued   <= '0;
        load_returned <= '0;
      end else if (loading) begin
        if (window_gnt) begin
          load_issued <= load_issued + 1'b1;
        end
        if (return_valid[2]) begin
          load_returned <= load_returned + 1'b1;
          if (load_returned + 3'd1 == load_total) begin
            loading      <= 1'b0;
            window_start <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select && !select_base) begin
      load_slot  <= tile[0];
      load_level <= select_level;
      load_pair  <= select_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], window_gnt};
    end
  end

  always_ff @(posedge clk) begin
    return_row[1]  <= load_row;
    return_half[1] <= {1'b0, load_half};
    return_lane[1] <= 2'((8'(load_source_row) * 8'(load_width)) & 5'd3);
    return_row[2]  <= return_row[1];
    return_half[2] <= return_half[1];
    return_lane[2] <= return_lane[1];
    return_row[3]  <= return_row[2];
    return_half[3] <= return_half[2];
  end

  // The returned samples are registered before the window adds them. The
  // window is still started from the last return, because its first column
  // is read two cycles later.
  assign return_word    = read_data[64*{1'b0, load_slot} +: 64];
  assign return_shifted = return_word >> (16 * return_lane[2]);

  always_ff @(posedge clk) begin
    return_values <= {return_shifted[60:48], return_shifted[44:32], return_shifted[28:16], return_shifted[12:0]};
  end

  logic        column_valid;
  logic [15:0] column_data;
  logic        column_pop;

  tnr_expand_window u_window (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .load_valid   (return_valid[3]),
    .load_row     (return_row[3]),
    .load_half    (return_half[3][0]),
    .load_values  (return_values),
    .start        (window_start),
    .half_width   (4'(load_width)),
    .busy         (window_busy),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_pop   (column_pop)
  );

  // ==========================================================================
  // Band reader
  // ==========================================================================

  logic          go;
  logic          band_ready;
  logic [1:0]    band_source;
  logic          band_valid;
  logic [12:0]   band_sample;
  logic [6:0]    band_start;
  logic [7:0]    band_count;
  logic          band_job_base;
  logic [1:0]    band_job_level;
  logic [PB-1:0] band_job_pair;
  logic [7:0]    unused_band_index;

  assign {band_job_base, band_job_level, band_job_pair} = band_job;

  always_comb begin
    band_start = 7'(ADDR_4);
    band_count = 8'd1;
    if (!band_job_base) begin
      band_count = 8'(size_of(1) / 2) >> (band_job_level - 2'd1);
      case (band_job_level)
        2'd1:    band_start = 7'(ADDR_1) + 7'(32'(band_job_pair) * size_of(1) / 2);
        2'd2:    band_start = 7'(ADDR_2) + 7'(32'(band_job_pair) * size_of(2) / 2);
        default: band_start = 7'(ADDR_3) + 7'(32'(band_job_pair) * size_of(3) / 2);
      endcase
    end
  end

  assign band_job_pop = band_job_valid & band_ready;
  assign band_slot    = band_source[0];

  logic [51:0] unused_band_word;

  tnr_blend_reader #(
    .AW    (7),
    .SW    (13),
    .DEPTH (2)
  ) u_band (
    .clk          (clk),
    .reset        (reset),
    .cmd_valid    (band_job_valid),
    .cmd_ready    (band_ready),
    .cmd_addr     (band_start),
    .cmd_count    (band_count),
    .cmd_source   ({1'b0, tile[0]}),
    .next_index   (unused_band_index),
    .allow        (1'b1),
    .req          (band_req),
    .req_addr     (band_addr),
    .req_source   (band_source),
    .gnt          (band_gnt),
    .rdata        (read_data),
    .sample_valid (band_valid),
    .sample_data  (band_sample),
    .whole        (1'b0),
    .word_data    (unused_band_word),
    .sample_pop   (go)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic          h_ready;
  logic [12:0]   expanded;
  logic          issue_base;
  logic [1:0]    issue_level;
  logic [PB-1:0] issue_pair;
  logic [5:0]    issue_count;
  logic [5:0]    issue_last;
  logic [4:0]    issue_width;
  logic [7:0]    issue_index;

  assign {issue_base, issue_level, issue_pair} = issue_job;
  assign issue_width  = 5'(N >> (issue_level + 1));
  assign issue_last   = issue_base ? 6'd3 : 6'({issue_width, 2'b00} - 7'd1);
  assign issue_index  = 8'(32'(issue_pair) * 2 * (N >> issue_level)) + 8'(issue_count);

  assign rc_req_valid = issue_job_valid & ~issue_base & band_valid & h_ready;
  assign rc_req_slot  = tile[0];
  assign rc_req_level = issue_level;
  assign rc_req_index = issue_index;

  assign go = issue_base ? (issue_job_valid & band_valid) : (rc_req_valid & rc_req_ready);
  assign issue_job_pop = go & (issue_count == issue_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= '0;
    end else if (go) begin
      issue_count <= (issue_count == issue_last) ? 6'd0 : issue_count + 1'b1;
    end
  end

  tnr_expand_h u_expand (
    .clk          (clk),
    .reset        (reset),
    .half_width   (issue_width),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_pop   (column_pop),
    .go           (go & ~issue_base),
    .ready        (h_ready),
    .expanded     (expanded)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [STAGES:1]    stage_valid;
  logic [STAGES:1]    stage_base;
  logic [STAGES:1]    stage_slot;
  logic [1:0]         stage_level [1:STAGES];
  logic [7:0]         stage_index [1:STAGES];
  logic [12:0]        sample_1;
  logic signed [14:0] difference;
  logic signed [13:0] current_2;
  logic signed [13:0] current_3;
  logic signed [13:0] reference_3;
  logic signed [13:0] blended;
  logic signed [11:0] quantized;
  logic [3:0]         width;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], go};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1]  <= tile[0];
    stage_base[1]  <= issue_base;
    stage_level[1] <= issue_level;
    stage_index[1] <= issue_base ? 8'(issue_count) : issue_index;
    for (int s = 2; s <= STAGES; s++) begin
      stage_slot[s]  <= stage_slot[s - 1];
      stage_base[s]  <= stage_base[s - 1];
      stage_level[s] <= stage_level[s - 1];
      stage_index[s] <= stage_index[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    sample_1 <= band_sample;
  end

  // ==========================================================================
  // Tile descriptor of the lane
  // ==========================================================================

  // The descriptor of the lane's tile is read in place. The tile two later
  // starts only after the coarse pack has read every band of this one, so
  // the slot's fields hold until the lane is drained. The slot that selects
  // them travels with the samples to keep the lane's sequence count off the
  // blend and quantizer paths.
  logic [8:0]  lane_weight [1:4];
  logic [3:0]  lane_bound [1:3];

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      lane_weight[k] = slot_use_ref[stage_slot[3]] ? {1'b0, slot_weight[40*stage_slot[3] + 8*k +: 8]} : 9'd256;
    end
    for (int k = 1; k <= 3; k++) begin
      lane_bound[k] = slot_bound[16*stage_slot[7] + 4*k +: 4];
    end
  end

  assign difference = $signed({2'b00, sample_1}) - $signed({2'b00, expanded}) + 15'sd2;

  // Detail, or G4 itself for the base
  always_ff @(posedge clk) begin
    if (stage_base[1]) begin
      current_2 <= $signed({1'b0, sample_1});
    end else if ((difference >>> 2) > 15'sd2047) begin
      current_2 <= 14'sd2047;
    end else if ((difference >>> 2) < -15'sd2048) begin
      current_2 <= -14'sd2048;
    end else begin
      current_2 <= 14'(difference >>> 2);
    end
    current_3 <= current_2;
  end

  // The reference arrives three cycles after the request. The store holds
  // the base reference until it is taken, which is after its last sample.
  always_comb begin
    if (stage_base[3]) begin
      reference_3 = $signed({1'b0, base_ref_data[13*stage_index[3][1:0] +: 13]});
    end else begin
      reference_3 = 14'($signed(rc_rsp_data));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_ref_taken <= 1'b0;
    end else begin
      base_ref_taken <= stage_valid[3] & stage_base[3] & (stage_index[3][1:0] == 2'd3);
    end
  end

  tnr_blend_mix u_mix (
    .clk       (clk),
    .current   (current_3),
    .reference (reference_3),
    .weight    (stage_base[3] ? lane_weight[4] : lane_weight[stage_level[3]]),
    .blended   (blended)
  );

  tnr_quantize u_quantize (
    .clk       (clk),
    .blended   (blended),
    .bound     (lane_bound[(stage_level[7] == 2'd0) ? 2'd1 : stage_level[7]]),
    .quantized (quantized),
    .width     (width)
  );

  // ==========================================================================
  // Base word
  // ==========================================================================

  logic       base_pending;
  logic [2:0] unused_blended;

  assign unused_blended = {blended[13], rc_rsp_valid, 1'b0};

  always_ff @(posedge clk) begin
    if (stage_valid[7] && stage_base[7]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_index[7][1:0] == 2'(lane)) begin
          base_wr_data[13*lane +: 13] <= blended[12:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_wr_valid <= 1'b0;
      base_pending  <= 1'b0;
    end else begin
      base_wr_valid <= stage_valid[7] & stage_base[7] & (stage_index[7][1:0] == 2'd3);
      if (base_wr_valid) begin
        base_pending <= 1'b1;
      end else if (base_gnt) begin
        base_pending <= 1'b0;
      end
    end
  end

  assign base_wr_slot = tile[0];
  assign base_req     = base_pending;
  assign base_addr    = 7'(ADDR_B);
  assign base_slot    = tile[0];
  assign base_data    = {3'd0, base_wr_data[51:39], 3'd0, base_wr_data[38:26], 3'd0, base_wr_data[25:13],
                         3'd0, base_wr_data[12:0]};

  // ==========================================================================
  // q words
  // ==========================================================================

  logic [35:0] collect;
  logic        q_pending;
  logic        q_valid;
  logic [1:0]  q_level;
  logic [7:0]  q_index;
  logic [1:0]  written_level;

  assign q_valid = stage_valid[STAGES] & ~stage_base[STAGES];
  assign q_level = stage_level[STAGES];
  assign q_index = stage_index[STAGES];

  always_ff @(posedge clk) begin
    if (q_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (q_index[1:0] == 2'(lane)) begin
          collect[12*lane +: 12] <= quantized;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid && (q_index[1:0] == 2'd3)) begin
      for (int i = 0; i < 3; i++) begin
        q_data[16*i +: 16] <= 16'($signed(collect[12*i +: 12]));
      end
      q_data[63:48] <= 16'(quantized);
      written_level <= q_level;
      case (q_level)
        2'd1:    q_addr <= 7'(ADDR_1) + 7'(q_index >> 2);
        2'd2:    q_addr <= 7'(ADDR_Q2) + 7'(q_index >> 2);
        default: q_addr <= 7'(ADDR_Q3) + 7'(q_index >> 2);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      q_pending <= 1'b0;
    end else if (q_valid && (q_index[1:0] == 2'd3)) begin
      q_pending <= 1'b1;
    end else if (q_gnt) begin
      q_pending <= 1'b0;
    end
  end

  assign q_req  = q_pending;
  assign q_slot = tile[0];

  // ==========================================================================
  // Group widths
  // ==========================================================================

  logic [3:0]  group_width [2][21];
  logic [4:0]  group;
  logic        group_first;
  logic [41:0] group_select;
  logic [3:0]  group_current;
  logic [3:0]  group_max;
  logic [1:0]  group_level;
  logic [7:0]  group_index;

  assign group_level = stage_level[STAGES - 1];
  assign group_index = stage_index[STAGES - 1];

  always_comb begin
    case (group_level)
      2'd1:    group = 5'(GROUP_1) + 5'((32'(group_index) / (4 * size_of(1))) * (size_of(1) / 4) +
                                        (32'(group_index) % size_of(1)) / 4);
      2'd2:    group = 5'(GROUP_2) + 5'((32'(group_index) / (4 * size_of(2))) * (size_of(2) / 4) +
                                        (32'(group_index) % size_of(2)) / 4);
      default: group = 5'(GROUP_3);
    endcase
  end

  // The group of a sample is decoded one stage ahead into a select of one
  // slot and group, which keeps the index arithmetic and the decode off the
  // read-modify-write of the widths
  always_ff @(posedge clk) begin
    group_select <= 42'(1) << (21 * stage_slot[STAGES - 1] + 32'(group));
    case (group_level)
      2'd1:    group_first <= ((32'(group_index) / size_of(1)) % 4 == 0) & (group_index[1:0] == 2'd0);
      2'd2:    group_first <= ((32'(group_index) / size_of(2)) % 4 == 0) & (group_index[1:0] == 2'd0);
      default: group_first <= (group_index == 8'd0);
    endcase
  end

  always_comb begin
    group_current = '0;
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 21; g++) begin
        if (group_select[21*b + g]) begin
          group_current = group_current | group_width[b][g];
        end
      end
    end
  end

  assign group_max = (width > group_current) ? width : group_current;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 21; g++) begin
        if (q_valid && group_select[21*b + g]) begin
          group_width[b][g] <= group_first ? width : group_max;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 21; g++) begin
        widths[84*b + 4*g +: 4] = group_width[b][g];
      end
    end
  end

  // ==========================================================================
  // Tile progress
  // ==========================================================================

  logic drained;

  assign drained = ~levels_open & front_idle & ~issue_job_valid & ~band_job_valid &
                   (stage_valid == '0) & ~q_pending & ~base_pending & ~base_wr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq           <= '0;
      started       <= 1'b0;
      base_selected <= 1'b0;
      for (int k = 1; k <= 4; k++) begin
        next_pair[k] <= '0;
      end
      words_1   <= '0;
      words_2   <= '0;
      words_3   <= '0;
      base_done <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (drained && started) begin
        seq           <= seq + 1'b1;
        started       <= 1'b0;
        base_selected <= 1'b0;
        for (int k = 1; k <= 4; k++) begin
          next_pair[k] <= '0;
        end
        words_1   <= '0;
        words_2   <= '0;
        words_3   <= '0;
        base_done <= 1'b0;
        done      <= 1'b1;
      end else begin
        if (select) begin
          started <= 1'b1;
          if (select_base) begin
            base_selected <= 1'b1;
          end else begin
            next_pair[select_level] <= next_pair[select_level] + 1'b1;
          end
        end
        if (q_gnt) begin
          case (written_level)
            2'd1:    words_1 <= words_1 + 1'b1;
            2'd2:    words_2 <= words_2 + 1'b1;
            default: words_3 <= words_3 + 1'b1;
          endcase
        end
        if (base_gnt) begin
          base_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= tile[0];
  end

endmodule

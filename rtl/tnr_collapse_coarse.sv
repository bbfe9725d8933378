// ----------------------------------------------------------------------------
// tnr_collapse_coarse.sv    Coarse collapse lane, G'3 to G'1
// ----------------------------------------------------------------------------

module tnr_collapse_coarse #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // Descriptor fields of both slots
  input  logic [31:0]  slot_bound,

  // Progress of the coarse blend
  input  logic [2:0]   blend_seq,
  input  logic         blend_started,
  input  logic [6:0]   blend_words_1,
  input  logic [4:0]   blend_words_2,
  input  logic [2:0]   blend_words_3,
  input  logic         blend_base_done,

  // Rows of G'1 to the fine collapse, and the rows it has released
  output logic         g1_valid,
  output logic [12:0]  g1_data,
  input  logic [5:0]   g1_rows_released,

  // Tile buffer: window reads, band reads and G' writes
  output logic         window_req,
  output logic [6:0]   window_addr,
  output logic         window_slot,
  input  logic         window_gnt,
  output logic         band_req,
  output logic [6:0]   band_addr,
  output logic         band_slot,
  input  logic         band_gnt,
  input  logic [255:0] read_data,
  output logic         write_req,
  output logic [6:0]   write_addr,
  output logic         write_slot,
  output logic [63:0]  write_data,
  input  logic         write_gnt
);

  localparam int N      = TILE_WIDTH;
  localparam int PB     = $clog2(N / 4);
  localparam int ADDR_1 = 0;
  localparam int ADDR_2 = ADDR_1 + (N / 2) * (N / 2) / 4;
  localparam int ADDR_3 = ADDR_2 + (N / 4) * (N / 4) / 4;
  localparam int ADDR_4 = ADDR_3 + (((N / 8) * (N / 8) / 4 > 0) ? (N / 8) * (N / 8) / 4 : 1);
  localparam int ADDR_B = ADDR_4 + 1;
  localparam int SPARE_3 = ADDR_B + 1;
  localparam int SPARE_2 = SPARE_3 + (((N / 8) * (N / 8) / 4 > 0) ? (N / 8) * (N / 8) / 4 : 1);
  localparam int ADDR_Q2 = SPARE_2 + (N / 4) * (N / 4) / 4;
  localparam int ADDR_Q3 = ADDR_Q2 + (N / 4) * (N / 4) / 4;
  localparam int STAGES = 4;

  function automatic int size_of(input int k);
    size_of = N >> k;
  endfunction

  logic [2:0] tile;
  logic [2:0] blend_ahead;
  logic       blend_past;
  logic       blend_here;

  assign blend_ahead = blend_seq - tile;
  assign blend_past  = (blend_ahead != 3'd0) & (blend_ahead <= 3'd3);
  assign blend_here  = (blend_ahead == 3'd0);

  // ==========================================================================
  // Job selection
  // ==========================================================================

  // The finest job whose coarser rows are already scheduled goes first, so
  // that G'1 rows 0 and 1 come out as early as possible.
  logic [PB:0]   next_pair [1:4];
  logic          started;
  logic          select;
  logic [1:0]    select_level;
  logic [PB-1:0] select_pair;
  logic          job_room;
  logic          front_idle;
  logic [5:0]    rows_committed;
  logic          levels_open;

  always_comb begin
    int below;
    below        = 0;
    select       = 1'b0;
    select_level = 2'd3;
    select_pair  = '0;
    if (front_idle && job_room && (started || blend_past || (blend_here && blend_started))) begin
      for (int k = 1; k <= 3; k++) begin
        if (!select && (next_pair[k] < (PB + 1)'(size_of(k) / 2))) begin
          below = 32'(next_pair[k]) + 1;
          if (below > size_of(k + 1) - 1) begin
            below = size_of(k + 1) - 1;
          end
          if (((k == 3) || (32'(next_pair[k + 1]) * 2 > below)) &&
              ((k != 1) || (6'(rows_committed - g1_rows_released) <= 6'd2))) begin
            select       = 1'b1;
            select_level = 2'(k);
            select_pair  = PB'(next_pair[k]);
          end
        end
      end
    end
  end

  assign levels_open = (next_pair[1] != (PB + 1)'(N / 4)) | (next_pair[2] != (PB + 1)'(N / 8)) |
                       (next_pair[3] != (PB + 1)'(N / 16));

  // ==========================================================================
  // Jobs for the band reader and the issue stage
  // ==========================================================================

  localparam int JW = 2 + PB;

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
    .push_data  ({select_level, select_pair}),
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
    .push_data  ({select_level, select_pair}),
    .pop        (issue_job_pop),
    .head_valid (issue_job_valid),
    .head_data  (issue_job),
    .count      (issue_job_count)
  );

  // ==========================================================================
  // Window of the coarser collapsed level
  // ==========================================================================

  logic          loading;
  logic [1:0]    load_level;
  logic [PB-1:0] load_pair;
  logic [2:0]    load_issued;
  logic [2:0]    load_returned;
  logic [2:0]    load_total;
  logic [1:0]    load_row;
  logic          load_half;
  logic [4:0]    load_source_row;
  logic [4:0]    load_width;
  logic [4:0]    load_word;
  logic          load_allow;
  logic          window_busy;
  logic          window_start;
  logic [1:0]    return_row [1:2];
  logic [1:0]    return_half [1:2];
  logic [1:0]    return_lane [1:2];
  logic [2:1]    return_valid;
  logic [63:0]   return_word;
  logic [63:0]   return_shifted;
  logic [4:0]    written_2;
  logic [2:0]    written_3;

  assign front_idle = ~loading & ~window_busy & ~window_start;
  assign load_width = 5'(N >> (load_level + 1));
  assign load_total = (load_width >= 5'd8) ? 3'd6 : 3'd3;
  assign load_row   = (load_width >= 5'd8) ? 2'(load_issued >> 1) : 2'(load_issued);
  assign load_half  = (load_width >= 5'd8) ? load_issued[0] : 1'b0;
  assign load_word  = 5'((8'(load_source_row) * 8'(load_width)) >> 2) + 5'(load_half);

  always_comb begin
    load_source_row = 5'(load_pair);
    if ((load_row == 2'd0) && (load_pair != '0)) begin
      load_source_row = 5'(load_pair) - 5'd1;
    end else if ((load_row == 2'd2) && (5'(load_pair) + 5'd1 < load_width)) begin
      load_source_row = 5'(load_pair) + 5'd1;
    end
  end

  // Every window word is read only once its writer has finished it
  always_comb begin
    case (load_level)
      2'd1: begin
        window_addr = 7'(SPARE_2) + 7'(load_word);
        load_allow  = (written_2 > load_word);
      end
      2'd2: begin
        window_addr = 7'(SPARE_3) + 7'(load_word);
        load_allow  = (5'(written_3) > load_word);
      end
      default: begin
        window_addr = 7'(ADDR_B);
        load_allow  = blend_past | (blend_here & blend_base_done);
      end
    endcase
  end

  assign window_req  = loading & (load_issued != load_total) & load_allow;
  assign window_slot = tile[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      loading       <= 1'b0;
      load_issued   <= '0;
      load_returned <= '0;
      window_start  <= 1'b0;
    end else begin
      window_start <= 1'b0;
      if (select) begin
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
    if (select) begin
      load_level <= select_level;
      load_pair  <= select_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1], window_gnt};
    end
  end

  always_ff @(posedge clk) begin
    return_row[1]  <= load_row;
    return_half[1] <= {1'b0, load_half};
    return_lane[1] <= 2'((8'(load_source_row) * 8'(load_width)) & 5'd3);
    return_row[2]  <= return_row[1];
    return_half[2] <= return_half[1];
    return_lane[2] <= return_lane[1];
  end

  assign return_word    = read_data[64*{1'b0, tile[0]} +: 64];
  assign return_shifted = return_word >> (16 * return_lane[2]);

  logic        column_valid;
  logic [15:0] column_data;
  logic        column_pop;

  tnr_expand_window u_window (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .load_valid   (return_valid[2]),
    .load_row     (return_row[2]),
    .load_half    (return_half[2][0]),
    .load_values  ({return_shifted[60:48], return_shifted[44:32],
                    return_shifted[28:16], return_shifted[12:0]}),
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
  logic [1:0]    band_job_level;
  logic [PB-1:0] band_job_pair;
  logic [7:0]    band_index;
  logic [1:0]    active_level;
  logic [6:0]    active_offset;
  logic [6:0]    band_word;
  logic          band_allow;

  assign {band_job_level, band_job_pair} = band_job;
  assign band_count = 8'(size_of(1) / 2) >> (band_job_level - 2'd1);

  always_comb begin
    case (band_job_level)
      2'd1:    band_start = 7'(ADDR_1) + 7'(32'(band_job_pair) * size_of(1) / 2);
      2'd2:    band_start = 7'(ADDR_Q2) + 7'(32'(band_job_pair) * size_of(2) / 2);
      default: band_start = 7'(ADDR_Q3) + 7'(32'(band_job_pair) * size_of(3) / 2);
    endcase
  end

  always_ff @(posedge clk) begin
    if (band_job_pop) begin
      active_level  <= band_job_level;
      active_offset <= 7'(band_count) * 7'(band_job_pair);
    end
  end

  // q words are read once the coarse blend has written them
  assign band_word = active_offset + 7'(band_index);

  always_comb begin
    case (active_level)
      2'd1:    band_allow = blend_past | (blend_here & (blend_words_1 > band_word));
      2'd2:    band_allow = blend_past | (blend_here & (7'(blend_words_2) > band_word));
      default: band_allow = blend_past | (blend_here & (7'(blend_words_3) > band_word));
    endcase
  end

  assign band_job_pop = band_job_valid & band_ready;
  assign band_slot    = band_source[0];

  logic [51:0] unused_band_word;

  tnr_blend_reader #(
    .AW    (7),
    .SW    (13),
    .DEPTH (3)
  ) u_band (
    .clk          (clk),
    .reset        (reset),
    .cmd_valid    (band_job_valid),
    .cmd_ready    (band_ready),
    .cmd_addr     (band_start),
    .cmd_count    (band_count),
    .cmd_source   ({1'b0, tile[0]}),
    .next_index   (band_index),
    .allow        (band_allow),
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
  logic [1:0]    issue_level;
  logic [PB-1:0] issue_pair;
  logic [5:0]    issue_count;
  logic [5:0]    issue_last;
  logic [4:0]    issue_width;
  logic [7:0]    issue_index;

  assign {issue_level, issue_pair} = issue_job;
  assign issue_width   = 5'(N >> (issue_level + 1));
  assign issue_last    = 6'({issue_width, 2'b00} - 7'd1);
  assign issue_index   = 8'(32'(issue_pair) * 2 * (N >> issue_level)) + 8'(issue_count);
  // A G'1 row goes into the fine collapse's slot of the row three earlier,
  // which is free once that lane has released it.
  logic [5:0] issue_row;
  logic       row_free;

  assign row_free      = (issue_level != 2'd1) | (6'(issue_row - g1_rows_released) <= 6'd2);
  assign go            = issue_job_valid & band_valid & h_ready & row_free;
  assign issue_job_pop = go & (issue_count == issue_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= '0;
      issue_row   <= '0;
    end else if (go) begin
      issue_count <= (issue_count == issue_last) ? 6'd0 : issue_count + 1'b1;
      if ((issue_level == 2'd1) && (5'(issue_count) + 5'd1 == {issue_width[3:0], 1'b0} ||
                                    issue_count == issue_last)) begin
        issue_row <= issue_row + 1'b1;
      end
    end
  end

  tnr_expand_h u_expand (
    .clk          (clk),
    .reset        (reset),
    .half_width   (issue_width),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_pop   (column_pop),
    .go           (go),
    .ready        (h_ready),
    .expanded     (expanded)
  );

  logic [3:0] lane_bound [1:3];

  always_ff @(posedge clk) begin
    if (select && !started) begin
      for (int k = 1; k <= 3; k++) begin
        lane_bound[k] <= slot_bound[16*tile[0] + 4*k +: 4];
      end
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [STAGES:1]    stage_valid;
  logic [1:0]         stage_level [1:STAGES];
  logic [7:0]         stage_index [1:STAGES];
  logic signed [11:0] quantized;
  logic [12:0]        expanded_1;
  logic [12:0]        collapsed;
  logic               unused_sample;

  assign unused_sample = band_sample[12];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], go};
    end
  end

  always_ff @(posedge clk) begin
    stage_level[1] <= issue_level;
    stage_index[1] <= issue_index;
    for (int s = 2; s <= STAGES; s++) begin
      stage_level[s] <= stage_level[s - 1];
      stage_index[s] <= stage_index[s - 1];
    end
    quantized  <= $signed(band_sample[11:0]);
    expanded_1 <= expanded;
  end

  tnr_collapse_add u_add (
    .clk       (clk),
    .quantized (quantized),
    .bound     (lane_bound[(stage_level[1] == 2'd0) ? 2'd1 : stage_level[1]]),
    .expanded  (expanded_1),
    .collapsed (collapsed)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  logic        result_valid;
  logic [1:0]  result_level;
  logic [7:0]  result_index;
  logic [38:0] collect;
  logic        write_pending;
  logic [1:0]  written_level;

  assign result_valid = stage_valid[STAGES];
  assign result_level = stage_level[STAGES];
  assign result_index = stage_index[STAGES];
  assign g1_valid     = result_valid & (result_level == 2'd1);
  assign g1_data      = collapsed;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (result_index[1:0] == 2'(lane)) begin
          collect[13*lane +: 13] <= collapsed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && (result_level != 2'd1) && (result_index[1:0] == 2'd3)) begin
      write_data    <= {3'd0, collapsed, 3'd0, collect[38:26], 3'd0, collect[25:13], 3'd0, collect[12:0]};
      written_level <= result_level;
      if (result_level == 2'd2) begin
        write_addr <= 7'(SPARE_2) + 7'(result_index >> 2);
      end else begin
        write_addr <= 7'(SPARE_3) + 7'(result_index >> 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (result_valid && (result_level != 2'd1) && (result_index[1:0] == 2'd3)) begin
      write_pending <= 1'b1;
    end else if (write_gnt) begin
      write_pending <= 1'b0;
    end
  end

  assign write_req  = write_pending;
  assign write_slot = tile[0];

  // ==========================================================================
  // Tile progress
  // ==========================================================================

  logic drained;

  assign drained = ~levels_open & front_idle & ~issue_job_valid & ~band_job_valid &
                   (stage_valid == '0) & ~write_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile           <= '0;
      started        <= 1'b0;
      rows_committed <= '0;
      written_2      <= '0;
      written_3      <= '0;
      for (int k = 1; k <= 4; k++) begin
        next_pair[k] <= '0;
      end
    end else begin
      if (select && (select_level == 2'd1)) begin
        rows_committed <= rows_committed + 6'd2;
      end
      if (drained && started) begin
        tile      <= tile + 1'b1;
        started   <= 1'b0;
        written_2 <= '0;
        written_3 <= '0;
        for (int k = 1; k <= 3; k++) begin
          next_pair[k] <= '0;
        end
      end else begin
        if (select) begin
          started                 <= 1'b1;
          next_pair[select_level] <= next_pair[select_level] + 1'b1;
        end
        if (write_gnt) begin
          if (written_level == 2'd2) begin
            written_2 <= written_2 + 1'b1;
          end else begin
            written_3 <= written_3 + 1'b1;
          end
        end
      end
    end
  end

endmodule

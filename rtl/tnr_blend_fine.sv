// ----------------------------------------------------------------------------
// tnr_blend_fine.sv    Level 0 detail, blend, quantizer and widths
// ----------------------------------------------------------------------------

module tnr_blend_fine #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // Descriptor fields of both slots
  input  logic [15:0]  slot_weight,
  input  logic [7:0]   slot_bound,
  input  logic [1:0]   slot_use_ref,

  // Level 1 rows of the fine lane's own buffer
  input  logic         g1_valid,
  input  logic [12:0]  g1_data,
  output logic [5:0]   g1_rows_written,
  output logic [5:0]   g1_rows_released,

  // Level 0 words in the tile buffer
  input  logic [2:0]   g0_seq,
  input  logic [8:0]   g0_words,

  // Reference band 0
  input  logic         r0_valid,
  output logic         r0_ready,
  input  logic [11:0]  r0_data,
  output logic         r0_done,
  output logic         r0_done_slot,

  // Tile buffer: level 0 reads and q0 writes
  output logic         read_req,
  output logic [7:0]   read_addr,
  output logic         read_slot,
  input  logic         read_gnt,
  input  logic [255:0] read_data,
  output logic         write_req,
  output logic [7:0]   write_addr,
  output logic         write_slot,
  output logic [63:0]  write_data,
  input  logic         write_gnt,

  // q0 words written of the tile in progress
  output logic [2:0]   done_seq,
  output logic [8:0]   done_words
);

  localparam int N      = TILE_WIDTH;
  localparam int LOG_N  = $clog2(N);
  localparam int SB     = 2 * LOG_N;
  localparam int WORDS  = N * N / 4;
  localparam int GROUPS = N / 4;
  localparam int DEPTH  = 10;

  // ==========================================================================
  // Sources
  // ==========================================================================

  logic        column_valid;
  logic [15:0] column_data;
  logic        column_pop;
  logic        h_ready;
  logic        go;
  logic [12:0] expanded;

  tnr_blend_rows #(
    .W    (N / 2),
    .ROWS (4)
  ) u_rows (
    .clk           (clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .write_valid   (g1_valid),
    .write_data    (g1_data),
    .rows_written  (g1_rows_written),
    .rows_released (g1_rows_released),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_pop    (column_pop)
  );

  tnr_expand_h u_expand (
    .clk          (clk),
    .reset        (reset),
    .half_width   (5'(N / 2)),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_pop   (column_pop),
    .go           (go),
    .ready        (h_ready),
    .expanded     (expanded)
  );

  // Level 0 reads, one range a tile
  logic       range_ready;
  logic [2:0] range_seq;
  logic [2:0] read_seq;
  logic [8:0] read_index;
  logic       read_allow;
  logic       g0_valid;
  logic [9:0] g0_sample;
  logic [1:0] read_source;
  logic [2:0] g0_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      range_seq <= '0;
      read_seq  <= '0;
    end else if (range_ready) begin
      range_seq <= range_seq + 1'b1;
      read_seq  <= range_seq;
    end
  end

  assign g0_ahead   = g0_seq - read_seq;
  assign read_allow = ((g0_ahead != 3'd0) & (g0_ahead <= 3'd3)) |
                      ((g0_ahead == 3'd0) & (g0_words > read_index));
  assign read_slot  = read_source[0];

  logic [39:0] unused_reader_word;

  tnr_blend_reader #(
    .AW    (8),
    .SW    (10),
    .DEPTH (2)
  ) u_reader (
    .clk          (clk),
    .reset        (reset),
    .cmd_valid    (1'b1),
    .cmd_ready    (range_ready),
    .cmd_addr     (8'd0),
    .cmd_count    (9'(WORDS)),
    .cmd_source   ({1'b0, range_seq[0]}),
    .next_index   (read_index),
    .allow        (read_allow),
    .req          (read_req),
    .req_addr     (read_addr),
    .req_source   (read_source),
    .gnt          (read_gnt),
    .rdata        (read_data),
    .sample_valid (g0_valid),
    .sample_data  (g0_sample),
    .whole        (1'b0),
    .word_data    (unused_reader_word),
    .sample_pop   (go)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [SB-1:0] issue_sample;
  logic [2:0]    issue_seq;

  assign go       = h_ready & g0_valid & r0_valid;
  assign r0_ready = go;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_sample <= '0;
      issue_seq    <= '0;
    end else if (go) begin
      issue_sample <= issue_sample + 1'b1;
      if (issue_sample == SB'(N * N - 1)) begin
        issue_seq <= issue_seq + 1'b1;
      end
    end
  end

  // The descriptor of each slot is read in place. The tile two later starts
  // only after the level 1 rows of the next tile have released this tile's
  // last rows, which is long after its last sample has left the lane.
  logic [8:0] lane_weight [2];
  logic [3:0] lane_bound [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lane_weight[b] = slot_use_ref[b] ? {1'b0, slot_weight[8*b +: 8]} : 9'd256;
      lane_bound[b]  = slot_bound[4*b +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_done <= 1'b0;
    end else begin
      r0_done <= go & (issue_sample == SB'(N * N - 1));
    end
  end

  always_ff @(posedge clk) begin
    r0_done_slot <= issue_seq[0];
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [DEPTH:0]     stage_valid;
  logic [DEPTH:0]     stage_slot;
  logic [9:0]         sample_1;
  logic signed [11:0] reference_1;
  logic signed [11:0] reference_2;
  logic signed [14:0] difference;
  logic signed [11:0] detail;
  logic signed [13:0] blended;
  logic signed [11:0] quantized;
  logic [3:0]         width;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:0], go};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[DEPTH-1:0], issue_seq[0]};
  end

  always_ff @(posedge clk) begin
    sample_1    <= g0_sample;
    reference_1 <= $signed(r0_data);
    reference_2 <= reference_1;
  end

  // Detail L0 (its register is where the coring change goes)
  assign difference = $signed({2'b00, sample_1, 3'b000}) - $signed({2'b00, expanded}) + 15'sd2;

  always_ff @(posedge clk) begin
    if ((difference >>> 2) > 15'sd2047) begin
      detail <= 12'sd2047;
    end else if ((difference >>> 2) < -15'sd2048) begin
      detail <= -12'sd2048;
    end else begin
      detail <= 12'(difference >>> 2);
    end
  end

  tnr_blend_mix u_mix (
    .clk       (clk),
    .current   (14'(detail)),
    .reference (14'(reference_2)),
    .weight    (lane_weight[stage_slot[1]]),
    .blended   (blended)
  );

  tnr_quantize u_quantize (
    .clk       (clk),
    .blended   (blended),
    .bound     (lane_bound[stage_slot[5]]),
    .quantized (quantized),
    .width     (width)
  );

  // ==========================================================================
  // q0 words
  // ==========================================================================

  logic [SB-1:0] out_sample;
  logic [2:0]    out_seq;
  logic [47:0]   collect;
  logic          out_valid;
  logic          pending_valid;

  assign out_valid = stage_valid[DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_sample <= '0;
      out_seq    <= '0;
    end else if (out_valid) begin
      out_sample <= out_sample + 1'b1;
      if (out_sample == SB'(N * N - 1)) begin
        out_seq <= out_seq + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Group widths
  // ==========================================================================

  // The last words of every fourth row carry the final widths of the group
  // row in their spare upper bits (four a word, in pack0 order), so the
  // pack stream reads them from the tile buffer.
  localparam int PARTS = (N / 4 + 3) / 4;

  logic [3:0]        running_max [GROUPS];
  logic [3:0]        group_width;
  logic [LOG_N-3:0]  group_x;
  logic              width_word;
  logic [15:0]       width_nibbles;

  assign group_x     = out_sample[LOG_N-1:2];
  assign group_width = (width > running_max[group_x]) ? width : running_max[group_x];
  assign width_word  = (out_sample[LOG_N+1:LOG_N] == 2'd3) & (32'(group_x) >= GROUPS - PARTS);

  always_ff @(posedge clk) begin
    if (out_valid) begin
      if ((out_sample[LOG_N+1:LOG_N] == 2'd0) && (out_sample[1:0] == 2'd0)) begin
        running_max[group_x] <= width;
      end else begin
        running_max[group_x] <= group_width;
      end
    end
  end

  always_comb begin
    int group;
    width_nibbles = '0;
    for (int i = 0; i < 4; i++) begin
      group = 4 * (32'(group_x) - (GROUPS - PARTS)) + i;
      if ((group >= 0) && (group < GROUPS)) begin
        width_nibbles[4*i +: 4] = (group == 32'(group_x)) ? group_width : running_max[group % GROUPS];
      end
    end
  end


  always_ff @(posedge clk) begin
    if (out_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_sample[1:0] == 2'(lane)) begin
          collect[12*lane +: 12] <= quantized;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (out_valid && (out_sample[1:0] == 2'd3)) begin
      pending_valid <= 1'b1;
    end else if (write_gnt) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && (out_sample[1:0] == 2'd3)) begin
      for (int i = 0; i < 3; i++) begin
        write_data[16*i +: 16] <= {width_word ? width_nibbles[4*i +: 4] : 4'd0, collect[12*i +: 12]};
      end
      write_data[63:48] <= {width_word ? width_nibbles[15:12] : 4'd0, quantized};
      write_addr        <= 8'(out_sample >> 2);
      write_slot        <= out_seq[0];
    end
  end

  assign write_req = pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_seq   <= '0;
      done_words <= '0;
    end else if (write_gnt) begin
      if (done_words == 9'(WORDS - 1)) begin
        done_words <= '0;
        done_seq   <= done_seq + 1'b1;
      end else begin
        done_words <= done_words + 1'b1;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tnr_collapse_fine.sv    Level 0 collapse into output samples
// ----------------------------------------------------------------------------

module tnr_collapse_fine #(
  parameter int TILE_WIDTH = 32,
  parameter int OUT_DEPTH  = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // Descriptor fields of both slots
  input  logic [7:0]   slot_bound,
  input  logic [1:0]   slot_drop,

  // Rows of G'1 from the coarse collapse
  input  logic         g1_valid,
  input  logic [12:0]  g1_data,
  output logic [5:0]   g1_rows_released,

  // q0 words written by the fine blend
  input  logic [2:0]   q0_seq,
  input  logic [8:0]   q0_words,

  // Tile buffer reads
  output logic         read_req,
  output logic [7:0]   read_addr,
  output logic         read_slot,
  input  logic         read_gnt,
  input  logic [255:0] read_data,

  // A word of the slot has been used
  output logic         consumed,
  output logic         consumed_slot,

  // Output samples
  input  logic [4:0]   out_count,
  output logic         out_push,
  output logic [10:0]  out_data
);

  localparam int N     = TILE_WIDTH;
  localparam int SB    = 2 * $clog2(N);
  localparam int WORDS = N * N / 4;
  localparam int DEPTH = 5;

  // ==========================================================================
  // Sources
  // ==========================================================================

  logic        column_valid;
  logic [15:0] column_data;
  logic        column_pop;
  logic        h_ready;
  logic        go;
  logic [12:0] expanded;
  logic [5:0]  unused_rows;

  // The coarse collapse writes a row only into a released slot, so three
  // rows are enough here
  tnr_blend_rows #(
    .W    (N / 2),
    .ROWS (3)
  ) u_rows (
    .clk           (clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .write_valid   (g1_valid),
    .write_data    (g1_data),
    .rows_written  (unused_rows),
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

  logic        range_ready;
  logic [2:0]  range_seq;
  logic [2:0]  read_seq;
  logic [8:0]  read_index;
  logic        read_allow;
  logic        q0_valid;
  logic [11:0] q0_sample;
  logic [1:0]  read_source;
  logic [2:0]  q0_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      range_seq <= '0;
      read_seq  <= '0;
    end else if (range_ready) begin
      range_seq <= range_seq + 1'b1;
      read_seq  <= range_seq;
    end
  end

  assign q0_ahead   = q0_seq - read_seq;
  assign read_allow = ((q0_ahead != 3'd0) & (q0_ahead <= 3'd3)) |
                      ((q0_ahead == 3'd0) & (q0_words > read_index));
  assign read_slot  = read_source[0];

  logic [47:0] unused_reader_word;

  tnr_blend_reader #(
    .AW    (8),
    .SW    (12),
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
    .sample_valid (q0_valid),
    .sample_data  (q0_sample),
    .whole        (1'b0),
    .word_data    (unused_reader_word),
    .sample_pop   (go)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [SB-1:0] issue_sample;
  logic [2:0]    issue_seq;
  logic [3:0]    lane_bound [2];
  logic [1:0]    lane_drop;
  logic [4:0]    in_flight;
  logic          credit;
  logic          issue_drop;

  // The output FIFO takes every sample in flight
  assign credit     = (out_count + in_flight < 5'(OUT_DEPTH));
  assign go         = h_ready & q0_valid & credit;
  assign issue_drop = (issue_sample == '0) ? slot_drop[issue_seq[0]] : lane_drop[issue_seq[0]];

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

  always_ff @(posedge clk) begin
    if (go && (issue_sample == '0)) begin
      lane_bound[issue_seq[0]] <= slot_bound[4*issue_seq[0] +: 4];
      lane_drop[issue_seq[0]]  <= slot_drop[issue_seq[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      consumed <= 1'b0;
    end else begin
      consumed <= go & (issue_sample[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    consumed_slot <= issue_seq[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + ((go && !issue_drop) ? 5'd1 : 5'd0) - (out_push ? 5'd1 : 5'd0);
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [DEPTH:0]     stage_valid;
  logic [DEPTH:0]     stage_slot;
  logic [DEPTH:0]     stage_last;
  logic signed [11:0] quantized;
  logic [12:0]        expanded_1;
  logic [12:0]        collapsed;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:0], go & ~issue_drop};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[DEPTH-1:0], issue_seq[0]};
    stage_last <= {stage_last[DEPTH-1:0], (issue_sample == SB'(N * N - 1))};
    quantized  <= $signed(q0_sample);
    expanded_1 <= expanded;
  end

  tnr_collapse_add u_add (
    .clk       (clk),
    .quantized (quantized),
    .bound     (lane_bound[stage_slot[0]]),
    .expanded  (expanded_1),
    .collapsed (collapsed)
  );

  // Output sample, min((G'0 + 4) >> 3, 1023)
  always_ff @(posedge clk) begin
    if (collapsed >= 13'd8188) begin
      out_data[9:0] <= 10'd1023;
    end else begin
      out_data[9:0] <= 10'((collapsed + 13'd4) >> 3);
    end
    out_data[10] <= stage_last[DEPTH-2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_push <= 1'b0;
    end else begin
      out_push <= stage_valid[DEPTH-2];
    end
  end

endmodule

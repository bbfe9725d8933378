// ----------------------------------------------------------------------------
// tnr_blend_pack.sv    Pack streams of the quantized bands
// ----------------------------------------------------------------------------

module tnr_blend_pack #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,

  // Coarse blend progress and widths
  input  logic [2:0]   coarse_seq,
  input  logic [6:0]   coarse_words_1,
  input  logic [4:0]   coarse_words_2,
  input  logic [2:0]   coarse_words_3,
  input  logic [167:0] coarse_widths,
  output logic [2:0]   coarse_pack_seq,

  // Fine blend progress
  input  logic [2:0]   fine_seq,

  // Tile buffer reads
  output logic         coarse_req,
  output logic [6:0]   coarse_addr,
  output logic         coarse_slot,
  input  logic         coarse_gnt,
  input  logic [255:0] coarse_data,
  output logic         fine_req,
  output logic [7:0]   fine_addr,
  output logic         fine_slot,
  input  logic         fine_gnt,
  input  logic [255:0] fine_data,
  output logic         consumed,
  output logic         consumed_slot,

  // Bands 3 to 1
  output logic         pack_valid,
  input  logic         pack_ready,
  output logic         pack_slot,
  output logic [1:0]   pack_level,
  output logic         pack_is_width,
  output logic [11:0]  pack_value,
  output logic         pack_last,

  // Band 0
  output logic         pack0_valid,
  input  logic         pack0_ready,
  output logic         pack0_slot,
  output logic         pack0_is_width,
  output logic [15:0]  pack0_value,
  output logic         pack0_last
);

  localparam int N      = TILE_WIDTH;
  localparam int ADDR_1 = 0;
  localparam int ADDR_2 = ADDR_1 + (N / 2) * (N / 2) / 4;
  localparam int ADDR_3 = ADDR_2 + (N / 4) * (N / 4) / 4;
  localparam int WORDS_3 = ((N / 8) * (N / 8) / 4 > 0) ? (N / 8) * (N / 8) / 4 : 1;
  localparam int ADDR_4  = ADDR_3 + WORDS_3;
  localparam int ADDR_Q2 = ADDR_4 + 2 + WORDS_3 + (N / 4) * (N / 4) / 4;
  localparam int ADDR_Q3 = ADDR_Q2 + (N / 4) * (N / 4) / 4;
  localparam int FINE_GROUPS = (N / 4) * (N / 4);

  // ==========================================================================
  // Bands 3 to 1
  // ==========================================================================

  logic [2:0]  coarse_tile;
  logic [1:0]  coarse_level;
  logic        coarse_in_samples;
  logic [4:0]  coarse_group;
  logic [4:0]  coarse_groups;
  logic [4:0]  coarse_group_base;
  logic [8:0]  coarse_sample;
  logic [8:0]  coarse_samples;
  logic        coarse_band_ready;
  logic [2:0]  coarse_ahead;
  logic        coarse_cmd;
  logic        coarse_reader_idle;
  logic        coarse_range_open;
  logic        coarse_sample_valid;
  logic [11:0] coarse_sample_data;
  logic [1:0]  coarse_source;
  logic [7:0]  unused_coarse_index;
  logic        coarse_push;
  logic        coarse_fire;
  logic [1:0]  coarse_count;
  logic [16:0] coarse_item;
  logic [16:0] coarse_head;

  assign coarse_ahead = coarse_seq - coarse_tile;

  always_comb begin
    case (coarse_level)
      2'd3: begin
        coarse_groups     = 5'((N / 8 >= 4) ? (N / 32) * (N / 32) : 1);
        coarse_group_base = 5'(((N / 2 >= 4) ? (N / 8) * (N / 8) : 1) + ((N / 4 >= 4) ? (N / 16) * (N / 16) : 1));
        coarse_samples    = 9'((N / 8) * (N / 8));
        coarse_band_ready = ((coarse_ahead != 3'd0) & (coarse_ahead <= 3'd3)) |
                            ((coarse_ahead == 3'd0) & (coarse_words_3 == 3'(WORDS_3)));
      end
      2'd2: begin
        coarse_groups     = 5'((N / 4 >= 4) ? (N / 16) * (N / 16) : 1);
        coarse_group_base = 5'((N / 2 >= 4) ? (N / 8) * (N / 8) : 1);
        coarse_samples    = 9'((N / 4) * (N / 4));
        coarse_band_ready = ((coarse_ahead != 3'd0) & (coarse_ahead <= 3'd3)) |
                            ((coarse_ahead == 3'd0) & (coarse_words_2 == 5'((N / 4) * (N / 4) / 4)));
      end
      default: begin
        coarse_groups     = 5'((N / 8) * (N / 8));
        coarse_group_base = 5'd0;
        coarse_samples    = 9'((N / 2) * (N / 2));
        coarse_band_ready = ((coarse_ahead != 3'd0) & (coarse_ahead <= 3'd3)) |
                            ((coarse_ahead == 3'd0) & (coarse_words_1 == 7'((N / 2) * (N / 2) / 4)));
      end
    endcase
  end

  // The band's words are requested once its widths are final
  assign coarse_cmd = ~coarse_range_open & coarse_reader_idle & coarse_band_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_range_open <= 1'b0;
    end else if (coarse_cmd) begin
      coarse_range_open <= 1'b1;
    end else if (coarse_push && coarse_in_samples && (coarse_sample == coarse_samples - 9'd1)) begin
      coarse_range_open <= 1'b0;
    end
  end

  logic [47:0] unused_coarse_reader_word;

  tnr_blend_reader #(
    .AW    (7),
    .SW    (12),
    .DEPTH (2)
  ) u_coarse_reader (
    .clk          (clk),
    .reset        (reset),
    .cmd_valid    (coarse_cmd),
    .cmd_ready    (coarse_reader_idle),
    .cmd_addr     ((coarse_level == 2'd3) ? 7'(ADDR_Q3) : (coarse_level == 2'd2) ? 7'(ADDR_Q2) : 7'(ADDR_1)),
    .cmd_count    (8'(coarse_samples >> 2) | ((coarse_samples < 9'd4) ? 8'd1 : 8'd0)),
    .cmd_source   ({1'b0, coarse_tile[0]}),
    .next_index   (unused_coarse_index),
    .allow        (1'b1),
    .req          (coarse_req),
    .req_addr     (coarse_addr),
    .req_source   (coarse_source),
    .gnt          (coarse_gnt),
    .rdata        (coarse_data),
    .sample_valid (coarse_sample_valid),
    .sample_data  (coarse_sample_data),
    .whole        (1'b0),
    .word_data    (unused_coarse_reader_word),
    .sample_pop   (coarse_push & coarse_in_samples)
  );

  assign coarse_slot = coarse_source[0];
  assign coarse_fire = pack_valid & pack_ready;
  assign coarse_push = coarse_range_open & ((coarse_count < 2'd2) | coarse_fire) &
                       (~coarse_in_samples | coarse_sample_valid);

  always_comb begin
    coarse_item = {coarse_tile[0], coarse_level, 1'b1, 8'd0,
                   coarse_widths[84*coarse_tile[0] + 4*(7'(coarse_group_base) + 7'(coarse_group)) +: 4], 1'b0};
    if (coarse_in_samples) begin
      coarse_item = {coarse_tile[0], coarse_level, 1'b0, coarse_sample_data,
                     (coarse_level == 2'd1) & (coarse_sample == coarse_samples - 9'd1)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_tile       <= '0;
      coarse_level      <= 2'd3;
      coarse_in_samples <= 1'b0;
      coarse_group      <= '0;
      coarse_sample     <= '0;
    end else if (coarse_push) begin
      if (!coarse_in_samples) begin
        if (coarse_group == coarse_groups - 5'd1) begin
          coarse_group      <= '0;
          coarse_in_samples <= 1'b1;
        end else begin
          coarse_group <= coarse_group + 1'b1;
        end
      end else if (coarse_sample == coarse_samples - 9'd1) begin
        coarse_sample     <= '0;
        coarse_in_samples <= 1'b0;
        if (coarse_level == 2'd1) begin
          coarse_level <= 2'd3;
          coarse_tile  <= coarse_tile + 1'b1;
        end else begin
          coarse_level <= coarse_level - 1'b1;
        end
      end else begin
        coarse_sample <= coarse_sample + 1'b1;
      end
    end
  end

  assign coarse_pack_seq = coarse_tile;

  tnr_blend_fifo #(
    .WIDTH (17),
    .DEPTH (2)
  ) u_coarse_out (
    .clk        (clk),
    .reset      (reset),
    .push       (coarse_push),
    .push_data  (coarse_item),
    .pop        (coarse_fire),
    .head_valid (pack_valid),
    .head_data  (coarse_head),
    .count      (coarse_count)
  );

  assign {pack_slot, pack_level, pack_is_width, pack_value, pack_last} = coarse_head;

  // ==========================================================================
  // Band 0
  // ==========================================================================

  localparam int ROW_WORDS  = N / 4;
  localparam int PARTS      = (N / 4 + 3) / 4;
  localparam int WIDTH_CMDS = N / 4;

  logic [2:0]  fine_tile;
  logic [2:0]  fine_ahead;
  logic        fine_open;
  logic [3:0]  fine_cmds;
  logic        fine_in_samples;
  logic [3:0]  fine_transfer;
  logic [9:0]  fine_sample;
  logic        fine_cmd;
  logic [7:0]  fine_cmd_addr;
  logic [8:0]  fine_cmd_count;
  logic        fine_reader_idle;
  logic        fine_sample_valid;
  logic [15:0] fine_sample_data;
  logic [63:0] fine_word;
  logic [15:0] fine_widths;
  logic [1:0]  fine_source;
  logic [8:0]  unused_fine_index;
  logic        fine_push;
  logic        fine_fire;
  logic [1:0]  fine_count;
  logic [18:0] fine_item;
  logic [18:0] fine_head;

  // The widths sit in the upper bits of the last words of every fourth row,
  // so one short range is read for each group row before the samples
  assign fine_ahead     = fine_seq - fine_tile;
  assign fine_cmd       = fine_reader_idle & (32'(fine_cmds) <= WIDTH_CMDS) &
                          (fine_open | ((fine_ahead != 3'd0) & (fine_ahead <= 3'd3)));
  assign fine_cmd_addr  = (32'(fine_cmds) == WIDTH_CMDS) ? 8'd0 :
                          8'((4 * 32'(fine_cmds) + 3) * ROW_WORDS + ROW_WORDS - PARTS);
  assign fine_cmd_count = (32'(fine_cmds) == WIDTH_CMDS) ? 9'(N * N / 4) : 9'(PARTS);

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_open <= 1'b0;
      fine_cmds <= '0;
    end else if (fine_push && fine_in_samples && (fine_sample == 10'(N * N - 1))) begin
      fine_open <= 1'b0;
      fine_cmds <= '0;
    end else if (fine_cmd) begin
      fine_open <= 1'b1;
      fine_cmds <= fine_cmds + 1'b1;
    end
  end

  tnr_blend_reader #(
    .AW    (8),
    .SW    (16),
    .DEPTH (2)
  ) u_fine_reader (
    .clk          (clk),
    .reset        (reset),
    .cmd_valid    (fine_cmd),
    .cmd_ready    (fine_reader_idle),
    .cmd_addr     (fine_cmd_addr),
    .cmd_count    (fine_cmd_count),
    .cmd_source   ({1'b0, fine_tile[0]}),
    .next_index   (unused_fine_index),
    .allow        (1'b1),
    .req          (fine_req),
    .req_addr     (fine_addr),
    .req_source   (fine_source),
    .gnt          (fine_gnt),
    .rdata        (fine_data),
    .sample_valid (fine_sample_valid),
    .sample_data  (fine_sample_data),
    .whole        (~fine_in_samples),
    .word_data    (fine_word),
    .sample_pop   (fine_push)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fine_widths[4*i +: 4] = fine_word[16*i + 12 +: 4];
    end
  end

  assign fine_slot = fine_source[0];
  assign fine_fire = pack0_valid & pack0_ready;
  assign fine_push = fine_open & ((fine_count < 2'd2) | fine_fire) & fine_sample_valid;

  always_comb begin
    fine_item = {fine_tile[0], 1'b1, fine_widths, 1'b0};
    if (fine_in_samples) begin
      fine_item = {fine_tile[0], 1'b0, 4'd0, fine_sample_data[11:0], (fine_sample == 10'(N * N - 1))};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_tile       <= '0;
      fine_in_samples <= 1'b0;
      fine_transfer   <= '0;
      fine_sample     <= '0;
    end else if (fine_push) begin
      if (!fine_in_samples) begin
        if (32'(fine_transfer) == (FINE_GROUPS + 3) / 4 - 1) begin
          fine_transfer   <= '0;
          fine_in_samples <= 1'b1;
        end else begin
          fine_transfer <= fine_transfer + 1'b1;
        end
      end else if (fine_sample == 10'(N * N - 1)) begin
        fine_sample     <= '0;
        fine_in_samples <= 1'b0;
        fine_tile       <= fine_tile + 1'b1;
      end else begin
        fine_sample <= fine_sample + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      consumed <= 1'b0;
    end else begin
      consumed <= fine_push & fine_in_samples & (fine_sample[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    consumed_slot <= fine_tile[0];
  end

  tnr_blend_fifo #(
    .WIDTH (19),
    .DEPTH (2)
  ) u_fine_out (
    .clk        (clk),
    .reset      (reset),
    .push       (fine_push),
    .push_data  (fine_item),
    .pop        (fine_fire),
    .head_valid (pack0_valid),
    .head_data  (fine_head),
    .count      (fine_count)
  );

  assign {pack0_slot, pack0_is_width, pack0_value, pack0_last} = fine_head;

endmodule

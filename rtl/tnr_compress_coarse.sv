// ----------------------------------------------------------------------------
// tnr_compress_coarse.sv    Coarse packer, bands 3, 2 and 1
// ----------------------------------------------------------------------------

module tnr_compress_coarse #(
  parameter int TILE_WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_slot,
  input  logic [11:0]      in_value,

  input  logic [1:0]       busy,
  output logic             begin_valid,
  output logic             begin_slot,
  input  logic [1:0][13:0] desc_linear,
  input  logic [1:0][15:0] desc_bound,
  input  logic [1:0][1:0]  desc_frame,
  input  logic [1:0]       desc_store,

  input  logic [1:0]       info_valid,
  output logic             handoff_valid,
  output logic             handoff_slot,
  output logic [7:0]       handoff_start0,
  output logic [5:0]       handoff_length1,
  output logic [3:0]       handoff_length2,
  output logic [1:0]       handoff_length3,
  output logic [3:1]       handoff_raw,
  output logic [13:0]      handoff_linear,
  output logic [15:0]      handoff_bound,
  output logic [1:0]       handoff_frame,
  output logic             handoff_store,

  output logic             head_valid,
  output logic             head_slot,
  output logic             head_write,
  output logic [7:0]       head_addr,
  output logic [63:0]      head_data,
  output logic             head_tag,
  output logic [1:0]       head_store,
  input  logic             head_pop
);

  localparam logic [1:0] KIND_APPEND = 2'd0;
  localparam logic [1:0] KIND_FLUSH  = 2'd1;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_WIDTHS  = 3'd1;
  localparam logic [2:0] STATE_SETTLE  = 3'd2;
  localparam logic [2:0] STATE_SAMPLES = 3'd3;
  localparam logic [2:0] STATE_FLUSH   = 3'd4;

  localparam int GROUPS     = ((TILE_WIDTH / 8) < 1) ? 1 : (TILE_WIDTH / 8) * (TILE_WIDTH / 8);
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // --------------------------------------------------------------------------
  // Band geometry
  // --------------------------------------------------------------------------

  function automatic int band_size(int level);
    return TILE_WIDTH >> level;
  endfunction

  function automatic int band_groups(int level);
    int quarter;
    quarter = band_size(level) / 4;
    return (quarter < 1) ? 1 : quarter * quarter;
  endfunction

  function automatic int group_samples(int level);
    return band_size(level) * band_size(level) / band_groups(level);
  endfunction

  // least width sum at which packing does not shrink the band
  function automatic int raw_threshold(int level);
    int raw_bits;
    raw_bits = 12 * band_size(level) * band_size(level);
    return (raw_bits - 4 * band_groups(level) + group_samples(level) - 1) / group_samples(level);
  endfunction

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  logic [12:0] fifo_entry [4];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic        fifo_push;
  logic        fifo_pop;
  logic        item_valid;
  logic        item_slot;
  logic [11:0] item_value;

  assign fifo_push       = in_valid & in_ready;
  assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_tail] <= {in_slot, in_value};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
      in_ready   <= 1'b0;
    end else begin
      fifo_head  <= fifo_head + 2'(fifo_pop);
      fifo_tail  <= fifo_tail + 2'(fifo_push);
      fifo_count <= fifo_count_next;
      in_ready   <= (fifo_count_next < 3'd4);
    end
  end

  assign item_valid    = (fifo_count != 3'd0);
  assign item_slot     = fifo_entry[fifo_head][12];
  assign item_value    = fifo_entry[fifo_head][11:0];

  // --------------------------------------------------------------------------
  // Tile and band state
  // --------------------------------------------------------------------------

  logic [2:0]        state;
  logic [1:0]        level;
  logic [7:0]        count;
  logic [7:0]        sum;
  logic [7:0]        sum_next;
  logic              raw;
  logic              settle;
  logic [7:0]        start;
  logic [7:0]        length;
  logic              handed;
  logic              slot;
  logic              store;
  logic [13:0]       linear;
  logic [15:0]       bound;
  logic [1:0]        frame;
  logic [1:0]        length3;
  logic [3:0]        length2;
  logic [3:2]        raw_upper;
  logic [4*GROUPS-1:0] widths;
  logic              space;
  logic              begin_tile;
  logic              take;
  logic              last_width;
  logic              last_sample;
  logic              handoff_wait;
  logic [7:0]        group_count;
  logic [10:0]       sample_count;
  logic [7:0]        threshold;
  logic [7:0]        raw_words;
  logic [2:0]        size_log;
  logic [3:0]        sample_shift;

  always_comb begin
    group_count  = 8'(band_groups(1));
    sample_count = 11'(band_size(1) * band_size(1));
    threshold    = 8'(raw_threshold(1));
    raw_words    = 8'((12 * band_size(1) * band_size(1) + 63) / 64);
    size_log     = 3'($clog2(band_size(1)));
    sample_shift = 4'($clog2(group_samples(1)));
    for (int k = 2; k < 4; k++) begin
      if (32'(level) == k) begin
        group_count  = 8'(band_groups(k));
        sample_count = 11'(band_size(k) * band_size(k));
        threshold    = 8'(raw_threshold(k));
        raw_words    = 8'((12 * band_size(k) * band_size(k) + 63) / 64);
        size_log     = 3'((band_size(k) > 1) ? $clog2(band_size(k)) : 0);
        sample_shift = 4'($clog2(group_samples(k)));
      end
    end
  end

  assign begin_tile   = (state == STATE_IDLE) & item_valid & ~busy[item_slot];
  assign handoff_wait = (level == 2'd1) & (count == 8'd0) & ~handed;
  assign take         = item_valid & space &
                        ((state == STATE_WIDTHS) |
                         ((state == STATE_SAMPLES) & ~handoff_wait));
  assign last_width   = take & (state == STATE_WIDTHS) & (count == group_count - 8'd1);
  assign last_sample  = take & (state == STATE_SAMPLES) &
                        (11'(count) == sample_count - 11'd1);
  assign sum_next     = sum + {4'h0, item_value[3:0]};
  assign fifo_pop     = take;
  assign begin_valid  = begin_tile;
  assign begin_slot   = item_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (begin_tile) begin
            state <= STATE_WIDTHS;
          end
        end
        STATE_WIDTHS: begin
          if (last_width) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settle) begin
            state <= STATE_SAMPLES;
          end
        end
        STATE_SAMPLES: begin
          if (last_sample) begin
            state <= STATE_FLUSH;
          end
        end
        default: begin
          if (space) begin
            state <= (level == 2'd1) ? STATE_IDLE : STATE_WIDTHS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_tile) begin
      slot   <= item_slot;
      store  <= desc_store[item_slot];
      linear <= desc_linear[item_slot];
      bound  <= desc_bound[item_slot];
      frame  <= desc_frame[item_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (begin_tile) begin
      level  <= 2'd3;
      count  <= '0;
      sum    <= '0;
      start  <= 8'd1;
      handed <= 1'b0;
    end else if ((state == STATE_FLUSH) && space) begin
      level <= level - 2'd1;
      count <= '0;
      sum   <= '0;
      start <= start + length;
      if (level == 2'd3) begin
        length3      <= length[1:0];
        raw_upper[3] <= raw;
      end
      if (level == 2'd2) begin
        length2      <= length[3:0];
        raw_upper[2] <= raw;
      end
    end else if (handoff_valid) begin
      handed <= 1'b1;
    end else if (take) begin
      if (last_width) begin
        count <= '0;
        sum   <= sum_next;
      end else begin
        count <= count + 8'd1;
        if (state == STATE_WIDTHS) begin
          sum <= sum_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (state == STATE_WIDTHS)) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (32'(count) == g) begin
          widths[4 * g +: 4] <= item_value[3:0];
        end
      end
    end
  end

  // The raw decision and the length settle over two cycles after the last
  // width, off the width sum's adder path.
  always_ff @(posedge clk) begin
    if (state == STATE_WIDTHS) begin
      settle <= 1'b0;
    end else begin
      settle <= 1'b1;
    end
    if ((state == STATE_SETTLE) && !settle) begin
      raw <= (sum >= threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (raw) begin
      length <= raw_words;
    end else begin
      length <= 8'((32'(4) * 32'(group_count) + (32'(sum) << sample_shift) + 63) >> 6);
    end
  end

  // --------------------------------------------------------------------------
  // Hand-over to the fine packer
  // --------------------------------------------------------------------------

  assign handoff_valid   = (state == STATE_SAMPLES) & handoff_wait & ~info_valid[slot];
  assign handoff_slot    = slot;
  assign handoff_start0  = start + length;
  assign handoff_length1 = length[5:0];
  assign handoff_length2 = length2;
  assign handoff_length3 = length3;
  assign handoff_raw     = {raw_upper, raw};
  assign handoff_linear  = linear;
  assign handoff_bound   = bound;
  assign handoff_frame   = frame;
  assign handoff_store   = store;

  // --------------------------------------------------------------------------
  // Packer operations
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] group;
  logic [3:0]            width;
  logic [15:0]           mask;
  logic                  op_valid;
  logic [1:0]            op_kind;
  logic [15:0]           op_value;
  logic [4:0]            op_length;
  logic                  op_restart;

  always_comb begin
    group = '0;
    for (int l = 2; l <= 7; l++) begin
      if (32'(size_log) == l) begin
        group = GROUP_BITS'(((32'(count) >> (l + 2)) << (l - 2)) |
                            ((32'(count) >> 2) & ((1 << (l - 2)) - 1)));
      end
    end
  end

  assign width = raw ? 4'd12 : widths[4 * group +: 4];
  assign mask  = ~(16'hffff << width);

  always_comb begin
    op_valid   = take | ((state == STATE_FLUSH) & space);
    op_kind    = KIND_APPEND;
    op_value   = {12'h000, item_value[3:0]};
    op_length  = 5'd4;
    op_restart = (count == 8'd0);
    if (state == STATE_FLUSH) begin
      op_kind = KIND_FLUSH;
    end else if (state == STATE_SAMPLES) begin
      op_value   = {4'h0, item_value} & mask;
      op_length  = {1'b0, width};
      op_restart = raw & (count == 8'd0);
    end
  end

  tnr_pack u_pack (
    .clk        (clk),
    .reset      (reset),
    .scan_mode  (scan_mode),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_value   (op_value),
    .op_length  (op_length),
    .op_restart (op_restart),
    .op_addr    (start),
    .op_word    (64'd0),
    .op_slot    (slot),
    .op_discard (~store),
    .op_tag     ((state == STATE_FLUSH) & (level == 2'd1)),
    .op_space   (space),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_write (head_write),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .head_tag   (head_tag),
    .head_store (head_store),
    .head_pop   (head_pop)
  );

endmodule

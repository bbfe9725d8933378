// ----------------------------------------------------------------------------
// tnr_compress_fine.sv    Fine packer, band 0 and slot header
// ----------------------------------------------------------------------------

module tnr_compress_fine #(
  parameter int TILE_WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_slot,
  input  logic [15:0]      in_value,

  input  logic [1:0]       info_valid,
  input  logic [1:0][7:0]  info_start0,
  input  logic [1:0][5:0]  info_length1,
  input  logic [1:0][3:0]  info_length2,
  input  logic [1:0][1:0]  info_length3,
  input  logic [1:0][3:1]  info_raw,
  input  logic [1:0][13:0] info_linear,
  input  logic [1:0][15:0] info_bound,
  input  logic [1:0][1:0]  info_frame,
  input  logic [1:0]       info_store,
  input  logic [1:0]       coarse_done,
  output logic             finish_valid,
  output logic             finish_slot,
  output logic [7:0]       beats,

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
  localparam logic [1:0] KIND_WORD   = 2'd2;

  localparam logic [3:0] STATE_IDLE    = 4'd0;
  localparam logic [3:0] STATE_WIDTHS  = 4'd1;
  localparam logic [3:0] STATE_SETTLE  = 4'd2;
  localparam logic [3:0] STATE_INFO    = 4'd3;
  localparam logic [3:0] STATE_WORDS   = 4'd4;
  localparam logic [3:0] STATE_SAMPLES = 4'd5;
  localparam logic [3:0] STATE_FLUSH   = 4'd6;
  localparam logic [3:0] STATE_TAIL    = 4'd7;
  localparam logic [3:0] STATE_HEADER  = 4'd8;

  localparam int SAMPLES      = TILE_WIDTH * TILE_WIDTH;
  localparam int GROUPS       = (TILE_WIDTH / 4) * (TILE_WIDTH / 4);
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int TABLE_BITS   = 4 * GROUPS;
  localparam int WIDTH_ITEMS  = GROUPS / 4;
  localparam int WIDTH_WORDS  = (TABLE_BITS + 63) / 64;
  localparam int RAW_WORDS    = 12 * SAMPLES / 64;
  localparam int THRESHOLD    = (12 * SAMPLES - 4 * GROUPS + 15) / 16;
  localparam int SIZE_LOG     = $clog2(TILE_WIDTH);

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  logic [16:0] fifo_entry [4];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic        fifo_push;
  logic        fifo_pop;
  logic        item_valid;
  logic        item_slot;
  logic [15:0] item_value;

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

  assign item_valid = (fifo_count != 3'd0);
  assign item_slot  = fifo_entry[fifo_head][16];
  assign item_value = fifo_entry[fifo_head][15:0];

  // --------------------------------------------------------------------------
  // Tile state
  // --------------------------------------------------------------------------

  logic [3:0]            state;
  logic [10:0]           count;
  logic [9:0]            sum;
  logic [5:0]            group_sum;
  logic                  group_sum_valid;
  logic                  raw;
  logic [1:0]            settle;
  logic [7:0]            length;
  logic                  slot;
  logic [7:0]            start0;
  logic [5:0]            length1;
  logic [3:0]            length2;
  logic [1:0]            length3;
  logic [3:1]            raw_upper;
  logic [13:0]           linear;
  logic [15:0]           bound;
  logic [1:0]            frame;
  logic                  store;
  logic [TABLE_BITS-1:0] widths;
  logic                  table_clk;
  logic                  space;
  logic                  take;
  logic                  last_width;
  logic                  last_sample;
  logic [8:0]            tail_word;
  logic                  words_done;
  logic                  pad;

  assign take        = item_valid & space & ((state == STATE_WIDTHS) | (state == STATE_SAMPLES));
  assign last_width  = take & (state == STATE_WIDTHS) & (32'(count) == WIDTH_ITEMS - 1);
  assign last_sample = take & (state == STATE_SAMPLES) & (32'(count) == SAMPLES - 1);
  assign fifo_pop    = take;
  assign words_done  = (state == STATE_WORDS) & space & (32'(count) == WIDTH_WORDS - 1);
  assign tail_word   = 9'(start0) + 9'(length);
  assign pad         = tail_word[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (item_valid) begin
            state <= STATE_WIDTHS;
          end
        end
        STATE_WIDTHS: begin
          if (last_width) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settle == 2'd2) begin
            state <= STATE_INFO;
          end
        end
        STATE_INFO: begin
          if (info_valid[slot]) begin
            state <= raw ? STATE_SAMPLES : STATE_WORDS;
          end
        end
        STATE_WORDS: begin
          if (words_done) begin
            state <= STATE_SAMPLES;
          end
        end
        STATE_SAMPLES: begin
          if (last_sample) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (space) begin
            state <= STATE_TAIL;
          end
        end
        STATE_TAIL: begin
          if (coarse_done[slot] && (space || !pad)) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          if (space) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      slot  <= item_slot;
      count <= '0;
    end else if ((state == STATE_INFO) || words_done) begin
      count <= '0;
    end else if (state == STATE_WORDS && space) begin
      count <= count + 11'd1;
    end else if (take) begin
      if (last_width) begin
        count <= '0;
      end else begin
        count <= count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_INFO) begin
      start0    <= info_start0[slot];
      length1   <= info_length1[slot];
      length2   <= info_length2[slot];
      length3   <= info_length3[slot];
      raw_upper <= info_raw[slot];
      linear    <= info_linear[slot];
      bound     <= info_bound[slot];
      frame     <= info_frame[slot];
      store     <= info_store[slot];
    end
  end

  tnr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (take && (state == STATE_WIDTHS)),
    .test_enable (scan_mode),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int j = 0; j < WIDTH_ITEMS; j++) begin
      if (32'(count) == j) begin
        widths[16 * j +: 16] <= item_value;
      end
    end
  end

  // width sum, four widths a transfer, added one cycle later
  always_ff @(posedge clk) begin
    group_sum       <= 6'(item_value[3:0]) + 6'(item_value[7:4]) +
                       6'(item_value[11:8]) + 6'(item_value[15:12]);
    group_sum_valid <= take & (state == STATE_WIDTHS);
    if (state == STATE_IDLE) begin
      sum <= '0;
    end else if (group_sum_valid) begin
      sum <= sum + 10'(group_sum);
    end
  end

  // The sum, the raw decision and the length settle over three cycles after
  // the last width, each from registers.
  always_ff @(posedge clk) begin
    if (state == STATE_SETTLE) begin
      settle <= settle + 2'd1;
    end else begin
      settle <= 2'd0;
    end
    if ((state == STATE_SETTLE) && (settle == 2'd1)) begin
      raw <= (32'(sum) >= THRESHOLD);
    end
  end

  always_ff @(posedge clk) begin
    if (raw) begin
      length <= 8'(RAW_WORDS);
    end else begin
      length <= 8'((32'(4 * GROUPS) + (32'(sum) << 4) + 63) >> 6);
    end
  end

  // --------------------------------------------------------------------------
  // Header and completion
  // --------------------------------------------------------------------------

  logic [63:0] header;

  assign header = {8'hA5, length3, length2, length1, length, raw_upper, raw, bound, frame, linear};

  assign finish_valid = (state == STATE_HEADER) & space;
  assign finish_slot  = slot;

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      beats <= 8'((tail_word + 9'd1) >> 1);
    end
  end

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
  logic [7:0]            op_addr;
  logic [63:0]           op_word;

  assign group = GROUP_BITS'(((32'(count) >> (SIZE_LOG + 2)) << (SIZE_LOG - 2)) |
                             ((32'(count) >> 2) & ((1 << (SIZE_LOG - 2)) - 1)));
  assign width = raw ? 4'd12 : widths[4 * group +: 4];
  assign mask  = ~(16'hffff << width);

  always_comb begin
    op_valid  = 1'b0;
    op_kind   = KIND_APPEND;
    op_value  = item_value & mask;
    op_length = {1'b0, width};
    op_addr   = raw ? start0 : start0 + 8'(WIDTH_WORDS);
    op_word   = '0;
    case (state)
      STATE_WORDS: begin
        op_valid = space;
        op_kind  = KIND_WORD;
        op_addr  = start0 + 8'(count);
        for (int j = 0; j < WIDTH_WORDS; j++) begin
          if (32'(count) == j) begin
            op_word = 64'(widths[64 * j +: ((TABLE_BITS < 64) ? TABLE_BITS : 64)]);
          end
        end
      end
      STATE_SAMPLES: begin
        op_valid = take;
      end
      STATE_FLUSH: begin
        op_valid = space;
        op_kind  = KIND_FLUSH;
      end
      STATE_TAIL: begin
        op_valid = coarse_done[slot] & space & pad;
        op_kind  = KIND_WORD;
        op_addr  = tail_word[7:0];
      end
      STATE_HEADER: begin
        op_valid = space;
        op_kind  = KIND_WORD;
        op_addr  = 8'd0;
        op_word  = header;
      end
      default: begin
      end
    endcase
  end

  tnr_pack u_pack (
    .clk        (clk),
    .reset      (reset),
    .scan_mode  (scan_mode),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_value   (op_value),
    .op_length  (op_length),
    .op_restart (count == 11'd0),
    .op_addr    (op_addr),
    .op_word    (op_word),
    .op_slot    (slot),
    .op_discard (~store),
    .op_tag     (state == STATE_HEADER),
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

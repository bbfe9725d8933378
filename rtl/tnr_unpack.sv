// ----------------------------------------------------------------------------
// tnr_unpack.sv    Slot bit reader and reconstruction pipeline
// ----------------------------------------------------------------------------

module tnr_unpack #(
  parameter int BAND_LOG  = 5,
  parameter int OUT_DEPTH = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_mode,

  input  logic                job_start,
  input  logic                job_abort,
  input  logic [15:0]         job_bit,
  input  logic [10:0]         job_count,
  input  logic [1:0]          job_mode,
  input  logic [2:0]          job_size_log,
  input  logic [3:0]          job_bound,
  input  logic [15:0]         job_table_bit,
  output logic                idle,

  output logic                rd_req,
  output logic [6:0]          rd_addr,
  input  logic                rd_grant,
  input  logic [127:0]        rd_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [15:0]         out_data
);

  localparam logic [1:0] MODE_TABLE = 2'd0;
  localparam logic [1:0] MODE_RAW   = 2'd1;
  localparam logic [1:0] MODE_FIELD = 2'd2;
  localparam logic [1:0] MODE_ZERO  = 2'd3;

  localparam int WORDS       = 2;
  localparam int ROW_LOG     = (BAND_LOG < 2) ? 2 : BAND_LOG;
  localparam int ROW_BITS    = 1 << ROW_LOG;
  localparam int OUT_BITS    = (OUT_DEPTH > 1) ? $clog2(OUT_DEPTH) : 1;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_PREP  = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;
  localparam logic [1:0] STATE_FLUSH = 2'd3;

  // --------------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------------

  logic [1:0]  state;
  logic [1:0]  mode;
  logic [2:0]  size_log;
  logic [3:0]  bound;
  logic [10:0] count;
  logic [10:0] index;
  logic [15:0] position;
  logic [15:0] position_next;
  logic [10:0] index_next;
  logic [4:0]  width_now;
  logic        issue;
  logic        advance;
  logic        last_issue;
  logic        flush_clear;

  always_ff @(posedge clk) begin
    if (job_start) begin
      mode     <= job_mode;
      size_log <= job_size_log;
      bound    <= job_bound;
      count    <= job_count;
    end
  end

  assign idle       = (state == STATE_IDLE);
  assign position_next = position + 16'(width_now);
  assign last_issue = issue & (index == count - 11'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else if (job_abort) begin
      state <= STATE_FLUSH;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (job_start) begin
            state <= STATE_PREP;
          end
        end
        STATE_PREP: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (last_issue) begin
            state <= STATE_FLUSH;
          end
        end
        default: begin
          if (flush_clear) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // A sample starts at most one word after the previous one, so the word
  // change is known from one bit of the next position.
  always_ff @(posedge clk) begin
    if (job_start) begin
      index      <= '0;
      index_next <= 11'd1;
      position   <= job_bit;
      advance    <= 1'b0;
    end else if (issue) begin
      index      <= index_next;
      index_next <= index_next + 11'd1;
      position   <= position_next;
      advance    <= position_next[7] ^ position[7];
    end
  end

  // --------------------------------------------------------------------------
  // Width rows
  // --------------------------------------------------------------------------

  // A packed band's widths are read from the buffer one group row at a time,
  // four sample rows of the band. The row in use and the one after it are
  // kept, and the next is fetched as soon as a row is left.
  logic [15:0]          row_bit;
  logic [3:0]           rows_left;
  logic [ROW_BITS-1:0]  row_current;
  logic [ROW_BITS-1:0]  row_next;
  logic                 current_valid;
  logic                 next_valid;
  logic                 row_want;
  logic                 row_take;
  logic                 row_fill;
  logic [6:0]           row_offset;
  logic [6:0]           row_shift;
  logic [ROW_BITS-1:0]  row_data;
  logic                 cross_next;
  logic                 row_wait;
  logic                 width_ok;
  logic                 row_clk;

  assign row_want = ((state == STATE_PREP) | (state == STATE_RUN)) & (mode == MODE_TABLE) &
                    (rows_left != 4'd0) & ~row_fill & (~current_valid | ~next_valid);
  assign row_take = row_want & rd_grant;

  // index_next starts a group row, which is the end of the band after the
  // last row has been fetched
  always_comb begin
    cross_next = 1'b0;
    for (int l = 2; l <= 7; l++) begin
      if (32'(size_log) == l) begin
        cross_next = ((32'(index_next) & ((1 << (l + 2)) - 1)) == 0);
      end
    end
  end

  assign row_wait = (mode == MODE_TABLE) &
                    (~width_ok | (cross_next & ~next_valid & ((rows_left != 4'd0) | row_fill)));

  // A row lies at a multiple of its own size within the word.
  always_comb begin
    row_shift = {row_offset[6:2], 2'b00};
    for (int l = 3; l <= ROW_LOG; l++) begin
      if (32'(size_log) == l) begin
        row_shift = row_offset & 7'(~((1 << l) - 1));
      end
    end
  end

  assign row_data = ROW_BITS'(rd_data >> row_shift);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_fill <= 1'b0;
    end else begin
      row_fill <= row_take;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      row_bit       <= job_table_bit;
      rows_left     <= (job_size_log > 3'd2) ? 4'(1 << (job_size_log - 3'd2)) : 4'd1;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (row_take) begin
        row_bit   <= row_bit + 16'(1 << ((size_log > 3'd2) ? size_log : 3'd2));
        rows_left <= rows_left - 4'd1;
      end
      if (row_fill) begin
        current_valid <= 1'b1;
        next_valid    <= current_valid;
      end else if (issue && cross_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      row_offset <= row_bit[6:0];
    end
  end

  tnr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_fill | (issue & cross_next)),
    .test_enable (scan_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_fill && !current_valid) begin
      row_current <= row_data;
    end else if (row_fill) begin
      row_next <= row_data;
    end else begin
      row_current <= row_next;
    end
  end

  // --------------------------------------------------------------------------
  // Width of the next sample
  // --------------------------------------------------------------------------

  // The width is looked up one sample ahead so that the position adder starts
  // from a register. Both candidate columns are formed before the issue
  // decision, which then only selects between them.
  logic [ROW_LOG-3:0]  column_now;
  logic [ROW_LOG-3:0]  column_next;
  logic [ROW_LOG-3:0]  column;
  logic [ROW_BITS-1:0] row;
  logic [4:0]          width_lookup;

  function automatic logic [ROW_LOG-3:0] column_of(logic [10:0] sample, logic [2:0] band_log);
    column_of = '0;
    for (int l = 3; l <= ROW_LOG; l++) begin
      if (32'(band_log) == l) begin
        column_of = (ROW_LOG - 2)'((32'(sample) >> 2) & ((1 << (l - 2)) - 1));
      end
    end
  endfunction

  assign column_now  = column_of(index, size_log);
  assign column_next = column_of(index_next, size_log);
  assign column      = issue ? column_next : column_now;
  assign row         = (issue & cross_next) ? row_next : row_current;

  always_comb begin
    case (mode)
      MODE_TABLE: width_lookup = {1'b0, row[4 * column +: 4]};
      MODE_RAW:   width_lookup = 5'd12;
      MODE_FIELD: width_lookup = 5'd16;
      default:    width_lookup = 5'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    width_ok <= (issue & cross_next) | current_valid;
  end

  always_ff @(posedge clk) begin
    width_now <= width_lookup;
  end

  // --------------------------------------------------------------------------
  // Word window
  // --------------------------------------------------------------------------

  logic [8:0]   fetch_word;
  logic [1:0]   word_count;
  logic [1:0]   outstanding;
  logic         fetch_want;
  logic         fetch_real;
  logic         fetch_take;
  logic         fill_valid;
  logic         fill_zero;
  logic [127:0] fill_data;
  logic         window_pop;
  logic         window_push;
  logic [127:0] window [WORDS];
  logic         window_enable;
  logic         window_clk;

  assign fetch_want  = ((state == STATE_PREP) | (state == STATE_RUN)) & (mode != MODE_ZERO) &
                       (32'(word_count) + 32'(outstanding) < WORDS);
  assign fetch_real  = ~fetch_word[8] & ~fetch_word[7];
  assign rd_req      = row_want | (fetch_want & fetch_real);
  assign rd_addr     = row_want ? row_bit[13:7] : fetch_word[6:0];
  assign fetch_take  = fetch_want & ~row_want & (fetch_real ? rd_grant : 1'b1);
  assign window_pop  = issue & advance & (mode != MODE_ZERO);
  assign window_push = fill_valid & (state != STATE_FLUSH) & (state != STATE_IDLE);
  assign flush_clear = (state == STATE_FLUSH) & (outstanding == 2'd0) & ~row_fill;
  assign fill_data   = fill_zero ? '0 : rd_data;

  always_ff @(posedge clk) begin
    if (job_start) begin
      fetch_word <= job_bit[15:7];
    end else if (fetch_take) begin
      fetch_word <= fetch_word + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid  <= 1'b0;
      outstanding <= '0;
      word_count  <= '0;
    end else begin
      fill_valid  <= fetch_take;
      outstanding <= outstanding + 2'(fetch_take) - 2'(fill_valid);
      if (flush_clear | job_start) begin
        word_count <= '0;
      end else begin
        word_count <= word_count + 2'(window_push) - 2'(window_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_zero <= ~fetch_real;
  end

  assign window_enable = window_push | window_pop;

  tnr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  // Two words: window[0] holds the word of the last issued sample and
  // window[1] the next. A sample that starts a word never reaches the next
  // one, because no field is wider than 16 bits, so only a sample in the
  // last 16 bits of window[0] needs window[1].
  always_ff @(posedge window_clk) begin
    for (int k = 0; k < WORDS; k++) begin
      if (window_pop) begin
        if (window_push && (32'(word_count) == k + 1)) begin
          window[k] <= fill_data;
        end else if (k < WORDS - 1) begin
          window[k] <= window[k + 1];
        end
      end else if (window_push && (32'(word_count) == k)) begin
        window[k] <= fill_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic              spill;
  logic              window_ready;
  logic              out_room;

  assign spill        = (position[6:4] == 3'd7);
  assign window_ready = (mode == MODE_ZERO) |
                        (advance ? (word_count == 2'd2) : (word_count >= 2'd1 + 2'(spill)));
  assign issue        = (state == STATE_RUN) & ~job_abort & window_ready & out_room & ~row_wait;

  // --------------------------------------------------------------------------
  // Extraction pipeline
  // --------------------------------------------------------------------------

  logic         valid_2;
  logic [6:0]   offset_2;
  logic [4:0]   width_2;
  logic [1:0]   mode_2;
  logic [3:0]   bound_2;
  logic         valid_3;
  logic [31:0]  chunk_3;
  logic [3:0]   offset_3;
  logic [4:0]   width_3;
  logic [1:0]   mode_3;
  logic [3:0]   bound_3;
  logic         valid_4;
  logic [15:0]  field_4;
  logic [4:0]   width_4;
  logic [1:0]   mode_4;
  logic [3:0]   bound_4;
  logic         valid_5;
  logic [15:0]  value_5;
  logic         is_field_5;
  logic [3:0]   bound_5;
  logic         valid_6;
  logic [15:0]  low_6;
  logic [15:0]  high_6;
  logic [15:0]  value_6;
  logic         is_field_6;
  logic [255:0] window_pair;
  logic [31:0]  chunk;
  logic [15:0]  field;
  logic [11:0]  sample;
  logic [4:0]   step;
  logic [15:0]  low;
  logic [15:0]  high;
  logic [17:0]  product;
  logic [11:0]  result;

  always_ff @(posedge clk) begin
    if (reset | job_abort) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_2 <= issue;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // chunk of 32 bits at a 16-bit boundary
  assign window_pair = {window[1], window[0]};
  assign chunk       = window_pair[16 * offset_2[6:4] +: 32];

  always_ff @(posedge clk) begin
    offset_2 <= position[6:0];
    width_2  <= width_now;
    mode_2   <= mode;
    bound_2  <= bound;
    chunk_3  <= chunk;
    offset_3 <= offset_2[3:0];
    width_3  <= width_2;
    mode_3   <= mode_2;
    bound_3  <= bound_2;
  end

  // field at the bit offset
  assign field = chunk_3[{1'b0, offset_3} +: 16];

  always_ff @(posedge clk) begin
    field_4 <= field;
    width_4 <= width_3;
    mode_4  <= mode_3;
    bound_4 <= bound_3;
  end

  // sign extension from the sample's width; widths above 12 keep the low 12 bits
  always_comb begin
    sample = '0;
    if (width_4 >= 5'd12) begin
      sample = field_4[11:0];
    end else if (width_4 != 5'd0) begin
      for (int b = 0; b < 12; b++) begin
        sample[b] = (b < 32'(width_4)) ? field_4[b] : field_4[4'(width_4 - 5'd1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    is_field_5 <= (mode_4 == MODE_FIELD);
    bound_5    <= bound_4;
    case (mode_4)
      MODE_FIELD: value_5 <= field_4;
      MODE_ZERO:  value_5 <= '0;
      default:    value_5 <= {{4{sample[11]}}, sample};
    endcase
  end

  // recon: q (2e + 1) in two partial products, then clamp
  assign step = {bound_5, 1'b1};
  assign low  = $signed(value_5[11:0]) * $signed({1'b0, step[2:0]});
  assign high = $signed(value_5[11:0]) * $signed({1'b0, step[4:3]});

  always_ff @(posedge clk) begin
    low_6      <= low;
    high_6     <= high;
    value_6    <= value_5;
    is_field_6 <= is_field_5;
  end

  assign product = 18'($signed(low_6)) + 18'($signed({high_6, 3'b000}));

  always_comb begin
    if ($signed(product) > 18'sd2047) begin
      result = 12'h7ff;
    end else if ($signed(product) < -18'sd2048) begin
      result = 12'h800;
    end else begin
      result = product[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [15:0] out_value;

  assign out_value = is_field_6 ? value_6 : {{4{result[11]}}, result};

  // With no FIFO the consumer must take a sample in every cycle. The sample
  // is still registered, because the clamp ends a full stage.
  if (OUT_DEPTH == 0) begin : g_direct
    always_ff @(posedge clk) begin
      if (reset | job_abort) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= valid_6;
      end
    end

    always_ff @(posedge clk) begin
      out_data <= out_value;
    end

    assign out_room = 1'b1;
  end else begin : g_fifo
    logic [15:0]         out_entry [OUT_DEPTH];
    logic [OUT_BITS-1:0] out_head;
    logic [OUT_BITS-1:0] out_tail;
    logic [OUT_BITS:0]   out_count;
    logic [OUT_BITS:0]   reserved;
    logic                out_pop;

    assign out_pop  = out_valid & out_ready;
    assign out_room = (32'(reserved) < OUT_DEPTH);

    always_ff @(posedge clk) begin
      if (valid_6) begin
        out_entry[out_tail] <= out_value;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | job_abort) begin
        out_head  <= '0;
        out_tail  <= '0;
        out_count <= '0;
        reserved  <= '0;
      end else begin
        out_head  <= out_head + OUT_BITS'(out_pop);
        out_tail  <= out_tail + OUT_BITS'(valid_6);
        out_count <= out_count + (OUT_BITS + 1)'(valid_6) - (OUT_BITS + 1)'(out_pop);
        reserved  <= reserved + (OUT_BITS + 1)'(issue) - (OUT_BITS + 1)'(out_pop);
      end
    end

    assign out_valid = (out_count != '0);
    assign out_data  = out_entry[out_head];
  end

endmodule

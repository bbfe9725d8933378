// ----------------------------------------------------------------------------
// tnr_store_base.sv    Base store read-modify-write over eight macros
// ----------------------------------------------------------------------------

module tnr_store_base #(
  parameter int TILE_WIDTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  output logic        free,

  input  logic        tile_start,
  input  logic        tile_slot,
  input  logic [13:0] tile_linear,
  input  logic        tile_store,
  input  logic        tile_use_ref,
  input  logic        tile_drop,
  input  logic        tile_drop_slot,

  output logic        base_ref_valid,
  output logic        base_ref_slot,
  output logic [51:0] base_ref_data,
  input  logic        base_ref_taken,
  input  logic        base_wr_valid,
  input  logic        base_wr_slot,
  input  logic [51:0] base_wr_data
);

  localparam int SIDE      = TILE_WIDTH / 16;
  localparam int SAMPLES   = SIDE * SIDE;
  localparam bit TWO_WORDS = (SAMPLES > 1);
  localparam int SHIFT     = (SAMPLES > 1) ? 2 : 0;

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE,
    READ_FIRST,
    READ_SECOND,
    CAPTURE_FIRST,
    CAPTURE_SECOND,
    CAPTURE_END,
    WRITE_SECOND,
    WRITE_END
  } state_t;

  state_t      state;
  logic        pending;
  logic        pending_slot;
  logic [13:0] pending_linear;
  logic        pending_store;
  logic        pending_use_ref;
  logic        read_done;
  logic        present;
  logic [1:0]  write_expected;
  logic        write_start;
  logic        read_start;

  logic [15:0] dividend;
  logic [1:0]  remainder;
  logic [3:0]  steps;
  logic [2:0]  partial;
  logic        quotient_bit;

  logic [13:0] word_first;
  logic [13:0] word_second;
  logic [1:0]  lane;
  logic [38:0] held_first;
  logic [38:0] held_second;
  logic [77:0] held;
  logic [77:0] merged;
  logic [51:0] extracted;

  logic [7:0]  ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic [38:0] ram_rdata [8];
  logic [1:0]  column;
  logic        east_next;
  logic        select_east;
  logic [38:0] side_west;
  logic [38:0] side_east;
  logic [38:0] side_word;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 8; m++) begin : base_ram
    tnr_sram_base u_ram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );
  end

  // --------------------------------------------------------------------------
  // Word and lane of the first sample
  // --------------------------------------------------------------------------

  // The sample index is divided by 3 one bit a cycle, most significant bit
  // first. The quotient shifts into the dividend and stays there for the
  // tile's write.
  assign partial      = {remainder, dividend[15]};
  assign quotient_bit = (partial >= 3'd3);

  assign word_first  = dividend[13:0];
  assign word_second = word_first + 14'd1;
  assign lane        = remainder;
  assign held        = {held_second, held_first};

  // --------------------------------------------------------------------------
  // Lane merge and extract
  // --------------------------------------------------------------------------

  always_comb begin
    merged = held;
    for (int k = 0; k < SAMPLES; k++) begin
      case (lane)
        2'd1:    merged[13 * (k + 1) +: 13] = base_wr_data[13 * k +: 13];
        2'd2:    merged[13 * (k + 2) +: 13] = base_wr_data[13 * k +: 13];
        default: merged[13 * k +: 13]       = base_wr_data[13 * k +: 13];
      endcase
    end
  end

  always_comb begin
    extracted = '0;
    for (int k = 0; k < SAMPLES; k++) begin
      case (lane)
        2'd1:    extracted[13 * k +: 13] = held[13 * (k + 1) +: 13];
        2'd2:    extracted[13 * k +: 13] = held[13 * (k + 2) +: 13];
        default: extracted[13 * k +: 13] = held[13 * k +: 13];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Order of reads and writes
  // --------------------------------------------------------------------------

  // A tile's read comes after its sample 0 and waits until the tile before
  // it has left the write-back, because consecutive tiles share a word and
  // the read also supplies the words for the merge. Blend can send base_wr
  // only after it has taken base_ref, so a tile's own write never overtakes
  // its read.
  assign write_start = (state == IDLE) & base_wr_valid & write_expected[base_wr_slot];
  assign read_start  = (state == IDLE) & ~write_start & pending & pending_store & ~read_done &
                       ~write_expected[~pending_slot];
  assign present     = pending & (~pending_store | read_done) & ~base_ref_valid;
  assign free        = ~pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_expected <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_start && tile_slot == 1'(s)) begin
          write_expected[s] <= tile_store;
        end else if ((write_start && base_wr_slot == 1'(s)) || (tile_drop && tile_drop_slot == 1'(s))) begin
          write_expected[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (tile_start) begin
      pending_slot    <= tile_slot;
      pending_linear  <= tile_linear;
      pending_store   <= tile_store;
      pending_use_ref <= tile_use_ref;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      pending   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (tile_start) begin
        pending   <= 1'b1;
        read_done <= 1'b0;
      end else if (present) begin
        pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (write_start) begin
            if (TWO_WORDS) begin
              state <= WRITE_SECOND;
            end else begin
              state <= WRITE_END;
            end
          end else if (read_start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (steps == 4'd15) begin
            state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          state <= READ_SECOND;
        end
        READ_SECOND: begin
          state <= CAPTURE_FIRST;
        end
        CAPTURE_FIRST: begin
          if (TWO_WORDS) begin
            state <= CAPTURE_SECOND;
          end else begin
            state <= CAPTURE_END;
          end
        end
        CAPTURE_SECOND: begin
          state <= CAPTURE_END;
        end
        CAPTURE_END: begin
          state     <= IDLE;
          read_done <= 1'b1;
        end
        WRITE_SECOND: begin
          state <= WRITE_END;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      dividend  <= 16'(pending_linear) << SHIFT;
      remainder <= 2'd0;
      steps     <= 4'd0;
    end else if (state == DIVIDE) begin
      dividend  <= {dividend[14:0], quotient_bit};
      remainder <= quotient_bit ? 2'(partial - 3'd3) : partial[1:0];
      steps     <= steps + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 8'd0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= 8'd0;
      ram_we <= 1'b0;
      if (write_start) begin
        ram_ce <= 8'd1 << word_first[13:11];
        ram_we <= 1'b1;
      end else if (state == WRITE_SECOND) begin
        ram_ce <= 8'd1 << word_second[13:11];
        ram_we <= 1'b1;
      end else if (state == READ_FIRST) begin
        ram_ce <= 8'd1 << word_first[13:11];
      end else if (state == READ_SECOND && TWO_WORDS) begin
        ram_ce <= 8'd1 << word_second[13:11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start || state == READ_FIRST) begin
      ram_addr <= word_first[10:0];
    end else if (state == WRITE_SECOND || state == READ_SECOND) begin
      ram_addr <= word_second[10:0];
    end
  end

  // Each column of four macros is selected into its own register, and the
  // column is chosen a cycle later, so the long wires from both sides of the
  // north band end in separate stages.
  assign side_word = select_east ? side_east : side_west;

  always_ff @(posedge clk) begin
    if (state == CAPTURE_FIRST || state == CAPTURE_SECOND) begin
      side_west   <= ram_rdata[{1'b0, column}];
      side_east   <= ram_rdata[{1'b1, column}];
      select_east <= east_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_FIRST) begin
      column    <= word_first[12:11];
      east_next <= word_first[13];
    end else if (state == CAPTURE_FIRST) begin
      column    <= word_second[12:11];
      east_next <= word_second[13];
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      ram_wdata   <= merged[38:0];
      held_second <= merged[77:39];
    end else if (state == WRITE_SECOND) begin
      ram_wdata <= held_second;
    end else if (state == CAPTURE_END && TWO_WORDS) begin
      held_second <= side_word;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == CAPTURE_SECOND) || (state == CAPTURE_END && !TWO_WORDS)) begin
      held_first <= side_word;
    end
  end

  // --------------------------------------------------------------------------
  // Reference base to blend
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      base_ref_valid <= 1'b0;
    end else if (present) begin
      base_ref_valid <= 1'b1;
    end else if (base_ref_taken) begin
      base_ref_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      base_ref_slot <= pending_slot;
      base_ref_data <= pending_use_ref ? extracted : 52'd0;
    end
  end

endmodule

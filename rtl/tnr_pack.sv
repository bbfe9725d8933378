// ----------------------------------------------------------------------------
// tnr_pack.sv    Bit packer into 64-bit words with write queue
// ----------------------------------------------------------------------------

module tnr_pack #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [15:0] op_value,
  input  logic [4:0]  op_length,
  input  logic        op_restart,
  input  logic [7:0]  op_addr,
  input  logic [63:0] op_word,
  input  logic        op_slot,
  input  logic        op_discard,
  input  logic        op_tag,
  output logic        op_space,

  output logic        head_valid,
  output logic        head_slot,
  output logic        head_write,
  output logic [7:0]  head_addr,
  output logic [63:0] head_data,
  output logic        head_tag,
  input  logic        head_pop
);

  localparam logic [1:0] KIND_APPEND = 2'd0;
  localparam logic [1:0] KIND_FLUSH  = 2'd1;
  localparam logic [1:0] KIND_WORD   = 2'd2;

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Stage 1: operation register and bit position
  // --------------------------------------------------------------------------

  logic        valid_1;
  logic [1:0]  kind_1;
  logic [15:0] value_1;
  logic [4:0]  length_1;
  logic        restart_1;
  logic [7:0]  addr_1;
  logic [63:0] word_1;
  logic        slot_1;
  logic        discard_1;
  logic        tag_1;
  logic [5:0]  fill;
  logic [5:0]  fill_start;
  logic [6:0]  fill_end;
  logic        op_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= op_valid;
    end
  end

  tnr_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_mode),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    kind_1    <= op_kind;
    value_1   <= op_value;
    length_1  <= op_length;
    restart_1 <= op_restart;
    addr_1    <= op_addr;
    word_1    <= op_word;
    slot_1    <= op_slot;
    discard_1 <= op_discard;
    tag_1     <= op_tag;
  end

  assign fill_start = restart_1 ? 6'd0 : fill;
  assign fill_end   = 7'(fill_start) + 7'(length_1);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
    end else if (valid_1) begin
      case (kind_1)
        KIND_APPEND: fill <= fill_end[5:0];
        KIND_FLUSH:  fill <= '0;
        default:     fill <= fill;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: shift into place
  // --------------------------------------------------------------------------

  logic        valid_2;
  logic [1:0]  kind_2;
  logic [79:0] shifted_2;
  logic        wrap_2;
  logic        empty_2;
  logic        restart_2;
  logic [7:0]  addr_2;
  logic        slot_2;
  logic        discard_2;
  logic        tag_2;
  logic        shift_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  tnr_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    kind_2    <= kind_1;
    wrap_2    <= fill_end[6];
    empty_2   <= (fill == 6'd0);
    restart_2 <= restart_1;
    addr_2    <= addr_1;
    slot_2    <= slot_1;
    discard_2 <= discard_1;
    tag_2     <= tag_1;
    if (kind_1 == KIND_WORD) begin
      shifted_2 <= {16'h0000, word_1};
    end else begin
      shifted_2 <= {64'd0, value_1} << fill_start;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: accumulate and emit
  // --------------------------------------------------------------------------

  logic [63:0] accumulator;
  logic [7:0]  next_addr;
  logic [63:0] merged;
  logic [7:0]  addr_start;
  logic        emit;
  logic [7:0]  emit_addr;
  logic [63:0] emit_data;
  logic        emit_write;

  assign merged     = (restart_2 ? 64'd0 : accumulator) | shifted_2[63:0];
  assign addr_start = restart_2 ? addr_2 : next_addr;

  always_comb begin
    emit       = 1'b0;
    emit_addr  = next_addr;
    emit_data  = accumulator;
    emit_write = ~discard_2;
    case (kind_2)
      KIND_APPEND: begin
        emit      = wrap_2;
        emit_addr = addr_start;
        emit_data = merged;
      end
      KIND_FLUSH: begin
        emit       = 1'b1;
        emit_write = ~discard_2 & ~empty_2;
      end
      default: begin
        emit      = 1'b1;
        emit_addr = addr_2;
        emit_data = shifted_2[63:0];
      end
    endcase
    emit = emit & valid_2;
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      case (kind_2)
        KIND_APPEND: begin
          if (wrap_2) begin
            accumulator <= {48'd0, shifted_2[79:64]};
            next_addr   <= addr_start + 8'd1;
          end else begin
            accumulator <= merged;
            next_addr   <= addr_start;
          end
        end
        KIND_FLUSH: begin
          accumulator <= '0;
          if (!empty_2) begin
            next_addr <= next_addr + 8'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic [63:0]           queue_data  [DEPTH];
  logic [7:0]            queue_addr  [DEPTH];
  logic [DEPTH-1:0]      queue_slot;
  logic [DEPTH-1:0]      queue_write;
  logic [DEPTH-1:0]      queue_tag;
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_clk;

  tnr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data[queue_tail]  <= emit_data;
    queue_addr[queue_tail]  <= emit_addr;
    queue_slot[queue_tail]  <= slot_2;
    queue_write[queue_tail] <= emit_write;
    queue_tag[queue_tail]   <= tag_2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + INDEX_BITS'(head_pop);
      queue_tail  <= queue_tail + INDEX_BITS'(emit);
      queue_count <= queue_count + COUNT_BITS'(emit) - COUNT_BITS'(head_pop);
    end
  end

  assign head_valid = (queue_count != '0);
  assign head_slot  = queue_slot[queue_head];
  assign head_write = queue_write[queue_head];
  assign head_addr  = queue_addr[queue_head];
  assign head_data  = queue_data[queue_head];
  assign head_tag   = queue_tag[queue_head];

  // Every operation in flight can still add one entry.
  assign op_space = (32'(queue_count) + 32'(valid_1) + 32'(valid_2)) < DEPTH;

endmodule

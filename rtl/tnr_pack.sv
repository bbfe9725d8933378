// ----------------------------------------------------------------------------
// tnr_pack.sv    Bit packer into 64-bit words with write hold
// ----------------------------------------------------------------------------

module tnr_pack (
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
  output logic [1:0]  head_store,
  input  logic        head_pop
);

  localparam logic [1:0] KIND_APPEND = 2'd0;
  localparam logic [1:0] KIND_FLUSH  = 2'd1;
  localparam logic [1:0] KIND_WORD   = 2'd2;

  logic stall;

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

  // A held write stops stages 1 and 2, and op_space is low meanwhile, so
  // the operation in stage 1 stays there.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else if (!stall) begin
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
    end else if (valid_1 && !stall) begin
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
  logic        store_2;
  logic        shift_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else if (!stall) begin
      valid_2 <= valid_1;
    end
  end

  tnr_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (valid_1 & ~stall),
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
    case (kind_1)
      KIND_APPEND: store_2 <= ~discard_1 & fill_end[6];
      KIND_FLUSH:  store_2 <= ~discard_1 & (fill != 6'd0);
      default:     store_2 <= ~discard_1;
    endcase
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
    emit = emit & valid_2 & ~stall;
  end

  always_ff @(posedge clk) begin
    if (valid_2 && !stall) begin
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
  // Write hold
  // --------------------------------------------------------------------------

  // A word goes to the buffer in the cycle in which it is formed. A word that
  // loses the buffer port waits in the hold and stops the packer until it is
  // written.
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [7:0]  hold_addr;
  logic        hold_slot;
  logic        hold_write;
  logic        hold_tag;
  logic        hold_clk;

  assign stall = hold_valid;

  tnr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data  <= emit_data;
    hold_addr  <= emit_addr;
    hold_slot  <= slot_2;
    hold_write <= emit_write;
    hold_tag   <= tag_2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= ~head_pop;
    end else begin
      hold_valid <= emit & ~head_pop;
    end
  end

  assign head_valid = hold_valid | emit;
  assign head_slot  = hold_valid ? hold_slot  : slot_2;
  assign head_write = hold_valid ? hold_write : emit_write;
  assign head_addr  = hold_valid ? hold_addr  : emit_addr;
  assign head_data  = hold_valid ? hold_data  : emit_data;
  assign head_tag   = hold_valid ? hold_tag   : tag_2;
  assign op_space   = ~hold_valid;

  // buffer write by slot, decoded from registers to keep the port mux short
  always_comb begin
    if (hold_valid) begin
      head_store = {hold_slot, ~hold_slot} & {2{hold_write}};
    end else begin
      head_store = {slot_2, ~slot_2} & {2{valid_2 & store_2}};
    end
  end

endmodule

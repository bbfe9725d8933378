// ----------------------------------------------------------------------------
// tnr_reduce_cascade.sv    Polyphase binomial 5-tap filter, decimation by two
// ----------------------------------------------------------------------------

module tnr_reduce_cascade #(
  parameter int LENGTH = 32,
  parameter int DEPTH  = 1,
  parameter int WIDTH  = 13,
  parameter int DROP   = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_mode,
  input  logic                    in_valid,
  input  logic [WIDTH-1:0]        in_data,
  output logic                    out_valid,
  output logic [WIDTH+3-DROP:0]   out_data
);

  localparam int SUM_WIDTH      = WIDTH + 4;
  localparam int POSITION_WIDTH = $clog2(LENGTH);
  localparam int INDEX_WIDTH    = $clog2(LENGTH * DEPTH);

  // Half of the dropped weight, so the output rounds half up
  localparam logic [SUM_WIDTH:0] ROUND = (SUM_WIDTH + 1)'(2 ** DROP) >> 1;

  // --------------------------------------------------------------------------
  // Position along the filter direction
  // --------------------------------------------------------------------------

  logic [INDEX_WIDTH-1:0]    index;
  logic [INDEX_WIDTH-1:0]    index_next;
  logic [POSITION_WIDTH-1:0] position_next;
  logic                      first;
  logic                      last;
  logic                      even;
  logic                      close_slot;
  logic                      emit;

  // DEPTH interleaved lines share the filter, so the position is the index
  // divided by DEPTH
  assign index_next    = index + 1'b1;
  assign position_next = index_next[INDEX_WIDTH-1 -: POSITION_WIDTH];

  // The flags of the waiting sample are decoded a cycle early to keep the
  // decode off the adder paths
  always_ff @(posedge clk) begin
    if (reset) begin
      index      <= '0;
      first      <= 1'b1;
      last       <= 1'b0;
      even       <= 1'b1;
      close_slot <= 1'b1;
      emit       <= 1'b0;
    end else if (in_valid) begin
      index      <= index_next;
      first      <= position_next == '0;
      last       <= position_next == POSITION_WIDTH'(LENGTH - 1);
      even       <= !position_next[0];
      close_slot <= ((position_next & POSITION_WIDTH'(2)) != '0) ^ !position_next[0];
      emit       <= position_next == POSITION_WIDTH'(LENGTH - 1) || (!position_next[0] && position_next != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Tap products
  // --------------------------------------------------------------------------

  // Output m takes the taps 1, 6, 1 from positions 2m-2, 2m, 2m+2 and 4, 4
  // from 2m-1, 2m+1, so two outputs are open at a time. An even position
  // closes the older one with 1 times itself and reopens it as output m+1,
  // and adds 6 times itself and the rounding constant to the other. An odd
  // position adds 4 times itself to both. The replicated edges fold into the
  // end positions: the first opens output 0 with 11 times itself, and the
  // last closes the final output with 5 times itself.

  logic [SUM_WIDTH-1:0]  term_open;
  logic [SUM_WIDTH-1:0]  term_close;
  logic [SUM_WIDTH-1:0]  open_base;
  logic [SUM_WIDTH-1:0]  open_even;
  logic [SUM_WIDTH-1:0]  open_first;
  logic [SUM_WIDTH-1:0]  close_last;

  assign open_base  = first ? SUM_WIDTH'(in_data) << 3 : SUM_WIDTH'(in_data) << 2;
  assign open_even  = even ? (SUM_WIDTH'(in_data) << 1) + ROUND[SUM_WIDTH-1:0] : '0;
  assign open_first = first ? SUM_WIDTH'(in_data) : '0;
  assign term_open  = open_base + open_even + open_first;

  assign close_last = last ? SUM_WIDTH'(in_data) : '0;
  assign term_close = even ? SUM_WIDTH'(in_data) : (SUM_WIDTH'(in_data) << 2) + close_last;

  logic                  valid1;
  logic                  emit1;
  logic                  close1;
  logic [1:0]            restart1;
  logic [SUM_WIDTH-1:0]  term1 [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      out_valid <= valid1 && emit1;
    end
  end

  // The two open outputs swap line slots at every even position, so that
  // each slot always adds to its own head. Slot 1 closes first.
  always_ff @(posedge clk) begin
    emit1       <= emit;
    close1      <= close_slot;
    restart1[0] <= first || (even && !close_slot);
    restart1[1] <= even && close_slot;
    term1[0]    <= close_slot ? term_open : term_close;
    term1[1]    <= close_slot ? term_close : term_open;
  end

  // --------------------------------------------------------------------------
  // Open outputs
  // --------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] head [2];
  logic [SUM_WIDTH-1:0] result [2];
  logic [SUM_WIDTH-1:0] update [2];

  // The bits below DROP are kept only for their carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      result[s] = head[s] + term1[s];
      update[s] = restart1[s] ? term1[s] : result[s];
    end
  end

  assign total = close1 ? result[1] : result[0];

  always_ff @(posedge clk) begin
    out_data <= total[SUM_WIDTH-1:DROP];
  end

  tnr_reduce_line #(
    .DEPTH (DEPTH),
    .WIDTH (2 * SUM_WIDTH)
  ) u_line (
    .clk       (clk),
    .scan_mode (scan_mode),
    .push      (valid1),
    .in_data   ({update[1], update[0]}),
    .head      ({head[1], head[0]})
  );

endmodule

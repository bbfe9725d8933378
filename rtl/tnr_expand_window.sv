// ----------------------------------------------------------------------------
// tnr_expand_window.sv    Column sums of three coarse rows
// ----------------------------------------------------------------------------

module tnr_expand_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  // Four samples of window row 0 (above), 1 or 2 (below) at column 4 half
  input  logic        load_valid,
  input  logic [1:0]  load_row,
  input  logic        load_half,
  input  logic [51:0] load_values,

  // Column sums of the even, then the odd output row
  input  logic        start,
  input  logic [3:0]  half_width,
  output logic        busy,
  output logic        column_valid,
  output logic [15:0] column_data,
  input  logic        column_pop
);

  logic [127:0] even_sums;
  logic [111:0] odd_sums;
  logic [1:0]  half_clk;
  logic [1:0]  odd_clk;
  logic        odd_row;
  logic [2:0]  column;
  logic        issue;
  logic [1:0]  fifo_count;
  logic [15:0] column_sum;

  // ==========================================================================
  // Sums of the three rows
  // ==========================================================================

  // The rows arrive above, center, below, so each column keeps its even
  // sum (1, 6, 1) and its odd sum (center plus below) as they come in,
  // instead of the three rows themselves
  for (genvar h = 0; h < 2; h++) begin : g_half
    tnr_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (load_valid & (load_half == 1'(h))),
      .test_enable (scan_mode),
      .gated_clk   (half_clk[h])
    );

    tnr_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (load_valid & (load_half == 1'(h)) & (load_row != 2'd0)),
      .test_enable (scan_mode),
      .gated_clk   (odd_clk[h])
    );

    for (genvar c = 0; c < 4; c++) begin : g_column
      logic [12:0] value;
      logic [15:0] even_sum;
      logic [13:0] odd_sum;

      assign value = load_values[13*c +: 13];

      always_ff @(posedge half_clk[h]) begin
        case (load_row)
          2'd0:    even_sum <= 16'(value);
          2'd1:    even_sum <= even_sum + {1'b0, value, 2'b00} + {2'b00, value, 1'b0};
          default: even_sum <= even_sum + 16'(value);
        endcase
      end

      always_ff @(posedge odd_clk[h]) begin
        if (load_row == 2'd1) begin
          odd_sum <= 14'(value);
        end else begin
          odd_sum <= odd_sum + 14'(value);
        end
      end

      assign even_sums[16*(4*h + c) +: 16] = even_sum;
      assign odd_sums[14*(4*h + c) +: 14]  = odd_sum;
    end
  end

  // ==========================================================================
  // Column sums
  // ==========================================================================

  assign issue = busy & (fifo_count < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy    <= 1'b0;
      odd_row <= 1'b0;
      column  <= '0;
    end else if (start) begin
      busy    <= 1'b1;
      odd_row <= 1'b0;
      column  <= '0;
    end else if (issue) begin
      if ({1'b0, column} == half_width - 4'd1) begin
        column  <= '0;
        odd_row <= 1'b1;
        if (odd_row) begin
          busy <= 1'b0;
        end
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  assign column_sum = odd_row ? {odd_sums[14*column +: 14], 2'b00} : even_sums[16*column +: 16];

  tnr_blend_fifo #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_columns (
    .clk        (clk),
    .reset      (reset),
    .push       (issue),
    .push_data  (column_sum),
    .pop        (column_pop),
    .head_valid (column_valid),
    .head_data  (column_data),
    .count      (fifo_count)
  );

endmodule

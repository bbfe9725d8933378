// ----------------------------------------------------------------------------
// tnr_expand_window.sv    Three coarse rows and their column sums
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

  logic [12:0] window [3][8];
  logic [2:0]  row_clk;
  logic        odd_row;
  logic [2:0]  column;
  logic        issue;
  logic [2:0]  fifo_count;
  logic [12:0] tap_above;
  logic [12:0] tap_center;
  logic [12:0] tap_below;
  logic [15:0] column_sum;

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar r = 0; r < 3; r++) begin : g_row
    tnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid & (load_row == 2'(r))),
      .test_enable (scan_mode),
      .gated_clk   (row_clk[r])
    );

    logic [12:0] row_data [8];

    always_ff @(posedge row_clk[r]) begin
      for (int c = 0; c < 4; c++) begin
        if (load_half) begin
          row_data[c + 4] <= load_values[13*c +: 13];
        end else begin
          row_data[c] <= load_values[13*c +: 13];
        end
      end
    end

    for (genvar c = 0; c < 8; c++) begin : g_column
      assign window[r][c] = row_data[c];
    end
  end

  // ==========================================================================
  // Column sums
  // ==========================================================================

  assign issue = busy & (fifo_count < 3'd4);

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

  assign tap_above  = window[0][column];
  assign tap_center = window[1][column];
  assign tap_below  = window[2][column];

  always_comb begin
    if (odd_row) begin
      column_sum = {1'b0, tap_center, 2'b00} + {1'b0, tap_below, 2'b00};
    end else begin
      column_sum = {3'b000, tap_above} + {1'b0, tap_center, 2'b00} +
                   {2'b00, tap_center, 1'b0} + {3'b000, tap_below};
    end
  end

  tnr_blend_fifo #(
    .WIDTH (16),
    .DEPTH (4)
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

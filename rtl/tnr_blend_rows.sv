// ----------------------------------------------------------------------------
// tnr_blend_rows.sv    Four-row buffer of level 1 and its column sums
// ----------------------------------------------------------------------------

module tnr_blend_rows #(
  parameter int W = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  // Rows in raster order, one sample a cycle at most
  input  logic        write_valid,
  input  logic [12:0] write_data,
  output logic [5:0]  rows_written,

  // Pairs of output rows whose rows the buffer no longer needs
  output logic [5:0]  pairs_done,

  // Vertically interpolated columns of every output row
  output logic        column_valid,
  output logic [15:0] column_data,
  input  logic        column_pop
);

  localparam int CW = $clog2(W);

  logic [12:0]     row_head [4];
  logic [3:0]      row_shift;
  logic [3:0]      row_clk;
  logic [CW-1:0]   write_column;

  logic [CW:0]     out_row;
  logic [CW-1:0]   column;
  logic [5:0]      tile_base;
  logic [CW-1:0]   pair;
  logic [CW-1:0]   row_above;
  logic [CW-1:0]   row_below;
  logic [5:0]      rows_present;
  logic            rows_ready;
  logic            issue;
  logic [12:0]     tap_above;
  logic [12:0]     tap_center;
  logic [12:0]     tap_below;
  logic [15:0]     column_sum;
  logic [2:0]      fifo_count;

  // ==========================================================================
  // Writer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_column <= '0;
      rows_written <= '0;
    end else if (write_valid) begin
      write_column <= write_column + 1'b1;
      if (write_column == CW'(W - 1)) begin
        rows_written <= rows_written + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Column reader
  // ==========================================================================

  assign pair      = out_row[CW:1];
  assign row_above = (pair == '0) ? pair : pair - 1'b1;
  assign row_below = (pair == CW'(W - 1)) ? pair : pair + 1'b1;

  assign rows_present = rows_written - tile_base;
  assign rows_ready   = (rows_present > 6'(row_below));
  assign issue        = rows_ready & (fifo_count < 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_row    <= '0;
      column     <= '0;
      tile_base  <= '0;
      pairs_done <= '0;
    end else if (issue) begin
      column <= column + 1'b1;
      if (column == CW'(W - 1)) begin
        out_row <= out_row + 1'b1;
        if (out_row[0]) begin
          pairs_done <= pairs_done + 1'b1;
        end
        if (out_row == (CW + 1)'(2 * W - 1)) begin
          tile_base <= tile_base + 6'(W);
        end
      end
    end
  end

  // Every row in use turns once per output row, so its head is column 0
  // again when the next output row starts.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      row_shift[s] = (write_valid & (rows_written[1:0] == s[1:0])) |
                     (issue & ((row_above[1:0] == s[1:0]) |
                               (pair[1:0] == s[1:0]) |
                               (row_below[1:0] == s[1:0])));
    end
  end

  assign tap_above  = row_head[row_above[1:0]];
  assign tap_center = row_head[pair[1:0]];
  assign tap_below  = row_head[row_below[1:0]];

  always_comb begin
    if (out_row[0]) begin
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

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_row
    tnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_shift[s]),
      .test_enable (scan_mode),
      .gated_clk   (row_clk[s])
    );

    logic [12:0] row_data [W];

    always_ff @(posedge row_clk[s]) begin
      for (int k = 0; k < W - 1; k++) begin
        row_data[k] <= row_data[k + 1];
      end
      if (write_valid && (rows_written[1:0] == s[1:0])) begin
        row_data[W - 1] <= write_data;
      end else begin
        row_data[W - 1] <= row_data[0];
      end
    end

    assign row_head[s] = row_data[0];
  end

endmodule

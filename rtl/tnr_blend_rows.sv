// ----------------------------------------------------------------------------
// tnr_blend_rows.sv    Row buffer of level 1 and its column sums
// ----------------------------------------------------------------------------

module tnr_blend_rows #(
  parameter int W    = 16,
  parameter int ROWS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  // Rows in raster order, one sample a cycle at most
  input  logic        write_valid,
  input  logic [12:0] write_data,
  output logic [5:0]  rows_written,

  // Rows no longer needed by the reader
  output logic [5:0]  rows_released,

  // Vertically interpolated columns of every output row
  output logic        column_valid,
  output logic [15:0] column_data,
  input  logic        column_pop
);

  localparam int CW = $clog2(W);

  logic [12:0]     row_head [ROWS];
  logic [ROWS-1:0] row_shift;
  logic [ROWS-1:0] row_clk;
  logic [CW-1:0]   write_column;
  logic [1:0]      write_slot;

  logic [CW:0]     out_row;
  logic [CW-1:0]   column;
  logic [5:0]      tile_base;
  logic [CW-1:0]   pair;
  logic [CW-1:0]   row_below;
  logic [1:0]      slot_center;
  logic [1:0]      slot_above;
  logic [1:0]      slot_below;
  logic            row_end;
  logic [5:0]      rows_present;
  logic            rows_ready;
  logic            issue;
  logic [12:0]     tap_above;
  logic [12:0]     tap_center;
  logic [12:0]     tap_below;
  logic [15:0]     column_sum;
  logic [2:0]      fifo_count;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'(ROWS - 1)) ? 2'd0 : slot + 1'b1;
  endfunction

  // ==========================================================================
  // Writer
  // ==========================================================================

  // Row r of the running count goes into slot r mod ROWS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_column <= '0;
      write_slot   <= '0;
      rows_written <= '0;
    end else if (write_valid) begin
      write_column <= write_column + 1'b1;
      if (write_column == CW'(W - 1)) begin
        write_slot   <= next_slot(write_slot);
        rows_written <= rows_written + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Column reader
  // ==========================================================================

  assign pair       = out_row[CW:1];
  assign row_below  = (pair == CW'(W - 1)) ? pair : pair + 1'b1;
  assign row_end    = (column == CW'(W - 1));
  assign slot_above = (pair == '0) ? slot_center : (slot_center == '0) ? 2'(ROWS - 1) : slot_center - 1'b1;
  assign slot_below = (pair == CW'(W - 1)) ? slot_center : next_slot(slot_center);

  assign rows_present = rows_written - tile_base;
  assign rows_ready   = (rows_present > 6'(row_below));
  assign issue        = rows_ready & (fifo_count < 3'd4);

  // The row above a pair is released once the even output row has taken
  // its last column, because the odd row uses only the center and below.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_row       <= '0;
      column        <= '0;
      tile_base     <= '0;
      rows_released <= '0;
      slot_center   <= '0;
    end else if (issue) begin
      column <= column + 1'b1;
      if (row_end) begin
        out_row <= out_row + 1'b1;
        if (out_row[0]) begin
          slot_center <= next_slot(slot_center);
          if (pair == CW'(W - 1)) begin
            rows_released <= rows_released + 1'b1;
          end
        end else if (pair != '0) begin
          rows_released <= rows_released + 1'b1;
        end
        if (out_row == (CW + 1)'(2 * W - 1)) begin
          tile_base <= tile_base + 6'(W);
        end
      end
    end
  end

  // Every row in use turns once per output row, so its head is column 0
  // again when the next output row starts. The row above is left alone in
  // the odd row, since the next row may already be written into its slot.
  always_comb begin
    for (int s = 0; s < ROWS; s++) begin
      row_shift[s] = (write_valid & (write_slot == 2'(s))) |
                     (issue & (((slot_above == 2'(s)) & ~out_row[0]) |
                               (slot_center == 2'(s)) | (slot_below == 2'(s))));
    end
  end

  assign tap_above  = row_head[slot_above];
  assign tap_center = row_head[slot_center];
  assign tap_below  = row_head[slot_below];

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

  for (genvar s = 0; s < ROWS; s++) begin : g_row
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
      if (write_valid && (write_slot == 2'(s))) begin
        row_data[W - 1] <= write_data;
      end else begin
        row_data[W - 1] <= row_data[0];
      end
    end

    assign row_head[s] = row_data[0];
  end

endmodule

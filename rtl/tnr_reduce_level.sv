// ----------------------------------------------------------------------------
// tnr_reduce_level.sv    One Gaussian reduce step, rows then columns
// ----------------------------------------------------------------------------

module tnr_reduce_level #(
  parameter int SIZE     = 32,
  parameter int IN_WIDTH = 13,
  parameter int DELAY    = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_mode,
  input  logic                in_valid,
  input  logic [IN_WIDTH-1:0] in_data,
  output logic                out_valid,
  output logic [12:0]         out_data
);

  localparam int ROW_WIDTH = IN_WIDTH + 4;

  // --------------------------------------------------------------------------
  // Input delay
  // --------------------------------------------------------------------------

  // The two filters take four cycles. The input waits DELAY cycles more so
  // that every level keeps the eight-cycle depth the blend unit's schedule
  // is built on.

  logic                delay_valid [DELAY];
  logic [IN_WIDTH-1:0] delay_data [DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DELAY; i++)
        delay_valid[i] <= 1'b0;
    end else begin
      delay_valid[0] <= in_valid;
      for (int i = 1; i < DELAY; i++)
        delay_valid[i] <= delay_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= in_data;
    for (int i = 1; i < DELAY; i++)
      delay_data[i] <= delay_data[i-1];
  end

  // --------------------------------------------------------------------------
  // Filters
  // --------------------------------------------------------------------------

  logic                 row_valid;
  logic [ROW_WIDTH-1:0] row_data;

  tnr_reduce_cascade #(
    .LENGTH (SIZE),
    .DEPTH  (1),
    .WIDTH  (IN_WIDTH),
    .DROP   (0)
  ) u_row_filter (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (delay_valid[DELAY-1]),
    .in_data   (delay_data[DELAY-1]),
    .out_valid (row_valid),
    .out_data  (row_data)
  );

  // The column sums carry the full precision of the row sums, and the
  // rounding and the shift to 10.3 are applied once, on the column output
  tnr_reduce_cascade #(
    .LENGTH (SIZE),
    .DEPTH  (SIZE / 2),
    .WIDTH  (ROW_WIDTH),
    .DROP   (ROW_WIDTH + 4 - 13)
  ) u_column_filter (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (row_valid),
    .in_data   (row_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

endmodule

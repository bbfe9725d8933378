// ----------------------------------------------------------------------------
// tnr_reduce_level.sv    One Gaussian reduce step, rows then columns
// ----------------------------------------------------------------------------

module tnr_reduce_level #(
  parameter int SIZE        = 32,
  parameter int IN_WIDTH    = 13,
  parameter int ROUND_STAGE = 1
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

  logic                 row_valid;
  logic [ROW_WIDTH-1:0] row_data;

  // The rounding constant enters as a carry into one row stage, so no
  // rounding adder is needed. A carry into row stage s adds 2^(s-1) to every
  // row sum and 2^(s+3) to every column sum.

  tnr_reduce_cascade #(
    .LENGTH      (SIZE),
    .DEPTH       (1),
    .WIDTH       (IN_WIDTH),
    .CARRY_STAGE (ROUND_STAGE),
    .DROP        (0)
  ) u_row_filter (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (row_valid),
    .out_data  (row_data)
  );

  tnr_reduce_cascade #(
    .LENGTH      (SIZE),
    .DEPTH       (SIZE / 2),
    .WIDTH       (ROW_WIDTH),
    .CARRY_STAGE (0),
    .DROP        (ROW_WIDTH + 4 - 13)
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

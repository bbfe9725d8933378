// ----------------------------------------------------------------------------
// tnr_reduce.sv    Gaussian reduce chain, levels 0 to 4
// ----------------------------------------------------------------------------

module tnr_reduce #(
  parameter int TILE_WIDTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  input  logic        in_valid,
  input  logic [9:0]  in_sample,
  input  logic        in_first,
  input  logic        in_last,

  // Latency from the input sample that completes each output, in cycles:
  // G0 1, G1 8, G2 16, G3 24, G4 32
  output logic        g0_valid,
  output logic [9:0]  g0_data,
  output logic        g1_valid,
  output logic [12:0] g1_data,
  output logic        g2_valid,
  output logic [12:0] g2_data,
  output logic        g3_valid,
  output logic [12:0] g3_data,
  output logic        g4_valid,
  output logic [12:0] g4_data
);

  // Every level counts its own samples, and the top sends whole tiles, so
  // the tile markers carry no extra information here.
  logic unused_markers;

  assign unused_markers = in_first ^ in_last;

  // --------------------------------------------------------------------------
  // Level 0
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      g0_valid <= 1'b0;
    else
      g0_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    g0_data <= in_sample;
  end

  // --------------------------------------------------------------------------
  // Levels 1 to 4
  // --------------------------------------------------------------------------

  // The first step filters p rather than G0 = 8 p, so its sums are three
  // bits narrower and three fewer bits are dropped from them. It reads the
  // G0 register, which stands for one cycle of its input delay.

  tnr_reduce_level #(
    .SIZE     (TILE_WIDTH),
    .IN_WIDTH (10),
    .DELAY    (3)
  ) u_level1 (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (g0_valid),
    .in_data   (g0_data),
    .out_valid (g1_valid),
    .out_data  (g1_data)
  );

  tnr_reduce_level #(
    .SIZE     (TILE_WIDTH / 2),
    .IN_WIDTH (13),
    .DELAY    (4)
  ) u_level2 (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (g1_valid),
    .in_data   (g1_data),
    .out_valid (g2_valid),
    .out_data  (g2_data)
  );

  tnr_reduce_level #(
    .SIZE     (TILE_WIDTH / 4),
    .IN_WIDTH (13),
    .DELAY    (4)
  ) u_level3 (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (g2_valid),
    .in_data   (g2_data),
    .out_valid (g3_valid),
    .out_data  (g3_data)
  );

  tnr_reduce_level #(
    .SIZE     (TILE_WIDTH / 8),
    .IN_WIDTH (13),
    .DELAY    (4)
  ) u_level4 (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (scan_mode),
    .in_valid  (g3_valid),
    .in_data   (g3_data),
    .out_valid (g4_valid),
    .out_data  (g4_data)
  );

endmodule

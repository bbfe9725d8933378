// ----------------------------------------------------------------------------
// tnr_reduce_line.sv    Clock-gated shift register line buffer
// ----------------------------------------------------------------------------

module tnr_reduce_line #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] head
);

  logic             gated_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  tnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    entry[0] <= in_data;
    for (int i = 1; i < DEPTH; i++)
      entry[i] <= entry[i-1];
  end

  assign head = entry[DEPTH-1];

endmodule

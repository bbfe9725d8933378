// ----------------------------------------------------------------------------
// tnr_reset_sync.sv    Three-stage reset synchronizer with copied last stage
// ----------------------------------------------------------------------------

module tnr_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_in,
  input  logic              scan_mode,
  output logic [COPIES-1:0] reset
);

  logic [1:0]        stage;
  logic [COPIES-1:0] last_n;

  // Both edges are synchronous, so the flops need no asynchronous clear
  always_ff @(posedge clk) begin
    stage <= {stage[0], !reset_n_in};
  end

  // The third stage is a kit flop per copy, so that synthesis keeps one
  // register for each branch of the reset net instead of merging them. Each
  // copy drives a few thousand flops at most.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    DFFHQNx1_ASAP7_75t_R u_last (
      .CLK (clk),
      .D   (stage[1]),
      .QN  (last_n[copy])
    );
  end

  // Scan shift keeps every flop out of reset
  assign reset = ~last_n & {COPIES{!scan_mode}};

endmodule

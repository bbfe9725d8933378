// ----------------------------------------------------------------------------
// tnr_reset_sync.sv    Three-stage reset synchronizer
// ----------------------------------------------------------------------------

module tnr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic [2:0] stage;

  // Both edges are synchronous, so the flops need no asynchronous clear
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], !reset_n_in};
  end

  // Scan shift keeps every flop out of reset
  assign reset = stage[2] && !scan_mode;

endmodule

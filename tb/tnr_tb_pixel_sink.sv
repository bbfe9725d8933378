// ----------------------------------------------------------------------------
// tnr_tb_pixel_sink.sv    East port sink and output protocol checks
// ----------------------------------------------------------------------------

module tnr_tb_pixel_sink (
  input  int         program_line,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pix_out_valid,
  output logic       pix_out_ready,
  input  logic [9:0] pix_out_data,
  input  logic       pix_out_last
);

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: pixel output: %0s (program line %0d)", $realtime, message,
             program_line);
    $finish;
  endfunction

  int   ready_percent;
  logic armed;
  int   reset_edges;
  logic stalled;
  logic [9:0] stalled_data;
  logic stalled_last;
  int   tile_samples;

  initial begin
    if (!$value$plusargs("out_ready=%d", ready_percent))
      ready_percent = 100;
    pix_out_ready = 1'b1;
    armed         = 1'b0;
    reset_edges   = 0;
    stalled       = 1'b0;
    stalled_data  = 10'h0;
    stalled_last  = 1'b0;
    tile_samples  = 0;
  end

  // ==========================================================================
  // Random ready
  // ==========================================================================

  always @(posedge clk)
    pix_out_ready <= ready_percent >= 100 || $urandom_range(0, 99) < ready_percent;

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // Checks start once the power-on reset has acted, because the outputs are
  // unknown until then.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges  = reset_edges + 1;
      if (reset_edges >= 4)
        armed = 1'b1;
      stalled      = 1'b0;
      tile_samples = 0;
    end
    else begin
      reset_edges = 0;
      if (armed) begin

        // Valid, data and last held while stalled
        if (stalled) begin
          assert (pix_out_valid)
          else fail("pix_out_valid fell while pix_out_ready was low");
          assert (pix_out_data == stalled_data && pix_out_last == stalled_last)
          else fail($sformatf("data or last changed while stalled: %03h/%0b became %03h/%0b",
                              stalled_data, stalled_last, pix_out_data, pix_out_last));
        end
        stalled      = pix_out_valid && !pix_out_ready;
        stalled_data = pix_out_data;
        stalled_last = pix_out_last;

        // Tile of 1024 samples, last on the final one
        if (pix_out_valid && pix_out_ready) begin
          assert (pix_out_last == (tile_samples == 1023))
          else fail($sformatf("pix_out_last is %0b on sample %0d of a tile", pix_out_last,
                              tile_samples));
          tile_samples = (tile_samples + 1) % 1024;
        end
      end
    end
  end

endmodule

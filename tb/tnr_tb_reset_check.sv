// ----------------------------------------------------------------------------
// tnr_tb_reset_check.sv    Port state during each reset
// ----------------------------------------------------------------------------

module tnr_tb_reset_check (
  input  int   program_line,
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic pix_in_ready,
  input  logic pix_out_valid,
  input  logic axi_awvalid,
  input  logic axi_wvalid,
  input  logic axi_arvalid,
  input  logic axi_bready,
  input  logic axi_rready,
  input  logic apb_pready
);

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: reset: %0s (program line %0d)", $realtime, message,
             program_line);
    $finish;
  endfunction

  int core_edges;
  int apb_edges;

  initial begin
    core_edges = 0;
    apb_edges  = 0;
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The reset acts three clk edges after rst_n falls, so from the fourth
  // edge on every handshake output must be low.
  always @(posedge clk) begin
    if (rst_n)
      core_edges = 0;
    else begin
      core_edges = core_edges + 1;
      if (core_edges >= 4) begin
        assert (!pix_in_ready)
        else fail($sformatf("pix_in_ready still high %0d clk edges after rst_n fell",
                            core_edges - 1));
        assert (!pix_out_valid)
        else fail($sformatf("pix_out_valid still high %0d clk edges after rst_n fell",
                            core_edges - 1));
        assert (!axi_awvalid && !axi_wvalid && !axi_arvalid)
        else fail($sformatf("AXI valid still high %0d clk edges after rst_n fell (%0b%0b%0b)",
                            core_edges - 1, axi_awvalid, axi_wvalid, axi_arvalid));
        assert (!axi_bready && !axi_rready)
        else fail($sformatf("AXI ready still high %0d clk edges after rst_n fell (b, r: %0b%0b)",
                            core_edges - 1, axi_bready, axi_rready));
      end
    end
  end

  // ==========================================================================
  // APB reset
  // ==========================================================================

  always @(posedge pclk) begin
    if (presetn)
      apb_edges = 0;
    else begin
      apb_edges = apb_edges + 1;
      if (apb_edges >= 4)
        assert (!apb_pready)
        else fail($sformatf("apb_pready still high %0d pclk edges after presetn fell",
                            apb_edges - 1));
    end
  end

endmodule

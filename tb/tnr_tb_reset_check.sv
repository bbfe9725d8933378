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

  // A three-stage synchronizer passes each edge of a reset on the third clock
  // edge, and the flops that it clears are clear after the fourth. The
  // outputs are therefore low from the fourth edge after the reset falls
  // until the third edge after it rises, on which the reset ends. Each check
  // samples before the edge, so it sees the state left by the previous one.
  localparam int FIRST_CLEAR = 4;
  localparam int LAST_CLEAR  = 2;

  int core_low;
  int core_high;
  int apb_low;
  int apb_high;

  initial begin
    core_low  = 0;
    core_high = 0;
    apb_low   = 0;
    apb_high  = 0;
  end

  function automatic string since(input string reset, input string clock, input int low,
                                  input int high);
    if (high == 0)
      return $sformatf("%0d %0s edges after %0s fell", low - 1, clock, reset);
    return $sformatf("%0d %0s edges after %0s fell and %0d after it rose", low + high - 1,
                     clock, reset, high - 1);
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_high > 0)
        core_low = 0;
      core_low  = core_low + 1;
      core_high = 0;
    end
    else if (core_low > 0)
      core_high = core_high + 1;

    if (core_low > 0 && core_low + core_high > FIRST_CLEAR) begin
      assert (!pix_in_ready)
      else fail({"pix_in_ready high ", since("rst_n", "clk", core_low, core_high)});
      assert (!pix_out_valid)
      else fail({"pix_out_valid high ", since("rst_n", "clk", core_low, core_high)});
      assert (!axi_awvalid && !axi_wvalid && !axi_arvalid)
      else fail($sformatf("AXI valid high %0s (aw, w, ar: %0b%0b%0b)",
                          since("rst_n", "clk", core_low, core_high), axi_awvalid, axi_wvalid,
                          axi_arvalid));
      assert (!axi_bready && !axi_rready)
      else fail($sformatf("AXI ready high %0s (b, r: %0b%0b)",
                          since("rst_n", "clk", core_low, core_high), axi_bready, axi_rready));
    end

    if (core_high > LAST_CLEAR) begin
      core_low  = 0;
      core_high = 0;
    end
  end

  // ==========================================================================
  // APB reset
  // ==========================================================================

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_high > 0)
        apb_low = 0;
      apb_low  = apb_low + 1;
      apb_high = 0;
    end
    else if (apb_low > 0)
      apb_high = apb_high + 1;

    if (apb_low > 0 && apb_low + apb_high > FIRST_CLEAR) begin
      assert (!apb_pready)
      else fail({"apb_pready high ", since("presetn", "pclk", apb_low, apb_high)});
    end

    if (apb_high > LAST_CLEAR) begin
      apb_low  = 0;
      apb_high = 0;
    end
  end

endmodule

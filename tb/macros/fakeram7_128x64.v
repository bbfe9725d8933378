// ----------------------------------------------------------------------------
// fakeram7_128x64.v    Behavioural model of the coarse tile buffer macro
// ----------------------------------------------------------------------------

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:127];
  integer    word;

  // An unknown select or address makes the read data unknown, and an unknown
  // write corrupts every word, as the real array could write anywhere.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 128; word = word + 1)
          memory[word] <= {64{1'bx}};
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule

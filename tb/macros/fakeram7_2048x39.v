// ----------------------------------------------------------------------------
// fakeram7_2048x39.v    Behavioural model of the base store macro
// ----------------------------------------------------------------------------

module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] memory [0:2047];
  integer    word;

  // An unknown select or address makes the read data unknown, and an unknown
  // write corrupts every word, as the real array could write anywhere.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      rd_out <= {39{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 2048; word = word + 1)
          memory[word] <= {39{1'bx}};
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule

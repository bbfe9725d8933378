// ----------------------------------------------------------------------------
// tnr_collapse_add.sv    Expanded level plus reconstructed detail
// ----------------------------------------------------------------------------

module tnr_collapse_add (
  input  logic               clk,
  input  logic signed [11:0] quantized,
  input  logic [3:0]         bound,
  input  logic [12:0]        expanded,
  output logic [12:0]        collapsed
);

  logic signed [16:0] scaled;
  logic signed [11:0] detail;
  logic [12:0]        expanded_2;
  logic signed [14:0] total;

  // q (2e + 1)
  always_ff @(posedge clk) begin
    scaled <= 17'(quantized) * $signed({1'b0, bound, 1'b1});
  end

  always_ff @(posedge clk) begin
    if (scaled > 17'sd2047) begin
      detail <= 12'sd2047;
    end else if (scaled < -17'sd2048) begin
      detail <= -12'sd2048;
    end else begin
      detail <= 12'(scaled);
    end
    expanded_2 <= expanded;
  end

  assign total = $signed({2'b00, expanded_2}) + (15'(detail) <<< 2);

  always_ff @(posedge clk) begin
    if (total < 0) begin
      collapsed <= '0;
    end else if (total > 15'sd8191) begin
      collapsed <= 13'd8191;
    end else begin
      collapsed <= 13'(total);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tnr_blend_mix.sv    Weighted blend of a band with its reference
// ----------------------------------------------------------------------------

module tnr_blend_mix (
  input  logic               clk,
  input  logic signed [13:0] current,
  input  logic signed [13:0] reference,
  input  logic [8:0]         weight,
  output logic signed [13:0] blended
);

  logic signed [13:0] difference;
  logic signed [13:0] reference_1;
  logic signed [13:0] reference_2;
  logic signed [13:0] reference_3;
  logic [8:0]         weight_1;
  logic signed [17:0] partial [3];
  logic signed [23:0] product;

  // Difference (the stage after the detail register keeps a wide margin)
  always_ff @(posedge clk) begin
    difference  <= current - reference;
    reference_1 <= reference;
    weight_1    <= weight;
  end

  // Multiply, partial products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      partial[i] <= difference * $signed({1'b0, weight_1[3*i +: 3]});
    end
    reference_2 <= reference_1;
  end

  // Multiply, sum and rounding
  always_ff @(posedge clk) begin
    product     <= 24'(partial[0]) + (24'(partial[1]) <<< 3) + (24'(partial[2]) <<< 6) + 24'sd128;
    reference_3 <= reference_2;
  end

  always_ff @(posedge clk) begin
    blended <= reference_3 + 14'(product >>> 8);
  end

endmodule

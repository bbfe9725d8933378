// ----------------------------------------------------------------------------
// tnr_quantize.sv    Band quantizer by reciprocal multiply, and widths
// ----------------------------------------------------------------------------

module tnr_quantize (
  input  logic               clk,
  input  logic signed [13:0] blended,
  input  logic [3:0]         bound,
  output logic signed [11:0] quantized,
  output logic [3:0]         width
);

  logic [11:0]        magnitude;
  logic               negative_1;
  logic               negative_2;
  logic               negative_3;
  logic [17:0]        reciprocal;
  logic [17:0]        partial [3];
  logic [12:0]        quotient;
  logic signed [11:0] value;
  logic [10:0]        ones;

  // ceil(2^17 / (2e + 1)), exact for dividends below 4096
  function automatic logic [17:0] step_reciprocal(input logic [3:0] e);
    case (e)
      4'd0:    step_reciprocal = 18'd131072;
      4'd1:    step_reciprocal = 18'd43691;
      4'd2:    step_reciprocal = 18'd26215;
      4'd3:    step_reciprocal = 18'd18725;
      4'd4:    step_reciprocal = 18'd14564;
      4'd5:    step_reciprocal = 18'd11916;
      4'd6:    step_reciprocal = 18'd10083;
      4'd7:    step_reciprocal = 18'd8739;
      4'd8:    step_reciprocal = 18'd7711;
      4'd9:    step_reciprocal = 18'd6899;
      4'd10:   step_reciprocal = 18'd6242;
      4'd11:   step_reciprocal = 18'd5699;
      4'd12:   step_reciprocal = 18'd5243;
      4'd13:   step_reciprocal = 18'd4855;
      4'd14:   step_reciprocal = 18'd4520;
      default: step_reciprocal = 18'd4229;
    endcase
  endfunction

  // Magnitude plus bound
  always_ff @(posedge clk) begin
    if (blended < 0) begin
      magnitude <= 12'(-blended) + 12'(bound);
    end else begin
      magnitude <= 12'(blended) + 12'(bound);
    end
    negative_1 <= (blended < 0);
    reciprocal <= step_reciprocal(bound);
  end

  // Reciprocal multiply, partial products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      partial[i] <= magnitude * reciprocal[6*i +: 6];
    end
    negative_2 <= negative_1;
  end

  // Reciprocal multiply, sum
  always_ff @(posedge clk) begin
    quotient   <= 13'(({12'd0, partial[0]} + {6'd0, partial[1], 6'd0} + {partial[2], 12'd0}) >> 17);
    negative_3 <= negative_2;
  end

  always_ff @(posedge clk) begin
    value <= negative_3 ? -12'(quotient) : 12'(quotient);
  end

  // Width of the quantized sample
  assign ones = value[11] ? ~value[10:0] : value[10:0];

  always_ff @(posedge clk) begin
    quantized <= value;
    width     <= 4'd1;
    for (int b = 0; b < 11; b++) begin
      if (ones[b]) begin
        width <= 4'(b + 2);
      end
    end
    if (value == '0) begin
      width <= 4'd0;
    end
  end

endmodule

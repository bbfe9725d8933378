// ----------------------------------------------------------------------------
// tnr_output_port.sv    Output FIFO and east port register slice
// ----------------------------------------------------------------------------

module tnr_output_port #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [10:0] push_data,
  output logic [4:0]  count,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [9:0]  out_data,
  output logic        out_last
);

  logic        head_valid;
  logic [10:0] head_data;
  logic        pop;
  logic        load;
  logic        skid_valid;
  logic [10:0] skid_data;

  logic [$clog2(DEPTH+1)-1:0] fifo_count;

  assign count = 5'(fifo_count);

  tnr_blend_fifo #(
    .WIDTH (11),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (fifo_count)
  );

  // The FIFO is read on registered state only. out_ready drives just the
  // load enable of the output register and of the skid register, to keep
  // the pin-to-register path within the port budget.
  assign pop  = head_valid & ~skid_valid;
  assign load = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid  <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {out_last, out_data} <= skid_valid ? skid_data : head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!load && pop) begin
      skid_data <= head_data;
    end
  end

endmodule

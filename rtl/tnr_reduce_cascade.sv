// ----------------------------------------------------------------------------
// tnr_reduce_cascade.sv    Binomial 5-tap filter with decimation by two
// ----------------------------------------------------------------------------

module tnr_reduce_cascade #(
  parameter int LENGTH      = 32,
  parameter int DEPTH       = 1,
  parameter int WIDTH       = 13,
  parameter int CARRY_STAGE = 0,
  parameter int DROP        = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_mode,
  input  logic                    in_valid,
  input  logic [WIDTH-1:0]        in_data,
  output logic                    out_valid,
  output logic [WIDTH+3-DROP:0]   out_data
);

  localparam int WIDTH1         = WIDTH + 1;
  localparam int WIDTH2         = WIDTH + 2;
  localparam int WIDTH3         = WIDTH + 3;
  localparam int WIDTH4         = WIDTH + 4;
  localparam int POSITION_WIDTH = $clog2(LENGTH);
  localparam int INDEX_WIDTH    = $clog2(LENGTH * DEPTH);

  localparam logic CARRY1 = CARRY_STAGE == 1;
  localparam logic CARRY2 = CARRY_STAGE == 2;
  localparam logic CARRY3 = CARRY_STAGE == 3;
  localparam logic CARRY4 = CARRY_STAGE == 4;

  // --------------------------------------------------------------------------
  // Position along the filter direction
  // --------------------------------------------------------------------------

  logic [INDEX_WIDTH-1:0]    index;
  logic [INDEX_WIDTH-1:0]    index_next;
  logic [POSITION_WIDTH-1:0] position_next;
  logic                      first;
  logic                      last;
  logic                      emit;

  // DEPTH interleaved lines share the filter, so the position is the index
  // divided by DEPTH
  assign index_next    = index + 1'b1;
  assign position_next = index_next[INDEX_WIDTH-1 -: POSITION_WIDTH];

  // The flags of the waiting sample are decoded a cycle early to keep the
  // decode off the adder paths
  always_ff @(posedge clk) begin
    if (reset) begin
      index <= '0;
      first <= 1'b1;
      last  <= 1'b0;
      emit  <= 1'b0;
    end else if (in_valid) begin
      index <= index_next;
      first <= position_next == '0;
      last  <= position_next == POSITION_WIDTH'(LENGTH - 1);
      emit  <= position_next == POSITION_WIDTH'(LENGTH - 1) || (!position_next[0] && position_next != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Two-sample sums
  // --------------------------------------------------------------------------

  // Each stage adds its input to the previous input of the same line. At the
  // first position the previous input is taken as the current one, which
  // replicates the edge. Stages 3 and 4 need no such select, since their
  // first results are never emitted. The extra chain sums a replica of the
  // last sample, and stage 4 uses it at the last position.

  logic [WIDTH-1:0]  prior0;
  logic [WIDTH1-1:0] prior1;
  logic [WIDTH2-1:0] prior2;
  logic [WIDTH3-1:0] prior3;

  logic              valid1;
  logic              valid2;
  logic              valid3;
  logic              first1;
  logic              last1;
  logic              last2;
  logic              last3;
  logic              emit1;
  logic              emit2;
  logic              emit3;
  logic [WIDTH1-1:0] sum1;
  logic [WIDTH2-1:0] sum2;
  logic [WIDTH3-1:0] sum3;
  logic [WIDTH1-1:0] extra1;
  logic [WIDTH2-1:0] extra2;
  logic [WIDTH3-1:0] extra3;

  // The bits below DROP are kept only for their carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH4-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      out_valid <= valid3 && emit3;
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    first1 <= first;
    last1  <= last;
    emit1  <= emit;
    sum1   <= WIDTH1'(in_data) + WIDTH1'(first ? in_data : prior0) + WIDTH1'(CARRY1);
    extra1 <= {in_data, CARRY1};
  end

  // Stage 2
  always_ff @(posedge clk) begin
    last2  <= last1;
    emit2  <= emit1;
    sum2   <= WIDTH2'(sum1) + WIDTH2'(first1 ? sum1 : prior1) + WIDTH2'(CARRY2);
    extra2 <= WIDTH2'(extra1) + WIDTH2'(sum1) + WIDTH2'(CARRY2);
  end

  // Stage 3
  always_ff @(posedge clk) begin
    last3  <= last2;
    emit3  <= emit2;
    sum3   <= WIDTH3'(sum2) + WIDTH3'(prior2) + WIDTH3'(CARRY3);
    extra3 <= WIDTH3'(extra2) + WIDTH3'(sum2) + WIDTH3'(CARRY3);
  end

  // Stage 4
  assign total = WIDTH4'(sum3) + WIDTH4'(last3 ? extra3 : prior3) + WIDTH4'(CARRY4);

  always_ff @(posedge clk) begin
    out_data <= total[WIDTH4-1:DROP];
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  tnr_reduce_line #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_line0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .push      (in_valid),
    .in_data   (in_data),
    .head      (prior0)
  );

  tnr_reduce_line #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH1)
  ) u_line1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .push      (valid1),
    .in_data   (sum1),
    .head      (prior1)
  );

  tnr_reduce_line #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH2)
  ) u_line2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .push      (valid2),
    .in_data   (sum2),
    .head      (prior2)
  );

  tnr_reduce_line #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH3)
  ) u_line3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .push      (valid3),
    .in_data   (sum3),
    .head      (prior3)
  );

endmodule

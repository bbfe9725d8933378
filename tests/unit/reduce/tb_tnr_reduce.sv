// ----------------------------------------------------------------------------
// tb_tnr_reduce.sv    Unit testbench of the reduce chain
// ----------------------------------------------------------------------------

module tb_tnr_reduce;

  parameter int TILE_WIDTH = 32;

  localparam int LEVELS     = 5;
  localparam int MAX_ERRORS = 20;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [9:0]  in_sample = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        out_valid [LEVELS];
  logic [12:0] out_data [LEVELS];
  logic [9:0]  g0_data;

  tnr_reduce #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_reduce (
    .clk       (clk),
    .reset     (reset),
    .scan_mode (1'b0),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .in_first  (in_first),
    .in_last   (in_last),
    .g0_valid  (out_valid[0]),
    .g0_data   (g0_data),
    .g1_valid  (out_valid[1]),
    .g1_data   (out_data[1]),
    .g2_valid  (out_valid[2]),
    .g2_data   (out_data[2]),
    .g3_valid  (out_valid[3]),
    .g3_data   (out_data[3]),
    .g4_valid  (out_valid[4]),
    .g4_data   (out_data[4])
  );

  assign out_data[0] = {3'b000, g0_data};

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Files
  // --------------------------------------------------------------------------

  string  cases;
  integer stimulus_file;
  integer expect_file [LEVELS];
  integer next_cycle;
  integer next_sample;
  integer next_first;
  integer next_last;
  logic   stimulus_done = 1'b0;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      $fatal(1, "no +cases directory");
    stimulus_file = $fopen({cases, "/stimulus.txt"}, "r");
    if (stimulus_file == 0)
      $fatal(1, "cannot open %s/stimulus.txt", cases);
    for (int k = 0; k < LEVELS; k++) begin
      expect_file[k] = $fopen($sformatf("%s/g%0d.txt", cases, k), "r");
      if (expect_file[k] == 0)
        $fatal(1, "cannot open %s/g%0d.txt", cases, k);
    end
    read_stimulus();
  end

  task automatic read_stimulus();
    if ($fscanf(stimulus_file, "%d %d %d %d\n", next_cycle, next_sample, next_first, next_last) != 4)
      stimulus_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Drive and check
  // --------------------------------------------------------------------------

  // Inputs set at an edge are present in the cycle that follows it, and
  // outputs sampled at an edge belong to the cycle that ends there.
  integer cycle = -1;
  integer errors = 0;
  integer count [LEVELS];
  integer expect_cycle;
  integer expect_value;

  always @(posedge clk) begin
    for (int k = 0; k < LEVELS; k++) begin
      if (!reset && out_valid[k]) begin
        count[k] = count[k] + 1;
        if ($fscanf(expect_file[k], "%d %d\n", expect_cycle, expect_value) != 2) begin
          errors = errors + 1;
          if (errors <= MAX_ERRORS)
            $display("ERROR G%0d: extra output %0d at cycle %0d", k, out_data[k], cycle);
        end else if (expect_cycle != cycle || expect_value != 32'(out_data[k])) begin
          errors = errors + 1;
          if (errors <= MAX_ERRORS)
            $display("ERROR G%0d output %0d: %0d at cycle %0d, expected %0d at cycle %0d",
                     k, count[k] - 1, out_data[k], cycle, expect_value, expect_cycle);
        end
      end
    end

    if (!reset) begin
      cycle <= cycle + 1;
      in_valid <= 1'b0;
      if (!stimulus_done && next_cycle == cycle + 1) begin
        in_valid  <= 1'b1;
        in_sample <= next_sample[9:0];
        in_first  <= next_first[0];
        in_last   <= next_last[0];
        read_stimulus();
      end
    end
  end

  initial begin
    for (int k = 0; k < LEVELS; k++)
      count[k] = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    wait (stimulus_done);
    repeat (200) @(posedge clk);
    for (int k = 0; k < LEVELS; k++) begin
      if (!$feof(expect_file[k]) && $fscanf(expect_file[k], "%d %d\n", expect_cycle, expect_value) == 2) begin
        errors = errors + 1;
        $display("ERROR G%0d: missing output %0d, expected %0d at cycle %0d", k, count[k], expect_value, expect_cycle);
      end
      $display("G%0d: %0d samples", k, count[k]);
    end
    if (errors != 0)
      $fatal(1, "FAIL tnr_reduce TILE_WIDTH=%0d: %0d errors", TILE_WIDTH, errors);
    $display("PASS tnr_reduce TILE_WIDTH=%0d", TILE_WIDTH);
    $finish;
  end

endmodule

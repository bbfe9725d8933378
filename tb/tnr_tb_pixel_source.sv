// ----------------------------------------------------------------------------
// tnr_tb_pixel_source.sv    West port sample source from samples.hex
// ----------------------------------------------------------------------------

module tnr_tb_pixel_source (
  input  int          program_line,
  input  logic        clk,

  // Command from the program
  input  logic        request,
  input  logic        hold,
  input  logic [1:0]  plane,
  input  logic [15:0] tile,
  input  logic [39:0] weight,
  input  int          count,
  output logic        acknowledge,
  output logic        idle,
  output logic        holding,
  output int          pointer,

  // West port
  output logic        pix_in_valid,
  input  logic        pix_in_ready,
  output logic [9:0]  pix_in_data,
  output logic [1:0]  pix_in_plane,
  output logic [15:0] pix_in_tile,
  output logic [39:0] pix_in_weight
);

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: pixel source: %0s (program line %0d)", $realtime, message,
             program_line);
    $finish;
  endfunction

  // ==========================================================================
  // Samples
  // ==========================================================================

  logic [9:0] samples [$];
  logic       gaps;
  string      case_name;
  logic [9:0] noise;

  initial begin
    int          file;
    logic [31:0] value;

    pix_in_valid  = 1'b0;
    pix_in_data   = 10'h0;
    pix_in_plane  = 2'd0;
    pix_in_tile   = 16'd0;
    pix_in_weight = 40'd0;
    acknowledge   = 1'b0;
    pointer       = 0;
    noise         = 10'h2B5;

    gaps = $test$plusargs("in_gaps=1");
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case given");
    file = $fopen({"tests/cases/", case_name, "/samples.hex"}, "r");
    if (file == 0)
      fail({"cannot open tests/cases/", case_name, "/samples.hex"});
    while ($fscanf(file, "%h\n", value) == 1)
      samples.push_back(value[9:0]);
    $fclose(file);
  end

  // ==========================================================================
  // Sending
  // ==========================================================================

  // Commands queue up, so that consecutive tiles go out back to back.
  typedef struct {
    logic        hold;
    logic [1:0]  plane;
    logic [15:0] tile;
    logic [39:0] weight;
    int          count;
  } command_t;

  command_t commands [$];
  command_t next;
  int       remaining;
  int       gap;
  logic     busy;
  logic     taken;

  initial begin
    remaining = 0;
    gap       = 0;
    busy      = 1'b0;
    holding   = 1'b0;
    taken     = 1'b0;
  end

  assign idle = !busy && commands.size() == 0 && request == taken;

  always @(posedge clk) begin
    logic accepted;
    logic resting;
    logic sending;

    accepted = pix_in_valid && pix_in_ready;
    resting  = 1'b0;
    sending  = pix_in_valid;

    if (request != taken) begin
      taken = request;
      commands.push_back('{hold: hold, plane: plane, tile: tile, weight: weight, count: count});
      acknowledge <= request;
    end

    // Held sample
    if (holding) begin
      if (accepted)
        fail($sformatf("held sample %0d of tile %0d/%0d was accepted", pointer, pix_in_plane,
                       pix_in_tile));
      remaining = remaining - 1;
      if (remaining <= 0) begin
        holding = 1'b0;
        busy    = 1'b0;
        resting = 1'b1;
        sending = 1'b0;
        pix_in_valid <= 1'b0;
      end
    end

    // Sent samples
    else if (busy) begin
      if (accepted) begin
        pointer   = pointer + 1;
        remaining = remaining - 1;
      end
      if (accepted || !pix_in_valid) begin
        if (remaining == 0) begin
          busy    = 1'b0;
          sending = 1'b0;
          pix_in_valid <= 1'b0;
        end
        else if (gaps && gap > 0) begin
          gap     = gap - 1;
          sending = 1'b0;
          pix_in_valid <= 1'b0;
        end
        else begin
          if (pointer >= samples.size())
            fail("samples.hex has too few samples");
          sending = 1'b1;
          pix_in_valid <= 1'b1;
          pix_in_data  <= samples[pointer];
          if (gaps && $urandom_range(0, 3) == 0)
            gap = $urandom_range(1, 4);
        end
      end
    end

    // Next command
    // A held sample is withdrawn for at least one cycle.
    while (!busy && !resting && commands.size() > 0) begin
      next = commands.pop_front();
      if (next.count > 0) begin
        if (pointer >= samples.size())
          fail("samples.hex has too few samples");
        remaining = next.count;
        busy      = 1'b1;
        holding   = next.hold;
        pix_in_plane  <= next.plane;
        pix_in_tile   <= next.tile;
        pix_in_weight <= next.weight;
        pix_in_valid  <= 1'b1;
        pix_in_data   <= samples[pointer];
        sending = 1'b1;
      end
    end

    // The data input changes while valid is low, so that a sample taken
    // without valid is seen. Tags and weight stay as the tile needs them.
    noise = {noise[8:0], noise[9] ^ noise[6]};
    if (!sending)
      pix_in_data <= noise;
  end

endmodule

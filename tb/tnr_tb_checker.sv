// ----------------------------------------------------------------------------
// tnr_tb_checker.sv    Output comparison, tile tracking and figures
// ----------------------------------------------------------------------------

module tnr_tb_checker (
  input  int              program_line,
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,

  input  logic            pix_in_valid,
  input  logic            pix_in_ready,
  input  logic [1:0]      pix_in_plane,
  input  logic [15:0]     pix_in_tile,

  input  logic            pix_out_valid,
  input  logic            pix_out_ready,
  input  logic [9:0]      pix_out_data,
  input  logic            pix_out_last,

  input  logic            final_check,
  input  logic            latency_valid,
  input  int              latency_sample,
  input  int              latency_limit,
  output logic            outputs_pending,
  output int              outputs_missing,
  output int              segment,
  output int              current_tile_samples
);

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: %0s (program line %0d)", $realtime, message,
             program_line);
    $finish;
  endfunction

  // ==========================================================================
  // Expected output
  // ==========================================================================

  int         expected_segment [$];
  logic       expected_last [$];
  logic [9:0] expected_data [$];
  int         expected_index;
  logic       workload;
  string      case_name;

  initial begin
    int          file;
    logic [31:0] field_segment;
    logic [31:0] field_last;
    logic [31:0] field_data;

    workload = $test$plusargs("workload=1");
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case given");
    file = $fopen({"tests/cases/", case_name, "/expected_out.txt"}, "r");
    if (file == 0)
      fail({"cannot open tests/cases/", case_name, "/expected_out.txt"});
    while ($fscanf(file, "%h %h %h\n", field_segment, field_last, field_data) == 3) begin
      expected_segment.push_back(int'(field_segment));
      expected_last.push_back(field_last[0]);
      expected_data.push_back(field_data[9:0]);
    end
    if (!$feof(file))
      fail("expected_out.txt has a line that does not read as <segment> <last> <data>");
    $fclose(file);
    expected_index = 0;
  end

  // ==========================================================================
  // Tiles as the west port defines them
  // ==========================================================================

  // A tile is 1024 samples with the tags of its sample 0. A tag change before
  // the 1024th sample starts a new tile and drops the old one, which then has
  // no output.
  typedef struct {
    logic [1:0]      plane;
    logic [15:0]     tile;
    longint unsigned start;
    int              first;
  } tile_record_t;

  tile_record_t tiles [$];
  tile_record_t output_tile;
  logic         tile_open;
  int           tile_samples;
  logic [1:0]   tile_plane;
  logic [15:0]  tile_tag;
  int           complete_tiles;
  int           received;
  int           output_tiles;
  int           output_samples;
  int           releases;
  int           compared;
  int           dropped;
  logic         reset_seen;

  // Figures, bounded by the tile period and latency of the schedule. Every
  // period with the source valid throughout is bounded, and the mean counts
  // from the 32nd tile of the run on, once the tile buffers, the packers and
  // the write drain have reached their steady state.
  localparam longint TILE_CYCLES_MAX    = 1088;
  localparam longint LATENCY_CYCLES_MAX = 1200;
  localparam int     STEADY_TILES       = 32;

  int              frame_starts;
  int              stream_tiles;
  int              accepted;
  logic            interval_open;
  logic            interval_clean;
  string           interval_name;
  longint unsigned interval_start;
  int              interval_count;
  int              interval_skipped;
  longint unsigned steady_sum;
  int              steady_count;
  longint unsigned period;
  longint unsigned period_worst;
  int              periods_over;
  string           first_over;
  longint unsigned latency_max;
  int              latency_count;
  int              latency_limits [int];

  initial begin
    tile_open       = 1'b0;
    tile_samples    = 0;
    tile_plane      = 2'd0;
    tile_tag        = 16'd0;
    complete_tiles  = 0;
    received        = 0;
    output_tiles    = 0;
    output_samples  = 0;
    releases        = 0;
    compared        = 0;
    dropped         = 0;
    reset_seen      = 1'b0;
    segment         = 0;
    frame_starts     = 0;
    stream_tiles     = 0;
    accepted         = 0;
    interval_open    = 1'b0;
    interval_clean   = 1'b0;
    interval_name    = "";
    interval_start   = 0;
    interval_count   = 0;
    interval_skipped = 0;
    steady_sum       = 0;
    steady_count     = 0;
    period_worst     = 0;
    periods_over     = 0;
    first_over       = "";
    latency_max      = 0;
    latency_count    = 0;
    output_tile      = '{plane: 2'd0, tile: 16'd0, start: 0, first: 0};
  end

  assign outputs_pending      = received < 1024 * complete_tiles;
  assign outputs_missing      = 1024 * complete_tiles - received;
  assign current_tile_samples = tile_samples;

  function automatic string where();
    return $sformatf("in segment %0d, output tile %0d (tile %0d/%0d), sample %0d (row %0d, column %0d)",
                     segment, output_tiles, output_tile.plane, output_tile.tile,
                     output_samples, output_samples / 32, output_samples % 32);
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen     = 1'b1;
      tile_open      = 1'b0;
      tile_samples   = 0;
      interval_open  = 1'b0;
    end
    else begin

      // New segment after each core reset but the first
      if (reset_seen) begin
        reset_seen = 1'b0;
        releases   = releases + 1;
        if (releases > 1) begin
          segment        = segment + 1;
          tiles.delete();
          complete_tiles = 0;
          received       = 0;
          output_tiles   = 0;
          output_samples = 0;
          while (expected_index < expected_segment.size()
                 && expected_segment[expected_index] < segment)
            expected_index++;
        end
      end

      if (!pix_in_valid)
        interval_clean = 1'b0;

      // Input
      if (pix_in_valid && pix_in_ready) begin
        if (tile_open && tile_samples < 1024
            && (pix_in_plane != tile_plane || pix_in_tile != tile_tag)) begin
          void'(tiles.pop_back());
          dropped++;
          interval_clean = 1'b0;
          tile_open      = 1'b0;
        end
        if (!tile_open || tile_samples == 1024) begin
          if (pix_in_plane == 2'd0 && pix_in_tile == 16'd0)
            frame_starts++;

          // Period of the previous tile, sample 0 to sample 0
          if (interval_open) begin
            if (!interval_clean)
              interval_skipped++;
            else begin
              period         = cycle - interval_start;
              interval_count = interval_count + 1;
              if (stream_tiles >= STEADY_TILES) begin
                steady_sum   = steady_sum + period;
                steady_count = steady_count + 1;
              end
              if (period > period_worst)
                period_worst = period;
              if (period > TILE_CYCLES_MAX) begin
                if (periods_over == 0)
                  first_over = $sformatf("%0s took %0d cycles from its sample 0 to the next",
                                         interval_name, period);
                periods_over++;
              end
            end
          end
          stream_tiles++;
          interval_open  = 1'b1;
          interval_clean = 1'b1;
          interval_start = cycle;
          interval_name  = $sformatf("tile %0d/%0d of frame %0d (tile %0d of the run)",
                                     pix_in_plane, pix_in_tile, frame_starts - 1, stream_tiles);

          tile_open    = 1'b1;
          tile_samples = 0;
          tile_plane   = pix_in_plane;
          tile_tag     = pix_in_tile;
          tiles.push_back('{plane: pix_in_plane, tile: pix_in_tile, start: cycle, first: accepted});
        end
        tile_samples++;
        if (tile_samples == 1024)
          complete_tiles++;
      end

      // Output
      if (pix_out_valid && pix_out_ready) begin
        if (output_samples == 0) begin
          if (tiles.size() == 0)
            fail($sformatf("output sample %03h in segment %0d before any complete input tile",
                           pix_out_data, segment));
          output_tile = tiles.pop_front();
          if (cycle - output_tile.start > latency_max)
            latency_max = cycle - output_tile.start;
          latency_count++;
          if (latency_limits.exists(output_tile.first)) begin
            if (cycle - output_tile.start > longint'(latency_limits[output_tile.first]))
              fail($sformatf("first output sample of tile %0d/%0d left %0d cycles after its sample 0, over %0d",
                             output_tile.plane, output_tile.tile, cycle - output_tile.start,
                             latency_limits[output_tile.first]));
            latency_limits.delete(output_tile.first);
          end
        end
        if (expected_index >= expected_segment.size()
            || expected_segment[expected_index] != segment)
          fail({"unexpected output ", where(), $sformatf(": received %03h last %0b", pix_out_data,
                                                         pix_out_last)});
        if (pix_out_data != expected_data[expected_index]
            || pix_out_last != expected_last[expected_index])
          fail({"output mismatch ", where(),
                $sformatf(": expected %03h last %0b, received %03h last %0b",
                          expected_data[expected_index], expected_last[expected_index],
                          pix_out_data, pix_out_last)});
        expected_index++;
        compared++;
        received++;
        output_samples++;
        if (output_samples == 1024) begin
          output_samples = 0;
          output_tiles++;
        end
      end
    end

    // Samples of the run, counted as samples.hex holds them
    if (pix_in_valid && pix_in_ready)
      accepted++;
    if (latency_valid)
      latency_limits[latency_sample] = latency_limit;

    // End of run
    if (final_check) begin
      if (expected_index < expected_segment.size())
        fail($sformatf("%0d expected output samples never arrived, from sample %0d of output %0s",
                       expected_segment.size() - expected_index, output_samples,
                       $sformatf("tile %0d of segment %0d on", output_tiles,
                                 expected_segment[expected_index])));
      else
        $display("output: %0d samples compared in %0d segments, %0d input tiles dropped",
                 compared, segment + 1, dropped);
      if (workload && expected_index >= expected_segment.size()) begin
        $display("workload: %0d tile periods measured, %0d of them from tile %0d of the run on, %0d with input gaps left out, %0d tile latencies",
                 interval_count, steady_count, STEADY_TILES, interval_skipped, latency_count);
        if (steady_count == 0)
          fail($sformatf("workload: no tile from tile %0d of the run on arrived with the source valid throughout",
                         STEADY_TILES));
        else if (latency_count == 0)
          fail("workload: no output tile to measure latency on");
        else begin
          $display("FIGURE tile_cycles %0d", period_worst);
          $display("FIGURE tile_mean_cycles %0.1f", real'(steady_sum) / real'(steady_count));
          $display("FIGURE latency_cycles %0d", latency_max);
          if (periods_over > 0)
            fail($sformatf("workload: %0s, over %0d (%0d of %0d periods over)", first_over,
                           TILE_CYCLES_MAX, periods_over, interval_count));
          if (latency_max > LATENCY_CYCLES_MAX)
            fail($sformatf("workload: first output %0d cycles after sample 0, over %0d",
                           latency_max, LATENCY_CYCLES_MAX));
        end
      end
    end
  end

endmodule

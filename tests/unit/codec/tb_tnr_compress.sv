// ----------------------------------------------------------------------------
// tb_tnr_compress.sv    Unit testbench of the compressor
// ----------------------------------------------------------------------------

module tb_tnr_compress;

  parameter int TILE_WIDTH = 32;

  localparam int MAX_TILES   = 64;
  localparam int COARSE_ITEMS = 357;
  localparam int FINE_ITEMS   = 1040;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         tile_start = 1'b0;
  logic         tile_slot = 1'b0;
  logic [13:0]  tile_linear = '0;
  logic         tile_store = 1'b0;
  logic [15:0]  tile_bound = '0;
  logic         tile_drop = 1'b0;
  logic         tile_drop_slot = 1'b0;
  logic         pack_valid = 1'b0;
  logic         pack_ready;
  logic         pack_slot = 1'b0;
  logic         pack_is_width = 1'b0;
  logic [11:0]  pack_value = '0;
  logic         pack0_valid = 1'b0;
  logic         pack0_ready;
  logic         pack0_slot = 1'b0;
  logic         pack0_is_width = 1'b0;
  logic [15:0]  pack0_value = '0;
  logic         packed_valid;
  logic         packed_slot;
  logic [7:0]   packed_beats;
  logic         dr_req_valid = 1'b0;
  logic         dr_req_ready;
  logic         dr_req_slot = 1'b0;
  logic [6:0]   dr_req_beat = '0;
  logic         dr_rsp_valid;
  logic [127:0] dr_rsp_data;
  logic         dr_release_valid = 1'b0;
  logic         dr_release_slot = 1'b0;

  tnr_compress #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_compress (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (1'b0),
    .tile_start       (tile_start),
    .tile_slot        (tile_slot),
    .tile_linear      (tile_linear),
    .tile_frame       (2'd0),
    .tile_use_ref     (1'b0),
    .tile_store       (tile_store),
    .tile_weight      (40'd0),
    .tile_bound       (tile_bound),
    .tile_spare       (16'd0),
    .tile_wr_base     (29'd0),
    .tile_drop        (tile_drop),
    .tile_drop_slot   (tile_drop_slot),
    .pack_valid       (pack_valid),
    .pack_ready       (pack_ready),
    .pack_slot        (pack_slot),
    .pack_level       (2'd0),
    .pack_is_width    (pack_is_width),
    .pack_value       (pack_value),
    .pack_last        (1'b0),
    .pack0_valid      (pack0_valid),
    .pack0_ready      (pack0_ready),
    .pack0_slot       (pack0_slot),
    .pack0_is_width   (pack0_is_width),
    .pack0_value      (pack0_value),
    .pack0_last       (1'b0),
    .packed_valid     (packed_valid),
    .packed_slot      (packed_slot),
    .packed_beats     (packed_beats),
    .dr_req_valid     (dr_req_valid),
    .dr_req_ready     (dr_req_ready),
    .dr_req_slot      (dr_req_slot),
    .dr_req_beat      (dr_req_beat),
    .dr_rsp_valid     (dr_rsp_valid),
    .dr_rsp_data      (dr_rsp_data),
    .dr_release_valid (dr_release_valid),
    .dr_release_slot  (dr_release_slot)
  );

  always #5 clk = !clk;

  // ==========================================================================
  // Stimulus files
  // ==========================================================================

  string       dir;
  int          seed = 1;
  int          gap = 30;
  int          lockstep = 0;
  int          tiles = 0;
  logic        slot_of   [MAX_TILES];
  logic [13:0] linear_of [MAX_TILES];
  logic [15:0] bound_of  [MAX_TILES];
  logic        store_of  [MAX_TILES];
  logic        drop_of   [MAX_TILES];
  logic [12:0] coarse_item [MAX_TILES * COARSE_ITEMS];
  logic [16:0] fine_item   [MAX_TILES * FINE_ITEMS];
  int          errors = 0;
  int          cycle = 0;
  int          out_file;

  task automatic load();
    int file;
    int s, l, b, st, d, w, v;
    if (!$value$plusargs("cases=%s", dir)) begin
      $fatal(1, "no +cases");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("lockstep=%d", lockstep));
    void'($urandom(seed));
    file = $fopen({dir, "/tiles.txt"}, "r");
    while ($fscanf(file, "%h %h %h %h %h", s, l, b, st, d) == 5) begin
      slot_of[tiles]   = 1'(s);
      linear_of[tiles] = 14'(l);
      bound_of[tiles]  = 16'(b);
      store_of[tiles]  = 1'(st);
      drop_of[tiles]   = 1'(d);
      tiles++;
    end
    $fclose(file);
    file = $fopen({dir, "/coarse.txt"}, "r");
    for (int i = 0; i < tiles * COARSE_ITEMS; i++) begin
      if ($fscanf(file, "%h %h", w, v) != 2) $fatal(1, "short coarse.txt");
      coarse_item[i] = {1'(w), 12'(v)};
    end
    $fclose(file);
    file = $fopen({dir, "/fine.txt"}, "r");
    for (int i = 0; i < tiles * FINE_ITEMS; i++) begin
      if ($fscanf(file, "%h %h", w, v) != 2) $fatal(1, "short fine.txt");
      fine_item[i] = {1'(w), 16'(v)};
    end
    $fclose(file);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Tile starts
  // ==========================================================================

  int started = 0;
  int coarse_sent = 0;
  int fine_sent = 0;

  // Tile t+2 reuses the slot copy of tile t, so it starts only once tile t's
  // coarse stream has gone.
  task automatic run_starts();
    for (int t = 0; t < tiles; t++) begin
      while ((t >= 2) && (coarse_sent < t - 1)) @(negedge clk);
      repeat ($urandom_range(1, 40)) @(negedge clk);
      tile_start  = 1'b1;
      tile_slot   = slot_of[t];
      tile_linear = linear_of[t];
      tile_bound  = bound_of[t];
      tile_store  = store_of[t];
      @(negedge clk);
      tile_start = 1'b0;
      if (drop_of[t]) begin
        repeat ($urandom_range(1, 20)) @(negedge clk);
        tile_drop      = 1'b1;
        tile_drop_slot = slot_of[t];
        @(negedge clk);
        tile_drop = 1'b0;
      end
      started = t + 1;
    end
  endtask

  task automatic run_coarse();
    for (int t = 0; t < tiles; t++) begin
      int i;
      while (started <= t) @(negedge clk);
      // With +lockstep the coarse stream of a tile waits for the fine stream
      // of the tile before it, so both packers write the same buffer at once.
      while ((lockstep != 0) && (fine_sent < t)) @(negedge clk);
      i = 0;
      while (i < COARSE_ITEMS) begin
        @(negedge clk);
        if (32'($urandom_range(0, 99)) < gap) begin
          pack_valid = 1'b0;
        end else begin
          pack_valid    = 1'b1;
          pack_slot     = slot_of[t];
          pack_is_width = coarse_item[t * COARSE_ITEMS + i][12];
          pack_value    = coarse_item[t * COARSE_ITEMS + i][11:0];
          if (pack_ready) i++;
        end
      end
      @(negedge clk);
      pack_valid  = 1'b0;
      coarse_sent = t + 1;
    end
  endtask

  int fine_first [MAX_TILES];
  int fine_last  [MAX_TILES];

  task automatic run_fine();
    for (int t = 0; t < tiles; t++) begin
      int i;
      while (started <= t) @(negedge clk);
      i = 0;
      while (i < FINE_ITEMS) begin
        @(negedge clk);
        if (32'($urandom_range(0, 99)) < gap) begin
          pack0_valid = 1'b0;
        end else begin
          pack0_valid    = 1'b1;
          pack0_slot     = slot_of[t];
          pack0_is_width = fine_item[t * FINE_ITEMS + i][16];
          pack0_value    = fine_item[t * FINE_ITEMS + i][15:0];
          if (pack0_ready) begin
            if (i == 16) fine_first[t] = cycle;
            fine_last[t] = cycle;
            i++;
          end
        end
      end
      @(negedge clk);
      pack0_valid = 1'b0;
      fine_sent   = t + 1;
    end
  endtask

  // ==========================================================================
  // Drain
  // ==========================================================================

  int   packed_count = 0;
  logic packed_slot_q [MAX_TILES];
  int   packed_beats_q [MAX_TILES];
  int   accept_cycle [$];
  int   responses = 0;

  always @(negedge clk) begin
    if (packed_valid) begin
      packed_slot_q[packed_count]  = packed_slot;
      packed_beats_q[packed_count] = int'(packed_beats);
      packed_count++;
    end
    if (dr_rsp_valid) begin
      if (accept_cycle.size() == 0) begin
        $display("ERROR unexpected drain response at cycle %0d", cycle);
        errors++;
      end else begin
        int accepted;
        accepted = accept_cycle.pop_front();
        if (cycle - accepted != 2) begin
          $display("ERROR drain response %0d cycles after the request", cycle - accepted + 1);
          errors++;
        end
      end
      $fwrite(out_file, "%032x\n", dr_rsp_data);
      responses++;
    end
  end

  task automatic run_drain();
    for (int t = 0; t < tiles; t++) begin
      int m;
      int expected;
      while (packed_count <= t) @(negedge clk);
      if (packed_slot_q[t] != slot_of[t]) begin
        $display("ERROR tile %0d packed in slot %0d", t, packed_slot_q[t]);
        errors++;
      end
      $fwrite(out_file, "P %0x %0x\n", packed_slot_q[t], packed_beats_q[t]);
      if (store_of[t] && !drop_of[t]) begin
        expected = responses + packed_beats_q[t];
        m = 0;
        while (m < packed_beats_q[t]) begin
          @(negedge clk);
          if (32'($urandom_range(0, 99)) < gap) begin
            dr_req_valid = 1'b0;
          end else begin
            dr_req_valid = 1'b1;
            dr_req_slot  = slot_of[t];
            dr_req_beat  = 7'(m);
            if (dr_req_ready) begin
              accept_cycle.push_back(cycle + 1);
              m++;
            end
          end
        end
        @(negedge clk);
        dr_req_valid = 1'b0;
        while (responses < expected) @(negedge clk);
        repeat ($urandom_range(0, 60)) @(negedge clk);
      end
      dr_release_valid = 1'b1;
      dr_release_slot  = slot_of[t];
      @(negedge clk);
      dr_release_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    load();
    out_file = $fopen({dir, "/compress_out.txt"}, "w");
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    fork
      run_starts();
      run_coarse();
      run_fine();
      run_drain();
    join
    repeat (20) @(negedge clk);
    $fclose(out_file);
    if (packed_count != tiles) begin
      $display("ERROR %0d packed pulses for %0d tiles", packed_count, tiles);
      errors++;
    end
    for (int t = 0; t < tiles; t++) begin
      $display("RATE pack0 tile %0d: 1024 samples in %0d cycles", t, fine_last[t] - fine_first[t] + 1);
    end
    if (errors == 0) begin
      $display("DONE tnr_compress %0d tiles in %0d cycles", tiles, cycle);
    end else begin
      $display("FAIL tnr_compress %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL tnr_compress timeout");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// tb_tnr_decompress.sv    Unit testbench of the decompressor
// ----------------------------------------------------------------------------

module tb_tnr_decompress;

  parameter int TILE_WIDTH = 32;

  localparam int MAX_TILES = 32;
  localparam int SAMPLES   = TILE_WIDTH * TILE_WIDTH;
  localparam int COARSE    = (TILE_WIDTH / 2) * (TILE_WIDTH / 2) +
                             (TILE_WIDTH / 4) * (TILE_WIDTH / 4) +
                             (TILE_WIDTH / 8) * (TILE_WIDTH / 8);

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         tile_start = 1'b0;
  logic         tile_slot = 1'b0;
  logic         tile_use_ref = 1'b0;
  logic         rd_beat_valid = 1'b0;
  logic         rd_beat_ready;
  logic         rd_beat_slot = 1'b0;
  logic [6:0]   rd_beat_index = '0;
  logic [127:0] rd_beat_data = '0;
  logic         pf_done_valid = 1'b0;
  logic         pf_done_slot = 1'b0;
  logic         pf_done_ok = 1'b0;
  logic [13:0]  pf_done_linear = '0;
  logic [1:0]   ref_ready;
  logic [1:0]   ref_ok;
  logic         ref_release_valid = 1'b0;
  logic         ref_release_slot = 1'b0;
  logic         r0_valid;
  logic         r0_ready = 1'b0;
  logic [11:0]  r0_data;
  logic         rc_req_valid = 1'b0;
  logic         rc_req_ready;
  logic         rc_req_slot = 1'b0;
  logic [1:0]   rc_req_level = '0;
  logic [7:0]   rc_req_index = '0;
  logic         rc_rsp_valid;
  logic [11:0]  rc_rsp_data;

  tnr_decompress #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_decompress (
    .clk               (clk),
    .reset             (reset),
    .scan_mode         (1'b0),
    .tile_start        (tile_start),
    .tile_slot         (tile_slot),
    .tile_linear       (14'd0),
    .tile_use_ref      (tile_use_ref),
    .tile_store        (1'b1),
    .tile_weight       (40'd0),
    .tile_bound        (16'd0),
    .tile_spare        (16'd0),
    .tile_wr_base      (29'd0),
    .tile_drop         (1'b0),
    .tile_drop_slot    (1'b0),
    .rd_beat_valid     (rd_beat_valid),
    .rd_beat_ready     (rd_beat_ready),
    .rd_beat_slot      (rd_beat_slot),
    .rd_beat_index     (rd_beat_index),
    .rd_beat_data      (rd_beat_data),
    .pf_done_valid     (pf_done_valid),
    .pf_done_slot      (pf_done_slot),
    .pf_done_ok        (pf_done_ok),
    .pf_done_linear    (pf_done_linear),
    .pf_done_frame     (2'd0),
    .ref_ready         (ref_ready),
    .ref_ok            (ref_ok),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .r0_valid          (r0_valid),
    .r0_ready          (r0_ready),
    .r0_data           (r0_data),
    .rc_req_valid      (rc_req_valid),
    .rc_req_ready      (rc_req_ready),
    .rc_req_slot       (rc_req_slot),
    .rc_req_level      (rc_req_level),
    .rc_req_index      (rc_req_index),
    .rc_rsp_valid      (rc_rsp_valid),
    .rc_rsp_data       (rc_rsp_data)
  );

  always #5 clk = !clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string        dir;
  int           seed = 1;
  int           gap = 30;
  int           tiles = 0;
  logic         slot_of    [MAX_TILES];
  logic         ok_of      [MAX_TILES];
  logic [13:0]  linear_of  [MAX_TILES];
  logic         use_ref_of [MAX_TILES];
  logic [127:0] beat_of    [MAX_TILES * 128];
  logic [11:0]  r0_seen    [MAX_TILES * SAMPLES];
  logic [11:0]  rc_seen    [MAX_TILES * COARSE];
  logic         ok_seen    [MAX_TILES];
  int           errors = 0;
  int           cycle = 0;

  task automatic load();
    int file;
    int s, o, l, u;
    logic [127:0] beat;
    if (!$value$plusargs("cases=%s", dir)) begin
      $fatal(1, "no +cases");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($urandom(seed));
    file = $fopen({dir, "/slots.txt"}, "r");
    while ($fscanf(file, "%h %h %h %h", s, o, l, u) == 4) begin
      slot_of[tiles]    = 1'(s);
      ok_of[tiles]      = 1'(o);
      linear_of[tiles]  = 14'(l);
      use_ref_of[tiles] = 1'(u);
      for (int m = 0; m < 128; m++) begin
        if ($fscanf(file, "%h", beat) != 1) $fatal(1, "short slots.txt");
        beat_of[tiles * 128 + m] = beat;
      end
      tiles++;
    end
    $fclose(file);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  int released = 0;
  int started = 0;
  int r0_count [MAX_TILES];
  int rc_count [MAX_TILES];

  // Buffer s is refilled for tile n only after tile n-2 has released it.
  task automatic run_prefetch();
    for (int n = 0; n < tiles; n++) begin
      int m;
      while (released < n - 1) @(negedge clk);
      if (!use_ref_of[n]) continue;
      m = 0;
      while (m < 128) begin
        @(negedge clk);
        if (32'($urandom_range(0, 99)) < gap) begin
          rd_beat_valid = 1'b0;
        end else begin
          rd_beat_valid = 1'b1;
          rd_beat_slot  = slot_of[n];
          rd_beat_index = 7'(m);
          rd_beat_data  = beat_of[n * 128 + m];
          if (!rd_beat_ready) begin
            $display("ERROR rd_beat_ready low");
            errors++;
          end
          m++;
        end
      end
      @(negedge clk);
      rd_beat_valid  = 1'b0;
      pf_done_valid  = 1'b1;
      pf_done_slot   = slot_of[n];
      pf_done_ok     = ok_of[n];
      pf_done_linear = linear_of[n];
      @(negedge clk);
      pf_done_valid = 1'b0;
      begin
        int issued;
        issued = cycle;
        while (!ref_ready[slot_of[n]]) @(negedge clk);
        decode_cycles[n] = cycle - issued;
      end
    end
  endtask

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Tile n starts while tile n-1 is still being read, to overlap the lanes.
  task automatic run_starts();
    for (int n = 0; n < tiles; n++) begin
      while ((n >= 1) && (r0_count[n - 1] < SAMPLES / 2)) @(negedge clk);
      while (released < n - 1) @(negedge clk);
      if (use_ref_of[n]) begin
        while (!ref_ready[slot_of[n]]) @(negedge clk);
        ok_seen[n] = ref_ok[slot_of[n]];
      end else begin
        ok_seen[n] = 1'b0;
      end
      repeat ($urandom_range(0, 30)) @(negedge clk);
      tile_start   = 1'b1;
      tile_slot    = slot_of[n];
      tile_use_ref = use_ref_of[n];
      @(negedge clk);
      tile_start = 1'b0;
      started    = n + 1;
    end
  endtask

  int r0_tile = 0;
  int decode_cycles [MAX_TILES];
  int r0_first [MAX_TILES];
  int r0_last  [MAX_TILES];

  // r0_ready is set for the coming edge, at which a valid sample is taken.
  always @(negedge clk) begin
    r0_ready = (32'($urandom_range(0, 99)) >= gap);
    if (r0_ready && r0_valid) begin
      if (r0_tile >= started) begin
        $display("ERROR r0 sample before its tile started");
        errors++;
      end
      if (r0_count[r0_tile] == 0) begin
        r0_first[r0_tile] = cycle;
      end
      r0_last[r0_tile] = cycle;
      r0_seen[r0_tile * SAMPLES + r0_count[r0_tile]] = r0_data;
      r0_count[r0_tile]++;
      if (r0_count[r0_tile] == SAMPLES) begin
        r0_tile++;
      end
    end
  end

  int rc_accept [$];
  int rc_tile [$];

  always @(negedge clk) begin
    if (rc_rsp_valid) begin
      if (rc_accept.size() == 0) begin
        $display("ERROR unexpected rc response");
        errors++;
      end else begin
        int accepted;
        int n;
        accepted = rc_accept.pop_front();
        n = rc_tile.pop_front();
        if (cycle - accepted != 2) begin
          $display("ERROR rc response %0d cycles after the request", cycle - accepted + 1);
          errors++;
        end
        rc_seen[n * COARSE + rc_count[n]] = rc_rsp_data;
        rc_count[n]++;
      end
    end
  end

  task automatic run_rc();
    for (int n = 0; n < tiles; n++) begin
      int level;
      int index;
      int size;
      while (started <= n) @(negedge clk);
      level = 3;
      index = 0;
      while (level >= 1) begin
        size = (TILE_WIDTH >> level) * (TILE_WIDTH >> level);
        @(negedge clk);
        if (32'($urandom_range(0, 99)) < gap) begin
          rc_req_valid = 1'b0;
        end else begin
          rc_req_valid = 1'b1;
          rc_req_slot  = slot_of[n];
          rc_req_level = 2'(level);
          rc_req_index = 8'(index);
          if (rc_req_ready) begin
            rc_accept.push_back(cycle + 1);
            rc_tile.push_back(n);
            index++;
            if (index == size) begin
              index = 0;
              level--;
            end
          end
        end
      end
      @(negedge clk);
      rc_req_valid = 1'b0;
    end
  endtask

  task automatic run_release();
    for (int n = 0; n < tiles; n++) begin
      while ((r0_count[n] < SAMPLES) || (rc_count[n] < COARSE)) @(negedge clk);
      repeat ($urandom_range(0, 20)) @(negedge clk);
      ref_release_valid = 1'b1;
      ref_release_slot  = slot_of[n];
      @(negedge clk);
      ref_release_valid = 1'b0;
      released = n + 1;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int file;
    load();
    for (int n = 0; n < MAX_TILES; n++) begin
      r0_count[n] = 0;
      rc_count[n] = 0;
    end
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    fork
      run_prefetch();
      run_starts();
      run_rc();
      run_release();
    join
    repeat (20) @(negedge clk);
    file = $fopen({dir, "/decompress_out.txt"}, "w");
    for (int n = 0; n < tiles; n++) begin
      $fwrite(file, "K %0x\n", ok_seen[n]);
      for (int i = 0; i < SAMPLES; i++) begin
        $fwrite(file, "%03x\n", r0_seen[n * SAMPLES + i]);
      end
      for (int i = 0; i < COARSE; i++) begin
        $fwrite(file, "%03x\n", rc_seen[n * COARSE + i]);
      end
    end
    $fclose(file);
    for (int n = 0; n < tiles; n++) begin
      $display("RATE r0 tile %0d: %0d samples in %0d cycles, %0d idle cycles before it, decode %0d cycles",
               n, SAMPLES, r0_last[n] - r0_first[n] + 1, (n == 0) ? 0 : r0_first[n] - r0_last[n - 1] - 1,
               decode_cycles[n]);
    end
    if (errors == 0) begin
      $display("DONE tnr_decompress %0d tiles in %0d cycles", tiles, cycle);
    end else begin
      $display("FAIL tnr_decompress %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL tnr_decompress timeout: started %0d released %0d r0 tile %0d count %0d rc %0d ready %b",
             started, released, r0_tile, r0_count[r0_tile], rc_count[started > 0 ? started - 1 : 0], ref_ready);
    $finish;
  end

endmodule

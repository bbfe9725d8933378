// ----------------------------------------------------------------------------
// tb_blend.sv    Unit testbench of tnr_blend
// ----------------------------------------------------------------------------

module tb_blend;

  localparam int N       = 32;
  localparam int SAMPLES = N * N;
  localparam int MAXT    = 32;

  // Reduce chain latency from the completing input sample
  localparam int LATENCY [0:4] = '{1, 8, 16, 24, 32};

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        tile_start;
  logic        tile_slot;
  logic        tile_use_ref;
  logic [39:0] tile_weight;
  logic [15:0] tile_bound;
  logic        tile_drop;
  logic        tile_drop_slot;
  logic        in_allow;
  logic        in_valid;
  logic        g_valid [0:4];
  logic [12:0] g_data [0:4];
  logic        r0_valid;
  logic        r0_ready;
  logic [11:0] r0_data;
  logic        rc_req_valid;
  logic        rc_req_ready;
  logic        rc_req_slot;
  logic [1:0]  rc_req_level;
  logic [7:0]  rc_req_index;
  logic        rc_rsp_valid;
  logic [11:0] rc_rsp_data;
  logic        ref_release_valid;
  logic        ref_release_slot;
  logic        base_ref_valid;
  logic        base_ref_slot;
  logic [51:0] base_ref_data;
  logic        base_ref_taken;
  logic        base_wr_valid;
  logic        base_wr_slot;
  logic [51:0] base_wr_data;
  logic        pack_valid;
  logic        pack_ready;
  logic        pack_slot;
  logic [1:0]  pack_level;
  logic        pack_is_width;
  logic [11:0] pack_value;
  logic        pack_last;
  logic        pack0_valid;
  logic        pack0_ready;
  logic        pack0_slot;
  logic        pack0_is_width;
  logic [15:0] pack0_value;
  logic        pack0_last;
  logic        out_valid;
  logic        out_ready;
  logic [9:0]  out_data;
  logic        out_last;

  tnr_blend #(
    .TILE_WIDTH (N)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_mode         (1'b0),
    .tile_start        (tile_start),
    .tile_slot         (tile_slot),
    .tile_linear       (14'd0),
    .tile_use_ref      (tile_use_ref),
    .tile_store        (1'b1),
    .tile_weight       (tile_weight),
    .tile_bound        (tile_bound),
    .tile_spare        (16'd0),
    .tile_wr_base      (29'd0),
    .tile_drop         (tile_drop),
    .tile_drop_slot    (tile_drop_slot),
    .in_allow          (in_allow),
    .in_valid          (in_valid),
    .g0_valid          (g_valid[0]),
    .g0_data           (g_data[0][9:0]),
    .g1_valid          (g_valid[1]),
    .g1_data           (g_data[1]),
    .g2_valid          (g_valid[2]),
    .g2_data           (g_data[2]),
    .g3_valid          (g_valid[3]),
    .g3_data           (g_data[3]),
    .g4_valid          (g_valid[4]),
    .g4_data           (g_data[4]),
    .r0_valid          (r0_valid),
    .r0_ready          (r0_ready),
    .r0_data           (r0_data),
    .rc_req_valid      (rc_req_valid),
    .rc_req_ready      (rc_req_ready),
    .rc_req_slot       (rc_req_slot),
    .rc_req_level      (rc_req_level),
    .rc_req_index      (rc_req_index),
    .rc_rsp_valid      (rc_rsp_valid),
    .rc_rsp_data       (rc_rsp_data),
    .ref_release_valid (ref_release_valid),
    .ref_release_slot  (ref_release_slot),
    .base_ref_valid    (base_ref_valid),
    .base_ref_slot     (base_ref_slot),
    .base_ref_data     (base_ref_data),
    .base_ref_taken    (base_ref_taken),
    .base_wr_valid     (base_wr_valid),
    .base_wr_slot      (base_wr_slot),
    .base_wr_data      (base_wr_data),
    .pack_valid        (pack_valid),
    .pack_ready        (pack_ready),
    .pack_slot         (pack_slot),
    .pack_level        (pack_level),
    .pack_is_width     (pack_is_width),
    .pack_value        (pack_value),
    .pack_last         (pack_last),
    .pack0_valid       (pack0_valid),
    .pack0_ready       (pack0_ready),
    .pack0_slot        (pack0_slot),
    .pack0_is_width    (pack0_is_width),
    .pack0_value       (pack0_value),
    .pack0_last        (pack0_last),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  int tiles;
  logic [39:0] weight [MAXT];
  logic [15:0] bound [MAXT];
  logic [1:0]  flags [MAXT];
  logic [15:0] level_data_0 [MAXT * 1024];
  logic [15:0] level_data_1 [MAXT * 256];
  logic [15:0] level_data_2 [MAXT * 64];
  logic [15:0] level_data_3 [MAXT * 16];
  logic [15:0] level_data_4 [MAXT * 4];
  logic [15:0] reference_0 [MAXT * 1024];
  logic [15:0] reference_1 [MAXT * 256];
  logic [15:0] reference_2 [MAXT * 64];
  logic [15:0] reference_3 [MAXT * 16];
  logic [15:0] reference_4 [MAXT * 4];
  logic [15:0] completion_1 [256];
  logic [15:0] completion_2 [64];
  logic [15:0] completion_3 [16];
  logic [15:0] completion_4 [4];
  logic [15:0] expected_out [MAXT * 1024];
  logic [15:0] expected_b4 [MAXT * 4];
  logic [15:0] expected_pack [MAXT * 357];
  logic [19:0] expected_pack0 [MAXT * 1040];

  string vector_dir;
  int    failures = 0;
  int    seed = 1;
  int    in_gap = 0;
  int    r0_gap = 0;
  int    rc_busy = 0;
  int    pack_busy = 0;
  int    out_busy = 0;
  int    pack0_pause = 0;
  int    out_total = 0;

  function automatic int level_size(int k);
    return (N >> k) * (N >> k);
  endfunction

  function automatic int level_value(int k, int index);
    case (k)
      0: return int'(level_data_0[index]);
      1: return int'(level_data_1[index]);
      2: return int'(level_data_2[index]);
      3: return int'(level_data_3[index]);
      default: return int'(level_data_4[index]);
    endcase
  endfunction

  function automatic int reference_value(int k, int index);
    case (k)
      0: return int'(reference_0[index]);
      1: return int'(reference_1[index]);
      2: return int'(reference_2[index]);
      3: return int'(reference_3[index]);
      default: return int'(reference_4[index]);
    endcase
  endfunction

  function automatic int completion_index(int k, int index);
    case (k)
      1: return int'(completion_1[index]);
      2: return int'(completion_2[index]);
      3: return int'(completion_3[index]);
      default: return int'(completion_4[index]);
    endcase
  endfunction

  task automatic load_vectors();
    if (!$value$plusargs("vec=%s", vector_dir)) vector_dir = "vec";
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 8;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_gap=%d", in_gap));
    void'($value$plusargs("r0_gap=%d", r0_gap));
    void'($value$plusargs("rc_busy=%d", rc_busy));
    void'($value$plusargs("pack_busy=%d", pack_busy));
    void'($value$plusargs("out_busy=%d", out_busy));
    void'($value$plusargs("pack0_pause=%d", pack0_pause));
    $readmemh({vector_dir, "/weight.hex"}, weight);
    $readmemh({vector_dir, "/bound.hex"}, bound);
    $readmemh({vector_dir, "/flags.hex"}, flags);
    $readmemh({vector_dir, "/p.hex"}, level_data_0);
    $readmemh({vector_dir, "/g1.hex"}, level_data_1);
    $readmemh({vector_dir, "/g2.hex"}, level_data_2);
    $readmemh({vector_dir, "/g3.hex"}, level_data_3);
    $readmemh({vector_dir, "/g4.hex"}, level_data_4);
    $readmemh({vector_dir, "/r0.hex"}, reference_0);
    $readmemh({vector_dir, "/r1.hex"}, reference_1);
    $readmemh({vector_dir, "/r2.hex"}, reference_2);
    $readmemh({vector_dir, "/r3.hex"}, reference_3);
    $readmemh({vector_dir, "/r4.hex"}, reference_4);
    $readmemh({vector_dir, "/comp1.hex"}, completion_1);
    $readmemh({vector_dir, "/comp2.hex"}, completion_2);
    $readmemh({vector_dir, "/comp3.hex"}, completion_3);
    $readmemh({vector_dir, "/comp4.hex"}, completion_4);
    $readmemh({vector_dir, "/out.hex"}, expected_out);
    $readmemh({vector_dir, "/b4.hex"}, expected_b4);
    $readmemh({vector_dir, "/pack.hex"}, expected_pack);
    $readmemh({vector_dir, "/pack0.hex"}, expected_pack0);
    for (int t = 0; t < tiles; t++) begin
      if (!flags[t][0]) out_total += SAMPLES;
    end
    $display("loaded %0d tiles, %0d output samples", tiles, out_total);
  endtask

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // ==========================================================================
  // Stimulus and checks, driven on the falling edge
  // ==========================================================================

  // Timed events hold the due cycle above a 16-bit value
  function automatic longint timed(longint due, int data);
    return (due << 16) | longint'(data & 16'hFFFF);
  endfunction

  longint cycle = 0;
  longint queue_0 [$];
  longint queue_1 [$];
  longint queue_2 [$];
  longint queue_3 [$];
  longint queue_4 [$];

  // Arrays of queues are avoided, each level has its own
  function automatic void schedule(int k, longint value);
    case (k)
      0: queue_0.push_back(value);
      1: queue_1.push_back(value);
      2: queue_2.push_back(value);
      3: queue_3.push_back(value);
      default: queue_4.push_back(value);
    endcase
  endfunction

  function automatic longint due_event(int k);
    longint value;
    value = -1;
    case (k)
      0: if (queue_0.size() > 0 && (queue_0[0] >> 16) == cycle + 1) value = queue_0.pop_front();
      1: if (queue_1.size() > 0 && (queue_1[0] >> 16) == cycle + 1) value = queue_1.pop_front();
      2: if (queue_2.size() > 0 && (queue_2[0] >> 16) == cycle + 1) value = queue_2.pop_front();
      3: if (queue_3.size() > 0 && (queue_3[0] >> 16) == cycle + 1) value = queue_3.pop_front();
      default: if (queue_4.size() > 0 && (queue_4[0] >> 16) == cycle + 1) value = queue_4.pop_front();
    endcase
    return value;
  endfunction
  int     completion_pointer [1:4];
  int     tile_in = 0;
  int     sample_in = 0;
  int     slot_tile [2];
  int     tiles_started = 0;
  int     r0_tile = 0;
  int     r0_index = 0;
  longint rc_queue [$];
  int     base_tile = 0;
  int     pack_pointer = 0;
  int     pack0_pointer = 0;
  int     out_pointer = 0;
  int     b4_tile = 0;
  int     releases = 0;
  longint start_cycle [MAXT];
  longint first_out [MAXT];
  int     out_tile = 0;
  int     out_sample = 0;
  longint stall_cycles = 0;
  int     latency_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic drive();
    // Input samples and descriptors
    in_valid   = 1'b0;
    tile_start = 1'b0;
    tile_drop  = 1'b0;
    if (!reset && (tile_in < tiles)) begin
      if (!in_allow) begin
        stall_cycles++;
      end else if (!chance(in_gap)) begin
        in_valid = 1'b1;
        if (sample_in == 0) begin
          tile_start   = 1'b1;
          tile_slot    = tile_in[0];
          tile_use_ref = flags[tile_in][1];
          tile_weight  = weight[tile_in];
          tile_bound   = bound[tile_in];
        end
        if (flags[tile_in][0] && (sample_in == 1000)) begin
          tile_drop      = 1'b1;
          tile_drop_slot = tile_in[0];
        end
      end
    end

    // Reduce outputs due at the next edge
    for (int k = 0; k <= 4; k++) begin
      longint value;
      value      = due_event(k);
      g_valid[k] = (value >= 0);
      if (value >= 0) begin
        g_data[k] = 13'(value);
      end
    end

    // Reference band 0 of every started tile, in order
    r0_valid = 1'b0;
    if ((r0_tile < tiles_started) && !chance(r0_gap)) begin
      r0_valid = 1'b1;
      r0_data  = 12'(reference_value(0, r0_tile * SAMPLES + r0_index));
    end

    // Coarse reference responses
    rc_req_ready = !chance(rc_busy);
    rc_rsp_valid = 1'b0;
    if ((rc_queue.size() > 0) && ((rc_queue[0] >> 16) == cycle + 1)) begin
      rc_rsp_valid = 1'b1;
      rc_rsp_data  = 12'(rc_queue[0]);
      void'(rc_queue.pop_front());
    end

    // Base reference of the oldest started tile not yet taken
    base_ref_valid = (base_tile < tiles_started);
    if (base_ref_valid) begin
      base_ref_slot = base_tile[0];
      for (int i = 0; i < 4; i++) begin
        base_ref_data[13*i +: 13] = 13'(reference_value(4, base_tile * 4 + i));
      end
    end

    pack_ready  = !chance(pack_busy);
    // A pause of pack0_pause cycles at the start of every 2048 makes the
    // fine tile buffer hand-over hold the input
    pack0_ready = !chance(pack_busy) && !((cycle % 2048) < pack0_pause);
    out_ready   = !chance(out_busy);
  endtask

  task automatic observe();
    int tile;
    int k;
    int level;
    // Input transfer
    if (in_valid) begin
      if (sample_in == 0) begin
        slot_tile[tile_in % 2] = tile_in;
        start_cycle[tile_in]   = cycle + 1;
        tiles_started++;
      end
      schedule(0, timed(cycle + 1 + LATENCY[0], level_value(0, tile_in * SAMPLES + sample_in)));
      for (k = 1; k <= 4; k++) begin
        while ((completion_pointer[k] < level_size(k)) &&
               (completion_index(k, completion_pointer[k]) == sample_in)) begin
          schedule(k, timed(cycle + 1 + LATENCY[k],
                            level_value(k, tile_in * level_size(k) + completion_pointer[k])));
          completion_pointer[k]++;
        end
      end
      sample_in++;
      if (sample_in == SAMPLES) begin
        sample_in = 0;
        tile_in++;
        for (k = 1; k <= 4; k++) completion_pointer[k] = 0;
      end
    end

    if (r0_valid && r0_ready) begin
      r0_index++;
      if (r0_index == SAMPLES) begin
        r0_index = 0;
        r0_tile++;
      end
    end

    if (rc_req_valid && rc_req_ready) begin
      tile  = slot_tile[rc_req_slot];
      level = rc_req_level;
      rc_queue.push_back(timed(cycle + 3 + 1, reference_value(level, tile * level_size(level) + rc_req_index)));
    end

    if (base_ref_taken) begin
      base_tile++;
    end

    if (base_wr_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (base_wr_data[13*i +: 13] != 13'(expected_b4[b4_tile * 4 + i]) || base_wr_slot != b4_tile[0]) begin
          $display("FAIL base_wr tile %0d sample %0d: %h expected %h", b4_tile, i,
                   base_wr_data[13*i +: 13], expected_b4[b4_tile * 4 + i]);
          failures++;
        end
      end
      b4_tile++;
    end

    if (ref_release_valid) begin
      if (ref_release_slot != releases[0]) begin
        $display("FAIL ref_release %0d slot %0d", releases, ref_release_slot);
        failures++;
      end
      releases++;
    end

    if (pack_valid && pack_ready) begin
      tile = pack_pointer / 357;
      if ((pack_pointer >= tiles * 357) ||
          ({pack_level, pack_is_width, pack_value} != expected_pack[pack_pointer][14:0]) || (pack_slot != tile[0]) ||
          (pack_last != ((pack_pointer % 357) == 356))) begin
        if (failures < 400) begin
          $display("FAIL pack %0d (tile %0d item %0d): level %0d width %0d value %h last %0d expected %h",
                   pack_pointer, tile, pack_pointer % 357, pack_level, pack_is_width, pack_value, pack_last,
                   expected_pack[pack_pointer]);
        end
        failures++;
      end
      pack_pointer++;
    end

    if (pack0_valid && pack0_ready) begin
      tile = pack0_pointer / 1040;
      if ((pack0_pointer >= tiles * 1040) || (pack0_is_width != expected_pack0[pack0_pointer][16]) ||
          ((pack0_is_width ? pack0_value : {4'd0, pack0_value[11:0]}) != expected_pack0[pack0_pointer][15:0]) ||
          (pack0_slot != tile[0]) || (pack0_last != ((pack0_pointer % 1040) == 1039))) begin
        if (failures < 400) begin
          $display("FAIL pack0 %0d (tile %0d item %0d): width %0d value %h expected %h",
                   pack0_pointer, tile, pack0_pointer % 1040, pack0_is_width, pack0_value,
                   expected_pack0[pack0_pointer]);
        end
        failures++;
      end
      pack0_pointer++;
    end

    if (out_valid && out_ready) begin
      while (flags[out_tile][0]) out_tile++;
      if (out_sample == 0) begin
        first_out[out_tile] = cycle + 1;
        if (int'(first_out[out_tile] - start_cycle[out_tile]) > latency_max) begin
          latency_max = int'(first_out[out_tile] - start_cycle[out_tile]);
        end
      end
      if ((out_pointer >= out_total) || (out_data != 10'(expected_out[out_tile * SAMPLES + out_sample])) ||
          (out_last != (out_sample == SAMPLES - 1))) begin
        if (failures < 400) begin
          $display("FAIL out %0d (tile %0d sample %0d): %h expected %h last %0d", out_pointer, out_tile,
                   out_sample, out_data, expected_out[out_tile * SAMPLES + out_sample], out_last);
        end
        failures++;
      end
      out_pointer++;
      out_sample++;
      if (out_sample == SAMPLES) begin
        out_sample = 0;
        out_tile++;
      end
    end
  endtask

  // ==========================================================================
  // Internal hazards: a write holder overrun or a row buffer slot written
  // while it is read would lose data without showing at the ports
  // ==========================================================================

  int hazards = 0;

  task automatic hazard(string what);
    if (hazards < 10) $display("FAIL hazard %s at cycle %0d", what, cycle);
    hazards++;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (dut.g0_valid && dut.g0_pending && !dut.g0_gnt) hazard("level 0 word");
      for (int k = 1; k <= 4; k++) begin
        if (dut.gk_valid[k] && dut.gk_pending[k] && !dut.gk_gnt[k]) hazard($sformatf("level %0d word", k));
      end
      if (dut.u_fine.out_valid && (dut.u_fine.out_sample[1:0] == 2'd3) && dut.u_fine.pending_valid &&
          !dut.u_fine.write_gnt) hazard("q0 word");
      if (dut.u_coarse.q_valid && (dut.u_coarse.q_index[1:0] == 2'd3) && dut.u_coarse.q_pending &&
          !dut.u_coarse.q_gnt) hazard("coarse q word");
      if (dut.u_coarse.base_wr_valid && dut.u_coarse.base_pending && !dut.u_coarse.base_gnt) hazard("base word");
      if (tile_start && (dut.u_fine.issue_seq[0] == tile_slot) &&
          ((dut.u_fine.issue_sample != 0) || ((dut.u_fine.stage_valid & ~(dut.u_fine.stage_slot ^ {11{tile_slot}})) != 0)))
        hazard("fine lane descriptor");
      if (tile_start && (dut.u_coarse.seq[0] == tile_slot) && dut.u_coarse.started) hazard("coarse lane descriptor");
      if (dut.u_collapse_coarse.result_valid && (dut.u_collapse_coarse.result_level != 2'd1) &&
          (dut.u_collapse_coarse.result_index[1:0] == 2'd3) && dut.u_collapse_coarse.write_pending &&
          !dut.u_collapse_coarse.write_gnt) hazard("collapsed word");
      if (dut.u_fine.u_rows.write_valid && dut.u_fine.u_rows.issue &&
          ((dut.u_fine.u_rows.write_slot == dut.u_fine.u_rows.slot_above) && !dut.u_fine.u_rows.out_row[0] ||
           (dut.u_fine.u_rows.write_slot == dut.u_fine.u_rows.slot_center) ||
           (dut.u_fine.u_rows.write_slot == dut.u_fine.u_rows.slot_below))) hazard("G1 row buffer");
      if (dut.u_collapse_fine.u_rows.write_valid && dut.u_collapse_fine.u_rows.issue &&
          ((dut.u_collapse_fine.u_rows.write_slot == dut.u_collapse_fine.u_rows.slot_above) && !dut.u_collapse_fine.u_rows.out_row[0] ||
           (dut.u_collapse_fine.u_rows.write_slot == dut.u_collapse_fine.u_rows.slot_center) ||
           (dut.u_collapse_fine.u_rows.write_slot == dut.u_collapse_fine.u_rows.slot_below)))
        hazard("G'1 row buffer");
    end
  end


  initial begin
    load_vectors();
    void'($urandom(seed));
    for (int k = 1; k <= 4; k++) completion_pointer[k] = 0;
    in_valid = 1'b0;
    tile_start = 1'b0;
    tile_drop = 1'b0;
    tile_slot = 1'b0;
    tile_drop_slot = 1'b0;
    tile_use_ref = 1'b0;
    tile_weight = '0;
    tile_bound = '0;
    for (int k = 0; k <= 4; k++) begin
      g_valid[k] = 1'b0;
      g_data[k] = '0;
    end
    r0_valid = 1'b0;
    r0_data = '0;
    rc_req_ready = 1'b0;
    rc_rsp_valid = 1'b0;
    rc_rsp_data = '0;
    base_ref_valid = 1'b0;
    base_ref_slot = 1'b0;
    base_ref_data = '0;
    pack_ready = 1'b0;
    pack0_ready = 1'b0;
    out_ready = 1'b0;
    repeat (10) @(negedge clk);
    reset = 1'b0;
    forever begin
      @(negedge clk);
      drive();
      #0.1;
      observe();
      if ((out_pointer == out_total) && (pack_pointer == tiles * 357) &&
          (pack0_pointer == tiles * 1040) && (b4_tile == tiles) && (releases == tiles)) begin
        break;
      end
      if (cycle > 200 + 20000 * tiles) begin
        $display("FAIL timeout: out %0d/%0d pack %0d/%0d pack0 %0d/%0d base %0d releases %0d",
                 out_pointer, out_total, pack_pointer, tiles * 357, pack0_pointer,
                 tiles * 1040, b4_tile, releases);
        failures++;
        break;
      end
    end
    for (int t = 0; t < tiles; t++) begin
      if (!flags[t][0]) $display("tile %0d start %0d first output %0d latency %0d", t, start_cycle[t], first_out[t],
                                 first_out[t] - start_cycle[t]);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE first_tile_latency %0d", first_out[0] - start_cycle[0]);
    $display("FIGURE input_cycles %0d for %0d tiles, %0d stalled",
             start_cycle[tiles - 1] - start_cycle[0] + SAMPLES, tiles, stall_cycles);
    failures += hazards;
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d mismatches", failures);
    end
    $finish;
  end

endmodule

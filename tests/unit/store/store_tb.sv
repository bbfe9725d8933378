// ----------------------------------------------------------------------------
// store_tb.sv    Unit testbench of tnr_store with neighbour models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module store_tb;

  localparam int PERIOD = 300;

  // --------------------------------------------------------------------------
  // Clock, reset and plusargs
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   axi_delay = 0;
  int   rd_latency = 20;
  int   seed = 1;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         first_valid = 1'b0;
  logic [1:0]   first_plane = 2'd0;
  logic [15:0]  first_tile = 16'd0;
  logic [39:0]  first_weight = 40'd0;
  logic         first_accept;
  logic         first_ready;
  logic [1:0]   tile_frame;
  logic [1:0]   pf_done_frame;
  logic         tile_drop = 1'b0;
  logic         tile_drop_slot = 1'b0;
  logic         tile_start;
  logic         tile_slot;
  logic [13:0]  tile_linear;
  logic         tile_use_ref;
  logic         tile_store;
  logic [39:0]  tile_weight;
  logic [15:0]  tile_bound;
  logic [15:0]  tile_spare;
  logic [28:0]  tile_wr_base;

  logic         cfg_enable = 1'b0;
  logic [15:0]  cfg_bound = 16'h4321;
  logic [15:0]  cfg_spare = 16'h00A5;
  logic         cfg_commit_valid = 1'b0;
  logic         cfg_ref_valid = 1'b0;
  logic [28:0]  cfg_rd_base = 29'd0;
  logic [28:0]  cfg_wr_base = 29'd0;
  logic [13:0]  cfg_tiles_y = 14'd0;
  logic [13:0]  cfg_tiles_c = 14'd0;
  logic         st_axi_error;
  logic         st_framing_error;
  logic         st_format_error;
  logic         st_commit_taken;

  logic         rd_beat_valid;
  logic         rd_beat_slot;
  logic [6:0]   rd_beat_index;
  logic [127:0] rd_beat_data;
  logic         pf_done_valid;
  logic         pf_done_slot;
  logic         pf_done_ok;
  logic [13:0]  pf_done_linear;
  logic [1:0]   ref_ready = 2'b00;
  logic [1:0]   ref_ok = 2'b00;
  logic         ref_release_valid = 1'b0;
  logic         ref_release_slot = 1'b0;

  logic         base_ref_valid;
  logic         base_ref_slot;
  logic [51:0]  base_ref_data;
  logic         base_ref_taken = 1'b0;
  logic         base_wr_valid = 1'b0;
  logic         base_wr_slot = 1'b0;
  logic [51:0]  base_wr_data = 52'd0;

  logic         packed_valid = 1'b0;
  logic         packed_slot = 1'b0;
  logic [7:0]   packed_beats = 8'd0;
  logic         dr_req_valid;
  logic         dr_req_ready = 1'b1;
  logic         dr_req_slot;
  logic [6:0]   dr_req_beat;
  logic         dr_rsp_valid = 1'b0;
  logic [127:0] dr_rsp_data = 128'd0;
  logic         dr_release_valid;
  logic         dr_release_slot;

  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bresp = 2'b00;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [127:0] axi_rdata = 128'd0;
  logic [1:0]   axi_rresp = 2'b00;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  tnr_store dut (.*, .scan_mode(1'b0), .rd_beat_ready(1'b1));

  // --------------------------------------------------------------------------
  // Tile source (input port model)
  // --------------------------------------------------------------------------

  typedef struct {
    logic [1:0]  plane;
    logic [15:0] tile;
    logic [39:0] weight;
    int          drop_at;
    logic [13:0] linear;
    bit          use_ref;
    bit          store;
  } tile_t;

  tile_t source_queue[$];
  tile_t current;
  int    source_count = 0;
  bit    in_tile = 1'b0;
  int    tile_left = 0;
  logic  current_slot;
  int    accepted = 0;

  always @(posedge clk) begin
    tile_drop <= 1'b0;
    if (reset) begin
      in_tile     <= 1'b0;
      first_valid <= 1'b0;
    end else if (in_tile) begin
      tile_left <= tile_left - 1;
      if (current.drop_at >= 0 && tile_left == PERIOD - current.drop_at) begin
        tile_drop      <= 1'b1;
        tile_drop_slot <= current_slot;
      end
      if (tile_left == 1) begin
        in_tile <= 1'b0;
      end
    end else if (first_valid && first_accept) begin
      first_valid  <= 1'b0;
      in_tile      <= 1'b1;
      tile_left    <= PERIOD;
      current_slot <= tile_slot;
      current       = source_queue.pop_front();
      accepted++;
      if (tile_linear !== current.linear || tile_use_ref !== current.use_ref ||
          tile_store !== current.store || tile_weight !== current.weight ||
          tile_bound !== cfg_bound || tile_spare !== cfg_spare || tile_slot !== 1'((accepted - 1) % 2)) begin
        fail($sformatf("tile %0d/%0d: descriptor linear %0d use_ref %0d store %0d slot %0d, expected %0d %0d %0d",
                       current.plane, current.tile, tile_linear, tile_use_ref, tile_store, tile_slot,
                       current.linear, current.use_ref, current.store));
      end
    end else if (source_queue.size() != 0) begin
      // in_allow of the blend drops at random while sample 0 waits
      first_valid  <= ($urandom % 4) != 0;
      first_plane  <= source_queue[0].plane;
      first_tile   <= source_queue[0].tile;
      first_weight <= source_queue[0].weight;
    end else begin
      first_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset && first_accept && !first_valid) begin
      fail("first_accept without first_valid");
    end
    if (!reset && tile_start !== first_accept) begin
      fail("tile_start differs from first_accept");
    end
    if (!reset && rd_beat_valid && dut.rd_beat_ready !== 1'b1) begin
      fail("prefetch beat while the buffer is not ready");
    end
  end

  // --------------------------------------------------------------------------
  // Blend model: base reference, base write, buffer release
  // --------------------------------------------------------------------------

  typedef struct {
    int          start;
    logic        slot;
    logic [13:0] linear;
    logic [28:0] wr_base;
    bit          use_ref;
    bit          store;
    bit          dropped;
    logic [51:0] b4;
    int          beats;
    bit          is_packed;
    bit          answered;
  } record_t;

  record_t  records[$];
  logic [12:0] base_model [49152];
  logic [12:0] base_model_init [49152];

  function automatic logic [51:0] base_expected(input logic [13:0] linear);
    logic [51:0] value;
    for (int k = 0; k < 4; k++) begin
      value[13 * k +: 13] = base_model[4 * linear + k];
    end
    return value;
  endfunction

  always @(posedge clk) begin
    base_ref_taken    <= 1'b0;
    base_wr_valid     <= 1'b0;
    ref_release_valid <= 1'b0;
    if (reset) begin
      records.delete();
    end else begin
      if (tile_start) begin
        record_t r;
        r.start   = cycle;
        r.slot    = tile_slot;
        r.linear  = tile_linear;
        r.wr_base = tile_wr_base;
        r.use_ref = tile_use_ref;
        r.store   = tile_store;
        r.dropped = 1'b0;
        r.b4      = {$urandom, $urandom};
        r.beats   = 1 + ($urandom % 128);
        r.is_packed  = 1'b0;
        r.answered   = 1'b0;
        records.push_back(r);
      end
      if (tile_drop) begin
        records[records.size() - 1].dropped = 1'b1;
      end
      foreach (records[i]) begin
        if (cycle == records[i].start + PERIOD) begin
          if (!base_ref_valid || base_ref_slot !== records[i].slot) begin
            fail($sformatf("base_ref of tile %0d not valid at its use", records[i].linear));
          end else if (base_ref_data !== (records[i].use_ref ? base_expected(records[i].linear) : 52'd0)) begin
            fail($sformatf("base_ref of tile %0d is %h, expected %h", records[i].linear, base_ref_data,
                           records[i].use_ref ? base_expected(records[i].linear) : 52'd0));
          end
          base_ref_taken <= 1'b1;
        end
        if (cycle == records[i].start + PERIOD + 10) begin
          base_wr_valid <= 1'b1;
          base_wr_slot  <= records[i].slot;
          base_wr_data  <= records[i].b4;
          if (records[i].store && !records[i].dropped) begin
            for (int k = 0; k < 4; k++) begin
              base_model[4 * records[i].linear + k] = records[i].b4[13 * k +: 13];
            end
          end
        end
        if (cycle == records[i].start + PERIOD + 60) begin
          ref_release_valid <= 1'b1;
          ref_release_slot  <= records[i].slot;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decompress model: prefetch buffers and header check
  // --------------------------------------------------------------------------

  logic [127:0] prefetch_beat0 [2];
  int           prefetch_next [2];
  bit           prefetch_owned [2];
  int           ready_at [2];
  int           prefetch_reads = 0;

  always @(posedge clk) begin
    if (reset) begin
      ref_ready         <= 2'b00;
      prefetch_next     = '{0, 0};
      prefetch_owned    = '{0, 0};
      ready_at          = '{-1, -1};
    end else begin
      if (tile_start) begin
        prefetch_owned[tile_slot] = 1'b1;
      end
      if (ref_release_valid) begin
        prefetch_owned[ref_release_slot] = 1'b0;
        ref_ready[ref_release_slot]     <= 1'b0;
      end
      if (rd_beat_valid) begin
        if (prefetch_owned[rd_beat_slot]) begin
          fail("prefetch beat into a buffer still in use");
        end
        if (rd_beat_index != 7'(prefetch_next[rd_beat_slot])) begin
          fail("prefetch beats out of order");
        end
        if (rd_beat_index == 7'd0) begin
          prefetch_beat0[rd_beat_slot] = rd_beat_data;
        end
        prefetch_next[rd_beat_slot] = (prefetch_next[rd_beat_slot] + 1) % 128;
      end
      if (pf_done_valid) begin
        prefetch_reads++;
        ready_at[pf_done_slot] = cycle + 5 + ($urandom % 40);
        ref_ok[pf_done_slot] <= pf_done_ok && prefetch_beat0[pf_done_slot][63:56] == 8'hA5 &&
                                prefetch_beat0[pf_done_slot][13:0] == pf_done_linear;
      end
      for (int s = 0; s < 2; s++) begin
        if (cycle == ready_at[s]) begin
          ref_ready[s] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compress model: outgoing buffers and drain reads
  // --------------------------------------------------------------------------

  logic [127:0] outgoing [2][128];
  bit           outgoing_busy [2];
  logic [6:0]   rsp_beat [3];
  logic         rsp_slot [3];
  logic [2:0]   rsp_valid = 3'd0;
  logic [127:0] dram_expected [logic [35:0]];

  function automatic logic [127:0] slot_beat(input logic [13:0] linear, input int b, input int start);
    if (b == 0) begin
      return {$urandom, $urandom, 8'hA5, 24'($urandom), 18'd0, linear};
    end
    return {$urandom, $urandom, $urandom, 32'(start + b)};
  endfunction

  always @(posedge clk) begin
    packed_valid <= 1'b0;
    if (reset) begin
      outgoing_busy = '{0, 0};
      rsp_valid    <= 3'd0;
    end else begin
      if (dr_release_valid) begin
        outgoing_busy[dr_release_slot] = 1'b0;
        foreach (records[i]) begin
          if (records[i].is_packed && !records[i].answered && records[i].slot == dr_release_slot) begin
            records[i].answered = 1'b1;
            break;
          end
        end
      end

      // Tiles are packed in order, each into its own buffer once drained
      foreach (records[i]) begin
        if (!records[i].is_packed) begin
          if (cycle >= records[i].start + 2 * PERIOD && !outgoing_busy[records[i].slot]) begin
            records[i].is_packed = 1'b1;
            outgoing_busy[records[i].slot] = 1'b1;
            for (int b = 0; b < 128; b++) begin
              outgoing[records[i].slot][b] = slot_beat(records[i].linear, b, records[i].start);
            end
            packed_valid <= 1'b1;
            packed_slot  <= records[i].slot;
            packed_beats <= 8'(records[i].beats);
            if (records[i].store && !records[i].dropped) begin
              for (int b = 0; b < records[i].beats; b++) begin
                dram_expected[{records[i].wr_base, 7'd0} + 36'(128 * records[i].linear + b)] =
                  outgoing[records[i].slot][b];
              end
            end
          end
          break;
        end
      end

      dr_req_ready <= (axi_delay == 0) || ($urandom % 3 != 0);
      rsp_valid    <= {rsp_valid[1:0], dr_req_valid & dr_req_ready};
      rsp_beat[0]  <= dr_req_beat;
      rsp_slot[0]  <= dr_req_slot;
      rsp_beat[1]  <= rsp_beat[0];
      rsp_slot[1]  <= rsp_slot[0];
      rsp_beat[2]  <= rsp_beat[1];
      rsp_slot[2]  <= rsp_slot[1];
      dr_rsp_valid <= rsp_valid[1];
      dr_rsp_data  <= outgoing[rsp_slot[1]][rsp_beat[1]];
    end
  end

  always @(posedge clk) begin
    while (records.size() != 0 && records[0].is_packed && records[0].answered &&
           cycle > records[0].start + 4 * PERIOD) begin
      void'(records.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // AXI memory
  // --------------------------------------------------------------------------

  logic [127:0] memory [logic [35:0]];
  bit           written [logic [35:0]];
  logic [39:0]  read_error_at = '1;
  logic [39:0]  write_error_at = '1;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          due;
    bit          error;
  } burst_t;

  burst_t read_queue[$];
  burst_t write_queue[$];
  burst_t response_queue[$];
  logic [127:0] wdata_queue[$];
  bit           wlast_queue[$];
  int           read_beat = 0;
  int           reads_open = 0;
  int           writes_open = 0;
  int           max_reads_open = 0;
  int           max_writes_open = 0;
  int           ar_count = 0;

  function automatic bit delay_ready();
    return (axi_delay == 0) || ($urandom % (axi_delay + 1) == 0);
  endfunction

  task automatic check_burst(input string channel, input logic [39:0] address, input logic [7:0] len,
                             input logic [2:0] size, input logic [1:0] burst);
    if (size != 3'd4 || burst != 2'b01 || len > 8'd15) begin
      fail($sformatf("%s burst at %h has size %0d burst %0d len %0d", channel, address, size, burst, len));
    end
    if (address[3:0] != 4'd0 || {1'b0, address[7:0]} + 9'(16 * (len + 1)) > 9'd256) begin
      fail($sformatf("%s burst at %h len %0d crosses a 256-byte boundary", channel, address, len));
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_bvalid  <= 1'b0;
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      wdata_queue.delete();
      wlast_queue.delete();
      read_beat   = 0;
      reads_open  = 0;
      writes_open = 0;
    end else begin
      // Address and data acceptance
      if (axi_arvalid && axi_arready) begin
        burst_t b;
        check_burst("read", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        b.address = axi_araddr;
        b.beats   = axi_arlen + 1;
        b.due     = cycle + rd_latency;
        b.error   = (read_error_at[39:4] >= axi_araddr[39:4]) &&
                    (read_error_at[39:4] < axi_araddr[39:4] + 36'(b.beats));
        if (b.error) begin
          read_error_at = '1;
        end
        foreach (records[i]) begin
          if (records[i].store && !records[i].dropped && !records[i].answered &&
              {records[i].wr_base, 11'd0} + 40'(2048 * records[i].linear) == {axi_araddr[39:11], 11'd0}) begin
            fail($sformatf("prefetch at %h while the write of that slot is unanswered", axi_araddr));
          end
        end
        read_queue.push_back(b);
        reads_open++;
        ar_count++;
      end
      if (axi_awvalid && axi_awready) begin
        burst_t b;
        check_burst("write", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        b.address = axi_awaddr;
        b.beats   = axi_awlen + 1;
        b.error   = 1'b0;
        write_queue.push_back(b);
        writes_open++;
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb !== 16'hFFFF) begin
          fail("write strobes not all ones");
        end
        wdata_queue.push_back(axi_wdata);
        wlast_queue.push_back(axi_wlast);
      end
      max_reads_open  = (reads_open > max_reads_open) ? reads_open : max_reads_open;
      max_writes_open = (writes_open > max_writes_open) ? writes_open : max_writes_open;

      // Write bursts complete once address and every beat are in
      if (write_queue.size() != 0 && wdata_queue.size() >= write_queue[0].beats) begin
        burst_t b;
        b = write_queue.pop_front();
        for (int i = 0; i < b.beats; i++) begin
          logic [127:0] data;
          bit           last;
          data = wdata_queue.pop_front();
          last = wlast_queue.pop_front();
          if (last != (i == b.beats - 1)) begin
            fail($sformatf("wlast wrong on beat %0d of burst at %h", i, b.address));
          end
          memory[b.address[39:4] + 36'(i)]  = data;
          written[b.address[39:4] + 36'(i)] = 1'b1;
        end
        b.error = (write_error_at[39:4] >= b.address[39:4]) &&
                  (write_error_at[39:4] < b.address[39:4] + 36'(b.beats));
        if (b.error) begin
          write_error_at = '1;
        end
        b.due = cycle + 5 + ($urandom % 10);
        response_queue.push_back(b);
      end

      // Read data
      if (axi_rvalid && axi_rready) begin
        read_beat++;
        if (axi_rlast) begin
          void'(read_queue.pop_front());
          read_beat = 0;
          reads_open--;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= 1'b0;
        if (read_queue.size() != 0 && cycle >= read_queue[0].due && delay_ready()) begin
          logic [35:0] index;
          index = read_queue[0].address[39:4] + 36'(read_beat);
          axi_rvalid <= 1'b1;
          axi_rdata  <= memory.exists(index) ? memory[index] : 128'd0;
          axi_rresp  <= read_queue[0].error ? 2'b10 : 2'b00;
          axi_rlast  <= (read_beat == read_queue[0].beats - 1);
        end
      end

      // Write responses
      if (axi_bvalid && axi_bready) begin
        writes_open--;
      end
      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= 1'b0;
        if (response_queue.size() != 0 && cycle >= response_queue[0].due) begin
          burst_t b;
          b = response_queue.pop_front();
          axi_bvalid <= 1'b1;
          axi_bresp  <= b.error ? 2'b10 : 2'b00;
        end
      end

      axi_arready <= delay_ready();
      axi_awready <= delay_ready();
      axi_wready  <= delay_ready();
    end
  end

  // Valid must hold with stable content until taken
  logic        arvalid_last;
  logic [39:0] araddr_last;
  logic        awvalid_last;
  logic [39:0] awaddr_last;
  logic        wvalid_last;
  logic [127:0] wdata_last;

  always @(posedge clk) begin
    if (!reset) begin
      if (arvalid_last && !axi_arvalid) begin
        fail("arvalid dropped before arready");
      end
      if (arvalid_last && axi_araddr !== araddr_last) begin
        fail("araddr changed while waiting");
      end
      if (awvalid_last && (!axi_awvalid || axi_awaddr !== awaddr_last)) begin
        fail("aw channel changed while waiting");
      end
      if (wvalid_last && (!axi_wvalid || axi_wdata !== wdata_last)) begin
        fail("w channel changed while waiting");
      end
      if (!axi_rready || !axi_bready) begin
        fail("rready or bready low outside reset");
      end
    end
    arvalid_last <= !reset && axi_arvalid && !axi_arready;
    araddr_last  <= axi_araddr;
    awvalid_last <= !reset && axi_awvalid && !axi_awready;
    awaddr_last  <= axi_awaddr;
    wvalid_last  <= !reset && axi_wvalid && !axi_wready;
    wdata_last   <= axi_wdata;
  end

  // --------------------------------------------------------------------------
  // Status counts
  // --------------------------------------------------------------------------

  int framing_count = 0;
  int format_count = 0;
  int axi_error_count = 0;
  int taken_count = 0;

  always @(posedge clk) begin
    if (!reset) begin
      framing_count   <= framing_count + int'(st_framing_error);
      format_count    <= format_count + int'(st_format_error);
      axi_error_count <= axi_error_count + int'(st_axi_error);
      taken_count     <= taken_count + int'(st_commit_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Scenario helpers
  // --------------------------------------------------------------------------

  task automatic commit(input bit ref_valid, input logic [28:0] rd_base, input logic [28:0] wr_base,
                        input int tiles_y, input int tiles_c);
    @(posedge clk);
    cfg_ref_valid    <= ref_valid;
    cfg_rd_base      <= rd_base;
    cfg_wr_base      <= wr_base;
    cfg_tiles_y      <= 14'(tiles_y);
    cfg_tiles_c      <= 14'(tiles_c);
    cfg_commit_valid <= 1'b1;
    @(posedge clk);
    cfg_commit_valid <= 1'b0;
  endtask

  task automatic send(input int plane, input int tile, input int linear, input bit use_ref,
                      input bit store, input int drop_at = -1);
    tile_t t;
    t.plane   = 2'(plane);
    t.tile    = 16'(tile);
    t.weight  = {$urandom, 8'($urandom)};
    t.drop_at = drop_at;
    t.linear  = 14'(linear);
    t.use_ref = use_ref;
    t.store   = store;
    source_queue.push_back(t);
    source_count++;
  endtask

  task automatic wait_sent();
    int limit;
    limit = cycle + 200 * PERIOD;
    while ((source_queue.size() != 0 || in_tile) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("tiles not accepted, %0d still queued", source_queue.size()));
      source_queue.delete();
    end
  endtask

  task automatic wait_quiet();
    int limit;
    wait_sent();
    limit = cycle + 20 * PERIOD;
    while ((records.size() != 0 || reads_open != 0 || writes_open != 0 || dut.u_axi_write.entry_valid != 0) &&
           cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (cycle >= limit) begin
      fail("pipeline did not drain");
    end
  endtask

  task automatic expect_counts(input string label, input int framing, input int format, input int axi);
    if (framing_count != framing || format_count != format || axi_error_count != axi) begin
      fail($sformatf("%s: framing %0d format %0d axi %0d, expected %0d %0d %0d", label,
                     framing_count, format_count, axi_error_count, framing, format, axi));
    end
  endtask

  task automatic expect_held(input int cycles);
    int count_before;
    count_before = accepted;
    repeat (cycles) @(posedge clk);
    if (accepted != count_before) begin
      fail("a tile was accepted while it should wait");
    end
  endtask

  task automatic check_dram();
    foreach (dram_expected[a]) begin
      if (!written.exists(a) || memory[a] !== dram_expected[a]) begin
        fail($sformatf("DRAM word %h is %h, expected %h", {a, 4'd0},
                       written.exists(a) ? memory[a] : 128'bx, dram_expected[a]));
        break;
      end
    end
    foreach (written[a]) begin
      if (!dram_expected.exists(a)) begin
        fail($sformatf("DRAM word %h written by no stored tile", {a, 4'd0}));
        break;
      end
    end
  endtask

  task automatic check_base();
    for (int s = 0; s < 49152; s++) begin
      logic [38:0] word;
      logic [12:0] lane;
      word = 39'bx;
      case (s / 3 / 2048)
        0: word = dut.u_base.base_ram[0].u_ram.u_macro.memory[(s / 3) % 2048];
        1: word = dut.u_base.base_ram[1].u_ram.u_macro.memory[(s / 3) % 2048];
        2: word = dut.u_base.base_ram[2].u_ram.u_macro.memory[(s / 3) % 2048];
        3: word = dut.u_base.base_ram[3].u_ram.u_macro.memory[(s / 3) % 2048];
        4: word = dut.u_base.base_ram[4].u_ram.u_macro.memory[(s / 3) % 2048];
        5: word = dut.u_base.base_ram[5].u_ram.u_macro.memory[(s / 3) % 2048];
        6: word = dut.u_base.base_ram[6].u_ram.u_macro.memory[(s / 3) % 2048];
        default: word = dut.u_base.base_ram[7].u_ram.u_macro.memory[(s / 3) % 2048];
      endcase
      lane = word[13 * (s % 3) +: 13];
      if (lane !== base_model[s]) begin
        fail($sformatf("base sample %0d is %h, expected %h", s, lane, base_model[s]));
        break;
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    reset <= 1'b1;
    repeat (cycles) @(posedge clk);
    source_queue.delete();
    dram_expected.delete();
    written.delete();
    reset <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  // Base store words start as a known pattern so that the macro check covers
  // words that no tile writes.
  initial begin
    for (int s = 0; s < 49152; s++) begin
      base_model_init[s] = 13'(s * 7);
      base_model[s]      = base_model_init[s];
    end
    for (int w = 0; w < 16384; w++) begin
      logic [38:0] word;
      for (int l = 0; l < 3; l++) begin
        word[13 * l +: 13] = base_model_init[3 * w + l];
      end
      case (w / 2048)
        0: dut.u_base.base_ram[0].u_ram.u_macro.memory[w % 2048] = word;
        1: dut.u_base.base_ram[1].u_ram.u_macro.memory[w % 2048] = word;
        2: dut.u_base.base_ram[2].u_ram.u_macro.memory[w % 2048] = word;
        3: dut.u_base.base_ram[3].u_ram.u_macro.memory[w % 2048] = word;
        4: dut.u_base.base_ram[4].u_ram.u_macro.memory[w % 2048] = word;
        5: dut.u_base.base_ram[5].u_ram.u_macro.memory[w % 2048] = word;
        6: dut.u_base.base_ram[6].u_ram.u_macro.memory[w % 2048] = word;
        default: dut.u_base.base_ram[7].u_ram.u_macro.memory[w % 2048] = word;
      endcase
    end
  end

  int reads_before;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("axi_delay=%d", axi_delay));
    void'($value$plusargs("rd_latency=%d", rd_latency));
    void'($urandom(seed));

    repeat (20) @(posedge clk);
    reset      <= 1'b0;
    cfg_enable <= 1'b1;

    // Frame 1: the first tile waits for a commit, no reference yet
    send(0, 0, 0, 0, 1);
    expect_held(3 * PERIOD);
    commit(1, 29'h1000, 29'h2000, 3, 1);
    send(0, 1, 1, 0, 1);
    send(0, 2, 2, 0, 1);
    commit(1, 29'h2000, 29'h3000, 3, 1);
    send(1, 0, 3, 0, 1);
    send(2, 0, 4, 0, 1);
    wait_quiet();
    expect_counts("frame 1", 0, 0, 0);
    if (taken_count != 2 || prefetch_reads != 6) begin
      fail($sformatf("frame 1: %0d sets taken, %0d prefetches", taken_count, prefetch_reads));
    end

    // Frame 2: reference in use, tile 0 twice so that both copies share the
    // base words, a skipped tile and two tiles out of range
    send(0, 0, 0, 1, 1);
    send(0, 0, 0, 0, 1);
    send(0, 2, 2, 0, 1);
    send(3, 5, 0, 0, 0);
    send(0, 9, 0, 0, 0);
    send(1, 0, 3, 1, 1);
    commit(1, 29'h3000, 29'h2000, 3, 1);
    send(2, 0, 4, 1, 1);
    wait_quiet();
    expect_counts("frame 2", 4, 0, 0);

    // Frame 3: slot 1 was not written by frame 2, and tile 3 is dropped
    send(0, 0, 0, 1, 1);
    send(0, 1, 1, 0, 1);
    send(0, 2, 2, 1, 1);
    send(1, 0, 3, 1, 1, 40);
    send(2, 0, 4, 1, 1);
    commit(1, 29'h2000, 29'h3000, 3, 1);
    wait_quiet();
    expect_counts("frame 3", 5, 1, 0);

    // Frame 4: a read error on slot 2
    read_error_at = {29'h2000, 11'd0} + 40'(2048 * 2 + 16 * 37);
    send(0, 0, 0, 1, 1);
    send(0, 1, 1, 1, 1);
    send(0, 2, 2, 0, 1);
    send(1, 0, 3, 1, 1);
    send(2, 0, 4, 1, 1);
    wait_quiet();
    expect_counts("frame 4", 5, 1, 16);
    check_dram();
    check_base();

    // Frame 5: enable low holds the tile, no reference and no reads
    reads_before = prefetch_reads;
    cfg_enable <= 1'b0;
    send(0, 0, 0, 0, 1);
    commit(0, 29'h3000, 29'h2000, 2, 0);
    expect_held(3 * PERIOD);
    cfg_enable <= 1'b1;
    send(0, 1, 1, 0, 1);
    commit(1, 29'h3000, 29'h2000, 3, 1);
    wait_quiet();
    if (prefetch_reads != reads_before + 1) begin
      fail($sformatf("frame 5 read %0d slots", prefetch_reads - reads_before));
    end

    // Frame 6 is cut by a core reset in its second tile
    send(0, 0, 0, 1, 1);
    send(0, 1, 1, 1, 1);
    wait (accepted == source_count);
    repeat (100) @(posedge clk);
    core_reset(16);
    accepted = 0;
    source_count = 0;

    // Frames 7 and 8 after the reset: the first has no reference
    commit(1, 29'h3000, 29'h2000, 3, 1);
    send(0, 0, 0, 0, 1);
    send(0, 1, 1, 0, 1);
    send(0, 2, 2, 0, 1);
    send(1, 0, 3, 0, 1);
    send(2, 0, 4, 0, 1);
    commit(1, 29'h2000, 29'h3000, 3, 1);
    send(0, 0, 0, 1, 1);
    send(0, 1, 1, 1, 1);
    send(0, 2, 2, 1, 1);
    send(1, 0, 3, 1, 1);
    send(2, 0, 4, 1, 1);
    wait_quiet();
    check_dram();
    check_base();

    // Frames of one tile: each prefetch reads the slot that the frame before
    // is still writing, so it must wait for that write's response
    for (int frame = 0; frame < 4; frame++) begin
      int taken_before;
      taken_before = taken_count;
      commit(1, frame % 2 ? 29'h2000 : 29'h3000, frame % 2 ? 29'h3000 : 29'h2000, 1, 0);
      send(0, 0, 0, 1, 1);
      while (taken_count == taken_before) begin
        @(posedge clk);
      end
      wait (accepted == source_count);
    end
    wait_quiet();
    check_dram();
    check_base();

    if (max_reads_open > 2 || max_writes_open > 2) begin
      fail($sformatf("%0d reads and %0d writes outstanding", max_reads_open, max_writes_open));
    end
    if (errors == 0) begin
      $display("PASS store_tb seed %0d axi_delay %0d rd_latency %0d: %0d AR bursts, %0d prefetches",
               seed, axi_delay, rd_latency, ar_count, prefetch_reads);
    end else begin
      $display("FAIL store_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL store_tb: time-out");
    $finish;
  end

endmodule

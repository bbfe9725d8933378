// ----------------------------------------------------------------------------
// tnr_decompress.sv    Decompressor, prefetch buffers and reference ports
// ----------------------------------------------------------------------------

module tnr_decompress #(
  parameter int TILE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         tile_start,
  input  logic         tile_slot,
  input  logic [13:0]  tile_linear,
  input  logic         tile_use_ref,
  input  logic         tile_store,
  input  logic [39:0]  tile_weight,
  input  logic [15:0]  tile_bound,
  input  logic [15:0]  tile_spare,
  input  logic [28:0]  tile_wr_base,
  input  logic         tile_drop,
  input  logic         tile_drop_slot,

  input  logic         rd_beat_valid,
  output logic         rd_beat_ready,
  input  logic         rd_beat_slot,
  input  logic [6:0]   rd_beat_index,
  input  logic [127:0] rd_beat_data,
  input  logic         pf_done_valid,
  input  logic         pf_done_slot,
  input  logic         pf_done_ok,
  input  logic [13:0]  pf_done_linear,
  input  logic [1:0]   pf_done_frame,
  output logic [1:0]   ref_ready,
  output logic [1:0]   ref_ok,
  input  logic         ref_release_valid,
  input  logic         ref_release_slot,

  output logic         r0_valid,
  input  logic         r0_ready,
  output logic [11:0]  r0_data,

  input  logic         rc_req_valid,
  output logic         rc_req_ready,
  input  logic         rc_req_slot,
  input  logic [1:0]   rc_req_level,
  input  logic [7:0]   rc_req_index,
  output logic         rc_rsp_valid,
  output logic [11:0]  rc_rsp_data
);

  localparam logic [1:0] MODE_TABLE = 2'd0;
  localparam logic [1:0] MODE_RAW   = 2'd1;
  localparam logic [1:0] MODE_ZERO  = 2'd3;

  localparam int FINE_GROUPS   = (TILE_WIDTH / 4) * (TILE_WIDTH / 4);
  localparam int FINE_BITS     = 4 * FINE_GROUPS;
  localparam int SAMPLES       = TILE_WIDTH * TILE_WIDTH;
  localparam int SIZE_LOG      = $clog2(TILE_WIDTH);

  function automatic int result_base(int level);
    int base;
    base = 128;
    for (int k = 1; k < level; k++) begin
      base += ((TILE_WIDTH >> k) * (TILE_WIDTH >> k) + 7) / 8;
    end
    return base;
  endfunction

  // --------------------------------------------------------------------------
  // Tile copies
  // --------------------------------------------------------------------------

  logic [1:0] use_ref;
  logic [1:0] started;
  logic       fine_slot;
  logic       fine_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      use_ref <= '0;
      started <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_start && (tile_slot == 1'(s))) begin
          use_ref[s] <= tile_use_ref;
          started[s] <= 1'b1;
        end else if (fine_start && (fine_slot == 1'(s))) begin
          started[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic decode_done;
  logic decode_done_slot;
  logic decode_done_ok;
  logic release_valid;
  logic release_slot;

  // The release comes from the far side of the blend, so it is registered
  // before it reaches the decoder's abort.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= ref_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= ref_release_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ref_ready <= '0;
      ref_ok    <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_valid && (release_slot == 1'(s))) begin
          ref_ready[s] <= 1'b0;
          ref_ok[s]    <= 1'b0;
        end else if (decode_done && (decode_done_slot == 1'(s))) begin
          ref_ready[s] <= 1'b1;
          ref_ok[s]    <= decode_done_ok;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_beat_ready <= 1'b0;
    end else begin
      rd_beat_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Coarse decoder
  // --------------------------------------------------------------------------

  logic                   decode_active;
  logic                   decode_slot;
  logic                   header_valid;
  logic [3:0]             header_bound0;
  logic                   header_raw0;
  logic [7:0]             header_start0;
  logic                   coarse_job_start;
  logic                   coarse_job_abort;
  logic [15:0]            coarse_job_bit;
  logic [15:0]            coarse_job_table_bit;
  logic [10:0]            coarse_job_count;
  logic [1:0]             coarse_job_mode;
  logic [2:0]             coarse_job_size_log;
  logic [3:0]             coarse_job_bound;
  logic                   coarse_idle;
  logic                   coarse_out_valid;
  logic [15:0]            coarse_out_data;
  logic                   coarse_rd_req;
  logic [6:0]             coarse_rd_addr;
  logic                   coarse_rd_grant;
  logic                   coarse_fill_slot;
  logic [127:0]           coarse_rd_data;
  logic                   decode_write_valid;
  logic [7:0]             decode_write_addr;
  logic [127:0]           decode_write_data;

  tnr_decompress_decoder #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_decoder (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .pf_done_valid    (pf_done_valid),
    .pf_done_slot     (pf_done_slot),
    .pf_done_ok       (pf_done_ok),
    .pf_done_linear   (pf_done_linear),
    .pf_done_frame    (pf_done_frame),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .done_valid       (decode_done),
    .done_slot        (decode_done_slot),
    .done_ok          (decode_done_ok),
    .active           (decode_active),
    .active_slot      (decode_slot),
    .header_valid     (header_valid),
    .header_bound0    (header_bound0),
    .header_raw0      (header_raw0),
    .header_start0    (header_start0),
    .job_start        (coarse_job_start),
    .job_abort        (coarse_job_abort),
    .job_bit          (coarse_job_bit),
    .job_table_bit    (coarse_job_table_bit),
    .job_count        (coarse_job_count),
    .job_mode         (coarse_job_mode),
    .job_size_log     (coarse_job_size_log),
    .job_bound        (coarse_job_bound),
    .job_idle         (coarse_idle),
    .unpack_valid     (coarse_out_valid),
    .unpack_data      (coarse_out_data),
    .write_valid      (decode_write_valid),
    .write_addr       (decode_write_addr),
    .write_data       (decode_write_data)
  );

  tnr_unpack #(
    .BAND_LOG  (SIZE_LOG - 1),
    .OUT_DEPTH (0)
  ) u_coarse_unpack (
    .clk           (clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .job_start     (coarse_job_start),
    .job_abort     (coarse_job_abort),
    .job_bit       (coarse_job_bit),
    .job_count     (coarse_job_count),
    .job_mode      (coarse_job_mode),
    .job_size_log  (coarse_job_size_log),
    .job_bound     (coarse_job_bound),
    .job_table_bit (coarse_job_table_bit),
    .idle          (coarse_idle),
    .rd_req        (coarse_rd_req),
    .rd_addr       (coarse_rd_addr),
    .rd_grant      (coarse_rd_grant),
    .rd_data       (coarse_rd_data),
    .out_valid     (coarse_out_valid),
    .out_ready     (1'b1),
    .out_data      (coarse_out_data)
  );

  // --------------------------------------------------------------------------
  // Band 0 of each slot
  // --------------------------------------------------------------------------

  logic [3:0] fine_bound  [2];
  logic [1:0] fine_raw;
  logic [7:0] fine_start0 [2];

  always_ff @(posedge clk) begin
    if (header_valid) begin
      fine_bound[decode_slot]  <= header_bound0;
      fine_raw[decode_slot]    <= header_raw0;
      fine_start0[decode_slot] <= header_start0;
    end
  end

  // --------------------------------------------------------------------------
  // Fine unpacker
  // --------------------------------------------------------------------------

  logic         fine_job_slot;
  logic [15:0]  fine_job_bit;
  logic [15:0]  fine_table_bit;
  logic [1:0]   fine_job_mode;
  logic         fine_idle;
  logic         fine_rd_req;
  logic [6:0]   fine_rd_addr;
  logic         fine_rd_grant;
  logic         fine_fill_slot;
  logic [127:0] fine_rd_data;
  logic [15:0]  fine_out_data;
  logic         fine_with_ref;
  logic [3:0]   fine_job_bound;

  // the band's widths lead it in a packed band
  assign fine_with_ref  = use_ref[fine_slot] & ref_ok[fine_slot];

  // Without a reference the bound is taken as 0. fine_bound holds no header
  // yet after reset, and an unknown bound times zero stays unknown in
  // four-state simulation.
  assign fine_job_bound = fine_with_ref ? fine_bound[fine_slot] : 4'd0;
  assign fine_start     = fine_idle & started[fine_slot] &
                          (~use_ref[fine_slot] | ref_ready[fine_slot]);
  assign fine_table_bit = {2'b00, fine_start0[fine_slot], 6'd0};
  assign fine_job_bit   = fine_table_bit + (fine_raw[fine_slot] ? 16'd0 : 16'(FINE_BITS));

  always_comb begin
    if (!fine_with_ref) begin
      fine_job_mode = MODE_ZERO;
    end else if (fine_raw[fine_slot]) begin
      fine_job_mode = MODE_RAW;
    end else begin
      fine_job_mode = MODE_TABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_slot <= 1'b0;
    end else if (fine_start) begin
      fine_slot <= ~fine_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_start) begin
      fine_job_slot <= fine_slot;
    end
  end

  tnr_unpack #(
    .BAND_LOG  (SIZE_LOG),
    .OUT_DEPTH (8)
  ) u_fine_unpack (
    .clk           (clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .job_start     (fine_start),
    .job_abort     (1'b0),
    .job_bit       (fine_job_bit),
    .job_count     (11'(SAMPLES)),
    .job_mode      (fine_job_mode),
    .job_size_log  (3'(SIZE_LOG)),
    .job_bound     (fine_job_bound),
    .job_table_bit (fine_table_bit),
    .idle          (fine_idle),
    .rd_req        (fine_rd_req),
    .rd_addr       (fine_rd_addr),
    .rd_grant      (fine_rd_grant),
    .rd_data       (fine_rd_data),
    .out_valid     (r0_valid),
    .out_ready     (r0_ready),
    .out_data      (fine_out_data)
  );

  assign r0_data = fine_out_data[11:0];

  // --------------------------------------------------------------------------
  // Reference read port
  // --------------------------------------------------------------------------

  logic       rc_take;
  logic       rc_valid_1;
  logic       rc_slot_1;
  logic [7:0] rc_addr_1;
  logic [2:0] rc_lane_1;
  logic       rc_zero_1;
  logic       rc_valid_2;
  logic       rc_slot_2;
  logic [2:0] rc_lane_2;
  logic       rc_zero_2;
  logic [7:0] rc_addr;
  logic       fine_denied;
  logic [127:0] rc_word;

  assign rc_take = rc_req_valid & rc_req_ready;

  always_comb begin
    rc_addr = 8'(result_base(1)) + {3'b000, rc_req_index[7:3]};
    for (int k = 2; k < 4; k++) begin
      if (32'(rc_req_level) == k) begin
        rc_addr = 8'(result_base(k)) + {3'b000, rc_req_index[7:3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rc_valid_1   <= 1'b0;
      rc_valid_2   <= 1'b0;
      rc_rsp_valid <= 1'b0;
      rc_req_ready <= 1'b0;
    end else begin
      rc_valid_1   <= rc_take;
      rc_valid_2   <= rc_valid_1;
      rc_rsp_valid <= rc_valid_2;
      rc_req_ready <= ~fine_denied;
    end
  end

  always_ff @(posedge clk) begin
    rc_slot_1 <= rc_req_slot;
    rc_addr_1 <= rc_addr;
    rc_lane_1 <= rc_req_index[2:0];
    rc_zero_1 <= ~(use_ref[rc_req_slot] & ref_ok[rc_req_slot]);
    rc_slot_2 <= rc_slot_1;
    rc_lane_2 <= rc_lane_1;
    rc_zero_2 <= rc_zero_1;
  end

  // --------------------------------------------------------------------------
  // Prefetch buffers
  // --------------------------------------------------------------------------

  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr  [2];
  logic [127:0] ram_wdata [2];
  logic [127:0] ram_rdata [2];
  logic [1:0]   coarse_grant;
  logic [1:0]   fine_grant;

  for (genvar s = 0; s < 2; s++) begin : g_ram
    logic fill;
    logic decode_write;
    logic rc_read;
    logic coarse_read;
    logic fine_read;

    // Fill beats win, then the decoder's writes, then reads. Only the reads of
    // the two unpackers can wait, so rc keeps its fixed latency.
    assign fill         = rd_beat_valid & (rd_beat_slot == 1'(s));
    assign decode_write = decode_write_valid & (decode_slot == 1'(s));
    assign rc_read      = rc_valid_1 & ~rc_zero_1 & (rc_slot_1 == 1'(s));
    assign coarse_read  = coarse_rd_req & decode_active & (decode_slot == 1'(s));
    assign fine_read    = fine_rd_req & (fine_job_slot == 1'(s));

    assign coarse_grant[s] = coarse_read & ~fill & ~decode_write & ~rc_read;
    assign fine_grant[s]   = fine_read & ~fill & ~decode_write & ~rc_read & ~coarse_read;

    assign ram_ce[s] = fill | decode_write | rc_read | coarse_read | fine_read;
    assign ram_we[s] = fill | decode_write;

    always_comb begin
      if (fill) begin
        ram_addr[s] = {1'b0, rd_beat_index};
      end else if (decode_write) begin
        ram_addr[s] = decode_write_addr;
      end else if (rc_read) begin
        ram_addr[s] = rc_addr_1;
      end else if (coarse_read) begin
        ram_addr[s] = {1'b0, coarse_rd_addr};
      end else begin
        ram_addr[s] = {1'b0, fine_rd_addr};
      end
    end

    assign ram_wdata[s] = fill ? rd_beat_data : decode_write_data;

`ifndef SYNTHESIS
    // A buffer is filled, decoded and then read by its tile, one phase after
    // the other. The coarse reader can therefore wait only for a decoder
    // write, the fine reader only for an rc read, and the ports that cannot
    // wait never meet. From a random power-up state the checks wait until
    // the reset has acted once.
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      if (reset) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && !reset) begin
        assert (!(fill && (decode_write || rc_read)) && !(decode_write && rc_read))
        else $error("prefetch buffer %0d: fill, decoder write and rc meet", s);
        assert (!(coarse_read && (fill || rc_read)))
        else $error("prefetch buffer %0d: coarse read waits for a fill or rc", s);
        assert (!(fine_read && (fill || decode_write || coarse_read)))
        else $error("prefetch buffer %0d: fine read waits for a fill or the decoder", s);
      end
    end
`endif
  end

  tnr_sram_prefetch prefetch_ram_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  tnr_sram_prefetch prefetch_ram_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  assign coarse_rd_grant = |coarse_grant;
  assign fine_rd_grant   = |fine_grant;
  assign fine_denied     = fine_rd_req & ~fine_rd_grant;

  always_ff @(posedge clk) begin
    if (coarse_rd_grant) begin
      coarse_fill_slot <= decode_slot;
    end
    if (fine_rd_grant) begin
      fine_fill_slot <= fine_job_slot;
    end
  end

  assign coarse_rd_data = ram_rdata[coarse_fill_slot];
  assign fine_rd_data   = ram_rdata[fine_fill_slot];
  assign rc_word        = ram_rdata[rc_slot_2];

  always_ff @(posedge clk) begin
    if (rc_zero_2) begin
      rc_rsp_data <= '0;
    end else begin
      rc_rsp_data <= rc_word[16 * rc_lane_2 +: 12];
    end
  end

endmodule

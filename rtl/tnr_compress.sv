// ----------------------------------------------------------------------------
// tnr_compress.sv    Compressor, outgoing buffers and drain port
// ----------------------------------------------------------------------------

module tnr_compress #(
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
  input  logic [1:0]   tile_frame,
  input  logic         tile_drop,
  input  logic         tile_drop_slot,

  input  logic         pack_valid,
  output logic         pack_ready,
  input  logic         pack_slot,
  input  logic [1:0]   pack_level,
  input  logic         pack_is_width,
  input  logic [11:0]  pack_value,
  input  logic         pack_last,

  input  logic         pack0_valid,
  output logic         pack0_ready,
  input  logic         pack0_slot,
  input  logic         pack0_is_width,
  input  logic [15:0]  pack0_value,
  input  logic         pack0_last,

  output logic         packed_valid,
  output logic         packed_slot,
  output logic [7:0]   packed_beats,

  input  logic         dr_req_valid,
  output logic         dr_req_ready,
  input  logic         dr_req_slot,
  input  logic [6:0]   dr_req_beat,
  output logic         dr_rsp_valid,
  output logic [127:0] dr_rsp_data,
  input  logic         dr_release_valid,
  input  logic         dr_release_slot
);

  // --------------------------------------------------------------------------
  // Tile copies
  // --------------------------------------------------------------------------

  logic [1:0][13:0] desc_linear;
  logic [1:0][15:0] desc_bound;
  logic [1:0][1:0]  desc_frame;
  logic [1:0]       desc_store;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      desc_linear[tile_slot] <= tile_linear;
      desc_bound[tile_slot]  <= tile_bound;
      desc_frame[tile_slot]  <= tile_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_store <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_start && (tile_slot == 1'(s))) begin
          desc_store[s] <= tile_store;
        end else if (tile_drop && (tile_drop_slot == 1'(s))) begin
          desc_store[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer ownership and hand-over between the packers
  // --------------------------------------------------------------------------

  logic             begin_valid;
  logic             begin_slot;
  logic [1:0]       busy;
  logic             handoff_valid;
  logic             handoff_slot;
  logic [7:0]       handoff_start0;
  logic [5:0]       handoff_length1;
  logic [3:0]       handoff_length2;
  logic [1:0]       handoff_length3;
  logic [3:1]       handoff_raw;
  logic [13:0]      handoff_linear;
  logic [15:0]      handoff_bound;
  logic [1:0]       handoff_frame;
  logic             handoff_store;
  logic [1:0]       info_valid;
  logic [1:0][7:0]  info_start0;
  logic [1:0][5:0]  info_length1;
  logic [1:0][3:0]  info_length2;
  logic [1:0][1:0]  info_length3;
  logic [1:0][3:1]  info_raw;
  logic [1:0][13:0] info_linear;
  logic [1:0][15:0] info_bound;
  logic [1:0][1:0]  info_frame;
  logic [1:0]       info_store;
  logic [1:0]       coarse_done;
  logic             finish_valid;
  logic             finish_slot;
  logic             coarse_last_pop;
  logic             coarse_head_slot;

  // A slot's buffer is held from the coarse packer's first item until the
  // store releases it, so the next tile of that slot waits for its drain.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= '0;
      info_valid  <= '0;
      coarse_done <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (begin_valid && (begin_slot == 1'(s))) begin
          busy[s] <= 1'b1;
        end else if (dr_release_valid && (dr_release_slot == 1'(s))) begin
          busy[s] <= 1'b0;
        end
        if (handoff_valid && (handoff_slot == 1'(s))) begin
          info_valid[s] <= 1'b1;
        end else if (finish_valid && (finish_slot == 1'(s))) begin
          info_valid[s] <= 1'b0;
        end
        if (coarse_last_pop && (coarse_head_slot == 1'(s))) begin
          coarse_done[s] <= 1'b1;
        end else if (finish_valid && (finish_slot == 1'(s))) begin
          coarse_done[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      info_start0[handoff_slot]  <= handoff_start0;
      info_length1[handoff_slot] <= handoff_length1;
      info_length2[handoff_slot] <= handoff_length2;
      info_length3[handoff_slot] <= handoff_length3;
      info_raw[handoff_slot]     <= handoff_raw;
      info_linear[handoff_slot]  <= handoff_linear;
      info_bound[handoff_slot]   <= handoff_bound;
      info_frame[handoff_slot]   <= handoff_frame;
      info_store[handoff_slot]   <= handoff_store;
    end
  end

  // --------------------------------------------------------------------------
  // Packers
  // --------------------------------------------------------------------------

  logic        coarse_head_valid;
  logic        coarse_head_write;
  logic [7:0]  coarse_head_addr;
  logic [63:0] coarse_head_data;
  logic        coarse_head_tag;
  logic [1:0]  coarse_head_store;
  logic        coarse_pop;
  logic        fine_head_valid;
  logic        fine_head_slot;
  logic        fine_head_write;
  logic [7:0]  fine_head_addr;
  logic [63:0] fine_head_data;
  logic        fine_head_tag;
  logic [1:0]  fine_head_store;
  logic        fine_pop;
  logic [7:0]  fine_beats;

  tnr_compress_coarse #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_coarse (
    .clk             (clk),
    .reset           (reset),
    .scan_mode       (scan_mode),
    .in_valid        (pack_valid),
    .in_ready        (pack_ready),
    .in_slot         (pack_slot),
    .in_value        (pack_value),
    .busy            (busy),
    .begin_valid     (begin_valid),
    .begin_slot      (begin_slot),
    .desc_linear     (desc_linear),
    .desc_bound      (desc_bound),
    .desc_frame      (desc_frame),
    .desc_store      (desc_store),
    .info_valid      (info_valid),
    .handoff_valid   (handoff_valid),
    .handoff_slot    (handoff_slot),
    .handoff_start0  (handoff_start0),
    .handoff_length1 (handoff_length1),
    .handoff_length2 (handoff_length2),
    .handoff_length3 (handoff_length3),
    .handoff_raw     (handoff_raw),
    .handoff_linear  (handoff_linear),
    .handoff_bound   (handoff_bound),
    .handoff_frame   (handoff_frame),
    .handoff_store   (handoff_store),
    .head_valid      (coarse_head_valid),
    .head_slot       (coarse_head_slot),
    .head_write      (coarse_head_write),
    .head_addr       (coarse_head_addr),
    .head_data       (coarse_head_data),
    .head_tag        (coarse_head_tag),
    .head_store      (coarse_head_store),
    .head_pop        (coarse_pop)
  );

  tnr_compress_fine #(
    .TILE_WIDTH (TILE_WIDTH)
  ) u_fine (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .in_valid     (pack0_valid),
    .in_ready     (pack0_ready),
    .in_slot      (pack0_slot),
    .in_value     (pack0_value),
    .info_valid   (info_valid),
    .info_start0  (info_start0),
    .info_length1 (info_length1),
    .info_length2 (info_length2),
    .info_length3 (info_length3),
    .info_raw     (info_raw),
    .info_linear  (info_linear),
    .info_bound   (info_bound),
    .info_frame   (info_frame),
    .info_store   (info_store),
    .coarse_done  (coarse_done),
    .finish_valid (finish_valid),
    .finish_slot  (finish_slot),
    .beats        (fine_beats),
    .head_valid   (fine_head_valid),
    .head_slot    (fine_head_slot),
    .head_write   (fine_head_write),
    .head_addr    (fine_head_addr),
    .head_data    (fine_head_data),
    .head_tag     (fine_head_tag),
    .head_store   (fine_head_store),
    .head_pop     (fine_pop)
  );

  assign coarse_last_pop = coarse_pop & coarse_head_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= fine_pop & fine_head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_pop && fine_head_tag) begin
      packed_slot  <= fine_head_slot;
      packed_beats <= fine_beats;
    end
  end

  // --------------------------------------------------------------------------
  // Drain reads
  // --------------------------------------------------------------------------

  logic        drain_take;
  logic        drain_second;
  logic        drain_slot_1;
  logic [6:0]  drain_beat_1;
  logic        drain_slot_2;
  logic        drain_valid_2;
  logic [63:0] drain_low;
  logic        drain_clk;

  assign drain_take = dr_req_valid & dr_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_second  <= 1'b0;
      drain_valid_2 <= 1'b0;
      dr_rsp_valid  <= 1'b0;
      dr_req_ready  <= 1'b0;
    end else begin
      drain_second  <= drain_take;
      drain_valid_2 <= drain_second;
      dr_rsp_valid  <= drain_valid_2;
      dr_req_ready  <= ~drain_take;
    end
  end

  always_ff @(posedge clk) begin
    drain_slot_1 <= dr_req_slot;
    drain_beat_1 <= dr_req_beat;
    drain_slot_2 <= drain_slot_1;
  end

  // --------------------------------------------------------------------------
  // Outgoing buffers
  // --------------------------------------------------------------------------

  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr  [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];
  logic [1:0]  fine_grant;
  logic [1:0]  coarse_grant;

  for (genvar s = 0; s < 2; s++) begin : g_ram
    logic drain_first;
    logic drain_next;
    logic fine_write;
    logic coarse_write;

    // The drain of a slot never meets its packers, because a slot is packed
    // only after its release. It still wins, so that its latency is fixed.
    assign drain_first  = drain_take & (dr_req_slot == 1'(s));
    assign drain_next   = drain_second & (drain_slot_1 == 1'(s));
    assign fine_write   = fine_head_store[s];
    assign coarse_write = coarse_head_store[s];

    assign fine_grant[s]   = fine_write & ~drain_first & ~drain_next;
    assign coarse_grant[s] = coarse_write & ~drain_first & ~drain_next & ~fine_write;

    assign ram_ce[s]    = drain_first | drain_next | fine_write | coarse_write;
    assign ram_we[s]    = ~drain_first & ~drain_next;
    assign ram_wdata[s] = fine_write ? fine_head_data : coarse_head_data;

    always_comb begin
      if (drain_first) begin
        ram_addr[s] = {dr_req_beat, 1'b0};
      end else if (drain_next) begin
        ram_addr[s] = {drain_beat_1, 1'b1};
      end else if (fine_write) begin
        ram_addr[s] = fine_head_addr;
      end else begin
        ram_addr[s] = coarse_head_addr;
      end
    end
  end

  assign fine_pop   = fine_head_valid & (~fine_head_write | (|fine_grant));
  assign coarse_pop = coarse_head_valid & (~coarse_head_write | (|coarse_grant));

  tnr_sram_outgoing outgoing_ram_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  tnr_sram_outgoing outgoing_ram_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Drain response
  // --------------------------------------------------------------------------

  tnr_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_second | drain_valid_2),
    .test_enable (scan_mode),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (drain_second) begin
      drain_low <= ram_rdata[drain_slot_1];
    end
    if (drain_valid_2) begin
      dr_rsp_data <= {ram_rdata[drain_slot_2], drain_low};
    end
  end

endmodule

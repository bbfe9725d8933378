// ----------------------------------------------------------------------------
// tnr_store_sequencer.sv    Tile prediction, tag check and descriptors
// ----------------------------------------------------------------------------

module tnr_store_sequencer (
  input  logic        clk,
  input  logic        reset,

  input  logic        first_valid,
  input  logic [1:0]  first_plane,
  input  logic [15:0] first_tile,
  input  logic [39:0] first_weight,
  input  logic        first_enable,
  input  logic [15:0] first_bound,
  input  logic [15:0] first_spare,
  output logic        first_accept,
  output logic        first_ready,
  input  logic        tile_drop,

  output logic        tile_start,
  output logic        tile_slot,
  output logic [13:0] tile_linear,
  output logic        tile_use_ref,
  output logic        tile_store,
  output logic [39:0] tile_weight,
  output logic [15:0] tile_bound,
  output logic [15:0] tile_spare,
  output logic [28:0] tile_wr_base,
  output logic [1:0]  tile_frame,

  input  logic        cfg_enable,
  input  logic        cfg_enable_lead,
  input  logic        cfg_commit_valid,
  input  logic        cfg_ref_valid,
  input  logic [28:0] cfg_rd_base,
  input  logic [28:0] cfg_wr_base,
  input  logic [13:0] cfg_tiles_y,
  input  logic [13:0] cfg_tiles_c,

  output logic        st_framing_error,
  output logic        st_format_error,
  output logic        st_commit_taken,

  output logic        prefetch_start,
  output logic        prefetch_slot,
  output logic [28:0] prefetch_address,
  output logic [13:0] prefetch_linear,
  output logic [1:0]  prefetch_frame,
  input  logic        prefetch_idle,
  input  logic        prefetch_hit,
  input  logic        pf_done_valid,
  input  logic        pf_done_ok,
  input  logic [1:0]  ref_ready,
  input  logic [1:0]  ref_ok,
  input  logic        ref_release_valid,
  input  logic        ref_release_slot,

  input  logic        base_free,

  input  logic        drain_full
);

  localparam logic [14:0] CAPACITY = 15'd12288;

  typedef enum logic [3:0] {
    NEED_SET,
    EMPTY,
    SUCCESSOR,
    PREPARE,
    WAIT,
    OTHER_RANGE,
    OTHER_LINEAR,
    ARMED
  } state_t;

  typedef enum logic [2:0] {
    PF_NONE,
    PF_ADDRESS,
    PF_ISSUE,
    PF_READING,
    PF_DECODING,
    PF_READY
  } prefetch_t;

  state_t      state;
  prefetch_t   prefetch;

  // --------------------------------------------------------------------------
  // Frame set
  // --------------------------------------------------------------------------

  logic        commit_pending;
  logic        take;
  logic        set_ref_valid;
  logic [28:0] set_rd_base;
  logic [13:0] set_tiles_y;
  logic [13:0] set_tiles_c;
  logic [14:0] set_offset_cr;
  logic [1:0]  frame_count;

  assign take = (state == NEED_SET) & commit_pending;

  // A commit that arrives with the take is the set being taken
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (take) begin
      commit_pending <= 1'b0;
    end else if (cfg_commit_valid) begin
      commit_pending <= 1'b1;
    end
  end

  // The set follows the configuration while the sequencer waits for one and
  // freezes with the value of the take cycle.
  always_ff @(posedge clk) begin
    if (state == NEED_SET) begin
      set_ref_valid <= cfg_ref_valid;
      set_rd_base   <= cfg_rd_base;
      tile_wr_base  <= cfg_wr_base;
      set_tiles_y   <= cfg_tiles_y;
      set_tiles_c   <= cfg_tiles_c;
      set_offset_cr <= {1'b0, cfg_tiles_y} + {1'b0, cfg_tiles_c};
    end
  end

  // Sets taken since reset, modulo 4
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= 2'd0;
    end else if (take) begin
      frame_count <= frame_count + 2'd1;
    end
  end

  assign tile_frame = frame_count - 2'd1;

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------

  logic [1:0]  predict_plane;
  logic [13:0] predict_tile;
  logic [13:0] predict_linear;
  logic        predict_in_range;

  logic [1:0]  accept_plane;
  logic [13:0] accept_tile;
  logic        accept_in_range;
  logic        accept_match;

  logic [14:0] next_tile;
  logic [14:0] next_linear;
  logic        more_y;
  logic        more_c;
  logic        frame_end;

  assign next_tile   = {1'b0, accept_tile} + 15'd1;
  assign next_linear = {1'b0, tile_linear} + 15'd1;
  assign more_y      = (next_tile < {1'b0, set_tiles_y});
  assign more_c      = (next_tile < {1'b0, set_tiles_c});

  always_comb begin
    case (accept_plane)
      2'd0:    frame_end = ~more_y & (set_tiles_c == 14'd0);
      2'd1:    frame_end = 1'b0;
      default: frame_end = ~more_c;
    endcase
  end

  // An out-of-range tile leaves the prediction where it was
  always_ff @(posedge clk) begin
    if (take) begin
      predict_plane    <= (cfg_tiles_y == 14'd0) ? 2'd1 : 2'd0;
      predict_tile     <= 14'd0;
      predict_linear   <= 14'd0;
      predict_in_range <= 1'b1;
    end else if (state == SUCCESSOR && accept_in_range) begin
      predict_linear   <= next_linear[13:0];
      predict_in_range <= (next_linear < CAPACITY);
      case (accept_plane)
        2'd0: begin
          predict_plane <= more_y ? 2'd0 : 2'd1;
          predict_tile  <= more_y ? next_tile[13:0] : 14'd0;
        end
        2'd1: begin
          predict_plane <= more_c ? 2'd1 : 2'd2;
          predict_tile  <= more_c ? next_tile[13:0] : 14'd0;
        end
        default: begin
          predict_plane <= 2'd2;
          predict_tile  <= next_tile[13:0];
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  logic        resources_ready;
  logic        check;
  logic        match;
  logic        accept;
  logic [14:0] other_offset;
  logic [13:0] other_count;
  logic        other_plane_ok;
  logic [16:0] other_linear;
  logic        other_in_range;

  logic        first_seen;
  logic [1:0]  buffer_busy;

  // Resources and the tag compare are registered. Both only move towards a
  // pass while the sequencer waits, and the waiting sample cannot change
  // before it is accepted, so a one-cycle-old result is still valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      resources_ready <= 1'b0;
      first_seen      <= 1'b0;
    end else begin
      resources_ready <= ((prefetch == PF_NONE) | (prefetch == PF_READY)) & ~buffer_busy[tile_slot] &
                         base_free & ~drain_full & (state == WAIT);
      first_seen      <= first_valid & (state == WAIT);
    end
  end

  always_ff @(posedge clk) begin
    match <= predict_in_range & (first_plane == predict_plane) & (first_tile == {2'd0, predict_tile});
  end

  assign check = (state == WAIT) & resources_ready & first_seen & first_valid & ~tile_drop;

  // The pin takes a sample 0 only once the tile can start, so the tile's
  // configuration, tag check and latency all count from that sample. A tile
  // opened by a tag change got its first samples past the pin earlier, and
  // it waits here until ENABLE is high, if it was low at its sample 0.
  assign accept = (state == ARMED) & first_valid & (first_enable | cfg_enable);

  assign first_accept = accept;
  assign first_ready  = cfg_enable_lead & (state == WAIT) & resources_ready;
  assign tile_start   = accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= NEED_SET;
    end else begin
      case (state)
        NEED_SET: begin
          if (take) begin
            if (cfg_tiles_y == 14'd0 && cfg_tiles_c == 14'd0) begin
              state <= EMPTY;
            end else begin
              state <= PREPARE;
            end
          end
        end
        EMPTY: begin
          state <= EMPTY;
        end
        SUCCESSOR: begin
          if (accept_in_range && frame_end) begin
            state <= NEED_SET;
          end else begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (check) begin
            if (match) begin
              state <= ARMED;
            end else begin
              state <= OTHER_RANGE;
            end
          end
        end
        OTHER_RANGE: begin
          state <= OTHER_LINEAR;
        end
        OTHER_LINEAR: begin
          state <= ARMED;
        end
        default: begin
          if (accept) begin
            state <= SUCCESSOR;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tile that differs from the prediction
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == OTHER_RANGE) begin
      case (first_plane)
        2'd0:    other_offset <= 15'd0;
        2'd1:    other_offset <= {1'b0, set_tiles_y};
        default: other_offset <= set_offset_cr;
      endcase
      other_count    <= (first_plane == 2'd0) ? set_tiles_y : set_tiles_c;
      other_plane_ok <= (first_plane != 2'd3);
    end
  end

  assign other_linear   = {1'b0, first_tile} + {2'd0, other_offset};
  assign other_in_range = other_plane_ok & (first_tile < {2'd0, other_count}) &
                          (other_linear < {2'd0, CAPACITY});

  // --------------------------------------------------------------------------
  // Prefetch of the predicted tile
  // --------------------------------------------------------------------------

  logic        prefetch_go;
  logic        prefetch_ok;

  // Buffer s is busy from the start of its tile to blend's release
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (accept && tile_slot == 1'(s)) begin
          buffer_busy[s] <= 1'b1;
        end else if (ref_release_valid && ref_release_slot == 1'(s)) begin
          buffer_busy[s] <= 1'b0;
        end
      end
    end
  end

  assign prefetch_go = (prefetch == PF_ISSUE) & ~buffer_busy[tile_slot] & prefetch_idle &
                       ~prefetch_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch <= PF_NONE;
    end else begin
      case (prefetch)
        PF_ADDRESS: begin
          prefetch <= PF_ISSUE;
        end
        PF_ISSUE: begin
          if (prefetch_go) begin
            prefetch <= PF_READING;
          end
        end
        PF_READING: begin
          if (pf_done_valid) begin
            prefetch <= PF_DECODING;
          end
        end
        PF_DECODING: begin
          if (ref_ready[tile_slot]) begin
            prefetch <= PF_READY;
          end
        end
        default: begin
          if (state == PREPARE) begin
            if (set_ref_valid && predict_in_range) begin
              prefetch <= PF_ADDRESS;
            end else begin
              prefetch <= PF_NONE;
            end
          end
        end
      endcase
    end
  end

  logic [14:0] address_low;

  // The slot address is added low half first, the high half in PF_ADDRESS
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      address_low     <= {1'b0, set_rd_base[13:0]} + {1'b0, predict_linear};
      prefetch_linear <= predict_linear;
    end
  end

  // The slot must come from the frame before the tile's own
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      prefetch_frame <= tile_frame - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch == PF_ADDRESS) begin
      prefetch_address <= {set_rd_base[28:14] + {14'd0, address_low[14]}, address_low[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_start <= 1'b0;
    end else begin
      prefetch_start <= prefetch_go;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch == PF_READING && pf_done_valid) begin
      prefetch_ok <= pf_done_ok;
    end
  end

  assign prefetch_slot = tile_slot;

  // --------------------------------------------------------------------------
  // Reference after a core reset
  // --------------------------------------------------------------------------

  // The reference counts once a whole frame has gone in, tile by tile as
  // predicted and without a drop. The last tile's drop can still come after
  // its prefetch of the next frame, so it is settled at the next tile check.
  logic        frame_fresh;
  logic        frame_clean;
  logic        last_clean;
  logic        stored;
  logic        stored_now;

  assign stored_now = stored | last_clean;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_fresh <= 1'b0;
      frame_clean <= 1'b0;
      last_clean  <= 1'b0;
      stored      <= 1'b0;
    end else begin
      if (take) begin
        frame_fresh <= 1'b1;
      end

      if (accept) begin
        frame_fresh <= 1'b0;
        stored      <= stored_now;
        last_clean  <= 1'b0;
        if (!accept_match) begin
          frame_clean <= 1'b0;
        end else if (frame_fresh) begin
          frame_clean <= 1'b1;
        end
      end

      if (state == SUCCESSOR && accept_match && frame_end && frame_clean) begin
        last_clean <= 1'b1;
      end

      if (tile_drop) begin
        frame_clean <= 1'b0;
        last_clean  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  logic        use_reference;
  logic        format_error;

  assign use_reference = set_ref_valid & stored_now & (prefetch == PF_READY) & prefetch_ok;

  always_ff @(posedge clk) begin
    if (check) begin
      tile_weight     <= first_weight;
      tile_bound      <= first_bound;
      tile_spare      <= first_spare;
      accept_plane    <= first_plane;
      accept_tile     <= first_tile[13:0];
      accept_match    <= match;
      accept_in_range <= match;
      tile_linear     <= predict_linear;
      tile_store      <= match;
      tile_use_ref    <= match & use_reference & ref_ok[tile_slot];
      format_error    <= match & use_reference & ~ref_ok[tile_slot];
    end else if (state == OTHER_LINEAR) begin
      accept_in_range <= other_in_range;
      tile_linear     <= other_in_range ? other_linear[13:0] : 14'd0;
      tile_store      <= other_in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_slot <= 1'b0;
    end else if (accept) begin
      tile_slot <= ~tile_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      st_framing_error <= 1'b0;
      st_format_error  <= 1'b0;
      st_commit_taken  <= 1'b0;
    end else begin
      st_framing_error <= (accept & ~accept_match) | tile_drop;
      st_format_error  <= accept & format_error;
      st_commit_taken  <= take;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// tnr_decompress_decoder.sv    Slot header check and coarse band decode
// ----------------------------------------------------------------------------

module tnr_decompress_decoder #(
  parameter int TILE_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_mode,

  input  logic                  pf_done_valid,
  input  logic                  pf_done_slot,
  input  logic                  pf_done_ok,
  input  logic [13:0]           pf_done_linear,
  input  logic [1:0]            pf_done_frame,
  input  logic                  release_valid,
  input  logic                  release_slot,

  output logic                  done_valid,
  output logic                  done_slot,
  output logic                  done_ok,
  output logic                  active,
  output logic                  active_slot,

  output logic                  header_valid,
  output logic [3:0]            header_bound0,
  output logic                  header_raw0,
  output logic [7:0]            header_start0,

  output logic                  job_start,
  output logic                  job_abort,
  output logic [15:0]           job_bit,
  output logic [15:0]           job_table_bit,
  output logic [10:0]           job_count,
  output logic [1:0]            job_mode,
  output logic [2:0]            job_size_log,
  output logic [3:0]            job_bound,
  input  logic                  job_idle,
  input  logic                  unpack_valid,
  input  logic [15:0]           unpack_data,

  output logic                  write_valid,
  output logic [7:0]            write_addr,
  output logic [127:0]          write_data
);

  localparam logic [1:0] MODE_TABLE = 2'd0;
  localparam logic [1:0] MODE_RAW   = 2'd1;
  localparam logic [1:0] MODE_FIELD = 2'd2;

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_JOB    = 3'd1;
  localparam logic [2:0] STATE_WAIT   = 3'd2;
  localparam logic [2:0] STATE_CHECK  = 3'd3;
  localparam logic [2:0] STATE_BRANCH = 3'd4;
  localparam logic [2:0] STATE_BAND   = 3'd5;
  localparam logic [2:0] STATE_FINISH = 3'd6;

  localparam logic PHASE_HEADER = 1'b0;
  localparam logic PHASE_BAND   = 1'b1;

  // --------------------------------------------------------------------------
  // Band geometry
  // --------------------------------------------------------------------------

  function automatic int band_size(int level);
    return TILE_WIDTH >> level;
  endfunction

  function automatic int band_groups(int level);
    int quarter;
    quarter = band_size(level) / 4;
    return (quarter < 1) ? 1 : quarter * quarter;
  endfunction

  function automatic int length_min(int level);
    return (4 * band_groups(level) + 63) / 64;
  endfunction

  function automatic int length_max(int level);
    return (12 * band_size(level) * band_size(level) + 63) / 64;
  endfunction

  function automatic int result_base(int level);
    int base;
    base = 128;
    for (int k = 1; k < level; k++) begin
      base += (band_size(k) * band_size(k) + 7) / 8;
    end
    return base;
  endfunction

  // --------------------------------------------------------------------------
  // Pending slots
  // --------------------------------------------------------------------------

  logic [1:0]  pending;
  logic [1:0]  pending_ok;
  logic [13:0] pending_linear [2];
  logic [1:0]  pending_frame [2];
  logic        older;
  logic        pick;
  logic        slot;
  logic        slot_ok;
  logic [13:0] slot_linear;
  logic [1:0]  slot_frame;
  logic [2:0]  state;
  logic        abort;

  assign pick  = (pending == 2'b11) ? older : pending[1];
  assign abort = release_valid & (release_slot == slot) & (state != STATE_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      older   <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pf_done_valid && (pf_done_slot == 1'(s))) begin
          pending[s] <= 1'b1;
        end else if ((release_valid && (release_slot == 1'(s))) ||
                     ((state == STATE_IDLE) && (pending != 2'b00) && (pick == 1'(s)))) begin
          pending[s] <= 1'b0;
        end
      end
      if (pf_done_valid && pending[~pf_done_slot]) begin
        older <= ~pf_done_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_done_valid) begin
      pending_ok[pf_done_slot]     <= pf_done_ok;
      pending_linear[pf_done_slot] <= pf_done_linear;
      pending_frame[pf_done_slot]  <= pf_done_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        phase;
  logic [1:0]  level;
  logic [10:0] expected;
  logic [10:0] collected;
  logic        collect_done;
  logic [63:0] header;
  logic        header_ok;
  logic [7:0]  start [4];
  logic [3:0]  raw;
  logic [3:0]  bound [4];

  assign collect_done = unpack_valid & (collected == expected - 11'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else if (abort) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pending != 2'b00) begin
            state <= pending_ok[pick] ? STATE_JOB : STATE_FINISH;
          end
        end
        STATE_JOB: begin
          if (job_idle) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (collect_done) begin
            if (phase == PHASE_HEADER) begin
              state <= STATE_CHECK;
            end else begin
              state <= (level == 2'd1) ? STATE_FINISH : STATE_BAND;
            end
          end
        end
        STATE_CHECK: begin
          state <= STATE_BRANCH;
        end
        STATE_BRANCH: begin
          state <= header_ok ? STATE_BAND : STATE_FINISH;
        end
        STATE_BAND: begin
          state <= STATE_JOB;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // phase and level of the next job
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        phase <= PHASE_HEADER;
        level <= 2'd0;
      end
      STATE_BAND: begin
        phase <= PHASE_BAND;
        level <= level - 2'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && (pending != 2'b00)) begin
      slot        <= pick;
      slot_ok     <= pending_ok[pick];
      slot_linear <= pending_linear[pick];
      slot_frame  <= pending_frame[pick];
    end
  end

  assign active      = (state != STATE_IDLE) & (state != STATE_FINISH);
  assign active_slot = slot;

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  logic [15:0] band_bit;

  assign job_start = (state == STATE_JOB) & job_idle & ~abort;
  assign job_abort = abort;
  assign band_bit  = {2'b00, start[level], 6'd0};

  assign job_table_bit = band_bit;

  always_comb begin
    job_bit      = band_bit;
    job_count    = 11'd4;
    job_mode     = MODE_FIELD;
    job_size_log = 3'd0;
    job_bound    = 4'd0;
    if (phase == PHASE_HEADER) begin
      job_bit = '0;
    end else begin
      job_bound = bound[level];
      job_mode  = raw[level] ? MODE_RAW : MODE_TABLE;
      for (int k = 1; k < 4; k++) begin
        if (32'(level) == k) begin
          job_count    = 11'(band_size(k) * band_size(k));
          job_size_log = 3'($clog2(band_size(k)));
          if (!raw[level]) begin
            job_bit = band_bit + 16'(4 * band_groups(k));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      expected  <= job_count;
      collected <= '0;
    end else if (unpack_valid) begin
      collected <= collected + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Header
  // --------------------------------------------------------------------------

  logic       header_take;
  logic [7:0] length_field [4];
  logic [3:0] length_fit;

  assign header_take = unpack_valid & (phase == PHASE_HEADER);

  always_ff @(posedge clk) begin
    if (header_take) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (collected[1:0] == 2'(lane)) begin
          header[16 * lane +: 16] <= unpack_data;
        end
      end
    end
  end

  assign length_field[0] = header[43:36];
  assign length_field[1] = {2'b00, header[49:44]};
  assign length_field[2] = {4'h0, header[53:50]};
  assign length_field[3] = {6'h00, header[55:54]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      length_fit[k] = (32'(length_field[k]) >= length_min(k)) &
                      (32'(length_field[k]) <= length_max(k));
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      header_ok <= (header[63:56] == 8'hA5) & (header[15:14] == slot_frame) &
                   (header[13:0] == slot_linear) & (&length_fit);
      for (int k = 0; k < 4; k++) begin
        raw[k]    <= header[32 + k];
        bound[k]  <= header[16 + 4 * k +: 4];
      end
      start[3] <= 8'd1;
      start[2] <= 8'd1 + length_field[3];
      start[1] <= 8'd1 + length_field[3] + length_field[2];
      start[0] <= 8'd1 + length_field[3] + length_field[2] + length_field[1];
    end
  end

  assign header_valid  = (state == STATE_BRANCH) & header_ok & ~abort;
  assign header_bound0 = bound[0];
  assign header_raw0   = raw[0];
  assign header_start0 = start[0];

  // --------------------------------------------------------------------------
  // Reconstructed words
  // --------------------------------------------------------------------------

  logic         lane_take;
  logic         word_full;
  logic         word_clk;
  logic [7:0]   word_addr;

  assign lane_take = unpack_valid & (phase == PHASE_BAND);
  assign word_full = lane_take & ((collected[2:0] == 3'd7) | collect_done);

  always_comb begin
    word_addr = 8'(result_base(1)) + 8'(collected[10:3]);
    for (int k = 2; k < 4; k++) begin
      if (32'(level) == k) begin
        word_addr = 8'(result_base(k)) + 8'(collected[10:3]);
      end
    end
  end

  tnr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (lane_take),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (32'(collected[2:0]) == lane) begin
        write_data[16 * lane +: 16] <= {4'h0, unpack_data[11:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_full & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full) begin
      write_addr <= word_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  assign done_valid = (state == STATE_FINISH) & ~abort;
  assign done_slot  = slot;
  assign done_ok    = slot_ok & header_ok & (phase == PHASE_BAND);

endmodule

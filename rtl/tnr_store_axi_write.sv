// ----------------------------------------------------------------------------
// tnr_store_axi_write.sv    AXI write drain of the outgoing slots
// ----------------------------------------------------------------------------

module tnr_store_axi_write (
  input  logic         clk,
  input  logic         reset,

  input  logic         tile_start,
  input  logic         tile_slot,
  input  logic         tile_store,
  input  logic [13:0]  tile_linear,
  input  logic [28:0]  tile_wr_base,
  input  logic         tile_drop,
  output logic         full,

  input  logic [28:0]  check_address,
  output logic         check_hit,

  input  logic         packed_valid,
  input  logic         packed_slot,
  input  logic [7:0]   packed_beats,

  output logic         dr_req_valid,
  input  logic         dr_req_ready,
  output logic         dr_req_slot,
  output logic [6:0]   dr_req_beat,
  input  logic         dr_rsp_valid,
  input  logic [127:0] dr_rsp_data,
  output logic         dr_release_valid,
  output logic         dr_release_slot,

  output logic         axi_error,

  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  // --------------------------------------------------------------------------
  // Tiles in flight, oldest first
  // --------------------------------------------------------------------------

  logic        entry_slot    [4];
  logic        entry_store   [4];
  logic [28:0] entry_address [4];
  logic [6:0]  entry_last    [4];
  logic [3:0]  entry_valid;
  logic [3:0]  entry_packed;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  packed_index;
  logic [1:0]  newest;
  logic        pop;
  logic        head_ready;
  logic        head_store;
  logic        head_slot;
  logic [28:0] head_address;
  logic [6:0]  head_last;

  assign newest = tail - 2'd1;
  assign full   = &entry_valid;

  // The oldest entry is copied into registers, so a drain starts from them a
  // cycle later. The copy is not ready in the cycle after a pop.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= entry_valid[head] & entry_packed[head] & ~pop;
    end
  end

  always_ff @(posedge clk) begin
    head_store   <= entry_store[head];
    head_slot    <= entry_slot[head];
    head_address <= entry_address[head];
    head_last    <= entry_last[head];
  end

  logic [13:0] start_linear;
  logic [28:0] start_base;
  logic [14:0] start_low;
  logic [14:0] start_high;
  logic [28:0] start_address;
  logic [2:0]  start_late;
  logic [1:0]  start_entry;

  // The slot address is added in the cycles after the start, from local
  // copies of the descriptor, low half first. No reader needs it earlier.
  always_ff @(posedge clk) begin
    if (tile_start) begin
      start_linear <= tile_linear;
      start_base   <= tile_wr_base;
      start_entry  <= tail;
    end
  end

  always_ff @(posedge clk) begin
    start_low     <= {1'b0, start_base[13:0]} + {1'b0, start_linear};
    start_high    <= start_base[28:14];
    start_address <= {start_high + {14'd0, start_low[14]}, start_low[13:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_late <= 3'b000;
    end else begin
      start_late <= {start_late[1:0], tile_start};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      entry_slot[tail] <= tile_slot;
    end
    if (start_late[2]) begin
      entry_address[start_entry] <= start_address;
    end
  end

  // A drop always concerns the tile still coming in, which is the newest
  always_ff @(posedge clk) begin
    if (tile_start) begin
      entry_store[tail] <= tile_store;
    end
    if (tile_drop) begin
      entry_store[newest] <= 1'b0;
    end
  end

  // Slots are packed in tile order, so each one completes the oldest entry
  // not yet packed.
  always_ff @(posedge clk) begin
    if (packed_valid) begin
      entry_last[packed_index] <= packed_beats[6:0] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= 4'd0;
      entry_packed <= 4'd0;
      head         <= 2'd0;
      tail         <= 2'd0;
      packed_index <= 2'd0;
    end else begin
      if (tile_start) begin
        entry_valid[tail]  <= 1'b1;
        entry_packed[tail] <= 1'b0;
        tail               <= tail + 2'd1;
      end
      if (packed_valid) begin
        entry_packed[packed_index] <= 1'b1;
        packed_index               <= packed_index + 2'd1;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 2'd1;
      end
    end
  end

  // A prefetch of a slot waits while a write to the same slot is unanswered
  always_comb begin
    check_hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_store[i] && entry_address[i] == check_address) begin
        check_hit = 1'b1;
      end
    end
  end


  // --------------------------------------------------------------------------
  // Drain job
  // --------------------------------------------------------------------------

  logic        job_active;
  logic        job_slot;
  logic [28:0] job_address;
  logic [6:0]  job_last;
  logic [3:0]  aw_count;
  logic [3:0]  b_count;
  logic [1:0]  outstanding;
  logic [6:0]  w_beat;
  logic        w_done;
  logic        job_start;
  logic        job_finish;
  logic        skip;

  logic        awvalid_q;
  logic        aw_load;
  logic        aw_want;
  logic [2:0]  aw_burst;
  logic        aw_final;

  logic        bvalid_q;
  logic [1:0]  bresp_q;

  assign job_start  = head_ready & ~job_active & head_store;
  assign skip       = head_ready & ~job_active & ~head_store;
  assign job_finish = job_active & bvalid_q & (b_count == {1'b0, job_last[6:4]});
  assign pop        = skip | job_finish;

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_slot    <= head_slot;
      job_address <= head_address;
      job_last    <= head_last;
    end
  end

  // --------------------------------------------------------------------------
  // Address channel slice
  // --------------------------------------------------------------------------

  assign aw_load  = ~awvalid_q | axi_awready;
  assign aw_want  = job_active & ~aw_final & (outstanding != 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
    end else if (aw_load) begin
      awvalid_q <= aw_want;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load & aw_want) begin
      aw_burst  <= aw_count[2:0];
      axi_awlen <= (aw_count[2:0] == job_last[6:4]) ? {4'd0, job_last[3:0]} : 8'd15;
    end
  end

  assign axi_awvalid = awvalid_q & ~reset;
  assign axi_awaddr  = {job_address, aw_burst, 8'h00};
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;

  // --------------------------------------------------------------------------
  // Write data requests
  // --------------------------------------------------------------------------

  logic [2:0]   rsp_pipe_valid;
  logic [2:0]   rsp_pipe_last;
  logic         request;
  logic         request_last;
  logic [1:0]   credit_used;

  logic [127:0] fifo_data [2];
  logic [1:0]   fifo_last;
  logic [1:0]   fifo_count;
  logic         fifo_head;
  logic         fifo_tail;
  logic         fifo_push;
  logic         fifo_pop;

  logic         wvalid_q;
  logic         w_load;

  // Beats of a burst are requested once its address is in the slice, and no
  // more beats are in flight than the two-entry buffer can hold.
  assign credit_used  = {1'b0, rsp_pipe_valid[0]} + {1'b0, rsp_pipe_valid[1]} +
                        {1'b0, rsp_pipe_valid[2]} + fifo_count;
  assign dr_req_valid = job_active & ~w_done & ({1'b0, w_beat[6:4]} < aw_count) &
                        (credit_used < 2'd2);
  assign dr_req_slot  = job_slot;
  assign dr_req_beat  = w_beat;
  assign request      = dr_req_valid & dr_req_ready;
  assign request_last = (w_beat[3:0] == 4'd15) | (w_beat == job_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_pipe_valid <= 3'd0;
    end else begin
      rsp_pipe_valid <= {rsp_pipe_valid[1:0], request};
    end
  end

  always_ff @(posedge clk) begin
    rsp_pipe_last <= {rsp_pipe_last[1:0], request_last};
  end

  assign fifo_push = rsp_pipe_valid[2];
  assign w_load    = ~wvalid_q | axi_wready;
  assign fifo_pop  = w_load & (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_tail] <= dr_rsp_data;
      fifo_last[fifo_tail] <= rsp_pipe_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 2'd0;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else begin
      case ({fifo_push, fifo_pop})
        2'b10:   fifo_count <= fifo_count + 2'd1;
        2'b01:   fifo_count <= fifo_count - 2'd1;
        default: fifo_count <= fifo_count;
      endcase
      if (fifo_push) begin
        fifo_tail <= ~fifo_tail;
      end
      if (fifo_pop) begin
        fifo_head <= ~fifo_head;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write data slice
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      wvalid_q <= 1'b0;
    end else if (w_load) begin
      wvalid_q <= (fifo_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      axi_wdata <= fifo_data[fifo_head];
      axi_wlast <= fifo_last[fifo_head];
    end
  end

  assign axi_wvalid = wvalid_q & ~reset;
  assign axi_wstrb  = 16'hFFFF;

  // --------------------------------------------------------------------------
  // Write responses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
    end else begin
      bvalid_q <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    bresp_q <= axi_bresp;
  end

  assign axi_bready = ~reset;

  // --------------------------------------------------------------------------
  // Job counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active  <= 1'b0;
      aw_count    <= 4'd0;
      aw_final    <= 1'b0;
      b_count     <= 4'd0;
      outstanding <= 2'd0;
      w_beat      <= 7'd0;
      w_done      <= 1'b0;
    end else begin
      if (job_start) begin
        job_active <= 1'b1;
        aw_count   <= 4'd0;
        aw_final   <= 1'b0;
        b_count    <= 4'd0;
        w_beat     <= 7'd0;
        w_done     <= 1'b0;
      end

      if (aw_load & aw_want) begin
        aw_count <= aw_count + 4'd1;
        if (aw_count[2:0] == job_last[6:4]) begin
          aw_final <= 1'b1;
        end
      end

      // A burst counts from its load into the slice to its response
      case ({aw_load & aw_want, bvalid_q})
        2'b10:   outstanding <= outstanding + 2'd1;
        2'b01:   outstanding <= outstanding - 2'd1;
        default: outstanding <= outstanding;
      endcase

      if (request) begin
        w_beat <= w_beat + 7'd1;
        if (w_beat == job_last) begin
          w_done <= 1'b1;
        end
      end

      if (bvalid_q) begin
        b_count <= b_count + 4'd1;
      end

      if (job_finish) begin
        job_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      dr_release_valid <= 1'b0;
      axi_error        <= 1'b0;
    end else begin
      dr_release_valid <= pop;
      axi_error        <= bvalid_q & (bresp_q != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dr_release_slot <= head_slot;
    end
  end

endmodule

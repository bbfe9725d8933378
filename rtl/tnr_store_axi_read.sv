// ----------------------------------------------------------------------------
// tnr_store_axi_read.sv    AXI read prefetch of one reference slot
// ----------------------------------------------------------------------------

module tnr_store_axi_read (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  input  logic         start_slot,
  input  logic [28:0]  start_address,
  input  logic [13:0]  start_linear,
  input  logic [1:0]   start_frame,
  output logic         idle,

  output logic         rd_beat_valid,
  input  logic         rd_beat_ready,
  output logic         rd_beat_slot,
  output logic [6:0]   rd_beat_index,
  output logic [127:0] rd_beat_data,

  output logic         pf_done_valid,
  output logic         pf_done_slot,
  output logic         pf_done_ok,
  output logic [13:0]  pf_done_linear,
  output logic [1:0]   pf_done_frame,

  output logic         axi_error,

  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic         active;
  logic         slot;
  logic [28:0]  address;
  logic [13:0]  linear;
  logic [1:0]   frame;
  logic [3:0]   issued;
  logic [1:0]   in_flight;
  logic [6:0]   beat;
  logic         all_okay;

  logic         arvalid_q;
  logic [2:0]   arburst_index;
  logic         ar_load;
  logic         ar_want;

  logic         rvalid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         beat_okay;
  logic         last_beat;

  // --------------------------------------------------------------------------
  // Address channel slice
  // --------------------------------------------------------------------------

  // The slice reloads when empty or taken, so arready passes one gate only
  assign ar_load = ~arvalid_q | axi_arready;
  assign ar_want = active & ~issued[3] & (in_flight != 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= ar_want;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load & ar_want) begin
      arburst_index <= issued[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= start_address;
      linear  <= start_linear;
      frame   <= start_frame;
      slot    <= start_slot;
    end
  end

  assign axi_arvalid = arvalid_q & ~reset;
  assign axi_araddr  = {address, arburst_index, 8'h00};
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  // --------------------------------------------------------------------------
  // Read data pin register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
    rlast_q <= axi_rlast;
  end

  // Held high outside reset, so the synchronized reset is the register
  assign axi_rready = ~reset;

  assign beat_okay = (rresp_q == 2'b00);
  assign last_beat = rvalid_q & (beat == 7'd127);

  // --------------------------------------------------------------------------
  // Burst and beat counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      active    <= 1'b0;
      issued    <= 4'd0;
      in_flight <= 2'd0;
      beat      <= 7'd0;
      all_okay  <= 1'b1;
    end else begin
      if (start) begin
        active   <= 1'b1;
        issued   <= 4'd0;
        beat     <= 7'd0;
        all_okay <= 1'b1;
      end

      if (ar_load & ar_want) begin
        issued <= issued + 4'd1;
      end

      // A burst counts from its load into the slice to its last beat
      case ({ar_load & ar_want, rvalid_q & rlast_q})
        2'b10:   in_flight <= in_flight + 2'd1;
        2'b01:   in_flight <= in_flight - 2'd1;
        default: in_flight <= in_flight;
      endcase

      if (rvalid_q) begin
        beat     <= beat + 7'd1;
        all_okay <= all_okay & beat_okay;
      end

      if (last_beat) begin
        active <= 1'b0;
      end
    end
  end

  assign idle = ~active;

  // --------------------------------------------------------------------------
  // Beats to the prefetch buffer
  // --------------------------------------------------------------------------

  assign rd_beat_valid = rvalid_q;
  assign rd_beat_slot  = slot;
  assign rd_beat_index = beat;
  assign rd_beat_data  = rdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pf_done_valid <= 1'b0;
      axi_error     <= 1'b0;
    end else begin
      pf_done_valid <= last_beat;
      axi_error     <= rvalid_q & ~beat_okay;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      pf_done_ok <= all_okay & beat_okay;
    end
  end

  assign pf_done_slot   = slot;
  assign pf_done_linear = linear;
  assign pf_done_frame  = frame;

endmodule

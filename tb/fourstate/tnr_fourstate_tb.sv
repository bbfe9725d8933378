// ----------------------------------------------------------------------------
// tnr_fourstate_tb.sv    Unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tnr_fourstate_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // pclk starts off phase, so its edges never meet those of clk
  initial begin
    pclk = 1'b0;
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         presetn;

  logic         pix_in_valid;
  logic         pix_in_ready;
  logic [9:0]   pix_in_data;
  logic [1:0]   pix_in_plane;
  logic [15:0]  pix_in_tile;
  logic [39:0]  pix_in_weight;

  logic         pix_out_valid;
  logic         pix_out_ready;
  logic [9:0]   pix_out_data;
  logic         pix_out_last;

  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  tnr u_tnr (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_plane  (pix_in_plane),
    .pix_in_tile   (pix_in_tile),
    .pix_in_weight (pix_in_weight),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_last  (pix_out_last),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Unknown output check
  // ==========================================================================

  // The check of each domain starts after the fourth edge of its clock with
  // its reset low, when its flops are clear, and runs through the release to
  // the end. A payload output (data, address, last) is checked only while its
  // valid is high or unknown, because the handshake allows any value on it
  // otherwise.
  logic core_checked;
  logic apb_checked;
  int   core_reset_edges;
  int   apb_reset_edges;
  int   core_cycles_checked;
  int   apb_cycles_checked;
  int   unknown_count;

  initial begin
    core_checked        = 1'b0;
    apb_checked         = 1'b0;
    core_reset_edges    = 0;
    apb_reset_edges     = 0;
    core_cycles_checked = 0;
    apb_cycles_checked  = 0;
    unknown_count       = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges == 4)
        core_checked = 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_edges = apb_reset_edges + 1;
      if (apb_reset_edges == 4)
        apb_checked = 1'b1;
    end
  end

  function automatic void unknown(input string port);
    $display("FOURSTATE FAIL %0.3f ns: %0s is X or Z", $realtime, port);
    unknown_count = unknown_count + 1;
  endfunction

  // Core domain and scan
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles_checked = core_cycles_checked + 1;

      if ($isunknown(pix_in_ready))  unknown("pix_in_ready");
      if ($isunknown(pix_out_valid)) unknown("pix_out_valid");
      if ($isunknown(axi_awvalid))   unknown("axi_awvalid");
      if ($isunknown(axi_wvalid))    unknown("axi_wvalid");
      if ($isunknown(axi_bready))    unknown("axi_bready");
      if ($isunknown(axi_arvalid))   unknown("axi_arvalid");
      if ($isunknown(axi_rready))    unknown("axi_rready");
      if ($isunknown(scan_out))      unknown("scan_out");

      if (pix_out_valid !== 1'b0) begin
        if ($isunknown(pix_out_data)) unknown("pix_out_data");
        if ($isunknown(pix_out_last)) unknown("pix_out_last");
      end
      if (axi_awvalid !== 1'b0) begin
        if ($isunknown(axi_awaddr))  unknown("axi_awaddr");
        if ($isunknown(axi_awlen))   unknown("axi_awlen");
        if ($isunknown(axi_awsize))  unknown("axi_awsize");
        if ($isunknown(axi_awburst)) unknown("axi_awburst");
      end
      if (axi_wvalid !== 1'b0) begin
        if ($isunknown(axi_wdata)) unknown("axi_wdata");
        if ($isunknown(axi_wstrb)) unknown("axi_wstrb");
        if ($isunknown(axi_wlast)) unknown("axi_wlast");
      end
      if (axi_arvalid !== 1'b0) begin
        if ($isunknown(axi_araddr))  unknown("axi_araddr");
        if ($isunknown(axi_arlen))   unknown("axi_arlen");
        if ($isunknown(axi_arsize))  unknown("axi_arsize");
        if ($isunknown(axi_arburst)) unknown("axi_arburst");
      end

      if (unknown_count > 0)
        $fatal(1, "FOURSTATE FAIL: %0d unknown outputs", unknown_count);
    end
  end

  // APB domain
  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_cycles_checked = apb_cycles_checked + 1;

      if ($isunknown(apb_pready))  unknown("apb_pready");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr");

      if (apb_psel && apb_penable && !apb_pwrite && apb_pready !== 1'b0) begin
        if ($isunknown(apb_prdata)) unknown("apb_prdata");
      end

      if (unknown_count > 0)
        $fatal(1, "FOURSTATE FAIL: %0d unknown outputs", unknown_count);
    end
  end

  // ==========================================================================
  // AXI slave
  // ==========================================================================

  // Every address and beat is taken at once. Reads return zero data, which
  // the block takes as an invalid slot header. Responses are OKAY.
  int         writes_addressed;
  int         writes_ended;
  int         writes_answered;
  int         reads_addressed;
  int         reads_answered;
  int         read_beat;
  logic [8:0] read_length [16];

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      writes_addressed = 0;
      writes_ended     = 0;
      writes_answered  = 0;
      reads_addressed  = 0;
      reads_answered   = 0;
      read_beat        = 0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready)
        writes_addressed = writes_addressed + 1;
      if (axi_wvalid && axi_wready && axi_wlast)
        writes_ended = writes_ended + 1;
      if (axi_bvalid && axi_bready)
        writes_answered = writes_answered + 1;

      if (axi_arvalid && axi_arready) begin
        read_length[reads_addressed % 16] = axi_arlen + 9'd1;
        reads_addressed = reads_addressed + 1;
      end
      if (axi_rvalid && axi_rready) begin
        read_beat = read_beat + 1;
        if (read_beat == read_length[reads_answered % 16]) begin
          read_beat      = 0;
          reads_answered = reads_answered + 1;
        end
      end

      axi_awready <= 1'b1;
      axi_wready  <= 1'b1;
      axi_bvalid  <= writes_answered < writes_addressed && writes_answered < writes_ended;
      axi_arready <= 1'b1;
      axi_rvalid  <= reads_answered < reads_addressed;
      axi_rlast   <= reads_answered < reads_addressed &&
                     read_beat + 1 == read_length[reads_answered % 16];
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;
  assign axi_rdata = '0;

  // ==========================================================================
  // Pixel sink
  // ==========================================================================

  int samples_out;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      samples_out = 0;
      pix_out_ready <= 1'b0;
    end else begin
      if (pix_out_valid && pix_out_ready)
        samples_out = samples_out + 1;
      pix_out_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Program
  // ==========================================================================

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] REF_RD_BASE = 12'h008;
  localparam logic [11:0] REF_WR_BASE = 12'h00C;
  localparam logic [11:0] TILE_COUNT  = 12'h014;
  localparam logic [11:0] COMMIT      = 12'h01C;
  localparam int          SAMPLES     = 1024;

  int core_reset_cycles;
  int apb_reset_cycles;
  int idle_cycles;
  int samples_in;
  int apb_accesses;

  function automatic void fail(input string message);
    $fatal(1, "FOURSTATE FAIL %0.3f ns: %0s", $realtime, message);
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waits;

    @(posedge pclk);
    apb_paddr   <= address;
    apb_pwrite  <= write;
    apb_pwdata  <= write ? data : 32'h0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;

    waits = 0;
    do begin
      @(posedge pclk);
      waits = waits + 1;
      if (waits > 100)
        fail($sformatf("no apb_pready within 100 pclk cycles at %03h", address));
    end while (apb_pready !== 1'b1);

    read_data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_accesses = apb_accesses + 1;
  endtask

  task automatic send_sample(input logic [9:0] data);
    int waits;

    pix_in_valid <= 1'b1;
    pix_in_data  <= data;
    waits = 0;
    do begin
      @(posedge clk);
      waits = waits + 1;
      if (waits > 5000)
        fail($sformatf("sample %0d not accepted within 5000 clk cycles", samples_in));
    end while (pix_in_ready !== 1'b1);
    pix_in_valid <= 1'b0;
    samples_in = samples_in + 1;
  endtask

  logic [31:0] read_data;
  int          waits;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 16;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles))
      apb_reset_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 1000;
    samples_in   = 0;
    apb_accesses = 0;

    $display("checked in every cycle: pix_in_ready pix_out_valid axi_awvalid axi_wvalid",
             " axi_bready axi_arvalid axi_rready scan_out apb_pready apb_pslverr");
    $display("checked with pix_out_valid: pix_out_data pix_out_last");
    $display("checked with axi_awvalid: axi_awaddr axi_awlen axi_awsize axi_awburst");
    $display("checked with axi_wvalid: axi_wdata axi_wstrb axi_wlast");
    $display("checked with axi_arvalid: axi_araddr axi_arlen axi_arsize axi_arburst");
    $display("checked with a read access ending: apb_prdata");

    // Inputs known from the start, both resets low
    rst_n         = 1'b0;
    presetn       = 1'b0;
    pix_in_valid  = 1'b0;
    pix_in_data   = 10'd0;
    pix_in_plane  = 2'd0;
    pix_in_tile   = 16'd0;
    pix_in_weight = 40'd0;
    apb_paddr     = 12'h0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_pwdata    = 32'h0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 32'h0;

    // Each reset is released on the falling edge after its count of rising
    // edges, so that its low time is also at least that many periods.
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns after %0d clk edges", $realtime, core_reset_cycles);
      end
      begin
        repeat (apb_reset_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        $display("presetn released at %0.3f ns after %0d pclk edges", $realtime, apb_reset_cycles);
      end
    join

    // Idle
    repeat (idle_cycles) @(posedge clk);

    // CTRL at its reset value, then one Y tile a frame with the reference on
    apb_access(1'b0, CTRL,        32'h0000_0000, read_data);
    if (read_data !== 32'h0000_0000)
      fail($sformatf("CTRL read as %08h after reset, expected 00000000", read_data));
    apb_access(1'b1, REF_RD_BASE, 32'h0000_0010, read_data);
    apb_access(1'b1, REF_WR_BASE, 32'h0000_0020, read_data);
    apb_access(1'b1, TILE_COUNT,  32'h0000_0001, read_data);
    apb_access(1'b1, CTRL,        32'h0000_0003, read_data);
    apb_access(1'b1, COMMIT,      32'h0000_0001, read_data);
    apb_access(1'b0, CTRL,        32'h0000_0000, read_data);
    if (read_data !== 32'h0000_0003)
      fail($sformatf("CTRL read back as %08h, expected 00000003", read_data));

    // One whole tile in, so that it comes out and is written back
    @(posedge clk);
    pix_in_plane  <= 2'd0;
    pix_in_tile   <= 16'd0;
    pix_in_weight <= 40'h80_60_40_20_10;
    for (int sample = 0; sample < SAMPLES; sample++)
      send_sample(10'((sample * 37) % 1024));

    // The slot is written back after the last sample has left
    waits = 0;
    while (samples_out < SAMPLES || writes_addressed == 0) begin
      @(posedge clk);
      waits = waits + 1;
      if (waits > 20000)
        fail($sformatf("tile not done within 20000 clk cycles: %0d samples out, %0d AXI write bursts",
                       samples_out, writes_addressed));
    end

    // Idle again after the traffic
    repeat (idle_cycles) @(posedge clk);
    if (writes_answered != writes_addressed || reads_answered != reads_addressed)
      fail($sformatf("AXI not idle at the end: %0d of %0d writes and %0d of %0d reads answered",
                     writes_answered, writes_addressed, reads_answered, reads_addressed));

    $display("PASS tnr four-state: %0d clk and %0d pclk cycles checked, %0d APB accesses, %0d samples in, %0d out, %0d AXI write and %0d read bursts",
             core_cycles_checked, apb_cycles_checked, apb_accesses, samples_in, samples_out,
             writes_addressed, reads_addressed);
    $finish;
  end

endmodule

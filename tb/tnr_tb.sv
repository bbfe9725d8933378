// ----------------------------------------------------------------------------
// tnr_tb.sv    Hanksite-TNR top-level testbench
// ----------------------------------------------------------------------------

// The program drives the agents with nonblocking assignments from an initial
// block, and the clock period comes from a plusarg.
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */

module tnr_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic pclk;
  real  period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 0.06% slow against 10 ns and starts off phase, so its edges walk
  // through every phase of clk during a run.
  initial begin
    pclk = 1'b0;
    #(2.37);
    forever #(5.003) pclk = ~pclk;
  end

  longint unsigned cycle;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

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

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = 32'h0;

  tnr dut (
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
  // Bench agents
  // ==========================================================================

  string        command_line;
  int           command_number;

  // Command ports of the agents
  logic         source_request;
  logic         source_acknowledge;
  logic         source_hold;
  logic [1:0]   source_plane;
  logic [15:0]  source_tile;
  logic [39:0]  source_weight;
  int           source_count;
  logic         source_idle;
  logic         source_holding;
  int           source_pointer;

  logic         apb_request;
  logic         apb_done;
  logic         apb_write;
  logic [11:0]  apb_address;
  logic [31:0]  apb_data;
  logic [31:0]  apb_mask;

  logic         poke_valid;
  logic [39:0]  poke_address;
  logic [127:0] poke_data;
  logic         read_error_valid;
  logic         write_error_valid;
  logic [39:0]  error_address;
  logic         memory_idle;
  logic         dram_check;
  logic         dram_checked;
  int           reads_outstanding;
  int           writes_outstanding;

  logic         read_latency_valid;
  int           read_latency_value;

  logic         final_check;
  logic         outputs_pending;
  int           outputs_missing;
  int           segment;
  int           current_tile_samples;
  logic         latency_valid;
  int           latency_sample;
  int           latency_limit;

  tnr_tb_pixel_source u_source (
    .program_line  (command_number),
    .clk           (clk),
    .request       (source_request),
    .hold          (source_hold),
    .plane         (source_plane),
    .tile          (source_tile),
    .weight        (source_weight),
    .count         (source_count),
    .acknowledge   (source_acknowledge),
    .idle          (source_idle),
    .holding       (source_holding),
    .pointer       (source_pointer),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_plane  (pix_in_plane),
    .pix_in_tile   (pix_in_tile),
    .pix_in_weight (pix_in_weight)
  );

  tnr_tb_pixel_sink u_sink (
    .program_line  (command_number),
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_last  (pix_out_last)
  );

  tnr_tb_checker u_checker (
    .program_line         (command_number),
    .clk                  (clk),
    .rst_n                (rst_n),
    .cycle                (cycle),
    .pix_in_valid         (pix_in_valid),
    .pix_in_ready         (pix_in_ready),
    .pix_in_plane         (pix_in_plane),
    .pix_in_tile          (pix_in_tile),
    .pix_out_valid        (pix_out_valid),
    .pix_out_ready        (pix_out_ready),
    .pix_out_data         (pix_out_data),
    .pix_out_last         (pix_out_last),
    .final_check          (final_check),
    .latency_valid        (latency_valid),
    .latency_sample       (latency_sample),
    .latency_limit        (latency_limit),
    .outputs_pending      (outputs_pending),
    .outputs_missing      (outputs_missing),
    .segment              (segment),
    .current_tile_samples (current_tile_samples)
  );

  tnr_tb_axi_memory u_memory (
    .program_line       (command_number),
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .poke_valid         (poke_valid),
    .poke_address       (poke_address),
    .poke_data          (poke_data),
    .read_error_valid   (read_error_valid),
    .write_error_valid  (write_error_valid),
    .error_address      (error_address),
    .read_latency_valid (read_latency_valid),
    .read_latency_value (read_latency_value),
    .idle               (memory_idle),
    .reads_outstanding  (reads_outstanding),
    .writes_outstanding (writes_outstanding),
    .dram_check         (dram_check),
    .dram_checked       (dram_checked)
  );

  tnr_tb_apb_master u_apb (
    .program_line (command_number),
    .pclk         (pclk),
    .presetn      (presetn),
    .rst_n        (rst_n),
    .request      (apb_request),
    .write        (apb_write),
    .address      (apb_address),
    .data         (apb_data),
    .mask         (apb_mask),
    .done         (apb_done),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  tnr_tb_reset_check u_reset_check (
    .program_line  (command_number),
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pix_in_ready  (pix_in_ready),
    .pix_out_valid (pix_out_valid),
    .axi_awvalid   (axi_awvalid),
    .axi_wvalid    (axi_wvalid),
    .axi_arvalid   (axi_arvalid),
    .axi_bready    (axi_bready),
    .axi_rready    (axi_rready),
    .apb_pready    (apb_pready)
  );

  // ==========================================================================
  // Failure report
  // ==========================================================================

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: %0s (program line %0d: %0s)", $realtime, message, command_number,
             command_line);
    $finish;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint unsigned cycle_limit;
  int              stall_cycles;
  logic            work_pending;
  logic            progress;

  initial begin
    if (!$value$plusargs("max_cycles=%d", cycle_limit))
      cycle_limit = 400000;
    stall_cycles = 0;
  end

  assign work_pending = (pix_in_valid && !source_holding) || outputs_pending || !memory_idle;
  assign progress     = (pix_in_valid && pix_in_ready) || (pix_out_valid && pix_out_ready);

  always @(posedge clk) begin
    if (cycle >= cycle_limit)
      fail($sformatf("cycle limit of %0d reached: %0s", cycle_limit, pending_text()));
    if (!rst_n || !work_pending || progress)
      stall_cycles <= 0;
    else
      stall_cycles <= stall_cycles + 1;
    if (stall_cycles >= 20000)
      fail($sformatf("no sample accepted or sent for 20000 cycles: %0s", pending_text()));
  end

  function automatic string pending_text();
    string text;
    text = $sformatf("source %0s at sample %0d (tile %0d/%0d, sample %0d of it)",
                     pix_in_valid ? "waiting for pix_in_ready" : "idle", source_pointer,
                     pix_in_plane, pix_in_tile, current_tile_samples);
    text = {text, $sformatf(", %0d output samples outstanding", outputs_missing)};
    text = {text, $sformatf(", AXI reads %0d and writes %0d outstanding", reads_outstanding,
                            writes_outstanding)};
    text = {text, $sformatf(", awvalid %0b wvalid %0b arvalid %0b", axi_awvalid, axi_wvalid,
                            axi_arvalid)};
    return text;
  endfunction

  // ==========================================================================
  // Tile starts and prefetch order
  // ==========================================================================

  // Samples are numbered over the whole run, as samples.hex holds them. The
  // first sample of every T command is a tile start, whose acceptance cycle
  // times the A command.
  int              samples_queued;
  int              samples_accepted;
  int              tile_first;
  bit              tile_starts [int];
  longint unsigned start_cycles [int];
  longint unsigned previous_start;
  logic [39:0]     fetch_expected [int];
  longint unsigned read_presented [logic [39:0]];
  logic            fetch_late;
  logic [39:0]     fetch_late_address;
  longint unsigned fetch_late_cycle;
  string           fetch_late_tile;

  initial begin
    samples_queued   = 0;
    samples_accepted = 0;
    tile_first       = 0;
    previous_start   = 0;
    fetch_late       = 1'b0;
  end

  // A sample 0 that needs a read must follow the first AR of its prefetch,
  // presented after the previous tile's sample 0. A late AR is waited for,
  // so that the failure can say how late it was.
  always @(posedge clk) begin
    if (axi_arvalid && rst_n && !read_presented.exists(axi_araddr))
      read_presented[axi_araddr] = cycle;
    else if (axi_arvalid && rst_n && read_presented[axi_araddr] < previous_start)
      read_presented[axi_araddr] = cycle;

    if (fetch_late && axi_arvalid && axi_araddr == fetch_late_address)
      fail($sformatf("sample 0 of tile %0s was accepted %0d cycles before the AR of its prefetch at %010h",
                     fetch_late_tile, cycle - fetch_late_cycle, fetch_late_address));

    if (pix_in_valid && pix_in_ready) begin
      if (tile_starts.exists(samples_accepted)) begin
        start_cycles[samples_accepted] = cycle;
        if (fetch_expected.exists(samples_accepted)) begin
          logic [39:0] address;
          address = fetch_expected[samples_accepted];
          if (read_presented.exists(address) && read_presented[address] == cycle)
            fail($sformatf("sample 0 of tile %0d/%0d was accepted in the cycle of the AR of its prefetch at %010h",
                           pix_in_plane, pix_in_tile, address));
          if (!read_presented.exists(address) || read_presented[address] < previous_start) begin
            fetch_late         = 1'b1;
            fetch_late_address = address;
            fetch_late_cycle   = cycle;
            fetch_late_tile    = $sformatf("%0d/%0d", pix_in_plane, pix_in_tile);
          end
        end
        previous_start = cycle;
      end
      samples_accepted <= samples_accepted + 1;
    end

    if (fetch_late && cycle - fetch_late_cycle > 20000)
      fail($sformatf("sample 0 of tile %0s was accepted, and no AR of its prefetch at %010h followed",
                     fetch_late_tile, fetch_late_address));
  end

  // ==========================================================================
  // Program
  // ==========================================================================

  typedef struct {
    string        name;
    int           fields;
    logic [127:0] argument0;
    logic [127:0] argument1;
    logic [127:0] argument2;
    logic [127:0] argument3;
  } command_t;

  string    case_name;
  string    lines [$];
  int       seed;
  int       core_resets;
  int       early_line;
  logic     timed;
  logic     offer_after_access;
  logic     offered_waiting;
  int       offer_cycles;
  command_t offered_tile;
  command_t command;

  // $sscanf of Verilator returns -1 when the line ends before the format, so
  // the fields are counted here.
  function automatic command_t parse(input string line);
    command_t parsed;
    logic     in_word;
    parsed.fields    = 0;
    parsed.argument0 = '0;
    parsed.argument1 = '0;
    parsed.argument2 = '0;
    parsed.argument3 = '0;
    in_word = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\r")
        in_word = 1'b0;
      else if (!in_word) begin
        in_word = 1'b1;
        parsed.fields++;
      end
    end
    void'($sscanf(line, "%s %h %h %h %h", parsed.name, parsed.argument0, parsed.argument1,
                  parsed.argument2, parsed.argument3));
    return parsed;
  endfunction

  // Commands are handed over on falling edges, and agents take them on the
  // next rising edge.
  task automatic issue_apb(input command_t order);
    apb_write   <= order.name == "W";
    apb_address <= order.argument0[11:0];
    apb_data    <= order.name == "W" ? order.argument1[31:0] : order.argument2[31:0];
    apb_mask    <= order.name == "W" ? 32'h0 : order.argument1[31:0];
    apb_request <= ~apb_request;
  endtask

  task automatic issue_source(input command_t order);
    if (order.name == "T" && order.argument3 > 0) begin
      tile_first = samples_queued;
      tile_starts[samples_queued] = 1'b1;
      samples_queued = samples_queued + int'(order.argument3);
    end
    source_hold    <= order.name == "H";
    source_plane   <= order.argument0[1:0];
    source_tile    <= order.argument1[15:0];
    source_weight  <= order.argument2[39:0];
    source_count   <= int'(order.argument3);
    source_request <= ~source_request;
  endtask

  task automatic wait_apb();
    @(posedge clk);
    while (apb_done != apb_request)
      @(posedge clk);
  endtask

  // A write that the program left in progress must end, or be cut by
  // presetn, before the next access is handed over.
  task automatic wait_apb_free();
    while (apb_done != apb_request)
      @(posedge clk);
  endtask

  task automatic wait_source_taken();
    @(posedge clk);
    while (source_acknowledge != source_request)
      @(posedge clk);
  endtask

  // Every command but T, H, S, A, F, L, O and G, and the command after A or
  // G, starts once the source has sent everything.
  task automatic wait_source();
    while (!source_idle)
      @(posedge clk);
  endtask

  // A command after A starts a given number of clk cycles after the first
  // sample of the last T command was accepted, at the earliest in the next
  // cycle, and does not wait for the source.
  task automatic wait_accepted(input int cycles);
    @(posedge clk);
    while (!start_cycles.exists(tile_first))
      @(posedge clk);
    while (cycle < start_cycles[tile_first] + longint'(cycles))
      @(posedge clk);
  endtask

  // The access after a reset is handed to its agent before the reset ends,
  // so that it is already on the port in the first cycle after the release.
  function automatic int next_access(input int index, input logic core, input logic apb);
    command_t following;
    int       next;
    next = index + 1;
    while (next < lines.size() && parse(lines[next]).name == "S")
      next++;
    if (next >= lines.size())
      return -1;
    following = parse(lines[next]);
    if (core && (following.name == "T" || following.name == "H"))
      return next;
    if (apb && (following.name == "W" || following.name == "R"))
      return next;
    return -1;
  endfunction

  // Quiet means every output in and no AXI activity for 2048 cycles in a row.
  // The drain of the last tile may start several hundred cycles after its
  // last output sample, so 200 cycles would end a run before it.
  task automatic wait_quiet(input string what);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 2048) begin
      @(posedge clk);
      waited++;
      if (outputs_pending || !memory_idle)
        quiet = 0;
      else
        quiet++;
      if (waited >= 200000)
        fail($sformatf("%0s not quiet after 200000 cycles: %0s", what, pending_text()));
    end
  endtask

  // Resets change on falling edges, so that the block and every check see a
  // reset for exactly the commanded number of rising edges.
  task automatic hold_core_reset(input int cycles, input int early);
    for (int i = 1; i <= cycles; i++) begin
      @(posedge clk);
      if (early >= 0 && i == cycles - 1) begin
        @(negedge clk);
        issue_source(parse(lines[early]));
        early_line = early;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_apb_reset(input int cycles, input int early);
    for (int i = 1; i <= cycles; i++) begin
      @(posedge pclk);
      if (early >= 0 && i == cycles - 1) begin
        @(negedge pclk);
        issue_apb(parse(lines[early]));
        early_line = early;
      end
    end
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic core_reset(input int cycles, input int early);
    @(negedge clk);
    rst_n = 1'b0;
    hold_core_reset(cycles, early);
  endtask

  task automatic apb_reset(input int cycles, input int early);
    @(negedge pclk);
    presetn = 1'b0;
    hold_apb_reset(cycles, early);
  endtask

  // Both fall on the same clk edge, so presetn starts off the pclk grid.
  task automatic both_reset(input int cycles, input int early_core, input int early_apb);
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      hold_core_reset(cycles, early_core);
      hold_apb_reset((cycles + 9) / 10, early_apb);
    join
  endtask

  // presetn falls a number of clk cycles after rst_n, off the pclk grid, and
  // each reset has its own length.
  task automatic both_reset_apart(input int core_cycles, input int apb_cycles, input int offset,
                                  input int early_core, input int early_apb);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      hold_core_reset(core_cycles, early_core);
      begin
        repeat (offset) @(negedge clk);
        presetn = 1'b0;
        hold_apb_reset(apb_cycles, early_apb);
      end
    join
  endtask

  task automatic memory_pulse(input logic poke, input logic read_error, input logic write_error,
                              input logic [39:0] address, input logic [127:0] data);
    @(negedge clk);
    poke_valid        <= poke;
    read_error_valid  <= read_error;
    write_error_valid <= write_error;
    poke_address      <= address;
    error_address     <= address;
    poke_data         <= data;
    @(negedge clk);
    poke_valid        <= 1'b0;
    read_error_valid  <= 1'b0;
    write_error_valid <= 1'b0;
  endtask

  function automatic void expect_fields(input int wanted);
    if (command.fields != wanted + 1)
      fail($sformatf("command %0s takes %0d arguments", command.name, wanted));
  endfunction

  initial begin
    int    program_file;
    string line;

    rst_n             = 1'b0;
    presetn           = 1'b0;
    source_request    = 1'b0;
    source_hold       = 1'b0;
    source_plane      = 2'd0;
    source_tile       = 16'd0;
    source_weight     = 40'd0;
    source_count      = 0;
    apb_request       = 1'b0;
    apb_write         = 1'b0;
    apb_address       = 12'h0;
    apb_data          = 32'h0;
    apb_mask          = 32'h0;
    poke_valid        = 1'b0;
    poke_address      = 40'h0;
    poke_data         = 128'h0;
    read_error_valid  = 1'b0;
    write_error_valid = 1'b0;
    error_address     = 40'h0;
    dram_check        = 1'b0;
    read_latency_valid = 1'b0;
    read_latency_value = 0;
    final_check       = 1'b0;
    latency_valid     = 1'b0;
    latency_sample    = 0;
    latency_limit     = 0;
    command_number    = 0;
    command_line      = "";
    core_resets       = 0;
    early_line        = -1;
    timed             = 1'b0;
    offer_after_access = 1'b0;
    offered_waiting   = 1'b0;
    offer_cycles      = 0;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    if (!$value$plusargs("case=%s", case_name))
      fail("no +case given");
    program_file = $fopen({"tests/cases/", case_name, "/program.txt"}, "r");
    if (program_file == 0)
      fail({"cannot open tests/cases/", case_name, "/program.txt"});
    while ($fgets(line, program_file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      lines.push_back(line);
    end
    $fclose(program_file);

    // Power-on reset, longer than either minimum. With +power_up=1 both
    // resets have their minimum lengths, and presetn falls on the first pclk
    // edge after rst_n, so that the core leaves its reset before the APB
    // side enters its own.
    if ($test$plusargs("power_up=1")) begin
      presetn = 1'b1;
      fork
        hold_core_reset(16, -1);
        begin
          @(negedge pclk);
          presetn = 1'b0;
          hold_apb_reset(4, -1);
        end
      join
    end
    else begin
      fork
        hold_core_reset(40, -1);
        hold_apb_reset(6, -1);
      join
    end

    foreach (lines[index]) begin
      command_number = index + 1;
      command_line   = lines[index];
      command        = parse(command_line);
      if (command.fields == 0)
        fail("empty program line");
      if (command.name != "T" && command.name != "H" && command.name != "S" && command.name != "A"
          && command.name != "F" && command.name != "L" && command.name != "O" && command.name != "G"
          && !timed)
        wait_source();
      timed = 1'b0;

      case (command.name)
        "W": begin
          if (command.fields != 3 && command.fields != 4)
            fail("command W takes 2 or 3 arguments");
          if (index != early_line) begin
            wait_apb_free();
            @(negedge clk);
            issue_apb(command);
          end
          if (offered_waiting || command.fields == 4) begin
            @(posedge clk);
            while (!apb_psel)
              @(posedge clk);
          end
          if (offered_waiting) begin
            repeat (offer_cycles) @(posedge clk);
            @(negedge clk);
            issue_source(offered_tile);
            wait_source_taken();
            offered_waiting = 1'b0;
          end

          // A third field lets the program go on while the write is still in
          // progress, so that a reset can cut it.
          if (command.fields == 4)
            repeat (int'(command.argument2)) @(posedge clk);
          else
            wait_apb();
        end
        "R": begin
          expect_fields(3);
          if (index != early_line) begin
            wait_apb_free();
            @(negedge clk);
            issue_apb(command);
          end
          wait_apb();
        end
        "T", "H": begin
          expect_fields(4);
          if (offer_after_access) begin
            offer_after_access = 1'b0;
            offered_tile       = command;
            offered_waiting    = 1'b1;
          end
          else begin
            if (index != early_line) begin
              @(negedge clk);
              issue_source(command);
            end
            wait_source_taken();
          end
        end
        "O": begin
          expect_fields(1);
          offer_after_access = 1'b1;
          offer_cycles       = int'(command.argument0);
        end
        "I": begin
          expect_fields(1);
          repeat (int'(command.argument0)) @(posedge clk);
        end
        "G": begin
          expect_fields(1);
          repeat (int'(command.argument0)) @(posedge clk);
          @(negedge clk);
          if (!tile_starts.exists(samples_accepted) && samples_accepted != samples_queued)
            fail($sformatf("tile %0d/%0d is held after %0d of its samples", pix_in_plane,
                           pix_in_tile, current_tile_samples));

          // A refused tile keeps the source busy, so the next command does
          // not wait for it.
          timed = 1'b1;
        end
        "Q": begin
          expect_fields(0);
          wait_quiet("Q");
        end
        "C": begin
          expect_fields(1);
          core_resets++;
          core_reset(int'(command.argument0), next_access(index, 1'b1, 1'b0));
        end
        "P": begin
          expect_fields(1);
          apb_reset(int'(command.argument0), next_access(index, 1'b0, 1'b1));
        end
        "B": begin
          if (command.fields != 2 && command.fields != 4)
            fail("command B takes 1 or 3 arguments");
          core_resets++;
          if (command.fields == 2)
            both_reset(int'(command.argument0), next_access(index, 1'b1, 1'b0),
                       next_access(index, 1'b0, 1'b1));
          else
            both_reset_apart(int'(command.argument0), int'(command.argument1),
                             int'(command.argument2), next_access(index, 1'b1, 1'b0),
                             next_access(index, 1'b0, 1'b1));
        end
        "A": begin
          expect_fields(1);
          wait_accepted(int'(command.argument0));
          timed = 1'b1;
        end
        "F": begin
          expect_fields(1);
          fetch_expected[samples_queued] = command.argument0[39:0];
        end
        "L": begin
          expect_fields(1);
          @(negedge clk);
          latency_sample <= tile_first;
          latency_limit  <= int'(command.argument0);
          latency_valid  <= 1'b1;
          @(negedge clk);
          latency_valid  <= 1'b0;
        end
        "D": begin
          expect_fields(1);
          @(negedge clk);
          read_latency_value <= int'(command.argument0);
          read_latency_valid <= 1'b1;
          @(negedge clk);
          read_latency_valid <= 1'b0;
        end
        "M": begin
          expect_fields(2);
          if (command.argument0[3:0] != 4'h0)
            fail("M address is not 16-byte aligned");
          memory_pulse(1'b1, 1'b0, 1'b0, command.argument0[39:0], command.argument1);
        end
        "X": begin
          expect_fields(1);
          memory_pulse(1'b0, 1'b1, 1'b0, command.argument0[39:0], 128'h0);
        end
        "Y": begin
          expect_fields(1);
          memory_pulse(1'b0, 1'b0, 1'b1, command.argument0[39:0], 128'h0);
        end
        "S": begin
          expect_fields(1);
          if (core_resets != int'(command.argument0))
            fail($sformatf("bench is in output segment %0d", core_resets));
        end
        default:
          fail("unknown command");
      endcase
    end
    command_line = "end of program";
    wait_source();

    // Final checks
    wait_quiet("end of program");
    @(negedge clk);
    final_check <= 1'b1;
    dram_check  <= 1'b1;
    @(negedge clk);
    final_check <= 1'b0;
    while (!dram_checked)
      @(posedge clk);
    repeat (2) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on INITIALDLY */

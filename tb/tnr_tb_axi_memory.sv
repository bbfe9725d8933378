// ----------------------------------------------------------------------------
// tnr_tb_axi_memory.sv    AXI4 slave memory and AXI protocol checks
// ----------------------------------------------------------------------------

module tnr_tb_axi_memory (
  input  int              program_line,
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,

  input  logic [39:0]     axi_awaddr,
  input  logic [7:0]      axi_awlen,
  input  logic [2:0]      axi_awsize,
  input  logic [1:0]      axi_awburst,
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [127:0]    axi_wdata,
  input  logic [15:0]     axi_wstrb,
  input  logic            axi_wlast,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  output logic [1:0]      axi_bresp,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  input  logic [39:0]     axi_araddr,
  input  logic [7:0]      axi_arlen,
  input  logic [2:0]      axi_arsize,
  input  logic [1:0]      axi_arburst,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  output logic [127:0]    axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            axi_rlast,
  output logic            axi_rvalid,
  input  logic            axi_rready,

  // Commands from the program
  input  logic            poke_valid,
  input  logic [39:0]     poke_address,
  input  logic [127:0]    poke_data,
  input  logic            read_error_valid,
  input  logic            write_error_valid,
  input  logic [39:0]     error_address,
  input  logic            read_latency_valid,
  input  int              read_latency_value,

  output logic            idle,
  output int              reads_outstanding,
  output int              writes_outstanding,
  input  logic            dram_check,
  output logic            dram_checked
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: AXI: %0s (program line %0d)", $realtime, message,
             program_line);
    $finish;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Sparse, indexed by byte address bits 39:4. Words never written read as 0.
  logic [127:0] memory [longint unsigned];
  bit           written [longint unsigned];

  function automatic logic [127:0] load(input logic [39:0] address);
    longint unsigned index;
    index = longint'(address[39:4]);
    if (memory.exists(index))
      return memory[index];
    return 128'h0;
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================

  int    delay_max;
  int    read_latency;
  string case_name;

  function automatic int draw_delay();
    if (delay_max <= 0)
      return 0;
    return int'($urandom_range(0, delay_max));
  endfunction

  // ==========================================================================
  // Idle payload
  // ==========================================================================

  // Response channels carry changing values while their valid is low, so a
  // master that reads them without valid is seen. A generator of its own
  // keeps the draws of the delays as they were.
  logic [63:0] noise;

  initial noise = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] step_noise(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    logic [39:0]     address;
    int              beats;
    logic            error;
    longint unsigned ready_cycle;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  typedef struct {
    logic            error;
    longint unsigned ready_cycle;
  } response_t;

  burst_t      read_queue [$];
  burst_t      write_queue [$];
  beat_t       w_beats [$];
  response_t   response_queue [$];
  logic [39:0] read_errors [$];
  logic [39:0] write_errors [$];

  int   read_beat;
  int   read_wait;
  int   write_beat;
  logic w_inside;
  int   data_bursts_open;
  int   aw_wait;
  int   w_wait;
  int   ar_wait;
  logic armed;
  int   reset_edges;

  // Previous cycle, for the hold checks
  logic         aw_stalled;
  logic [39:0]  aw_address;
  logic [7:0]   aw_length;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         w_stalled;
  logic [127:0] w_data;
  logic [15:0]  w_strobe;
  logic         w_last;
  logic         ar_stalled;
  logic [39:0]  ar_address;
  logic [7:0]   ar_length;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;

  initial begin
    if (!$value$plusargs("axi_delay=%d", delay_max))
      delay_max = 0;
    if (!$value$plusargs("rd_latency=%d", read_latency))
      read_latency = 20;
    if (read_latency < 1)
      read_latency = 1;
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case given");

    axi_awready        = 1'b0;
    axi_wready         = 1'b0;
    axi_arready        = 1'b0;
    axi_bvalid         = 1'b0;
    axi_bresp          = OKAY;
    axi_rvalid         = 1'b0;
    axi_rdata          = 128'h0;
    axi_rresp          = OKAY;
    axi_rlast          = 1'b0;
    dram_checked       = 1'b0;
    reads_outstanding  = 0;
    writes_outstanding = 0;
    read_beat          = 0;
    read_wait          = 0;
    write_beat         = 0;
    w_inside           = 1'b0;
    data_bursts_open   = 0;
    aw_wait            = 0;
    w_wait             = 0;
    ar_wait            = 0;
    armed              = 1'b0;
    reset_edges        = 0;
    aw_stalled         = 1'b0;
    w_stalled          = 1'b0;
    ar_stalled         = 1'b0;
    aw_address         = 40'h0;
    aw_length          = 8'h0;
    aw_size            = 3'h0;
    aw_burst           = 2'h0;
    w_data             = 128'h0;
    w_strobe           = 16'h0;
    w_last             = 1'b0;
    ar_address         = 40'h0;
    ar_length          = 8'h0;
    ar_size            = 3'h0;
    ar_burst           = 2'h0;
  end

  assign idle = reads_outstanding == 0 && writes_outstanding == 0 && data_bursts_open == 0
                && !axi_awvalid && !axi_wvalid && !axi_arvalid;

  // ==========================================================================
  // Burst checks
  // ==========================================================================

  function automatic void check_burst(input string channel, input logic [39:0] address,
                                      input logic [7:0] length, input logic [2:0] size,
                                      input logic [1:0] burst);
    assert (burst == 2'b01)
    else fail($sformatf("%0s burst type %0d at %010h is not INCR", channel, burst, address));
    assert (size == 3'd4)
    else fail($sformatf("%0s size %0d at %010h is not 16 bytes", channel, size, address));
    assert (length <= 8'd15)
    else fail($sformatf("%0s length %0d beats at %010h is over 16", channel, length + 1, address));
    assert (address[7:0] == 8'h0)
    else fail($sformatf("%0s address %010h is not on a 256-byte boundary", channel, address));
    assert (int'(address[11:0]) + 16 * (int'(length) + 1) <= 4096)
    else fail($sformatf("%0s burst at %010h of %0d beats crosses 4 KiB", channel, address,
                        length + 1));
  endfunction

  function automatic logic covers(input logic [39:0] start, input int beats,
                                  input logic [39:0] address);
    return address >= start && address < start + 40'(16 * beats);
  endfunction

  // ==========================================================================
  // Slave
  // ==========================================================================

  always @(posedge clk) begin
    logic aw_accept;
    logic w_accept;
    logic ar_accept;
    logic r_accept;
    logic b_accept;
    logic r_offered;
    logic b_offered;

    noise     = step_noise(noise);
    r_offered = 1'b0;
    b_offered = 1'b0;

    aw_accept = axi_awvalid && axi_awready;
    w_accept  = axi_wvalid && axi_wready;
    ar_accept = axi_arvalid && axi_arready;
    r_accept  = axi_rvalid && axi_rready;
    b_accept  = axi_bvalid && axi_bready;

    // Program commands
    if (poke_valid) begin
      memory[longint'(poke_address[39:4])] = poke_data;
    end
    if (read_error_valid)
      read_errors.push_back(error_address);
    if (write_error_valid)
      write_errors.push_back(error_address);
    if (read_latency_valid)
      read_latency = read_latency_value < 1 ? 1 : read_latency_value;

    // The interconnect shares rst_n, so nothing stays outstanding.
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 4)
        armed = 1'b1;
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      written.delete();
      read_beat          = 0;
      read_wait          = 0;
      w_beats.delete();
      write_beat         = 0;
      w_inside           = 1'b0;
      data_bursts_open   = 0;
      reads_outstanding  = 0;
      writes_outstanding = 0;
      aw_stalled         = 1'b0;
      w_stalled          = 1'b0;
      ar_stalled         = 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
    end
    else begin
      reset_edges = 0;

      // ------------------------------------------------------------------
      // Hold checks on the master's channels
      // ------------------------------------------------------------------
      if (armed) begin
        if (aw_stalled) begin
          assert (axi_awvalid)
          else fail("awvalid fell before awready");
          assert (axi_awaddr == aw_address && axi_awlen == aw_length && axi_awsize == aw_size
                  && axi_awburst == aw_burst)
          else fail($sformatf("AW payload changed while stalled (address %010h became %010h)",
                              aw_address, axi_awaddr));
        end
        if (w_stalled) begin
          assert (axi_wvalid)
          else fail("wvalid fell before wready");
          assert (axi_wdata == w_data && axi_wstrb == w_strobe && axi_wlast == w_last)
          else fail("W payload changed while stalled");
        end
        if (ar_stalled) begin
          assert (axi_arvalid)
          else fail("arvalid fell before arready");
          assert (axi_araddr == ar_address && axi_arlen == ar_length && axi_arsize == ar_size
                  && axi_arburst == ar_burst)
          else fail($sformatf("AR payload changed while stalled (address %010h became %010h)",
                              ar_address, axi_araddr));
        end
        assert (!axi_rvalid || axi_rready)
        else fail("rready is low while a read beat is offered");
        assert (!axi_bvalid || axi_bready)
        else fail("bready is low while a write response is offered");
      end
      aw_stalled = axi_awvalid && !axi_awready;
      aw_address = axi_awaddr;
      aw_length  = axi_awlen;
      aw_size    = axi_awsize;
      aw_burst   = axi_awburst;
      w_stalled  = axi_wvalid && !axi_wready;
      w_data     = axi_wdata;
      w_strobe   = axi_wstrb;
      w_last     = axi_wlast;
      ar_stalled = axi_arvalid && !axi_arready;
      ar_address = axi_araddr;
      ar_length  = axi_arlen;
      ar_size    = axi_arsize;
      ar_burst   = axi_arburst;

      // ------------------------------------------------------------------
      // Write address
      // ------------------------------------------------------------------
      if (aw_accept) begin
        burst_t burst;
        check_burst("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        assert (writes_outstanding < 2)
        else fail($sformatf("third write burst issued at %010h with two outstanding",
                            axi_awaddr));
        writes_outstanding++;
        burst.address     = axi_awaddr;
        burst.beats       = int'(axi_awlen) + 1;
        burst.error       = 1'b0;
        burst.ready_cycle = cycle;
        foreach (write_errors[i]) begin
          if (covers(burst.address, burst.beats, write_errors[i])) begin
            burst.error = 1'b1;
            write_errors.delete(i);
            break;
          end
        end
        write_queue.push_back(burst);
        aw_wait = draw_delay();
      end

      // ------------------------------------------------------------------
      // Write data, matched to the addresses in order
      // ------------------------------------------------------------------
      if (w_accept) begin
        assert (axi_wstrb == 16'hFFFF)
        else fail($sformatf("write strobe %04h is not all ones", axi_wstrb));
        if (!w_inside) begin
          data_bursts_open++;
          assert (data_bursts_open <= 2)
          else fail("write data of a third burst with two outstanding");
        end
        w_inside = !axi_wlast;
        w_beats.push_back('{data: axi_wdata, last: axi_wlast});
        w_wait = draw_delay();
      end
      while (write_queue.size() > 0 && w_beats.size() > 0) begin
        beat_t       beat;
        logic [39:0] address;
        beat    = w_beats.pop_front();
        address = write_queue[0].address + 40'(16 * write_beat);
        assert (beat.last == (write_beat == write_queue[0].beats - 1))
        else fail($sformatf("wlast is %0b on beat %0d of the %0d-beat burst at %010h", beat.last,
                            write_beat, write_queue[0].beats, write_queue[0].address));
        memory[longint'(address[39:4])]  = beat.data;
        written[longint'(address[39:4])] = 1'b1;
        write_beat++;
        if (write_beat == write_queue[0].beats) begin
          response_queue.push_back('{error: write_queue[0].error,
                                     ready_cycle: cycle + longint'(draw_delay())});
          void'(write_queue.pop_front());
          write_beat = 0;
        end
      end

      // ------------------------------------------------------------------
      // Write response
      // ------------------------------------------------------------------
      if (b_accept) begin
        writes_outstanding--;
        data_bursts_open--;
        axi_bvalid <= 1'b0;
      end
      if ((!axi_bvalid || b_accept) && response_queue.size() > 0
          && cycle >= response_queue[0].ready_cycle) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= response_queue[0].error ? SLVERR : OKAY;
        b_offered  = 1'b1;
        void'(response_queue.pop_front());
      end

      // ------------------------------------------------------------------
      // Read address
      // ------------------------------------------------------------------
      if (ar_accept) begin
        burst_t burst;
        check_burst("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        assert (reads_outstanding < 2)
        else fail($sformatf("third read burst issued at %010h with two outstanding",
                            axi_araddr));
        reads_outstanding++;
        burst.address     = axi_araddr;
        burst.beats       = int'(axi_arlen) + 1;
        burst.error       = 1'b0;
        burst.ready_cycle = cycle + longint'(read_latency) - 1;
        foreach (read_errors[i]) begin
          if (covers(burst.address, burst.beats, read_errors[i])) begin
            burst.error = 1'b1;
            read_errors.delete(i);
            break;
          end
        end
        read_queue.push_back(burst);
        ar_wait = draw_delay();
      end

      // ------------------------------------------------------------------
      // Read data
      // ------------------------------------------------------------------
      if (r_accept) begin
        axi_rvalid <= 1'b0;
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
          reads_outstanding--;
        end
        read_wait = draw_delay();
      end
      if ((!axi_rvalid || r_accept) && read_queue.size() > 0
          && cycle >= read_queue[0].ready_cycle) begin
        if (read_wait > 0)
          read_wait--;
        else begin
          axi_rvalid <= 1'b1;
          axi_rdata  <= load(read_queue[0].address + 40'(16 * read_beat));
          axi_rresp  <= read_queue[0].error ? SLVERR : OKAY;
          axi_rlast  <= read_beat == read_queue[0].beats - 1;
          r_offered  = 1'b1;
        end
      end

      // ------------------------------------------------------------------
      // Ready outputs, each low for a random time after a transfer
      // ------------------------------------------------------------------
      if (aw_wait > 0) begin
        aw_wait--;
        axi_awready <= 1'b0;
      end
      else
        axi_awready <= 1'b1;
      if (w_wait > 0) begin
        w_wait--;
        axi_wready <= 1'b0;
      end
      else
        axi_wready <= 1'b1;
      if (ar_wait > 0) begin
        ar_wait--;
        axi_arready <= 1'b0;
      end
      else
        axi_arready <= 1'b1;
    end

    if (!r_offered && (r_accept || !axi_rvalid || !rst_n)) begin
      axi_rdata <= {noise, ~noise};
      axi_rresp <= noise[1:0];
      axi_rlast <= noise[2];
    end
    if (!b_offered && (b_accept || !axi_bvalid || !rst_n))
      axi_bresp <= noise[4:3];

    // DRAM contents at the end
    if (dram_check && !dram_checked) begin
      compare_dram();
      dram_checked <= 1'b1;
    end
  end

  // ==========================================================================
  // Final contents
  // ==========================================================================

  // Every word listed must hold its value, and every word that the block
  // wrote since the last core reset must be listed.
  function automatic void compare_dram();
    int              file;
    logic [39:0]     address;
    logic [127:0]    data;
    logic [127:0]    found;
    bit              listed [longint unsigned];
    int              words;
    int              mismatches;
    longint unsigned index;

    file = $fopen({"tests/cases/", case_name, "/expected_dram.txt"}, "r");
    if (file == 0)
      fail({"cannot open tests/cases/", case_name, "/expected_dram.txt"});
    words      = 0;
    mismatches = 0;
    while ($fscanf(file, "%h %h\n", address, data) == 2) begin
      words++;
      index = longint'(address[39:4]);
      listed[index] = 1'b1;
      found = load(address);
      if (!written.exists(index) || found != data) begin
        if (mismatches == 0)
          $display("BENCH FAIL %0t ps: DRAM word %010h: expected %032h, %0s %032h", $realtime,
                   address, data, written.exists(index) ? "written" : "not written, holds",
                   found);
        mismatches++;
      end
    end
    if (!$feof(file))
      fail("expected_dram.txt has a line that does not read as <address> <data>");
    $fclose(file);
    if (written.first(index) != 0) begin
      do begin
        if (!listed.exists(index)) begin
          if (mismatches == 0)
            $display("BENCH FAIL %0t ps: DRAM word %010h was written but is not expected",
                     $realtime, {index[35:0], 4'h0});
          mismatches++;
        end
      end while (written.next(index) != 0);
    end
    $display("DRAM: %0d words compared", words);
    if (mismatches > 0)
      fail($sformatf("%0d DRAM words differ out of %0d expected", mismatches, words));
  endfunction

endmodule

// ----------------------------------------------------------------------------
// regs_tb.sv    Unit testbench of tnr_regs and its crossings
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module regs_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   pclk_half_ps = 5000;
  int   seed = 1;
  int   errors = 0;
  int   cycle = 0;
  int   write_cycles_max = 0;
  int   queued_cycles_max = 0;
  bit   check_at_completion = 1'b1;

  always #0.5 clk = ~clk;

  initial begin
    void'($value$plusargs("pclk_half_ps=%d", pclk_half_ps));
    #0.37;
    forever begin
      #(pclk_half_ps * 1ps);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("FAIL clk cycle %0d: %s", cycle, text);
  endtask

  logic core_reset;
  logic apb_reset;

  tnr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (1'b0),
    .reset      (core_reset)
  );

  tnr_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (1'b0),
    .reset      (apb_reset)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        cfg_enable;
  logic [15:0] cfg_bound;
  logic [15:0] cfg_spare;
  logic        cfg_commit_valid;
  logic        cfg_ref_valid;
  logic [28:0] cfg_rd_base;
  logic [28:0] cfg_wr_base;
  logic [13:0] cfg_tiles_y;
  logic [13:0] cfg_tiles_c;
  logic        st_axi_error = 1'b0;
  logic        st_framing_error = 1'b0;
  logic        st_format_error = 1'b0;
  logic        st_commit_taken = 1'b0;

  tnr_regs dut (.*);

  // --------------------------------------------------------------------------
  // Core model: frame set taken like the sequencer does
  // --------------------------------------------------------------------------

  logic        core_pending = 1'b0;
  logic        take_request = 1'b0;
  int          commits_seen = 0;
  logic [86:0] core_set;
  logic [86:0] taken_set;

  assign core_set = {cfg_ref_valid, cfg_rd_base, cfg_wr_base, cfg_tiles_y, cfg_tiles_c};

  always @(posedge clk) begin
    st_commit_taken <= 1'b0;
    if (core_reset) begin
      core_pending <= 1'b0;
    end else if (take_request && core_pending) begin
      taken_set       <= core_set;
      core_pending    <= 1'b0;
      st_commit_taken <= 1'b1;
      take_request    <= 1'b0;
    end else if (cfg_commit_valid) begin
      core_pending <= 1'b1;
    end
    if (!core_reset && cfg_commit_valid) begin
      commits_seen <= commits_seen + 1;
    end
  end

  task automatic take();
    @(posedge clk);
    take_request <= 1'b1;
    while (take_request) begin
      @(posedge clk);
    end
  endtask

  task automatic pulse_event(input int which);
    @(posedge clk);
    case (which)
      0: st_axi_error <= 1'b1;
      1: st_framing_error <= 1'b1;
      default: st_format_error <= 1'b1;
    endcase
    @(posedge clk);
    st_axi_error     <= 1'b0;
    st_framing_error <= 1'b0;
    st_format_error  <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // A transfer is abandoned when presetn cuts it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    bit idle;
    @(posedge pclk);
    idle = (dut.u_apb.state == 2'd0) && !dut.u_apb.send_pending;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 1;
    completed = 1'b0;
    forever begin
      @(posedge pclk);
      waited++;
      if (apb_pready) begin
        completed = 1'b1;
        read_data = apb_prdata;
        if (apb_pslverr) begin
          fail("pslverr");
        end
        break;
      end
      if (!presetn || apb_reset || waited > 400) begin
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (completed && write && check_at_completion) begin
      if (idle && waited > write_cycles_max) begin
        write_cycles_max = waited;
      end
      if (!idle && waited > queued_cycles_max) begin
        queued_cycles_max = waited;
      end
    end
    if (!completed && presetn && !apb_reset) begin
      fail($sformatf("APB access to %h did not complete", address));
    end
  endtask

  // Expected register file
  logic [31:0] expect_reg [8];
  logic [86:0] committed_set;
  bit          have_commit = 1'b0;

  function automatic logic [86:0] set_of_registers();
    return {expect_reg[0][1], expect_reg[2][28:0], expect_reg[3][28:0], expect_reg[5][13:0],
            expect_reg[5][29:16]};
  endfunction

  task automatic write_register(input int index, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    logic [31:0] masked;
    case (index)
      0: masked = data & 32'h3;
      2, 3: masked = data & 32'h1FFF_FFFF;
      4, 6: masked = data & 32'hFFFF;
      5: masked = data & 32'h3FFF_3FFF;
      default: masked = 32'd0;
    endcase
    apb_access(1'b1, 12'(index * 4), data, unused, completed);
    if (!completed) begin
      return;
    end
    if (index != 1 && index != 7) begin
      expect_reg[index] = masked;
    end
    if (index == 7 && data[0]) begin
      committed_set = set_of_registers();
      have_commit   = 1'b1;
    end

    // A write that crosses has reached the core when it completes
    if (!check_at_completion) begin
      return;
    end
    if (index == 0 && cfg_enable !== expect_reg[0][0]) begin
      fail("CTRL.ENABLE not at the core when the write completed");
    end
    if (index == 4 && cfg_bound !== expect_reg[4][15:0]) begin
      fail("ERROR_BOUND not at the core when the write completed");
    end
    if (index == 6 && cfg_spare !== expect_reg[6][15:0]) begin
      fail("SPARE not at the core when the write completed");
    end
    if (index == 7 && data[0] && core_set !== committed_set) begin
      fail("committed set not at the core when the write completed");
    end
  endtask

  task automatic read_register(input int index, output logic [31:0] data);
    bit completed;
    apb_access(1'b0, 12'(index * 4), 32'd0, data, completed);
  endtask

  task automatic check_registers(input string label);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      if (i == 1 || i == 7) begin
        continue;
      end
      read_register(i, data);
      if (data !== expect_reg[i]) begin
        fail($sformatf("%s: register %0d reads %h, expected %h", label, i, data, expect_reg[i]));
      end
    end
    read_register(7, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s: COMMIT reads %h", label, data));
    end
    read_register(12, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s: undefined address reads %h", label, data));
    end
  endtask

  task automatic check_core(input string label, input bit expect_set);
    if (cfg_enable !== expect_reg[0][0] || cfg_bound !== expect_reg[4][15:0] ||
        cfg_spare !== expect_reg[6][15:0]) begin
      fail($sformatf("%s: core has enable %0d bound %h spare %h, expected %0d %h %h", label, cfg_enable,
                     cfg_bound, cfg_spare, expect_reg[0][0], expect_reg[4][15:0], expect_reg[6][15:0]));
    end
    if (expect_set && core_set !== committed_set) begin
      fail($sformatf("%s: core frame set %h, expected %h", label, core_set, committed_set));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    read_register(1, data);
  endtask

  task automatic expect_pending(input string label, input bit value);
    logic [31:0] data;
    repeat (14) @(posedge pclk);
    read_status(data);
    if (data[8] !== value) begin
      fail($sformatf("%s: COMMIT_PENDING is %0d", label, data[8]));
    end
  endtask

  task automatic random_writes(input int count);
    for (int i = 0; i < count; i++) begin
      int index;
      index = $urandom % 7;
      if (index == 1) begin
        index = 7;
      end
      write_register(index, (index == 7) ? 32'd1 : $urandom);
    end
  endtask

  task automatic settle();
    repeat (30) @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] data;
  int          commits_before;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) begin
      expect_reg[i] = 32'd0;
    end
    committed_set = '0;

    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
    rst_n   <= 1'b1;
    settle();
    check_registers("after reset");
    check_core("after reset", 1);
    if (commits_seen != 0) begin
      fail("commit after power-up reset");
    end

    // Writes, readback and the core copy
    random_writes(40);
    settle();
    check_registers("after writes");
    check_core("after writes", have_commit);

    // COMMIT sets pending, the take clears it
    write_register(5, 32'h0003_0007);
    write_register(0, 32'h3);
    write_register(7, 32'h1);
    expect_pending("after commit", 1);
    take();
    expect_pending("after take", 0);
    if (taken_set !== committed_set) begin
      fail("taken set differs from the committed one");
    end

    // A commit while the take's report is on its way stays pending
    write_register(2, 32'h0ABC_DEF0);
    write_register(7, 32'h1);
    write_register(2, 32'h0ABC_DEF8);
    fork
      write_register(7, 32'h1);
      begin
        wait (apb_psel && apb_penable);
        take();
      end
    join
    expect_pending("commit behind a take", 1);
    take();
    expect_pending("second take", 0);

    // COMMIT of 0 does nothing
    commits_before = commits_seen;
    write_register(7, 32'h0);
    settle();
    if (commits_seen != commits_before) begin
      fail("COMMIT of 0 committed");
    end

    // Sticky events, clear by writing 1, reach STATUS in 12 pclk cycles
    for (int which = 0; which < 3; which++) begin
      pulse_event(which);
      repeat (12) @(posedge pclk);
      read_status(data);
      if (data[which] !== 1'b1) begin
        fail($sformatf("event %0d not in STATUS", which));
      end
    end
    write_register(1, 32'h5);
    read_status(data);
    if (data[2:0] !== 3'b010) begin
      fail($sformatf("STATUS after clear is %h", data));
    end
    write_register(1, 32'h2);
    read_status(data);
    if (data[2:0] !== 3'b000) begin
      fail($sformatf("STATUS after second clear is %h", data));
    end

    // Each reset alone after odd and even write counts
    for (int round = 0; round < 8; round++) begin
      random_writes(3 + round);
      write_register(7, 32'h1);
      take();
      random_writes(round % 2);
      settle();

      if (round % 2 == 0) begin
        commits_before = commits_seen;
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
        settle();
        check_core($sformatf("rst_n round %0d", round), 1);
        if (commits_seen != commits_before + 1) begin
          fail($sformatf("rst_n round %0d: committed set not resent", round));
        end
        expect_pending($sformatf("rst_n round %0d", round), 1);
        take();
        expect_pending($sformatf("rst_n round %0d take", round), 0);
      end else begin
        commits_before = commits_seen;
        @(posedge pclk);
        presetn <= 1'b0;
        repeat (4) @(posedge pclk);
        presetn <= 1'b1;
        for (int i = 0; i < 8; i++) begin
          expect_reg[i] = 32'd0;
        end
        have_commit = 1'b0;
        settle();
        check_registers($sformatf("presetn round %0d", round));
        check_core($sformatf("presetn round %0d", round), 1);
        if (commits_seen != commits_before) begin
          fail($sformatf("presetn round %0d: commit sent", round));
        end
      end
    end

    // A reset in each cycle of a transfer
    check_at_completion = 1'b0;
    for (int offset = 0; offset < 80; offset++) begin
      random_writes(2);
      write_register(7, 32'h1);
      take();
      fork
        write_register($urandom % 2 ? 4 : 0, $urandom);
        begin
          repeat (offset) @(posedge clk);
          rst_n <= 1'b0;
          repeat (16) @(posedge clk);
          rst_n <= 1'b1;
        end
      join
      settle();
      check_core($sformatf("rst_n at %0d", offset), 1);
      take();
      expect_pending($sformatf("rst_n at %0d", offset), 0);
    end

    for (int offset = 0; offset < 12; offset++) begin
      random_writes(2);
      fork
        write_register(6, $urandom);
        begin
          repeat (offset) @(posedge pclk);
          presetn <= 1'b0;
          repeat (4) @(posedge pclk);
          presetn <= 1'b1;
        end
      join
      for (int i = 0; i < 8; i++) begin
        expect_reg[i] = 32'd0;
      end
      have_commit = 1'b0;
      settle();
      check_registers($sformatf("presetn at %0d", offset));
      check_core($sformatf("presetn at %0d", offset), 0);
    end

    check_at_completion = 1'b1;

    // Both resets together
    random_writes(5);
    write_register(7, 32'h1);
    commits_before = commits_seen;
    fork
      begin
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (40) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        @(posedge pclk);
        presetn <= 1'b0;
        repeat (4) @(posedge pclk);
        presetn <= 1'b1;
      end
    join
    for (int i = 0; i < 8; i++) begin
      expect_reg[i] = 32'd0;
    end
    have_commit   = 1'b0;
    committed_set = '0;
    settle();
    check_registers("both resets");
    check_core("both resets", 1);
    expect_pending("both resets", 0);
    if (commits_seen != commits_before) begin
      fail("both resets: commit sent");
    end

    if (write_cycles_max > 6) begin
      fail($sformatf("a write took %0d pclk cycles", write_cycles_max));
    end
    if (errors == 0) begin
      $display("PASS regs_tb seed %0d pclk_half_ps %0d: longest write %0d pclk cycles, %0d behind another",
               seed, pclk_half_ps, write_cycles_max, queued_cycles_max);
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL regs_tb: time-out");
    $finish;
  end

endmodule

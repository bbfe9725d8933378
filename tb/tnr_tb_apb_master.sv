// ----------------------------------------------------------------------------
// tnr_tb_apb_master.sv    APB master and APB protocol checks
// ----------------------------------------------------------------------------

module tnr_tb_apb_master (
  input  int           program_line,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,

  // Command from the program
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] data,
  input  logic [31:0] mask,
  output logic        done,

  // APB
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps: APB: %0s (program line %0d)", $realtime, message,
             program_line);
    $finish;
  endfunction

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} state_t;

  state_t state;
  logic   taken;
  int     waits;
  logic   armed;
  int     reset_edges;
  int     since_apb_reset;
  int     since_core_reset;
  logic   bounded;

  initial begin
    apb_paddr        = 12'h0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_pwdata       = 32'h0;
    done             = 1'b0;
    state            = IDLE;
    taken            = 1'b0;
    waits            = 0;
    armed            = 1'b0;
    reset_edges      = 0;
    since_apb_reset  = 0;
    since_core_reset = 0;
    bounded          = 1'b0;
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // A write is carried to the core before pready, which takes at most six
  // pclk cycles. Right after either reset the register file first sends its
  // own transfer, so the bound applies from 40 pclk cycles after both resets.
  always @(posedge pclk) begin
    if (!rst_n)
      since_core_reset = 0;
    else if (since_core_reset < 1000)
      since_core_reset++;

    if (!presetn) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 4)
        armed = 1'b1;
      since_apb_reset = 0;
    end
    else begin
      reset_edges = 0;
      if (since_apb_reset < 1000)
        since_apb_reset++;
      if (armed) begin
        assert (!apb_pready || (apb_psel && apb_penable))
        else fail("pready is high outside an access phase");
      end
    end

    // A transfer may start in the last cycle of presetn, so that it is on the
    // port in the first cycle after the release. One in progress is dropped
    // and counts as done.
    if (!presetn && state != IDLE) begin
      state = IDLE;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      done        <= taken;
    end
    else begin
      case (state)
        IDLE: begin
          if (request != taken) begin
            taken = request;
            apb_paddr   <= address;
            apb_pwrite  <= write;
            apb_pwdata  <= write ? data : 32'h0;
            apb_psel    <= 1'b1;
            apb_penable <= 1'b0;
            state = SETUP;
          end
        end
        SETUP: begin
          apb_penable <= 1'b1;
          waits   = 0;
          bounded = since_apb_reset > 40 && since_core_reset > 40;
          state   = ACCESS;
        end
        ACCESS: begin
          if (apb_pready) begin
            assert (!apb_pslverr)
            else fail($sformatf("pslverr on a %0s of %03h", apb_pwrite ? "write" : "read",
                                apb_paddr));
            if (!apb_pwrite)
              assert ((apb_prdata & mask) == data)
              else fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h",
                                  apb_paddr, apb_prdata, data, mask));
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            done <= taken;
            state = IDLE;
          end
          else begin
            waits++;
            if (waits > 6 && bounded)
              fail($sformatf("%0s of %03h waited over 6 pclk cycles for pready",
                             apb_pwrite ? "write" : "read", apb_paddr));
            if (waits > 2000)
              fail($sformatf("%0s of %03h has no pready after 2000 pclk cycles",
                             apb_pwrite ? "write" : "read", apb_paddr));
          end
        end
        default:
          state = IDLE;
      endcase
    end
  end

endmodule

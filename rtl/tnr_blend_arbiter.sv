// ----------------------------------------------------------------------------
// tnr_blend_arbiter.sv    Fixed-priority port of a ping-pong tile buffer
// ----------------------------------------------------------------------------

module tnr_blend_arbiter #(
  parameter int N  = 4,
  parameter int AW = 8
) (
  input  logic [N-1:0]    req,
  input  logic [N-1:0]    req_slot,
  input  logic [N-1:0]    req_write,
  input  logic [N*AW-1:0] req_addr,
  input  logic [N*64-1:0] req_wdata,
  output logic [N-1:0]    gnt,

  output logic [1:0]      ram_ce,
  output logic [1:0]      ram_we,
  output logic [2*AW-1:0] ram_addr,
  output logic [127:0]    ram_wdata
);

  // Requester 0 has the highest priority
  always_comb begin
    gnt       = '0;
    ram_ce    = '0;
    ram_we    = '0;
    ram_addr  = '0;
    ram_wdata = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = N - 1; i >= 0; i--) begin
        if (req[i] && (req_slot[i] == b[0])) begin
          ram_ce[b]                 = 1'b1;
          ram_we[b]                 = req_write[i];
          ram_addr[AW*b +: AW]      = req_addr[AW*i +: AW];
          ram_wdata[64*b +: 64]     = req_wdata[64*i +: 64];
        end
      end
    end
    for (int i = 0; i < N; i++) begin
      gnt[i] = req[i];
      for (int j = 0; j < i; j++) begin
        if (req[j] && (req_slot[j] == req_slot[i])) begin
          gnt[i] = 1'b0;
        end
      end
    end
  end

endmodule

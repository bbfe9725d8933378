// ----------------------------------------------------------------------------
// tnr_blend_reader.sv    Tile buffer word reader with sample output
// ----------------------------------------------------------------------------

module tnr_blend_reader #(
  parameter int AW    = 8,
  parameter int SW    = 12,
  parameter int DEPTH = 3
) (
  input  logic           clk,
  input  logic           reset,

  // Range of words to read
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [AW-1:0]  cmd_addr,
  input  logic [AW:0]    cmd_count,
  input  logic [1:0]     cmd_source,

  // Index within the range of the next word, and whether it may be read
  output logic [AW:0]    next_index,
  input  logic           allow,

  // Tile buffer port
  output logic           req,
  output logic [AW-1:0]  req_addr,
  output logic [1:0]     req_source,
  input  logic           gnt,
  input  logic [255:0]   rdata,

  // Samples in order, four a word
  output logic           sample_valid,
  output logic [SW-1:0]  sample_data,
  input  logic           whole,
  output logic [4*SW-1:0] word_data,
  input  logic           sample_pop
);

  logic [AW:0]        remaining;
  logic [1:0]         pending;
  logic               granted_1;
  logic               granted_2;
  logic [1:0]         source_1;
  logic [1:0]         source_2;
  logic [63:0]        word;
  logic [4*SW-1:0]    packed_word;
  logic               fifo_valid;
  logic [4*SW-1:0]    fifo_data;
  logic [$clog2(DEPTH+1)-1:0] fifo_count;
  logic [1:0]         lane;
  logic               word_pop;

  assign cmd_ready  = (remaining == '0);
  assign req        = (remaining != '0) & allow &
                      (32'(fifo_count) + 32'(pending) < DEPTH);
  assign pending    = {1'b0, granted_1} + {1'b0, granted_2};

  // Range
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (cmd_valid && cmd_ready) begin
      remaining <= cmd_count;
    end else if (gnt) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      req_addr   <= cmd_addr;
      req_source <= cmd_source;
      next_index <= '0;
    end else if (gnt) begin
      req_addr   <= req_addr + 1'b1;
      next_index <= next_index + 1'b1;
    end
  end

  // Read data returns two cycles after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      granted_1 <= 1'b0;
      granted_2 <= 1'b0;
    end else begin
      granted_1 <= gnt;
      granted_2 <= granted_1;
    end
  end

  always_ff @(posedge clk) begin
    source_1 <= req_source;
    source_2 <= source_1;
  end

  assign word = rdata[64*source_2 +: 64];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      packed_word[SW*i +: SW] = word[16*i +: SW];
    end
  end

  tnr_blend_fifo #(
    .WIDTH (4 * SW),
    .DEPTH (DEPTH)
  ) u_words (
    .clk        (clk),
    .reset      (reset),
    .push       (granted_2),
    .push_data  (packed_word),
    .pop        (word_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_data),
    .count      (fifo_count)
  );

  // Samples, or whole words while whole is set
  assign sample_valid = fifo_valid;
  assign sample_data  = fifo_data[SW*lane +: SW];
  assign word_data    = fifo_data;
  assign word_pop     = sample_pop & (whole | (lane == 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      lane <= 2'd0;
    end else if (sample_pop && !whole) begin
      lane <= lane + 1'b1;
    end
  end

endmodule

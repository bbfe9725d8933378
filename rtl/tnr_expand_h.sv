// ----------------------------------------------------------------------------
// tnr_expand_h.sv    Horizontal expand of vertically interpolated columns
// ----------------------------------------------------------------------------

module tnr_expand_h (
  input  logic        clk,
  input  logic        reset,

  // Width of the coarser row, 2 to 16
  input  logic [4:0]  half_width,

  // Column sums in order, one row after the other
  input  logic        column_valid,
  input  logic [15:0] column_data,
  output logic        column_pop,

  // One output sample a cycle while ready
  input  logic        go,
  output logic        ready,
  output logic [12:0] expanded
);

  logic        running;
  logic [4:0]  x;
  logic [15:0] left;
  logic [15:0] center;
  logic [15:0] right;
  logic [15:0] next_0;
  logic [15:0] next_1;
  logic        have_0;
  logic        have_1;
  logic [5:0]  last_x;
  logic        mid_pop;
  logic        stash_0;
  logic        stash_1;
  logic        row_end;
  logic [18:0] sum;

  assign last_x  = {half_width, 1'b0} - 6'd1;
  assign mid_pop = running & x[0] & ({1'b0, x} + 6'd5 <= {half_width, 1'b0});
  assign ready   = running & (~mid_pop | column_valid);
  assign row_end = ({1'b0, x} == last_x);

  // The next row's first two columns are stashed once this row has taken
  // its last one, so rows follow each other without a gap.
  assign stash_0 = column_valid & ~have_0 &
                   (~running | ({1'b0, x} + 6'd4 >= {half_width, 1'b0}));
  assign stash_1 = column_valid & have_0 & ~have_1 &
                   (~running | ({1'b0, x} + 6'd4 >= {half_width, 1'b0}));

  assign column_pop = (go & ready & mid_pop) | stash_0 | stash_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      have_0  <= 1'b0;
      have_1  <= 1'b0;
      x       <= '0;
    end else if (!running) begin
      if (stash_1) begin
        running <= 1'b1;
        have_0  <= 1'b0;
        x       <= '0;
      end else if (stash_0) begin
        have_0  <= 1'b1;
      end
    end else if (go && ready && row_end) begin
      if (have_0 && (have_1 || stash_1)) begin
        have_0 <= 1'b0;
        have_1 <= 1'b0;
        x      <= '0;
      end else begin
        running <= 1'b0;
        have_0  <= have_0 | stash_0;
      end
    end else begin
      if (go && ready) begin
        x <= x + 1'b1;
      end
      if (stash_0) begin
        have_0 <= 1'b1;
      end
      if (stash_1) begin
        have_1 <= 1'b1;
      end
    end
  end

  // Window of three columns
  always_ff @(posedge clk) begin
    if (stash_0) begin
      next_0 <= column_data;
    end
    if (stash_1) begin
      next_1 <= column_data;
    end
    if (!running && stash_1) begin
      left   <= next_0;
      center <= next_0;
      right  <= column_data;
    end else if (running && go && ready) begin
      if (row_end) begin
        left   <= next_0;
        center <= next_0;
        right  <= have_1 ? next_1 : column_data;
      end else if (x[0]) begin
        left   <= center;
        center <= right;
        if (mid_pop) begin
          right <= column_data;
        end
      end
    end
  end

  // Even outputs take (1, 6, 1), odd outputs (4, 4)
  always_comb begin
    if (x[0]) begin
      sum = {1'b0, center, 2'b00} + {1'b0, right, 2'b00} + 19'd32;
    end else begin
      sum = {3'b000, left} + {1'b0, center, 2'b00} + {2'b00, center, 1'b0} +
            {3'b000, right} + 19'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (go && ready) begin
      expanded <= sum[18:6];
    end
  end

endmodule

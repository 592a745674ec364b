// Load column allocator
module iq_column_alloc (
  input  wire        clk,
  input  wire        reset,
  input  wire [2:0]  loads_went,
  input  wire [15:0] clear_next,
  output reg  [11:0] lowest_free,
  output reg  [2:0]  free_above
);

  // Free list and the clear mask that applies this cycle, each with the
  // count of its set bits below every column
  reg [15:0] free_q;
  reg [79:0] free_below_q;
  reg [15:0] clear_q;
  reg [79:0] clear_below_q;

  // Count the set bits below each column in four doubling steps
  function [79:0] count_below;
    input [15:0] bits;
    reg   [79:0] level;
    reg   [79:0] next;
    integer c;
    integer d;
    begin
      level[4:0] = 5'd0;
      for (c = 1; c < 16; c = c + 1) begin
        level[5*c +: 5] = {4'd0, bits[c-1]};
      end
      for (d = 1; d < 16; d = d * 2) begin
        next = level;
        for (c = 0; c < 16; c = c + 1) begin
          if (c > d) begin
            next[5*c +: 5] = level[5*c +: 5] + level[5*(c-d) +: 5];
          end
        end
        level = next;
      end
      count_below = level;
    end
  endfunction

  // Build the next free list, its counts and its three lowest columns for
  // each number of loads that D1 may send, so that the late count only
  // picks one. Below a column, the next list holds the free columns less
  // the ones taken, plus the cleared ones.
  reg [15:0] free_next [0:3];
  reg [79:0] below_next [0:3];
  reg [11:0] lowest_next [0:3];
  reg [2:0]  above_next [0:3];
  reg [4:0]  free_rank;
  reg [4:0]  rank;
  integer v;
  integer c;
  integer n;

  always @(*) begin
    for (v = 0; v < 4; v = v + 1) begin
      lowest_next[v] = 12'd0;
      above_next[v] = 3'd0;
      for (c = 0; c < 16; c = c + 1) begin
        free_rank = free_below_q[5*c +: 5];
        free_next[v][c] = (free_q[c] & ({27'd0, free_rank} >= v)) | clear_q[c];
        if ({27'd0, free_rank} > v) begin
          rank = free_rank - v[4:0] + clear_below_q[5*c +: 5];
        end else begin
          rank = clear_below_q[5*c +: 5];
        end
        below_next[v][5*c +: 5] = rank;
        for (n = 0; n < 3; n = n + 1) begin
          if (free_next[v][c] & ({27'd0, rank} == n)) begin
            lowest_next[v][4*n +: 4] = lowest_next[v][4*n +: 4] | c[3:0];
            above_next[v][n] = 1'b1;
          end
        end
      end
    end
  end

  // Cleared columns return at the end of the cycle the clear applies
  always @(posedge clk) begin
    if (reset) begin
      clear_q <= 16'd0;
      clear_below_q <= 80'd0;
    end else begin
      clear_q <= clear_next;
      clear_below_q <= count_below(clear_next);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_q <= 16'hffff;
      free_below_q <= count_below(16'hffff);
      lowest_free <= {4'd2, 4'd1, 4'd0};
      free_above <= 3'b111;
    end else if (loads_went[2]) begin
      free_q <= free_next[3];
      free_below_q <= below_next[3];
      lowest_free <= lowest_next[3];
      free_above <= above_next[3];
    end else if (loads_went[1]) begin
      free_q <= free_next[2];
      free_below_q <= below_next[2];
      lowest_free <= lowest_next[2];
      free_above <= above_next[2];
    end else if (loads_went[0]) begin
      free_q <= free_next[1];
      free_below_q <= below_next[1];
      lowest_free <= lowest_next[1];
      free_above <= above_next[1];
    end else begin
      free_q <= free_next[0];
      free_below_q <= below_next[0];
      lowest_free <= lowest_next[0];
      free_above <= above_next[0];
    end
  end

endmodule

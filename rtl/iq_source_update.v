// Source state update
module iq_source_update (
  input  wire [7:0]   tag,
  input  wire         ready,
  input  wire [1:0]   count,
  input  wire [15:0]  vector,
  input  wire [7:0]   bus_valid,
  input  wire [63:0]  bus_tag,
  input  wire [127:0] bus_vector,
  input  wire [15:0]  bus_latency,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,
  output wire [15:0]  merged_vector,
  output wire         killed,
  output wire         bypass_ready,
  output reg          next_ready,
  output reg  [1:0]   next_count,
  output reg  [15:0]  next_vector
);

  wire waiting = ~ready & (count == 2'd0);

  // Compare every bus
  wire [7:0] hit;
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bus
      assign hit[b] = waiting & bus_valid[b] & (bus_tag[8*b +: 8] == tag);
    end
  endgenerate

  wire match = |hit;

  // Merge matching vectors
  reg [15:0] match_vector;
  reg [1:0]  match_latency;
  integer i;
  always @(*) begin
    match_vector = 16'd0;
    match_latency = 2'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (hit[i]) begin
        match_vector = match_vector | bus_vector[16*i +: 16];
        match_latency = match_latency | bus_latency[2*i +: 2];
      end
    end
  end

  assign merged_vector = vector | match_vector;

  // Test each bus vector against the kill mask beside the tag compare, so that the kill test does not wait for the merge
  wire [7:0] bus_killed;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bus_kill
      assign bus_killed[b] = |(bus_vector[16*b +: 16] & kill_mask);
    end
  endgenerate

  assign killed = (|(vector & kill_mask)) | (|(hit & bus_killed));

  // Bus 0 is the own slice's bus where a slice uses this block
  assign bypass_ready = hit[0] & (bus_latency[1:0] == 2'd0);

  // Next state
  always @(*) begin
    if (killed) begin
      next_ready = 1'b0;
      next_count = 2'd0;
      next_vector = 16'd0;
    end else if (match) begin
      next_ready = (match_latency[1] == 1'b0);
      next_count = match_latency[1] ? {1'b0, match_latency[0]} + 2'd1 : 2'd0;
      next_vector = merged_vector & ~clear_mask;
    end else if (count != 2'd0) begin
      next_ready = (count == 2'd1);
      next_count = count - 2'd1;
      next_vector = vector & ~clear_mask;
    end else begin
      next_ready = ready;
      next_count = 2'd0;
      next_vector = vector & ~clear_mask;
    end
  end

endmodule

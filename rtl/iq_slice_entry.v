// Slice entry
module iq_slice_entry (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         write,
  input  wire [55:0]  write_word,
  input  wire         write_ready0,
  input  wire [1:0]   write_count0,
  input  wire [15:0]  write_vector0,
  input  wire         write_ready1,
  input  wire [1:0]   write_count1,
  input  wire [15:0]  write_vector1,

  input  wire [7:0]   bus_valid,
  input  wire [63:0]  bus_tag,
  input  wire [127:0] bus_vector,
  input  wire [15:0]  bus_latency,
  input  wire [7:0]   bus_live,
  input  wire         bypass_enable,
  input  wire [15:0]  bypass_vector,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,

  input  wire         grant,
  output wire         request,
  output reg          valid,
  output reg          replayed,
  output wire         kill_event,
  output wire [55:0]  word_out,
  output wire [15:0]  broadcast_vector
);

  // Payload written once at dispatch
  wire word_clk;
  reg  [55:0] word;

  iq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk) begin
    word <= write_word;
  end

  assign word_out = word;

  wire [7:0] src0_tag = word[40:33];
  wire [7:0] src1_tag = word[48:41];
  wire       load = word[51];
  wire [3:0] column = word[55:52];

  // Source state
  reg        ready0;
  reg [1:0]  count0;
  reg [15:0] vector0;
  reg        ready1;
  reg [1:0]  count1;
  reg [15:0] vector1;

  wire        killed0;
  wire        bypass0;
  wire        next_ready0;
  wire [1:0]  next_count0;
  wire [15:0] next_vector0;
  wire        killed1;
  wire        bypass1;
  wire        next_ready1;
  wire [1:0]  next_count1;
  wire [15:0] next_vector1;

  // The merged vectors are not needed here, because killed carries their kill test
  /* verilator lint_off PINCONNECTEMPTY */
  iq_source_update u_source0 (
    .tag           (src0_tag),
    .ready         (ready0),
    .count         (count0),
    .vector        (vector0),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .bus_latency   (bus_latency),
    .kill_mask     (kill_mask),
    .clear_mask    (clear_mask),
    .merged_vector (),
    .killed        (killed0),
    .bypass_ready  (bypass0),
    .next_ready    (next_ready0),
    .next_count    (next_count0),
    .next_vector   (next_vector0)
  );

  iq_source_update u_source1 (
    .tag           (src1_tag),
    .ready         (ready1),
    .count         (count1),
    .vector        (vector1),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .bus_latency   (bus_latency),
    .kill_mask     (kill_mask),
    .clear_mask    (clear_mask),
    .merged_vector (),
    .killed        (killed1),
    .bypass_ready  (bypass1),
    .next_ready    (next_ready1),
    .next_count    (next_count1),
    .next_vector   (next_vector1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Request
  // The kill test uses only registered vectors and the own bus, so it runs beside the tag compare.
  reg issued;
  wire stored_killed = |((vector0 | vector1) & kill_mask);
  wire select_ready0 = ready0 | (bypass0 & bypass_enable);
  wire select_ready1 = ready1 | (bypass1 & bypass_enable);

  assign request = valid & ~issued & ~stored_killed & select_ready0 & select_ready1;

  // Broadcast vector for a grant
  wire [15:0] own_column = {15'd0, load} << column;
  wire [15:0] stored_broadcast = (vector0 | vector1 | own_column) & ~clear_mask;
  wire        uses_own_bus = bypass0 | bypass1;

  assign broadcast_vector = stored_broadcast | ({16{uses_own_bus}} & bypass_vector);

  // Kill and replay
  reg  column_pending;
  wire column_killed = load & column_pending & kill_mask[column];
  wire rearm = issued & (killed0 | killed1 | column_killed);
  wire next_issued = grant | (issued & ~rearm);
  wire next_column_pending = column_pending & ~clear_mask[column];

  assign kill_event = valid & (killed0 | killed1 | (issued & column_killed));

  // Find empty next vectors
  // The test repeats the tag compare and uses per-bus flags of live columns, so that a late remote bus does not wait for the merge.
  wire       waiting0 = ~ready0 & (count0 == 2'd0);
  wire       waiting1 = ~ready1 & (count1 == 2'd0);
  wire [7:0] hit0;
  wire [7:0] hit1;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_hit
      assign hit0[b] = waiting0 & bus_valid[b] & (bus_tag[8*b +: 8] == src0_tag);
      assign hit1[b] = waiting1 & bus_valid[b] & (bus_tag[8*b +: 8] == src1_tag);
    end
  endgenerate

  wire live0 = ~killed0 & ((|(vector0 & ~clear_mask)) | (|(hit0 & bus_live)));
  wire live1 = ~killed1 & ((|(vector1 & ~clear_mask)) | (|(hit1 & bus_live)));

  // Retire once no kill can re-arm the op
  wire retire = next_issued & ~live0 & ~live1 & ~next_column_pending;

  always @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else if (write)
      valid <= 1'b1;
    else if (retire)
      valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (write) begin
      issued <= 1'b0;
      replayed <= 1'b0;
      column_pending <= write_word[51];
      ready0 <= write_ready0;
      count0 <= write_count0;
      vector0 <= write_vector0;
      ready1 <= write_ready1;
      count1 <= write_count1;
      vector1 <= write_vector1;
    end else begin
      issued <= next_issued;
      replayed <= replayed | rearm;
      column_pending <= next_column_pending;
      ready0 <= next_ready0;
      count0 <= next_count0;
      vector0 <= next_vector0;
      ready1 <= next_ready1;
      count1 <= next_count1;
      vector1 <= next_vector1;
    end
  end

endmodule

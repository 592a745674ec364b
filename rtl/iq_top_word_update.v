// Lane word source update
module iq_top_word_update (
  input  wire [89:0]  word,
  input  wire [7:0]   bus_valid,
  input  wire [63:0]  bus_tag,
  input  wire [127:0] bus_vector,
  input  wire [15:0]  bus_latency,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,
  output wire [89:0]  next_word
);

  // The merged vector, kill flag and bypass are only needed inside a slice
  /* verilator lint_off PINCONNECTEMPTY */

  // First source
  iq_source_update u_source0 (
    .tag           (word[43:36]),
    .ready         (word[44]),
    .count         (word[46:45]),
    .vector        (word[62:47]),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .bus_latency   (bus_latency),
    .kill_mask     (kill_mask),
    .clear_mask    (clear_mask),
    .merged_vector (),
    .killed        (),
    .bypass_ready  (),
    .next_ready    (next_word[44]),
    .next_count    (next_word[46:45]),
    .next_vector   (next_word[62:47])
  );

  // Second source
  iq_source_update u_source1 (
    .tag           (word[70:63]),
    .ready         (word[71]),
    .count         (word[73:72]),
    .vector        (word[89:74]),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .bus_latency   (bus_latency),
    .kill_mask     (kill_mask),
    .clear_mask    (clear_mask),
    .merged_vector (),
    .killed        (),
    .bypass_ready  (),
    .next_ready    (next_word[71]),
    .next_count    (next_word[73:72]),
    .next_vector   (next_word[89:74])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the fields that never change
  assign next_word[43:0] = word[43:0];
  assign next_word[70:63] = word[70:63];

endmodule

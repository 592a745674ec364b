// Bus flag mutant miter

// Bus flags of the original slice
module slice_bus_flags_reference (
  input  wire [127:0] bus_vector,
  input  wire [15:0]  kill_edge,
  input  wire [15:0]  clear_edge,
  output wire [7:0]   live,
  output wire         enable,
  output wire [15:0]  bypass
);

  wire [15:0] own_vector = bus_vector[15:0];

`include "bus_flags_reference.vh"

  assign live = bus_live;
  assign enable = bypass_enable;
  assign bypass = bypass_vector;

endmodule

// Bus flags of the mutated slice
module slice_bus_flags_mutant (
  input  wire [127:0] bus_vector,
  input  wire [15:0]  kill_edge,
  input  wire [15:0]  clear_edge,
  output wire [7:0]   live,
  output wire         enable,
  output wire [15:0]  bypass
);

  wire [15:0] own_vector = bus_vector[15:0];

`include "bus_flags_mutant.vh"

  assign live = bus_live;
  assign enable = bypass_enable;
  assign bypass = bypass_vector;

endmodule

module bus_live_miter (
  input  wire         clk,
  input  wire         reset,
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
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,
  input  wire         grant
);

  // Derive the bus flags and bypass terms as the slice does
  wire [7:0]  reference_live;
  wire        reference_enable;
  wire [15:0] reference_bypass;
  wire [7:0]  mutant_live;
  wire        mutant_enable;
  wire [15:0] mutant_bypass;

  slice_bus_flags_reference reference_flags (
    .bus_vector (bus_vector),
    .kill_edge  (kill_mask),
    .clear_edge (clear_mask),
    .live       (reference_live),
    .enable     (reference_enable),
    .bypass     (reference_bypass)
  );

  slice_bus_flags_mutant mutant_flags (
    .bus_vector (bus_vector),
    .kill_edge  (kill_mask),
    .clear_edge (clear_mask),
    .live       (mutant_live),
    .enable     (mutant_enable),
    .bypass     (mutant_bypass)
  );

  // One entry on each side
  wire [97:0] reference_state;
  wire [97:0] mutant_state;
  wire [75:0] reference_outputs;
  wire [75:0] mutant_outputs;

  iq_slice_entry reference (
    .*,
    .scan_en          (1'b0),
    .bus_live         (reference_live),
    .bypass_enable    (reference_enable),
    .bypass_vector    (reference_bypass),
    .state            (reference_state),
    .request          (reference_outputs[0]),
    .valid            (reference_outputs[1]),
    .replayed         (reference_outputs[2]),
    .kill_event       (reference_outputs[3]),
    .word_out         (reference_outputs[59:4]),
    .broadcast_vector (reference_outputs[75:60])
  );

  iq_slice_entry mutant (
    .*,
    .scan_en          (1'b0),
    .bus_live         (mutant_live),
    .bypass_enable    (mutant_enable),
    .bypass_vector    (mutant_bypass),
    .state            (mutant_state),
    .request          (mutant_outputs[0]),
    .valid            (mutant_outputs[1]),
    .replayed         (mutant_outputs[2]),
    .kill_event       (mutant_outputs[3]),
    .word_out         (mutant_outputs[59:4]),
    .broadcast_vector (mutant_outputs[75:60])
  );

  // Start both from one state, in reset (Perch-IQ interface, Resets)
  reg first_step = 1'b1;

  always @(posedge clk) first_step <= 1'b0;

  always @* begin
    if (first_step) begin
      assume (reset);
      assume (reference_state == mutant_state);
    end
  end

  // Grant only a requesting entry (age matrix proof)
  always @* begin
    if (grant) assume (reference_outputs[0]);
  end

  // Keep one tag on one bus at most in a cycle
  // Perch-IQ specification, Source state: rename guarantees it for the
  // eight buses that a slice sees. Without it the check of the sources
  // below does not hold either, so the faulted run drops both.
`ifndef FREE_TAGS
  integer b;
  integer c;

  always @* begin
    for (b = 0; b < 8; b = b + 1) begin
      for (c = b + 1; c < 8; c = c + 1) begin
        if (bus_valid[b] && bus_valid[c]) assume (bus_tag[8*b +: 8] != bus_tag[8*c +: 8]);
      end
    end
  end
`endif

  // Name the fields of the state
  wire       valid = reference_state[97];
  wire       issued = reference_state[96];
  wire       ready0 = reference_state[93];
  wire [1:0] count0 = reference_state[92:91];
  wire       ready1 = reference_state[74];
  wire [1:0] count1 = reference_state[73:72];
  wire       waiting0 = ~ready0 & (count0 == 2'd0);
  wire       waiting1 = ~ready1 & (count1 == 2'd0);

  // Check both sides and the issued entry's sources
  always @* begin
    assert (reference_state == mutant_state);
    assert (reference_outputs == mutant_outputs);
`ifndef FREE_TAGS
    if (!first_step) assert (!(valid && issued && (waiting0 || waiting1)));
`endif
  end

endmodule

// Source count mutant miter
module source_count_miter (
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
  input  wire         grant
);

  wire [97:0] reference_state;
  wire [97:0] mutant_state;
  wire [75:0] reference_outputs;
  wire [75:0] mutant_outputs;

  iq_slice_entry reference (
    .*,
    .state            (reference_state),
    .request          (reference_outputs[0]),
    .valid            (reference_outputs[1]),
    .replayed         (reference_outputs[2]),
    .kill_event       (reference_outputs[3]),
    .word_out         (reference_outputs[59:4]),
    .broadcast_vector (reference_outputs[75:60])
  );

  iq_slice_entry_mutant mutant (
    .*,
    .state            (mutant_state),
    .request          (mutant_outputs[0]),
    .valid            (mutant_outputs[1]),
    .replayed         (mutant_outputs[2]),
    .kill_event       (mutant_outputs[3]),
    .word_out         (mutant_outputs[59:4]),
    .broadcast_vector (mutant_outputs[75:60])
  );

  // Split the second source's count from the rest
  wire       reference_ready1 = reference_state[74];
  wire [1:0] reference_count1 = reference_state[73:72];
  wire [1:0] mutant_count1 = mutant_state[73:72];
  wire       rest_equal = {reference_state[97:74], reference_state[71:0]} == {mutant_state[97:74], mutant_state[71:0]};

  // A ready source may count 1 in the mutant where the original counts 0
  wire count1_related = (reference_count1 == mutant_count1)
                      | (reference_ready1 & (reference_count1 == 2'd0) & (mutant_count1 == 2'd1));

  // Start both from one state
  reg first_step = 1'b1;

  always @(posedge clk) first_step <= 1'b0;

  always @* begin
    if (first_step) assume (reference_state == mutant_state);
    assert (rest_equal & count1_related);
    assert (reference_outputs == mutant_outputs);
  end

endmodule

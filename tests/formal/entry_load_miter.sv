// Entry load mutant miter
module entry_load_miter (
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
  input  wire [7:0]   bus_live,
  input  wire         bypass_enable,
  input  wire [15:0]  bypass_vector,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,
  input  wire         grant
);

  wire [97:0] reference_state;
  wire [97:0] mutant_state;
  wire        reference_request;
  wire        reference_valid;
  wire        reference_replayed;
  wire        reference_kill_event;
  wire [55:0] reference_word;
  wire [15:0] reference_broadcast;
  wire        mutant_request;
  wire        mutant_valid;
  wire        mutant_replayed;
  wire        mutant_kill_event;
  wire [55:0] mutant_word;
  wire [15:0] mutant_broadcast;

  iq_slice_entry reference (
    .*,
    .scan_en          (1'b0),
    .state            (reference_state),
    .request          (reference_request),
    .valid            (reference_valid),
    .replayed         (reference_replayed),
    .kill_event       (reference_kill_event),
    .word_out         (reference_word),
    .broadcast_vector (reference_broadcast)
  );

  iq_slice_entry_mutant mutant (
    .*,
    .scan_en          (1'b0),
    .state            (mutant_state),
    .request          (mutant_request),
    .valid            (mutant_valid),
    .replayed         (mutant_replayed),
    .kill_event       (mutant_kill_event),
    .word_out         (mutant_word),
    .broadcast_vector (mutant_broadcast)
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

  // Write no load into the entry (the slice's load proof)
`ifndef FREE_LOADS
  always @* begin
    if (write) assume (!write_word[51]);
  end
`endif

  // Check the outputs that the slice reads without a grant, once reset has acted
  always @* begin
    if (!first_step) begin
      assert (reference_valid == mutant_valid);
      assert (reference_request == mutant_request);
      assert (reference_kill_event == mutant_kill_event);
      assert (reference_word == mutant_word);
    end
  end

  // Check a valid entry in full
  // The slice reads the broadcast vector and replayed only for a grant, and
  // an invalid entry's state is written afresh before it becomes valid.
  always @* begin
    if (!first_step && reference_valid) begin
      assert (reference_state == mutant_state);
      assert (reference_broadcast == mutant_broadcast);
      assert (reference_replayed == mutant_replayed);
`ifndef FREE_LOADS
      assert (!reference_word[51]);
`endif
    end
  end

endmodule

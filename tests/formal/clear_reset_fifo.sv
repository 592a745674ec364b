// Clear reset mutant miter of a lane FIFO
module clear_reset_fifo (
  input  wire         clk,
  input  wire         reset,
  input  wire         lane_valid,
  input  wire [89:0]  lane_word,
  input  wire         pop,
  input  wire         initial_credit,
  input  wire [7:0]   bus_valid,
  input  wire [63:0]  bus_tag,
  input  wire [127:0] bus_vector,
  input  wire [15:0]  bus_latency,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask
);

  // Give the mutant's FIFO column 0 in the clear mask in each cycle after a
  // reset cycle, as the report filter's proof allows
  reg first_step = 1'b1;
  reg reset_last = 1'b0;

  always @(posedge clk) begin
    first_step <= 1'b0;
    reset_last <= reset;
  end

  wire [15:0] mutant_clear = clear_mask | {15'd0, reset_last};

  wire [94:0]  reference_outputs;
  wire [94:0]  mutant_outputs;
  wire [368:0] reference_state;
  wire [368:0] mutant_state;

  iq_lane_fifo reference (
    .*,
    .scan_en    (1'b0),
    .stay_valid (reference_outputs[0]),
    .stay_load  (reference_outputs[1]),
    .move_valid (reference_outputs[2]),
    .move_load  (reference_outputs[3]),
    .credit     (reference_outputs[4]),
    .head_word  (reference_outputs[94:5]),
    .state      (reference_state)
  );

  iq_lane_fifo mutant (
    .*,
    .scan_en    (1'b0),
    .clear_mask (mutant_clear),
    .stay_valid (mutant_outputs[0]),
    .stay_load  (mutant_outputs[1]),
    .move_valid (mutant_outputs[2]),
    .move_load  (mutant_outputs[3]),
    .credit     (mutant_outputs[4]),
    .head_word  (mutant_outputs[94:5]),
    .state      (mutant_state)
  );

  // Start both from one state, in reset (Perch-IQ interface, Resets)
  always @* begin
    if (first_step) begin
      assume (reset);
      assume (reference_state == mutant_state);
      assume (reference_outputs[4] == mutant_outputs[4]);
    end
  end

  // Send a lane word only on a held credit
  // Perch-IQ interface, Credit protocol: rename starts with no credits and
  // counts those returned on its lane, and none is returned in reset.
  reg [3:0] credits;

  always @(posedge clk) begin
    if (reset)
      credits <= 4'd0;
    else
      credits <= credits + {3'd0, reference_outputs[4]} - {3'd0, lane_valid};
  end

`ifndef FREE_LANE
  always @* begin
    if (lane_valid) assume (!first_step && credits != 4'd0);
  end
`endif

  // Check both sides
  always @* begin
    assert (reference_state == mutant_state);
    assert (reference_outputs == mutant_outputs);
  end

endmodule

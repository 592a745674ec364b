// Clear reset mutant miter of the report filter
module clear_reset_filter (
  input  wire        clk,
  input  wire        reset,
  input  wire [2:0]  report_valid,
  input  wire [11:0] report_column,
  input  wire [5:0]  report_status,
  input  wire [2:0]  issue_valid,
  input  wire [62:0] issue_fields
);

  wire [15:0] reference_kill;
  wire [15:0] reference_clear;
  wire [15:0] reference_kill_applied;
  wire [15:0] reference_clear_applied;
  wire [15:0] mutant_kill;
  wire [15:0] mutant_clear;
  wire [15:0] mutant_kill_applied;
  wire [15:0] mutant_clear_applied;
  wire [448:0] reference_state;
  wire [448:0] mutant_state;

  iq_report_filter reference (
    .*,
    .kill_mask     (reference_kill),
    .clear_mask    (reference_clear),
    .kill_applied  (reference_kill_applied),
    .clear_applied (reference_clear_applied),
    .state         (reference_state)
  );

  iq_report_filter_mutant mutant (
    .*,
    .kill_mask     (mutant_kill),
    .clear_mask    (mutant_clear),
    .kill_applied  (mutant_kill_applied),
    .clear_applied (mutant_clear_applied),
    .state         (mutant_state)
  );

  // Start both from one state, in reset (Perch-IQ interface, Resets)
  reg first_step = 1'b1;
  reg reset_last = 1'b0;

  always @(posedge clk) begin
    first_step <= 1'b0;
    reset_last <= reset;
  end

  always @* begin
    if (first_step) begin
      assume (reset);
      assume (reference_state == mutant_state);
    end
  end

  // Check the masks, and the clear applied outside the cycle after reset
  always @* begin
    if (!first_step) begin
      assert (reference_kill == mutant_kill);
      assert (reference_clear == mutant_clear);
      assert (reference_kill_applied == mutant_kill_applied);
      if (reset_last) begin
        assert (reference_clear_applied == 16'd0);
        assert (mutant_clear_applied == 16'd1);
      end else begin
        assert (reference_clear_applied == mutant_clear_applied);
      end
    end
  end

endmodule

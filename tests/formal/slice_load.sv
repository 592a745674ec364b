// Slice load check
module slice_load (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         disp_valid,
  input  wire [121:0] disp_data,
  input  wire [3:0]   disp_column,
  input  wire [6:0]   wk_in_valid,
  input  wire [55:0]  wk_in_tag,
  input  wire [111:0] wk_in_vector,
  input  wire [13:0]  wk_in_latency,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask
);

  wire [23:0] load_written;
  wire [23:0] load_held;

  /* verilator lint_off PINCONNECTEMPTY */
  iq_slice slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .disp_column      (disp_column),
    .free_count       (),
    .wk_out_valid     (),
    .wk_out_tag       (),
    .wk_out_vector    (),
    .wk_out_latency   (),
    .wk_in_valid      (wk_in_valid),
    .wk_in_tag        (wk_in_tag),
    .wk_in_vector     (wk_in_vector),
    .wk_in_latency    (wk_in_latency),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (),
    .iss_data         (),
    .event_replay     (),
    .event_kill_count (),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (),
    .load_written     (load_written),
    .load_held        (load_held)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the last rst_n
  // The slice registers rst_n at its edge, so its reset acts in the cycle
  // after rst_n is low.
  reg [1:0] steps = 2'd0;
  reg       rst_n_last;

  always @(posedge clk) begin
    if (steps != 2'd2) steps <= steps + 2'd1;
    rst_n_last <= rst_n;
  end

  wire slice_reset = ~rst_n_last;

  // Start in reset (Perch-IQ interface, Resets)
  always @* begin
    if (steps != 2'd2) assume (!rst_n);
  end

  // Dispatch no load while the slice is out of reset (the dispatch proof)
`ifndef FREE_LOADS
  always @* begin
    if (!slice_reset && disp_valid) assume (!disp_data[35]);
  end
`endif

  // Write and hold no load
  always @* begin
    if (steps == 2'd2) begin
      assert (load_written == 24'd0);
      assert (load_held == 24'd0);
    end
  end

endmodule

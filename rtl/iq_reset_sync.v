// Reset synchronizer
module iq_reset_sync (
  input  wire clk,
  input  wire reset_n_async,
  output wire reset_n
);

  // The synchronized level is used as a synchronous reset, because no scan
  // flop of the library has an asynchronous clear. Assertion therefore also
  // takes two edges of clk.
  iq_sync u_sync (
    .clk (clk),
    .d   (reset_n_async),
    .q   (reset_n)
  );

endmodule

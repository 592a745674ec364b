// Two-flop synchronizer
module iq_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first_q;
  reg second_q;

  always @(posedge clk) begin
    first_q <= d;
    second_q <= first_q;
  end

  assign q = second_q;

endmodule

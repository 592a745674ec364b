// Clock gate model for the equivalence of RTL versions
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule

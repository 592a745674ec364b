// Age matrix grant check
module age_grant (
  input  wire        clk,
  input  wire [23:0] write_select,
  input  wire [23:0] request
);

  wire [23:0] grant;

  iq_age_matrix #(
    .ENTRIES (24)
  ) age_matrix (
    .clk          (clk),
    .write_select (write_select),
    .request      (request),
    .grant        (grant)
  );

  // Grant only requesting entries
  always @* assert ((grant & ~request) == 24'd0);

endmodule

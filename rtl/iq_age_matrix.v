// Age matrix select
module iq_age_matrix #(
  parameter ENTRIES = 20
) (
  input  wire               clk,
  input  wire [ENTRIES-1:0] write_select,
  input  wire [ENTRIES-1:0] request,
  output wire [ENTRIES-1:0] grant
);

  // Bit younger*ENTRIES+older is set while the older entry requests
  wire [ENTRIES*ENTRIES-1:0] blocker;

  genvar row;
  genvar column;
  generate
    for (row = 0; row < ENTRIES; row = row + 1) begin : g_row
      assign blocker[row*ENTRIES+row] = 1'b0;

      for (column = row + 1; column < ENTRIES; column = column + 1) begin : g_column
        // Hold one order bit per pair, set when row was written first
        reg row_first;

        always @(posedge clk) begin
          if (write_select[column])
            row_first <= 1'b1;
          else if (write_select[row])
            row_first <= 1'b0;
        end

        assign blocker[column*ENTRIES+row] = request[row] & row_first;
        assign blocker[row*ENTRIES+column] = request[column] & ~row_first;
      end
    end
  endgenerate

  // Grant a request that no older request blocks
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_grant
      assign grant[entry] = request[entry] & ~(|blocker[entry*ENTRIES +: ENTRIES]);
    end
  endgenerate

endmodule

// Scan shift testbench

`timescale 1ns/1ps

module iq_scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int WINDOW = 32;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  // Functional inputs are left open. SE selects SI in every scan flop and
  // enables every clock gate, so they cannot reach the chains.
`ifdef SCAN_TOP_LEVEL
  iq_top dut (
    .clk      (clk),
    .hclk     (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  iq_slice dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Chain number in the first eight bits, then a one that walks ever further
  function automatic bit pattern(int chain, int index);
    int step;
    int mark;
    if (index < 8) return 1'(chain >> index);
    step = 1;
    mark = 8;
    while (mark < index) begin
      mark += step;
      step++;
    end
    return mark == index;
  endfunction

  int longest = 0;
  int first_known [SCAN_WIDTH];
  int matched [SCAN_WIDTH];
  int mismatched [SCAN_WIDTH];
  int errors = 0;

  initial begin
    for (int chain = SCAN_FIRST; chain <= SCAN_LAST; chain++) begin
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
      first_known[chain] = -1;
      matched[chain] = 0;
      mismatched[chain] = 0;
    end
    $display("scan: chains %0d to %0d, shift period %0.1f ns, %0d edges", SCAN_FIRST, SCAN_LAST,
             SHIFT_PERIOD, longest + WINDOW);
    for (int chain = SCAN_FIRST; chain <= SCAN_LAST; chain++) begin
      $display("scan: chain %0d expects length %0d, %s", chain, SCAN_LENGTH[chain],
               SCAN_INVERTS[chain] ? "inverting" : "not inverting");
    end

    // Shift with the first bit on scan_in before the first edge
    scan_en = 1'b1;
    for (int edge_count = 1; edge_count <= longest + WINDOW; edge_count++) begin
      for (int chain = SCAN_FIRST; chain <= SCAN_LAST; chain++) begin
        scan_in[chain] = edge_count - 1 < SCAN_LENGTH[chain] + WINDOW ? pattern(chain, edge_count - 1) : 1'b0;
      end
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;

      // Compare in mid-cycle what the edge shifted out
      for (int chain = SCAN_FIRST; chain <= SCAN_LAST; chain++) begin
        automatic int index = edge_count - SCAN_LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_count;
        if (index >= 0 && index < WINDOW) begin
          if (scan_out[chain] === (pattern(chain, index) ^ SCAN_INVERTS[chain])) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= 4) begin
              $display("  chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                       pattern(chain, index) ^ SCAN_INVERTS[chain]);
            end
          end
        end
      end
    end

    // The first known bit measures the length, since every flop starts unknown
    for (int chain = SCAN_FIRST; chain <= SCAN_LAST; chain++) begin
      automatic bit good = first_known[chain] == SCAN_LENGTH[chain] && matched[chain] == WINDOW;
      $display("scan: chain %0d: length %0d, first known bit after edge %0d, %0d of %0d bits %s, %s",
               chain, SCAN_LENGTH[chain], first_known[chain], matched[chain], WINDOW,
               SCAN_INVERTS[chain] ? "inverted" : "true", good ? "ok" : "FAIL");
      if (!good) errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS (%0d chains)", SCAN_LAST - SCAN_FIRST + 1);
    end else begin
      $display("SCAN FAIL (%0d of %0d chains)", errors, SCAN_LAST - SCAN_FIRST + 1);
      $error("%0d chains failed", errors);
    end
    $finish;
  end

endmodule

// Four-state reset check

`timescale 1ns/1ps

module iq_xprop_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.0;
  localparam int RESET_CYCLES = 24;

  // The core reset passes a two-flop synchronizer, the top's stage and the
  // slice edge before the output registers see it, and the fabric reset its
  // own synchronizer and the slave's registers. Checking starts after that.
  localparam int CORE_ACTED = 6;
  localparam int FABRIC_ACTED = 5;

  localparam int OPS = 16;
  localparam int CREDIT_WAIT = 40;
  localparam int ISSUE_WAIT = 60;
  localparam int READ_WAIT = 40;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.31;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design inputs
  logic [7:0]         rn_valid = '0;
  logic [7:0][121:0]  rn_data = '0;
  logic [2:0]         ld_valid = '0;
  logic [2:0][3:0]    ld_column = '0;
  logic [2:0][1:0]    ld_status = '0;
  logic               ahb_hsel = 1'b0;
  logic [7:0]         ahb_haddr = '0;
  logic [1:0]         ahb_htrans = 2'd0;
  logic               ahb_hwrite = 1'b0;
  logic [2:0]         ahb_hsize = 3'd2;
  logic [31:0]        ahb_hwdata = '0;
  logic               ahb_hready = 1'b1;
  logic               scan_en = 1'b0;
  logic [40:0]        scan_in = '0;

  // Design outputs
  wire [7:0]          rn_credit;
  wire [7:0]          iss_valid;
  wire [7:0][71:0]    iss_data;
  wire [31:0]         ahb_hrdata;
  wire                ahb_hreadyout;
  wire                ahb_hresp;
  wire [40:0]         scan_out;

  iq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rn0_valid     (rn_valid[0]), .rn0_data (rn_data[0]), .rn0_credit (rn_credit[0]),
    .rn1_valid     (rn_valid[1]), .rn1_data (rn_data[1]), .rn1_credit (rn_credit[1]),
    .rn2_valid     (rn_valid[2]), .rn2_data (rn_data[2]), .rn2_credit (rn_credit[2]),
    .rn3_valid     (rn_valid[3]), .rn3_data (rn_data[3]), .rn3_credit (rn_credit[3]),
    .rn4_valid     (rn_valid[4]), .rn4_data (rn_data[4]), .rn4_credit (rn_credit[4]),
    .rn5_valid     (rn_valid[5]), .rn5_data (rn_data[5]), .rn5_credit (rn_credit[5]),
    .rn6_valid     (rn_valid[6]), .rn6_data (rn_data[6]), .rn6_credit (rn_credit[6]),
    .rn7_valid     (rn_valid[7]), .rn7_data (rn_data[7]), .rn7_credit (rn_credit[7]),
    .iss0_valid    (iss_valid[0]), .iss0_data (iss_data[0]),
    .iss1_valid    (iss_valid[1]), .iss1_data (iss_data[1]),
    .iss2_valid    (iss_valid[2]), .iss2_data (iss_data[2]),
    .iss3_valid    (iss_valid[3]), .iss3_data (iss_data[3]),
    .iss4_valid    (iss_valid[4]), .iss4_data (iss_data[4]),
    .iss5_valid    (iss_valid[5]), .iss5_data (iss_data[5]),
    .iss6_valid    (iss_valid[6]), .iss6_data (iss_data[6]),
    .iss7_valid    (iss_valid[7]), .iss7_data (iss_data[7]),
    .ld0_valid     (ld_valid[0]), .ld0_column (ld_column[0]), .ld0_status (ld_status[0]),
    .ld1_valid     (ld_valid[1]), .ld1_column (ld_column[1]), .ld1_status (ld_status[1]),
    .ld2_valid     (ld_valid[2]), .ld2_column (ld_column[2]), .ld2_status (ld_status[2]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Edge counts and checking windows
  int core_edges = 0;
  int fabric_edges = 0;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int credits [8] = '{default: 0};
  int issues = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge hclk) fabric_edges <= fabric_edges + 1;

  function automatic void unknown(string name, int edge_count, string clock_name);
    errors++;
    if (errors <= 20) begin
      $display("  unknown %s at %s edge %0d (%0t)", name, clock_name, edge_count, $time);
    end
  endfunction

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(rn_credit[lane])) unknown($sformatf("rn%0d_credit", lane), core_edges, "clk");
        else if (rn_credit[lane]) credits[lane]++;
      end
      for (int port = 0; port < 8; port++) begin
        if ($isunknown(iss_valid[port])) unknown($sformatf("iss%0d_valid", port), core_edges, "clk");
        else if (iss_valid[port]) issues++;
      end
    end
  end

  // Check the bus outputs in the middle of every hclk cycle
  always @(negedge hclk) begin
    if (fabric_checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", fabric_edges, "hclk");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", fabric_edges, "hclk");
    end
  end

  // Lane word with both sources ready and no load dependence
  function automatic logic [121:0] lane_word(int index);
    logic [121:0] word = '0;
    word[23:0] = 24'h5a0000 | index;
    word[24] = 1'b1;
    word[32:25] = 8'd16 + index;
    word[34:33] = 2'd0;
    word[35] = 1'b0;
    word[43:36] = 8'd1;
    word[44] = 1'b1;
    word[70:63] = 8'd2;
    word[71] = 1'b1;
    return word;
  endfunction

  // Read one word over AHB-Lite and check the data phase
  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    while (ahb_hreadyout !== 1'b1 && waited < READ_WAIT) begin
      @(negedge hclk);
      waited++;
    end
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1) begin
      errors++;
      $display("  read of 0x%02h never ended (hreadyout %b)", address, ahb_hreadyout);
    end
    if ($isunknown(ahb_hrdata)) unknown($sformatf("ahb_hrdata after read of 0x%02h", address), fabric_edges, "hclk");
    if (ahb_hresp !== 1'b0) begin
      errors++;
      $display("  read of 0x%02h answered with hresp %b", address, ahb_hresp);
    end
    @(negedge hclk);
    if ($isunknown(ahb_hrdata)) unknown($sformatf("ahb_hrdata after read of 0x%02h", address), fabric_edges, "hclk");
  endtask

  initial begin
    logic [31:0] data;
    int counted;
    int waited;
    int release_edge;
    int sent;

    $timeformat(-9, 3, " ns", 0);
    $display("xprop: iq_top from an unknown start, clk %0.3f ns, hclk %0.3f ns", CLK_PERIOD, HCLK_PERIOD);

    // Hold both resets with the clocks running
    fork
      begin
        wait (core_edges == CORE_ACTED);
        core_checking = 1'b1;
        $display("xprop: checking core outputs from clk edge %0d", CORE_ACTED);
      end
      begin
        wait (fabric_edges == FABRIC_ACTED);
        fabric_checking = 1'b1;
        $display("xprop: checking bus outputs from hclk edge %0d", FABRIC_ACTED);
      end
    join
    wait (core_edges == RESET_CYCLES);
    @(negedge clk);
    $display("xprop: releasing rst_n and hresetn after %0d clk cycles, %0d errors so far", RESET_CYCLES, errors);
    rst_n = 1'b1;
    hresetn = 1'b1;
    release_edge = core_edges;

    // Wait for every lane's four credits
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (credits.sum() < 32 && waited < CREDIT_WAIT);
    $display("xprop: %0d credits returned %0d cycles after release", credits.sum(), core_edges - release_edge);
    foreach (credits[lane]) begin
      if (credits[lane] != 4) begin
        errors++;
        $display("  lane %0d returned %0d credits, expected 4", lane, credits[lane]);
      end
    end

    // Send two words on each lane in rotation
    sent = 0;
    for (int round = 0; round < OPS / 8; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        rn_valid = '0;
        rn_valid[lane] = 1'b1;
        rn_data[lane] = lane_word(sent);
        sent++;
        @(negedge clk);
      end
    end
    rn_valid = '0;
    rn_data = '0;
    $display("xprop: sent %0d lane words", sent);

    waited = 0;
    while (issues < sent && waited < ISSUE_WAIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    $display("xprop: %0d issues seen", issues);
    if (issues != sent) begin
      errors++;
      $display("  expected %0d issues", sent);
    end

    // Read every issue counter
    counted = 0;
    for (int slice = 0; slice < 8; slice++) begin
      bus_read(8'(4 * slice), data);
      $display("xprop: ISSUE_COUNT%0d = %0d", slice, data);
      if (!$isunknown(data)) counted += data;
    end
    if (counted != issues) begin
      errors++;
      $display("  issue counters sum to %0d, expected %0d", counted, issues);
    end

    repeat (4) @(negedge clk);
    $display("xprop: %0d clk and %0d hclk samples checked", core_samples, fabric_samples);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000.0);
    $display("XPROP FAIL (watchdog)");
    $error("watchdog expired");
    $finish;
  end

endmodule

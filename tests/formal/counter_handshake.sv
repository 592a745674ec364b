// Counter handshake reset check
module counter_handshake (
  input  wire        hclk,
  input  wire        clk,
  input  wire        hresetn_sampled,
  input  wire        rst_n_sampled,
  input  wire        core_half_reset,
  input  wire        ahb_hsel,
  input  wire [7:0]  ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire [31:0] read_data,
  input  wire        read_pending
);

  // Synchronizer outputs in hclk
  // The first flop of each synchronizer is left free, because it can settle
  // either way near an edge of its reset.
  reg fabric_reset_n;
  reg core_reset_n_in_fabric;
  reg core_reset_n_in_fabric_last;

  always @(posedge hclk) begin
    fabric_reset_n <= hresetn_sampled;
    core_reset_n_in_fabric <= rst_n_sampled;
    core_reset_n_in_fabric_last <= core_reset_n_in_fabric;
  end

  // Hold the core reset for a second edge once it falls
  // A four-cycle rst_n at 1.176 ns lasts 4.7 ns, which covers at least two
  // hclk edges at 2.0 ns.
  always @* begin
    if (!core_reset_n_in_fabric && core_reset_n_in_fabric_last)
      assume (!rst_n_sampled);
  end

  // Start from a fabric reset
  reg [1:0] start_count = 2'd0;

  always @(posedge hclk) begin
    if (start_count != 2'd3)
      start_count <= start_count + 2'd1;
  end

  always @* begin
    if (start_count != 2'd3)
      assume (!hresetn_sampled);
  end

  // Slave and bridge as the top connects them
  // The slave's own ready drives ahb_hready, so a master presents a transfer
  // only while that ready is high. The core half's reset is left free, which
  // covers every timing of it against the fabric half's.
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        start;
  wire        start_clear;
  wire [4:0]  start_index;
  wire        done;
  wire [31:0] done_data;
  wire [4:0]  read_index;
  wire        clear;
  wire        pending_q;
  wire        request_q;
  wire [2:0]  state_q;

  iq_ahb_slave slave (
    .hclk          (hclk),
    .reset         (~fabric_reset_n),
    .core_reset_n  (core_reset_n_in_fabric),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .state_q       (state_q),
    .start         (start),
    .start_clear   (start_clear),
    .start_index   (start_index),
    .done          (done),
    .done_data     (done_data)
  );

  wire fabric_half_reset = ~fabric_reset_n | ~core_reset_n_in_fabric;

  iq_counter_bridge bridge (
    .hclk              (hclk),
    .fabric_half_reset (fabric_half_reset),
    .start             (start),
    .start_clear       (start_clear),
    .start_index       (start_index),
    .done              (done),
    .done_data         (done_data),
    .clk               (clk),
    .core_half_reset   (core_half_reset),
    .read_index        (read_index),
    .read_data         (read_data),
    .read_pending      (read_pending),
    .clear             (clear),
    .pending_q         (pending_q),
    .request_q         (request_q)
  );

  // No new read waits in the fabric half while the last request is up
  always @* begin
    if (start_count == 2'd3 && !fabric_half_reset)
      assert (!(pending_q && request_q));
  end

  // An ERROR response takes two cycles, the first with HREADYOUT low
  reg        past_valid = 1'b0;
  reg        past_error_first;
  reg        past_reset;
  always @(posedge hclk) begin
    past_valid <= 1'b1;
    past_error_first <= ahb_hresp & ~ahb_hreadyout;
    past_reset <= ~fabric_reset_n;
  end

  always @* begin
    if (past_valid && !past_reset && !(~fabric_reset_n)) begin
      if (past_error_first)
        assert (ahb_hresp && ahb_hreadyout);
      if (ahb_hresp && ahb_hreadyout)
        assert (past_error_first);
    end
    // No request stands while the slave waits for none (IDLE, ERROR_LAST, WRITE_DATA)
    if (start_count == 2'd3 && !fabric_half_reset && (state_q == 3'd0 || state_q == 3'd2 || state_q == 3'd4))
      assert (!pending_q && !request_q);
  end

endmodule

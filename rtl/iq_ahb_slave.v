// AHB-Lite counter slave
module iq_ahb_slave (
  input  wire        hclk,
  input  wire        reset,
  input  wire        core_reset_n,
  input  wire        ahb_hsel,
  input  wire [7:0]  ahb_haddr,
  // SEQ and NONSEQ are served alike, and only bit 0 of write data is defined
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hready,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg         start,
  output reg         start_clear,
  output reg  [4:0]  start_index,
  input  wire        done,
  input  wire [31:0] done_data
);

  localparam IDLE        = 3'd0;
  localparam ERROR_FIRST = 3'd1;
  localparam ERROR_LAST  = 3'd2;
  localparam READ_WAIT   = 3'd3;
  localparam WRITE_DATA  = 3'd4;
  localparam CLEAR_WAIT  = 3'd5;

  // Delay the synchronized core reset by two more cycles, so transfers see
  // ERROR for four hclk cycles after rst_n rises whatever the phase.
  reg core_ready_1_q;
  reg core_ready_q;

  // These flops carry no reset, so a fabric reset alone does not delay the
  // first transfer after it.
  always @(posedge hclk) begin
    core_ready_1_q <= core_reset_n;
    core_ready_q <= core_ready_1_q & core_reset_n;
  end

  // Decode the address phase
  wire       accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire       bad_size = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  wire [5:0] word = ahb_haddr[7:2];
  wire       counter_word = (word < 6'd24);
  wire       control_word = (word == 6'd24);

  reg [2:0] state_q;

  always @(posedge hclk) begin
    if (reset) begin
      state_q <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      start <= 1'b0;
      start_clear <= 1'b0;
      start_index <= 5'd0;
    end else begin
      start <= 1'b0;
      ahb_hrdata <= 32'd0;
      if (accept) begin
        if (bad_size | ~core_ready_q) begin
          state_q <= ERROR_FIRST;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (~ahb_hwrite & counter_word) begin
          state_q <= READ_WAIT;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          start <= 1'b1;
          start_clear <= 1'b0;
          start_index <= word[4:0];
        end else if (ahb_hwrite & control_word) begin
          state_q <= WRITE_DATA;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
        end else begin
          state_q <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      end else if (state_q == ERROR_FIRST) begin
        state_q <= ERROR_LAST;
        ahb_hreadyout <= 1'b1;
      end else if (((state_q == READ_WAIT) | (state_q == CLEAR_WAIT)) & ~core_ready_q) begin
        state_q <= ERROR_FIRST;
        ahb_hresp <= 1'b1;
      end else if ((state_q == READ_WAIT) & done) begin
        state_q <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hrdata <= done_data;
      end else if ((state_q == WRITE_DATA) & ~core_ready_q) begin
        // A core reset that begins in the data phase ends the write here.
        // A clear started now would reach the bridge after its reset and be
        // served later, so the next read would take its acknowledge.
        state_q <= ERROR_FIRST;
        ahb_hresp <= 1'b1;
      end else if (state_q == WRITE_DATA) begin
        if (ahb_hwdata[0]) begin
          state_q <= CLEAR_WAIT;
          start <= 1'b1;
          start_clear <= 1'b1;
        end else begin
          state_q <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      end else if ((state_q == CLEAR_WAIT) & done) begin
        state_q <= IDLE;
        ahb_hreadyout <= 1'b1;
      end else if ((state_q == IDLE) | (state_q == ERROR_LAST)) begin
        state_q <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

endmodule

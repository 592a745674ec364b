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

  // Hold an address phase taken in the last edges of a fabric reset
  // The synchronized reset ends two edges after hresetn rises, and a master
  // may start in between. Its transfer waits in the data phase and is served
  // once the reset has passed. A master starts only after hresetn rises, so a
  // hold spans at most one more edge of the reset, which accept_q bounds
  // without a reset of its own.
  wire       accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  reg        held_q;
  reg        accept_q;
  reg  [7:0] held_haddr_q;
  reg        held_hwrite_q;
  reg  [2:0] held_hsize_q;

  always @(posedge hclk) begin
    accept_q <= accept;
    if (accept) begin
      held_haddr_q <= ahb_haddr;
      held_hwrite_q <= ahb_hwrite;
      held_hsize_q <= ahb_hsize;
    end
  end

  always @(posedge hclk) begin
    held_q <= reset & (accept | (held_q & accept_q));
  end

  // Decode the address phase
  wire       take = accept | held_q;
  wire [7:0] haddr = held_q ? held_haddr_q : ahb_haddr;
  wire       hwrite = held_q ? held_hwrite_q : ahb_hwrite;
  wire [2:0] hsize = held_q ? held_hsize_q : ahb_hsize;
  wire       bad_size = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  wire [5:0] word = haddr[7:2];
  wire       counter_word = (word < 6'd24);
  wire       control_word = (word == 6'd24);

  reg [2:0] state_q;

  always @(posedge hclk) begin
    if (reset) begin
      state_q <= IDLE;
      ahb_hreadyout <= ~(accept | (held_q & accept_q));
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      start <= 1'b0;
      start_clear <= 1'b0;
      start_index <= 5'd0;
    end else begin
      start <= 1'b0;
      ahb_hrdata <= 32'd0;
      if (take) begin
        if (bad_size | ~core_ready_q) begin
          state_q <= ERROR_FIRST;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (~hwrite & counter_word) begin
          state_q <= READ_WAIT;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          start <= 1'b1;
          start_clear <= 1'b0;
          start_index <= word[4:0];
        end else if (hwrite & control_word) begin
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

// Counter access handshake
module iq_counter_bridge (
  input  wire        hclk,
  input  wire        fabric_half_reset,
  input  wire        start,
  input  wire        start_clear,
  input  wire [4:0]  start_index,
  output wire        done,
  output wire [31:0] done_data,
  input  wire        clk,
  input  wire        core_half_reset,
  output wire [4:0]  read_index,
  input  wire [31:0] read_data,
  input  wire        read_pending,
  output wire        clear
);

  // Fabric half
  reg       pending_q;
  reg       request_q;
  reg       clear_op_q;
  reg [4:0] index_q;
  reg       acknowledge_q;
  wire      acknowledge_seen;

  iq_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  // Raise a new request only after the last acknowledge has dropped
  always @(posedge hclk) begin
    if (fabric_half_reset) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (start) begin
      pending_q <= 1'b1;
    end else if (pending_q & ~request_q & ~acknowledge_seen) begin
      pending_q <= 1'b0;
      request_q <= 1'b1;
    end else if (request_q & acknowledge_seen) begin
      request_q <= 1'b0;
    end
  end

  // Operation and index stay still while the request is up
  always @(posedge hclk) begin
    if (start) begin
      clear_op_q <= start_clear;
      index_q <= start_index;
    end
  end

  assign done = request_q & acknowledge_seen;

  // Core half
  wire request_seen;

  iq_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // A read waits while a carry inside the counter is still on its way
  wire act = request_seen & ~acknowledge_q & ~core_half_reset & (clear_op_q | ~read_pending);

  always @(posedge clk) begin
    if (core_half_reset) begin
      acknowledge_q <= 1'b0;
    end else if (act) begin
      acknowledge_q <= 1'b1;
    end else if (~request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  // Hold the value until the next request, so the fabric half can take it
  // any time while it sees the acknowledge.
  reg [31:0] data_q;

  always @(posedge clk) begin
    if (act & ~clear_op_q) begin
      data_q <= read_data;
    end
  end

  assign read_index = index_q;
  assign clear = act & clear_op_q;
  assign done_data = data_q;

endmodule

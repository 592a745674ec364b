// Slice event counters
module iq_counters (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [7:0]  issue_valid,
  input  wire [7:0]  replay,
  input  wire [39:0] kill_count,
  input  wire        clear,
  input  wire [4:0]  read_index,
  output reg  [31:0] read_data,
  output reg         read_pending
);

  // Register the events where they arrive from the slices
  reg [7:0]  issue_q;
  reg [7:0]  replay_q;
  reg [39:0] kill_q;

  always @(posedge clk) begin
    if (reset) begin
      issue_q <= 8'd0;
      replay_q <= 8'd0;
      kill_q <= 40'd0;
    end else begin
      issue_q <= issue_valid;
      replay_q <= replay;
      kill_q <= kill_count;
    end
  end

  // Counters 0 to 7 count issues, 8 to 15 kills and 16 to 23 replays
  wire [767:0] count_flat;
  wire [23:0]  pending_flat;

  genvar c;
  generate
    for (c = 0; c < 24; c = c + 1) begin : g_counter
      wire [4:0] step;

      if (c < 8) begin : g_issue
        assign step = {4'd0, issue_q[c]};
      end else if (c < 16) begin : g_kill
        assign step = kill_q[5*(c-8) +: 5];
      end else begin : g_replay
        assign step = {4'd0, replay_q[c-16]};
      end

      // Carries between the bytes are registered, so no carry runs through
      // more than one byte in a cycle. A read waits while one is pending.
      reg [31:0] count_q;
      reg [3:1]  carry_q;

      wire [8:0] byte0_sum = {1'b0, count_q[7:0]} + {4'd0, step};
      wire [8:0] byte1_sum = {1'b0, count_q[15:8]} + {8'd0, carry_q[1]};
      wire [8:0] byte2_sum = {1'b0, count_q[23:16]} + {8'd0, carry_q[2]};
      wire [7:0] byte3_sum = count_q[31:24] + {7'd0, carry_q[3]};

      wire counter_clk;

      iq_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | clear | (step != 5'd0) | (carry_q != 3'd0)),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );

      // An event in the cycle of a clear is lost
      always @(posedge counter_clk) begin
        if (reset | clear) begin
          count_q <= 32'd0;
          carry_q <= 3'd0;
        end else begin
          count_q <= {byte3_sum, byte2_sum[7:0], byte1_sum[7:0], byte0_sum[7:0]};
          carry_q <= {byte2_sum[8], byte1_sum[8], byte0_sum[8]};
        end
      end

      assign pending_flat[c] = |carry_q;
      assign count_flat[32*c +: 32] = count_q;
    end
  endgenerate

  // Select the counter that the bus reads
  // Each slice's three counters are selected first, next to them, so that
  // one word a slice crosses the spine rather than every counter's bits.
  // Counters 24 to 31 do not exist and read as 0.
  reg [255:0] slice_data;
  reg [7:0]   slice_pending;
  integer s;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      case (read_index[4:3])
        2'd0: begin
          slice_data[32*s +: 32] = count_flat[32*s +: 32];
          slice_pending[s] = pending_flat[s];
        end
        2'd1: begin
          slice_data[32*s +: 32] = count_flat[32*(s+8) +: 32];
          slice_pending[s] = pending_flat[s+8];
        end
        2'd2: begin
          slice_data[32*s +: 32] = count_flat[32*(s+16) +: 32];
          slice_pending[s] = pending_flat[s+16];
        end
        default: begin
          slice_data[32*s +: 32] = 32'd0;
          slice_pending[s] = 1'b0;
        end
      endcase
    end
  end

  always @(*) begin
    read_data = slice_data[32*read_index[2:0] +: 32];
    read_pending = slice_pending[read_index[2:0]];
  end

endmodule

// Rename lane FIFO
module iq_lane_fifo (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         lane_valid,
  input  wire [89:0]  lane_word,
  input  wire         pop,
  input  wire         initial_credit,
  input  wire [7:0]   bus_valid,
  input  wire [63:0]  bus_tag,
  input  wire [127:0] bus_vector,
  input  wire [15:0]  bus_latency,
  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,
  output wire         stay_valid,
  output wire         stay_load,
  output wire         move_valid,
  output wire         move_load,
  output wire [89:0]  head_word,
  output reg          credit
);

  reg  [3:0] valid_q;
  reg  [1:0] write_ptr_q;
  reg  [1:0] read_ptr_q;

  wire write = lane_valid & ~reset;

  // Update the arriving word in its own cycle
  wire [89:0] lane_next;

  iq_top_word_update u_lane_update (
    .word        (lane_word),
    .bus_valid   (bus_valid),
    .bus_tag     (bus_tag),
    .bus_vector  (bus_vector),
    .bus_latency (bus_latency),
    .kill_mask   (kill_mask),
    .clear_mask  (clear_mask),
    .next_word   (lane_next)
  );

  // Store the words
  wire [359:0] word_flat;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_word
      wire write_here = write & (write_ptr_q == w);

      // Tags and payload are written once, and the source state moves every
      // cycle while the word is held
      wire fixed_clk;
      wire state_clk;

      iq_clock_gate u_fixed_gate (
        .clk       (clk),
        .enable    (write_here),
        .scan_en   (scan_en),
        .gated_clk (fixed_clk)
      );

      iq_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (write_here | valid_q[w]),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
      );

      reg [51:0] fixed_q;
      reg [37:0] state_q;

      always @(posedge fixed_clk) begin
        fixed_q <= {lane_next[70:63], lane_next[43:0]};
      end

      wire [89:0] word = {state_q[37:19], fixed_q[51:44], state_q[18:0], fixed_q[43:0]};
      // Only the source state of the update is stored back
      /* verilator lint_off UNUSEDSIGNAL */
      wire [89:0] word_next;
      /* verilator lint_on UNUSEDSIGNAL */

      iq_top_word_update u_update (
        .word        (word),
        .bus_valid   (bus_valid),
        .bus_tag     (bus_tag),
        .bus_vector  (bus_vector),
        .bus_latency (bus_latency),
        .kill_mask   (kill_mask),
        .clear_mask  (clear_mask),
        .next_word   (word_next)
      );

      // An empty word is clocked only by a write, so the select can come
      // from the valid flop and the late lane valid reaches only the gate.
      always @(posedge state_clk) begin
        if (valid_q[w]) begin
          state_q <= {word_next[89:71], word_next[62:44]};
        end else begin
          state_q <= {lane_next[89:71], lane_next[62:44]};
        end
      end

      assign word_flat[90*w +: 90] = word;
    end
  endgenerate

  // Track the occupied words
  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 4'd0;
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
    end else begin
      valid_q <= (valid_q & ~({3'd0, pop} << read_ptr_q)) | ({3'd0, write} << write_ptr_q);
      write_ptr_q <= write_ptr_q + {1'b0, write};
      read_ptr_q <= read_ptr_q + {1'b0, pop};
    end
  end

  // Give dispatch the head's flags for the next cycle both ways, with and
  // without a pop, so that it can hold them in its own candidate order
  wire [1:0] next_ptr = read_ptr_q + 2'd1;

  assign stay_valid = valid_q[read_ptr_q] | (write & (write_ptr_q == read_ptr_q));
  assign stay_load = valid_q[read_ptr_q] ? word_flat[90*read_ptr_q + 35] : lane_word[35];
  assign move_valid = valid_q[next_ptr] | (write & (write_ptr_q == next_ptr));
  assign move_load = valid_q[next_ptr] ? word_flat[90*next_ptr + 35] : lane_word[35];

  // Present the head as it stands, since the slice applies this cycle's buses and masks
  assign head_word = word_flat[90*read_ptr_q +: 90];

  // Return a credit the cycle after a word leaves. A word sent on the first
  // initial credit can leave in time to meet the last initial credit on the
  // port, so the second of the two is held back a cycle rather than lost.
  reg credit_owed_q;

  always @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
      credit_owed_q <= 1'b0;
    end else begin
      credit <= pop | initial_credit | credit_owed_q;
      credit_owed_q <= (pop & initial_credit) | (credit_owed_q & (pop | initial_credit));
    end
  end

endmodule

// Counter carry check
module counter_carry (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [7:0]  issue_valid,
  input  wire [7:0]  replay,
  input  wire [39:0] kill_count,
  input  wire        clear,
  input  wire [4:0]  read_index
);

  // Clock that toggles in every step of the solver
  reg start = 1'b1;
  reg clk_last;

  always @($global_clock) begin
    start <= 1'b0;
    clk_last <= clk;
  end

  always @* begin
    if (start)
      assume (!clk);
    else
      assume (clk != clk_last);
  end

  // Begin with two clk cycles without events
  // The references take the counters' values in cycle 2. The quiet cycles
  // before it let a register that only a faulted copy has settle, so that a
  // counterexample on that copy starts from a state the copy can reach.
  reg [1:0] cycles = 2'd0;

  always @(posedge clk) begin
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;
  end

  wire quiet = (cycles < 2'd2);
  wire taking = (cycles == 2'd2);
  wire checking = (cycles == 2'd3);

  always @* begin
    if (quiet)
      assume (issue_valid == 8'd0 && replay == 8'd0 && kill_count == 40'd0);
  end

  // Counters with their event registers, values and carries brought out
  wire [31:0]  read_data;
  wire         read_pending;
  wire [7:0]   issue_q;
  wire [7:0]   replay_q;
  wire [39:0]  kill_q;
  wire [767:0] count_flat;
  wire [71:0]  carry_flat;

  iq_counters dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .replay       (replay),
    .kill_count   (kill_count),
    .clear        (clear),
    .read_index   (read_index),
    .read_data    (read_data),
    .read_pending (read_pending),
    .issue_q      (issue_q),
    .replay_q     (replay_q),
    .kill_q       (kill_q),
    .count_flat   (count_flat),
    .\g_counter[0].carry_q (carry_flat[2:0]),
    .\g_counter[1].carry_q (carry_flat[5:3]),
    .\g_counter[2].carry_q (carry_flat[8:6]),
    .\g_counter[3].carry_q (carry_flat[11:9]),
    .\g_counter[4].carry_q (carry_flat[14:12]),
    .\g_counter[5].carry_q (carry_flat[17:15]),
    .\g_counter[6].carry_q (carry_flat[20:18]),
    .\g_counter[7].carry_q (carry_flat[23:21]),
    .\g_counter[8].carry_q (carry_flat[26:24]),
    .\g_counter[9].carry_q (carry_flat[29:27]),
    .\g_counter[10].carry_q (carry_flat[32:30]),
    .\g_counter[11].carry_q (carry_flat[35:33]),
    .\g_counter[12].carry_q (carry_flat[38:36]),
    .\g_counter[13].carry_q (carry_flat[41:39]),
    .\g_counter[14].carry_q (carry_flat[44:42]),
    .\g_counter[15].carry_q (carry_flat[47:45]),
    .\g_counter[16].carry_q (carry_flat[50:48]),
    .\g_counter[17].carry_q (carry_flat[53:51]),
    .\g_counter[18].carry_q (carry_flat[56:54]),
    .\g_counter[19].carry_q (carry_flat[59:57]),
    .\g_counter[20].carry_q (carry_flat[62:60]),
    .\g_counter[21].carry_q (carry_flat[65:63]),
    .\g_counter[22].carry_q (carry_flat[68:66]),
    .\g_counter[23].carry_q (carry_flat[71:69])
  );

  // Register the events as the slices present them
  reg [7:0]  issue_event;
  reg [7:0]  replay_event;
  reg [39:0] kill_event;

  always @(posedge clk) begin
    if (reset) begin
      issue_event <= 8'd0;
      replay_event <= 8'd0;
      kill_event <= 40'd0;
    end else begin
      issue_event <= issue_valid;
      replay_event <= replay;
      kill_event <= kill_count;
    end
  end

  // Start with no event registered and no carry pending
  always @* begin
    if (start)
      assume (issue_q == 8'd0 && replay_q == 8'd0 && kill_q == 40'd0 && carry_flat == 72'd0);
  end

  // Check the event registers
  always @* begin
    if (!quiet) begin
      assert (issue_q == issue_event);
      assert (replay_q == replay_event);
      assert (kill_q == kill_event);
    end
  end

  // Reference counts, each a plain 32-bit sum
  wire [767:0] reference_flat;

  genvar c;
  generate
    for (c = 0; c < 24; c = c + 1) begin : g_check
      wire [31:0] step;

      if (c < 8) begin : g_issue
        assign step = {31'd0, issue_event[c]};
      end else if (c < 16) begin : g_kill
        assign step = {27'd0, kill_event[5*(c-8) +: 5]};
      end else begin : g_replay
        assign step = {31'd0, replay_event[c-16]};
      end

      reg  [31:0] reference;
      wire [31:0] count = count_flat[32*c +: 32];
      wire [3:1]  carry = carry_flat[3*c +: 3];
      wire        pending = (carry != 3'd0);

      always @(posedge clk) begin
        if (reset | clear)
          reference <= 32'd0;
        else
          reference <= reference + step;
      end

      assign reference_flat[32*c +: 32] = reference;

      // Take any value that a counter can hold with no carry pending
      always @* begin
        if (taking)
          assume (!pending && count == reference);
      end

      // Count cycles in a row with a carry pending, up to 3
      reg [1:0] pending_cycles;

      always @(posedge clk) begin
        if (!pending)
          pending_cycles <= 2'd0;
        else if (pending_cycles != 2'd3)
          pending_cycles <= pending_cycles + 2'd1;
      end

      // Check the counter with its carries on their way
      always @* begin
        if (checking) begin
          assert (count + {carry[3], 7'd0, carry[2], 7'd0, carry[1], 8'd0} == reference);
          assert (pending_cycles != 2'd3 || !pending);
        end
      end

      // Check where a carry can be
      // A first byte that has just wrapped holds at most 30 (255 + 31 - 256)
      // and grows by at most 31 a cycle, so it cannot wrap again before the
      // carry has left the top byte. They make the bound of three cycles inductive.
      always @* begin
        if (checking) begin
          assert ($onehot0(carry));
          if (carry[1])
            assert (pending_cycles == 2'd0 && count[7:0] <= 8'd30);
          if (carry[2])
            assert (pending_cycles == 2'd1 && count[7:0] <= 8'd61);
          if (carry[3])
            assert (pending_cycles == 2'd2 && count[7:0] <= 8'd92);
        end
      end
    end
  endgenerate

  // Check the bus's view: a value the reference holds, or a read that waits
  wire [1023:0] reference_all = {256'd0, reference_flat};
  wire [31:0]   reference_read = reference_all[32*read_index +: 32];

  always @* begin
    if (checking) begin
      assert (read_pending == (read_data != reference_read));
      if (read_index >= 5'd24)
        assert (!read_pending);
    end
  end

endmodule

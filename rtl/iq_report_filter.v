// Load report filter and masks
module iq_report_filter (
  input  wire         clk,
  input  wire         reset,
  input  wire [2:0]   report_valid,
  input  wire [11:0]  report_column,
  input  wire [5:0]   report_status,
  input  wire [2:0]   issue_valid,
  input  wire [62:0]  issue_fields,
  output reg  [15:0]  kill_mask,
  output reg  [15:0]  clear_mask,
  output reg  [15:0]  kill_applied,
  output reg  [15:0]  clear_applied
);

  // Report registers
  reg [2:0]  report_valid_q;
  reg [11:0] report_column_q;
  reg [5:0]  report_status_q;

  always @(posedge clk) begin
    if (reset) begin
      report_valid_q <= 3'd0;
    end else begin
      report_valid_q <= report_valid;
    end
  end

  always @(posedge clk) begin
    report_column_q <= report_column;
    report_status_q <= report_status;
  end

  // Issue history of the load ports, six deep
  reg [17:0]  held_load_q;
  reg [17:0]  held_cancelled_q;
  reg [71:0]  held_column_q;
  reg [287:0] held_vector_q;

  reg [2:0]  enter_load;
  reg [2:0]  enter_cancelled;
  reg [11:0] enter_column;
  reg [47:0] enter_vector;

  integer n;
  integer d;

  // Apply this cycle's masks to the arriving issues
  always @(*) begin
    for (n = 0; n < 3; n = n + 1) begin
      enter_load[n] = issue_valid[n] & issue_fields[21*n];
      enter_column[4*n +: 4] = issue_fields[21*n + 1 +: 4];
      enter_cancelled[n] = |(issue_fields[21*n + 5 +: 16] & kill_applied);
      enter_vector[16*n +: 16] = issue_fields[21*n + 5 +: 16] & ~clear_applied;
    end
  end

  // Shift the history, applying this cycle's masks to every held issue
  always @(posedge clk) begin
    if (reset) begin
      held_load_q <= 18'd0;
    end else begin
      for (n = 0; n < 3; n = n + 1) begin
        held_load_q[6*n] <= enter_load[n];
        for (d = 1; d < 6; d = d + 1) begin
          held_load_q[6*n + d] <= held_load_q[6*n + d - 1];
        end
      end
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 3; n = n + 1) begin
      held_cancelled_q[6*n] <= enter_cancelled[n];
      held_column_q[24*n +: 4] <= enter_column[4*n +: 4];
      held_vector_q[96*n +: 16] <= enter_vector[16*n +: 16];
      for (d = 1; d < 6; d = d + 1) begin
        held_cancelled_q[6*n + d] <= held_cancelled_q[6*n + d - 1] | (|(held_vector_q[96*n + 16*(d-1) +: 16] & kill_applied));
        held_column_q[24*n + 4*d +: 4] <= held_column_q[24*n + 4*(d-1) +: 4];
        held_vector_q[96*n + 16*d +: 16] <= held_vector_q[96*n + 16*(d-1) +: 16] & ~clear_applied;
      end
    end
  end

  // Accept a report whose issue was a load with that column and is still live
  reg [2:0] accepted;

  always @(*) begin
    kill_mask = 16'd0;
    clear_mask = 16'd0;
    for (n = 0; n < 3; n = n + 1) begin
      accepted[n] = report_valid_q[n] & held_load_q[6*n + 5] & ~held_cancelled_q[6*n + 5];
      accepted[n] = accepted[n] & (held_column_q[24*n + 20 +: 4] == report_column_q[4*n +: 4]);
      accepted[n] = accepted[n] & ~(|(held_vector_q[96*n + 80 +: 16] & kill_applied));
      if (accepted[n] & (report_status_q[2*n +: 2] == 2'd0)) begin
        clear_mask = clear_mask | (16'd1 << report_column_q[4*n +: 4]);
      end
      if (accepted[n] & (report_status_q[2*n +: 2] != 2'd0)) begin
        kill_mask = kill_mask | (16'd1 << report_column_q[4*n +: 4]);
      end
    end
  end

  // Hold the masks for the stages on the way in, in step with the slices
  always @(posedge clk) begin
    if (reset) begin
      kill_applied <= 16'd0;
      clear_applied <= 16'd0;
    end else begin
      kill_applied <= kill_mask;
      clear_applied <= clear_mask;
    end
  end

endmodule

// Dispatch steering and crossbar
module iq_dispatch (
  input  wire         clk,
  input  wire         reset,
  input  wire [7:0]   stay_valid,
  input  wire [7:0]   stay_load,
  input  wire [7:0]   move_valid,
  input  wire [7:0]   move_load,
  input  wire [719:0] head_word,
  input  wire [39:0]  free_count,
  input  wire [11:0]  lowest_free,
  input  wire [2:0]   free_above,
  output reg  [7:0]   pop,
  output reg  [7:0]   disp_valid,
  output reg  [975:0] disp_data,
  output reg  [31:0]  disp_column,
  output reg  [2:0]   loads_went
);

  // Rotation pointer, kept one-hot. The copy that turns the choice back to
  // lanes sits on the latest path, so it has its own flops.
  reg [7:0] pointer_q;
  reg [7:0] pointer_back_q;

  // Slice availability and the dispatches that free_count does not show yet
  reg [7:0] available_q;
  reg [7:0] sent_1_q;
  reg [7:0] sent_2_q;

  // Lane heads held in candidate order
  reg [7:0] cand_valid_q;
  reg [7:0] cand_load_q;

  integer i;
  integer j;
  integer p;
  integer s;

  // Count the available slices, in all and among the load slices
  reg [3:0] available_count;
  reg [1:0] load_slice_count;

  always @(*) begin
    available_count = 4'd0;
    for (s = 0; s < 8; s = s + 1) begin
      available_count = available_count + {3'd0, available_q[s]};
    end
    load_slice_count = {1'b0, available_q[0]} + {1'b0, available_q[1]};
    load_slice_count = load_slice_count + {1'b0, available_q[2]};
  end

  // Rank each slice from the bottom (loads) and from the top (other ops)
  reg [2:0] rank_low [0:7];
  reg [2:0] rank_high [0:7];

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      rank_low[s] = 3'd0;
      rank_high[s] = 3'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (i < s) begin
          rank_low[s] = rank_low[s] + {2'd0, available_q[i]};
        end
        if (i > s) begin
          rank_high[s] = rank_high[s] + {2'd0, available_q[i]};
        end
      end
    end
  end

  // Count the loads and other ops ahead of each candidate
  reg [2:0] loads_before [0:7];
  reg [2:0] others_before [0:7];

  always @(*) begin
    loads_before[0] = 3'd0;
    others_before[0] = 3'd0;
    for (j = 1; j < 8; j = j + 1) begin
      loads_before[j] = loads_before[j-1] + {2'd0, cand_load_q[j-1]};
      others_before[j] = others_before[j-1] + {2'd0, ~cand_load_q[j-1]};
    end
  end

  // Decide which candidates go, stopping at the first that cannot
  reg [7:0] cand_ok;
  reg [7:0] cand_go;
  reg [2:0] load_room;

  always @(*) begin
    for (i = 0; i < 3; i = i + 1) begin
      load_room[i] = ({30'd0, load_slice_count} > i) & free_above[i];
    end
    for (j = 0; j < 8; j = j + 1) begin
      cand_ok[j] = cand_valid_q[j] & ({28'd0, available_count} > j);
      if (cand_load_q[j]) begin
        cand_ok[j] = cand_ok[j] & (((loads_before[j] == 3'd0) & load_room[0]) | ((loads_before[j] == 3'd1) & load_room[1]) | ((loads_before[j] == 3'd2) & load_room[2]));
      end
    end
    cand_go[0] = cand_ok[0];
    for (j = 1; j < 8; j = j + 1) begin
      cand_go[j] = cand_go[j-1] & cand_ok[j];
    end
  end

  // Match each slice to the candidate that takes it
  reg [63:0] slice_cand;
  reg [63:0] slice_lane;
  reg [7:0]  slice_load;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      slice_load[s] = 1'b0;
      for (j = 0; j < 8; j = j + 1) begin
        if (cand_load_q[j]) begin
          slice_cand[8*s + j] = cand_go[j] & available_q[s] & (s < 3) & (loads_before[j] == rank_low[s]);
        end else begin
          slice_cand[8*s + j] = cand_go[j] & available_q[s] & (others_before[j] == rank_high[s]);
        end
        slice_load[s] = slice_load[s] | (slice_cand[8*s + j] & cand_load_q[j]);
      end
    end
  end

  // Rotate the choice back to lanes
  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      disp_valid[s] = |slice_cand[8*s +: 8];
      for (i = 0; i < 8; i = i + 1) begin
        slice_lane[8*s + i] = 1'b0;
        for (p = 0; p < 8; p = p + 1) begin
          slice_lane[8*s + i] = slice_lane[8*s + i] | (pointer_back_q[p] & slice_cand[8*s + ((i + 8 - p) % 8)]);
        end
      end
    end
    for (i = 0; i < 8; i = i + 1) begin
      pop[i] = 1'b0;
      for (p = 0; p < 8; p = p + 1) begin
        pop[i] = pop[i] | (pointer_back_q[p] & cand_go[(i + 8 - p) % 8]);
      end
    end
  end

  // Crossbar into the dispatch ports
  always @(*) begin
    disp_data = 976'd0;
    for (s = 0; s < 8; s = s + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        disp_data[122*s +: 90] = disp_data[122*s +: 90] | ({90{slice_lane[8*s + i]}} & head_word[90*i +: 90]);
      end
    end
  end

  // Give a load the column of its rank, and other ops column 0
  always @(*) begin
    disp_column = 32'd0;
    for (s = 0; s < 3; s = s + 1) begin
      if (slice_load[s] & (rank_low[s] == 3'd0)) begin
        disp_column[4*s +: 4] = lowest_free[3:0];
      end
      if (slice_load[s] & (rank_low[s] == 3'd1)) begin
        disp_column[4*s +: 4] = lowest_free[7:4];
      end
      if (slice_load[s] & (rank_low[s] == 3'd2)) begin
        disp_column[4*s +: 4] = lowest_free[11:8];
      end
    end
  end

  // Tell the allocator which of the three lowest free columns went, straight
  // from the go bits so that the free list does not wait for the slice match
  always @(*) begin
    loads_went = 3'd0;
    for (j = 0; j < 8; j = j + 1) begin
      for (i = 0; i < 3; i = i + 1) begin
        loads_went[i] = loads_went[i] | (cand_go[j] & cand_load_q[j] & ({29'd0, loads_before[j]} == i));
      end
    end
  end

  // Advance the pointer by the number that went
  reg [7:0] pointer_next;
  reg [8:0] went_count;

  always @(*) begin
    went_count[0] = ~cand_go[0];
    for (j = 1; j < 8; j = j + 1) begin
      went_count[j] = cand_go[j-1] & ~cand_go[j];
    end
    went_count[8] = cand_go[7];
    pointer_next = 8'd0;
    for (j = 0; j < 9; j = j + 1) begin
      pointer_next = pointer_next | ({8{went_count[j]}} & ((pointer_q << (j % 8)) | (pointer_q >> ((8 - j) % 8))));
    end
  end

  // Order the heads of the next cycle as candidates. Each lane's flags are
  // taken with or without its pop, then the order moves on by the number
  // that went.
  reg [7:0] cand_stay_valid;
  reg [7:0] cand_stay_load;
  reg [7:0] cand_move_valid;
  reg [7:0] cand_move_load;
  reg [7:0] head_valid_next;
  reg [7:0] head_load_next;
  reg [7:0] cand_valid_next;
  reg [7:0] cand_load_next;

  always @(*) begin
    cand_stay_valid = 8'd0;
    cand_stay_load = 8'd0;
    cand_move_valid = 8'd0;
    cand_move_load = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      for (p = 0; p < 8; p = p + 1) begin
        cand_stay_valid[j] = cand_stay_valid[j] | (pointer_q[p] & stay_valid[(p + j) % 8]);
        cand_stay_load[j] = cand_stay_load[j] | (pointer_q[p] & stay_load[(p + j) % 8]);
        cand_move_valid[j] = cand_move_valid[j] | (pointer_q[p] & move_valid[(p + j) % 8]);
        cand_move_load[j] = cand_move_load[j] | (pointer_q[p] & move_load[(p + j) % 8]);
      end
    end
    head_valid_next = (cand_go & cand_move_valid) | (~cand_go & cand_stay_valid);
    head_load_next = (cand_go & cand_move_load) | (~cand_go & cand_stay_load);
    cand_valid_next = 8'd0;
    cand_load_next = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      for (i = 0; i < 9; i = i + 1) begin
        cand_valid_next[j] = cand_valid_next[j] | (went_count[i] & head_valid_next[(j + i) % 8]);
        cand_load_next[j] = cand_load_next[j] | (went_count[i] & head_load_next[(j + i) % 8]);
      end
    end
  end

  // Estimate availability for the next cycle, leaving only the late
  // dispatch decision after the subtraction
  reg [7:0] available_next;
  reg [1:0] pending;
  reg [4:0] count;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      pending = {1'b0, sent_1_q[s]} + {1'b0, sent_2_q[s]};
      count = free_count[5*s +: 5];
      available_next[s] = (count >= ({3'd0, pending} + 5'd2)) | ((count >= ({3'd0, pending} + 5'd1)) & ~disp_valid[s]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pointer_q <= 8'd1;
      pointer_back_q <= 8'd1;
      cand_valid_q <= 8'd0;
      cand_load_q <= 8'd0;
      available_q <= 8'd0;
      sent_1_q <= 8'd0;
      sent_2_q <= 8'd0;
    end else begin
      pointer_q <= pointer_next;
      pointer_back_q <= pointer_next;
      cand_valid_q <= cand_valid_next;
      cand_load_q <= cand_load_next;
      available_q <= available_next;
      sent_1_q <= disp_valid;
      sent_2_q <= sent_1_q;
    end
  end

endmodule

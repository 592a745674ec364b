// Load steering check of the dispatch
module dispatch_steer (
  input  wire         clk,
  input  wire         reset,
  input  wire [7:0]   lane_valid,
  input  wire [719:0] lane_word,
  input  wire [39:0]  free_count,
  input  wire [11:0]  lowest_free,
  input  wire [2:0]   free_above,
  input  wire [7:0]   bus_valid,
  input  wire [63:0]  bus_tag,
  input  wire [127:0] bus_vector,
  input  wire [15:0]  bus_latency,
  input  wire [15:0]  kill_applied,
  input  wire [15:0]  clear_applied
);

  // Initial credits, from the top's own lines
`include "startup_credit.vh"

  // Lane FIFOs as the top connects them
  wire [7:0]   lane_credit;
  wire [7:0]   stay_valid;
  wire [7:0]   stay_load;
  wire [7:0]   move_valid;
  wire [7:0]   move_load;
  wire [719:0] head_word;
  wire [7:0]   pop;
  wire [368:0] fifo_state [0:7];

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_lane
      iq_lane_fifo u_fifo (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .lane_valid     (lane_valid[n]),
        .lane_word      (lane_word[90*n +: 90]),
        .pop            (pop[n]),
        .initial_credit (initial_credit),
        .bus_valid      (bus_valid),
        .bus_tag        (bus_tag),
        .bus_vector     (bus_vector),
        .bus_latency    (bus_latency),
        .kill_mask      (kill_applied),
        .clear_mask     (clear_applied),
        .stay_valid     (stay_valid[n]),
        .stay_load      (stay_load[n]),
        .move_valid     (move_valid[n]),
        .move_load      (move_load[n]),
        .head_word      (head_word[90*n +: 90]),
        .credit         (lane_credit[n]),
        .state          (fifo_state[n])
      );
    end
  endgenerate

  // Dispatch, with the free counts and columns left free
  wire [7:0]   disp_valid;
  wire [975:0] disp_data;
  wire [31:0]  disp_column;
  wire [2:0]   loads_went;
  wire [31:0]  dispatch_state;

  iq_dispatch u_dispatch (
    .clk         (clk),
    .reset       (reset),
    .stay_valid  (stay_valid),
    .stay_load   (stay_load),
    .move_valid  (move_valid),
    .move_load   (move_load),
    .head_word   (head_word),
    .free_count  (free_count),
    .lowest_free (lowest_free),
    .free_above  (free_above),
    .pop         (pop),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_column (disp_column),
    .loads_went  (loads_went),
    .state       (dispatch_state)
  );

  // Start in reset (Perch-IQ interface, Resets)
  reg first_step = 1'b1;

  always @(posedge clk) first_step <= 1'b0;

  always @* begin
    if (first_step) assume (reset);
  end

  // Send a lane word only on a held credit
  // Perch-IQ interface, Credit protocol: rename starts with no credits and
  // counts those returned on its lane, and none is returned in reset.
  reg [3:0] credits [0:7];
  integer lane;

  always @(posedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (reset)
        credits[lane] <= 4'd0;
      else
        credits[lane] <= credits[lane] + {3'd0, lane_credit[lane]} - {3'd0, lane_valid[lane]};
    end
  end

`ifndef FREE_LANES
  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (lane_valid[lane]) assume (!first_step && credits[lane] != 4'd0);
    end
  end
`endif

  // Name the registers of the dispatch and the FIFOs
  wire [7:0] pointer = dispatch_state[31:24];
  wire [7:0] pointer_back = dispatch_state[23:16];
  wire [7:0] cand_valid = dispatch_state[15:8];
  wire [7:0] cand_load = dispatch_state[7:0];

  reg [1:0] read_ptr [0:7];
  reg [1:0] write_ptr [0:7];
  reg [3:0] fifo_valid [0:7];
  reg [3:0] fifo_load [0:7];
  reg       owed [0:7];
  reg [2:0] held [0:7];
  reg [2:0] initial_left;
  integer   w;

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      owed[lane] = fifo_state[lane][368];
      read_ptr[lane] = fifo_state[lane][367:366];
      write_ptr[lane] = fifo_state[lane][365:364];
      fifo_valid[lane] = fifo_state[lane][363:360];
      for (w = 0; w < 4; w = w + 1) fifo_load[lane][w] = fifo_state[lane][90*w + 35];
      held[lane] = {2'd0, fifo_valid[lane][0]} + {2'd0, fifo_valid[lane][1]} + {2'd0, fifo_valid[lane][2]} + {2'd0, fifo_valid[lane][3]};
    end
    initial_left = (startup_q <= 5'd15) ? 3'd4 : (startup_q <= 5'd18) ? 3'(5'd19 - startup_q) : 3'd0;
  end

  // Check the invariants that carry the induction
  // Every lane holds its words from the read pointer on, the credits with
  // rename, in the FIFO, on their way back and still to come add up to at
  // most four, and each candidate's flags are those of its lane's head.
  // Without the credit rule they fail, so the faulted run drops them.
  integer p;
  integer j;
  integer s;

`ifndef FREE_LANES
  always @* begin
    if (!first_step) begin
      assert (startup_q <= 5'd20);
      assert (pointer == pointer_back);
      assert ($onehot(pointer));
      for (lane = 0; lane < 8; lane = lane + 1) begin
        for (w = 0; w < 4; w = w + 1) begin
          assert (fifo_valid[lane][w] == ({1'b0, 2'(w - read_ptr[lane])} < held[lane]));
        end
        assert (write_ptr[lane] == 2'(read_ptr[lane] + held[lane][1:0]));
        assert ({1'b0, credits[lane]} + {2'd0, held[lane]} + {4'd0, lane_credit[lane]} + {4'd0, owed[lane]}
                + {2'd0, initial_left} <= 5'd4);
      end
      for (p = 0; p < 8; p = p + 1) begin
        if (pointer[p]) begin
          for (j = 0; j < 8; j = j + 1) begin
            assert (cand_valid[j] == fifo_valid[(p + j) % 8][read_ptr[(p + j) % 8]]);
            if (cand_valid[j]) assert (cand_load[j] == fifo_load[(p + j) % 8][read_ptr[(p + j) % 8]]);
          end
        end
      end
    end
  end
`endif

  // Send no load to slices 3 to 7 outside reset
  always @* begin
    if (!first_step && !reset) begin
      for (s = 3; s < 8; s = s + 1) begin
        if (disp_valid[s]) assert (!disp_data[122*s + 35]);
      end
    end
  end

endmodule

// Perch-IQ scheduler top
module iq_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  // Rename lanes, whose bits 121:90 are reserved and never read
  input  wire         rn0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn0_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn0_credit,
  input  wire         rn1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn1_credit,
  input  wire         rn2_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn2_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn2_credit,
  input  wire         rn3_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn3_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn3_credit,
  input  wire         rn4_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn4_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn4_credit,
  input  wire         rn5_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn5_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn5_credit,
  input  wire         rn6_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn6_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn6_credit,
  input  wire         rn7_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] rn7_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         rn7_credit,

  // Issue ports
  output wire         iss0_valid,
  output wire [71:0]  iss0_data,
  output wire         iss1_valid,
  output wire [71:0]  iss1_data,
  output wire         iss2_valid,
  output wire [71:0]  iss2_data,
  output wire         iss3_valid,
  output wire [71:0]  iss3_data,
  output wire         iss4_valid,
  output wire [71:0]  iss4_data,
  output wire         iss5_valid,
  output wire [71:0]  iss5_data,
  output wire         iss6_valid,
  output wire [71:0]  iss6_data,
  output wire         iss7_valid,
  output wire [71:0]  iss7_data,

  // Load pipe reports
  input  wire         ld0_valid,
  input  wire [3:0]   ld0_column,
  input  wire [1:0]   ld0_status,
  input  wire         ld1_valid,
  input  wire [3:0]   ld1_column,
  input  wire [1:0]   ld1_status,
  input  wire         ld2_valid,
  input  wire [3:0]   ld2_column,
  input  wire [1:0]   ld2_status,

  // AHB-Lite slave
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  // Scan
  input  wire         scan_en,
  // The top's own chains are stitched after synthesis, so bits 40:32 stay open here
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [40:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [40:0]  scan_out
);


  // Core reset: two synchronizer flops, then one stage that matches the
  // register at every slice edge
  wire core_reset_n_sync;
  reg  core_reset_n_q;

  iq_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (core_reset_n_sync)
  );

  always @(posedge clk) begin
    core_reset_n_q <= core_reset_n_sync;
  end

  wire reset = ~core_reset_n_q;

  // Each reset seen in the other clock, for the counter handshake
  wire fabric_reset_n;
  wire fabric_reset_n_in_core;
  wire core_reset_n_in_fabric;

  iq_reset_sync u_fabric_reset_sync (
    .clk           (hclk),
    .reset_n_async (hresetn),
    .reset_n       (fabric_reset_n)
  );

  iq_reset_sync u_fabric_reset_to_core (
    .clk           (clk),
    .reset_n_async (hresetn),
    .reset_n       (fabric_reset_n_in_core)
  );

  iq_reset_sync u_core_reset_to_fabric (
    .clk           (hclk),
    .reset_n_async (rst_n),
    .reset_n       (core_reset_n_in_fabric)
  );

  // Gather the slice outputs
  wire [39:0]  free_count;
  wire [7:0]   bus_valid;
  wire [63:0]  bus_tag;
  wire [127:0] bus_vector;
  wire [15:0]  bus_latency;
  wire [7:0]   event_replay;
  wire [39:0]  event_kill_count;
  wire [7:0]   issue_valid = {iss7_valid, iss6_valid, iss5_valid, iss4_valid, iss3_valid, iss2_valid, iss1_valid, iss0_valid};

  // Give each slice the other seven buses in increasing slice order
  wire [55:0]  wk_in_valid;
  wire [447:0] wk_in_tag;
  wire [895:0] wk_in_vector;
  wire [111:0] wk_in_latency;

  genvar s;
  genvar b;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_remote
      for (b = 0; b < 7; b = b + 1) begin : g_bus
        localparam integer SOURCE = (b < s) ? b : b + 1;
        assign wk_in_valid[7*s + b] = bus_valid[SOURCE];
        assign wk_in_tag[56*s + 8*b +: 8] = bus_tag[8*SOURCE +: 8];
        assign wk_in_vector[112*s + 16*b +: 16] = bus_vector[16*SOURCE +: 16];
        assign wk_in_latency[14*s + 2*b +: 2] = bus_latency[2*SOURCE +: 2];
      end
    end
  endgenerate

  // Report filter, kill and clear masks
  wire [15:0] kill_mask;
  wire [15:0] clear_mask;
  wire [15:0] kill_applied;
  wire [15:0] clear_applied;

  iq_report_filter u_report_filter (
    .clk           (clk),
    .reset         (reset),
    .report_valid  ({ld2_valid, ld1_valid, ld0_valid}),
    .report_column ({ld2_column, ld1_column, ld0_column}),
    .report_status ({ld2_status, ld1_status, ld0_status}),
    .issue_valid   ({iss2_valid, iss1_valid, iss0_valid}),
    .issue_fields  ({iss2_data[71:51], iss1_data[71:51], iss0_data[71:51]}),
    .kill_mask     (kill_mask),
    .clear_mask    (clear_mask),
    .kill_applied  (kill_applied),
    .clear_applied (clear_applied)
  );

  // Return the four credits of every lane in cycles 16 to 19 after reset
  reg [4:0] startup_q;

  always @(posedge clk) begin
    if (reset) begin
      startup_q <= 5'd0;
    end else if (startup_q != 5'd20) begin
      startup_q <= startup_q + 5'd1;
    end
  end

  wire initial_credit = (startup_q >= 5'd15) & (startup_q <= 5'd18);

  // Lane FIFOs
  wire [7:0]   lane_valid = {rn7_valid, rn6_valid, rn5_valid, rn4_valid, rn3_valid, rn2_valid, rn1_valid, rn0_valid};
  wire [719:0] lane_word = {rn7_data[89:0], rn6_data[89:0], rn5_data[89:0], rn4_data[89:0], rn3_data[89:0], rn2_data[89:0], rn1_data[89:0], rn0_data[89:0]};
  wire [7:0]   lane_credit;
  wire [7:0]   stay_valid;
  wire [7:0]   stay_load;
  wire [7:0]   move_valid;
  wire [7:0]   move_load;
  wire [719:0] head_word;
  wire [7:0]   pop;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_lane
      iq_lane_fifo u_fifo (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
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
        .credit         (lane_credit[n])
      );
    end
  endgenerate

  assign {rn7_credit, rn6_credit, rn5_credit, rn4_credit, rn3_credit, rn2_credit, rn1_credit, rn0_credit} = lane_credit;

  // Column allocator
  wire [11:0] lowest_free;
  wire [2:0]  free_above;
  wire [2:0]  loads_went;

  iq_column_alloc u_column_alloc (
    .clk         (clk),
    .reset       (reset),
    .loads_went  (loads_went),
    .clear_next  (clear_mask),
    .lowest_free (lowest_free),
    .free_above  (free_above)
  );

  // Steering and crossbar
  wire [7:0]   disp_valid;
  wire [975:0] disp_data;
  wire [31:0]  disp_column;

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
    .loads_went  (loads_went)
  );

  // Slices

  iq_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .disp_valid       (disp_valid[0]),
    .disp_data        (disp_data[121:0]),
    .disp_column      (disp_column[3:0]),
    .free_count       (free_count[4:0]),
    .wk_out_valid     (bus_valid[0]),
    .wk_out_tag       (bus_tag[7:0]),
    .wk_out_vector    (bus_vector[15:0]),
    .wk_out_latency   (bus_latency[1:0]),
    .wk_in_valid      (wk_in_valid[6:0]),
    .wk_in_tag        (wk_in_tag[55:0]),
    .wk_in_vector     (wk_in_vector[111:0]),
    .wk_in_latency    (wk_in_latency[13:0]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss0_valid),
    .iss_data         (iss0_data),
    .event_replay     (event_replay[0]),
    .event_kill_count (event_kill_count[4:0])
  );

  iq_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .disp_valid       (disp_valid[1]),
    .disp_data        (disp_data[243:122]),
    .disp_column      (disp_column[7:4]),
    .free_count       (free_count[9:5]),
    .wk_out_valid     (bus_valid[1]),
    .wk_out_tag       (bus_tag[15:8]),
    .wk_out_vector    (bus_vector[31:16]),
    .wk_out_latency   (bus_latency[3:2]),
    .wk_in_valid      (wk_in_valid[13:7]),
    .wk_in_tag        (wk_in_tag[111:56]),
    .wk_in_vector     (wk_in_vector[223:112]),
    .wk_in_latency    (wk_in_latency[27:14]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss1_valid),
    .iss_data         (iss1_data),
    .event_replay     (event_replay[1]),
    .event_kill_count (event_kill_count[9:5])
  );

  iq_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .disp_valid       (disp_valid[2]),
    .disp_data        (disp_data[365:244]),
    .disp_column      (disp_column[11:8]),
    .free_count       (free_count[14:10]),
    .wk_out_valid     (bus_valid[2]),
    .wk_out_tag       (bus_tag[23:16]),
    .wk_out_vector    (bus_vector[47:32]),
    .wk_out_latency   (bus_latency[5:4]),
    .wk_in_valid      (wk_in_valid[20:14]),
    .wk_in_tag        (wk_in_tag[167:112]),
    .wk_in_vector     (wk_in_vector[335:224]),
    .wk_in_latency    (wk_in_latency[41:28]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss2_valid),
    .iss_data         (iss2_data),
    .event_replay     (event_replay[2]),
    .event_kill_count (event_kill_count[14:10])
  );

  iq_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .disp_valid       (disp_valid[3]),
    .disp_data        (disp_data[487:366]),
    .disp_column      (disp_column[15:12]),
    .free_count       (free_count[19:15]),
    .wk_out_valid     (bus_valid[3]),
    .wk_out_tag       (bus_tag[31:24]),
    .wk_out_vector    (bus_vector[63:48]),
    .wk_out_latency   (bus_latency[7:6]),
    .wk_in_valid      (wk_in_valid[27:21]),
    .wk_in_tag        (wk_in_tag[223:168]),
    .wk_in_vector     (wk_in_vector[447:336]),
    .wk_in_latency    (wk_in_latency[55:42]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss3_valid),
    .iss_data         (iss3_data),
    .event_replay     (event_replay[3]),
    .event_kill_count (event_kill_count[19:15])
  );

  iq_slice u_slice4 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .disp_valid       (disp_valid[4]),
    .disp_data        (disp_data[609:488]),
    .disp_column      (disp_column[19:16]),
    .free_count       (free_count[24:20]),
    .wk_out_valid     (bus_valid[4]),
    .wk_out_tag       (bus_tag[39:32]),
    .wk_out_vector    (bus_vector[79:64]),
    .wk_out_latency   (bus_latency[9:8]),
    .wk_in_valid      (wk_in_valid[34:28]),
    .wk_in_tag        (wk_in_tag[279:224]),
    .wk_in_vector     (wk_in_vector[559:448]),
    .wk_in_latency    (wk_in_latency[69:56]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss4_valid),
    .iss_data         (iss4_data),
    .event_replay     (event_replay[4]),
    .event_kill_count (event_kill_count[24:20])
  );

  iq_slice u_slice5 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .disp_valid       (disp_valid[5]),
    .disp_data        (disp_data[731:610]),
    .disp_column      (disp_column[23:20]),
    .free_count       (free_count[29:25]),
    .wk_out_valid     (bus_valid[5]),
    .wk_out_tag       (bus_tag[47:40]),
    .wk_out_vector    (bus_vector[95:80]),
    .wk_out_latency   (bus_latency[11:10]),
    .wk_in_valid      (wk_in_valid[41:35]),
    .wk_in_tag        (wk_in_tag[335:280]),
    .wk_in_vector     (wk_in_vector[671:560]),
    .wk_in_latency    (wk_in_latency[83:70]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss5_valid),
    .iss_data         (iss5_data),
    .event_replay     (event_replay[5]),
    .event_kill_count (event_kill_count[29:25])
  );

  iq_slice u_slice6 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .disp_valid       (disp_valid[6]),
    .disp_data        (disp_data[853:732]),
    .disp_column      (disp_column[27:24]),
    .free_count       (free_count[34:30]),
    .wk_out_valid     (bus_valid[6]),
    .wk_out_tag       (bus_tag[55:48]),
    .wk_out_vector    (bus_vector[111:96]),
    .wk_out_latency   (bus_latency[13:12]),
    .wk_in_valid      (wk_in_valid[48:42]),
    .wk_in_tag        (wk_in_tag[391:336]),
    .wk_in_vector     (wk_in_vector[783:672]),
    .wk_in_latency    (wk_in_latency[97:84]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss6_valid),
    .iss_data         (iss6_data),
    .event_replay     (event_replay[6]),
    .event_kill_count (event_kill_count[34:30])
  );

  iq_slice u_slice7 (
    .clk              (clk),
    .rst_n            (core_reset_n_sync),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .disp_valid       (disp_valid[7]),
    .disp_data        (disp_data[975:854]),
    .disp_column      (disp_column[31:28]),
    .free_count       (free_count[39:35]),
    .wk_out_valid     (bus_valid[7]),
    .wk_out_tag       (bus_tag[63:56]),
    .wk_out_vector    (bus_vector[127:112]),
    .wk_out_latency   (bus_latency[15:14]),
    .wk_in_valid      (wk_in_valid[55:49]),
    .wk_in_tag        (wk_in_tag[447:392]),
    .wk_in_vector     (wk_in_vector[895:784]),
    .wk_in_latency    (wk_in_latency[111:98]),
    .kill_mask        (kill_mask),
    .clear_mask       (clear_mask),
    .iss_valid        (iss7_valid),
    .iss_data         (iss7_data),
    .event_replay     (event_replay[7]),
    .event_kill_count (event_kill_count[39:35])
  );

  // Counters in the core domain
  wire [4:0]  read_index;
  wire [31:0] read_data;
  wire        read_pending;
  wire        counter_clear;

  iq_counters u_counters (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .replay       (event_replay),
    .kill_count   (event_kill_count),
    .clear        (counter_clear),
    .read_index   (read_index),
    .read_data    (read_data),
    .read_pending (read_pending)
  );

  // Counter handshake, both halves cleared by either reset
  wire        start;
  wire        start_clear;
  wire [4:0]  start_index;
  wire        done;
  wire [31:0] done_data;

  iq_counter_bridge u_counter_bridge (
    .hclk              (hclk),
    .fabric_half_reset (~fabric_reset_n | ~core_reset_n_in_fabric),
    .start             (start),
    .start_clear       (start_clear),
    .start_index       (start_index),
    .done              (done),
    .done_data         (done_data),
    .clk               (clk),
    .core_half_reset   (reset | ~fabric_reset_n_in_core),
    .read_index        (read_index),
    .read_data         (read_data),
    .read_pending      (read_pending),
    .clear             (counter_clear)
  );

  // Bus slave
  iq_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .reset         (~fabric_reset_n),
    .core_reset_n  (core_reset_n_in_fabric),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .start         (start),
    .start_clear   (start_clear),
    .start_index   (start_index),
    .done          (done),
    .done_data     (done_data)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[40:32] = 9'd0;

endmodule

// Issue queue slice
module iq_slice #(
  parameter ENTRIES = 24
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         disp_valid,
  // Lane bits 121:90 are reserved and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [121:0] disp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]   disp_column,
  output reg  [4:0]   free_count,

  output reg          wk_out_valid,
  output reg  [7:0]   wk_out_tag,
  output reg  [15:0]  wk_out_vector,
  output reg  [1:0]   wk_out_latency,
  input  wire [6:0]   wk_in_valid,
  input  wire [55:0]  wk_in_tag,
  input  wire [111:0] wk_in_vector,
  input  wire [13:0]  wk_in_latency,

  input  wire [15:0]  kill_mask,
  input  wire [15:0]  clear_mask,

  output reg          iss_valid,
  output reg  [71:0]  iss_data,

  output reg          event_replay,
  output reg  [4:0]   event_kill_count,

  input  wire         scan_en,
  // Scan inputs stay open until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  // Tie off scan outputs
  assign scan_out = 4'd0;

  // Reset edge register
  reg reset_n_edge;

  always @(posedge clk) begin
    reset_n_edge <= rst_n;
  end

  wire reset = ~reset_n_edge;

  // Dispatch and mask edge registers
  reg         disp_valid_edge;
  reg [89:0]  disp_data_edge;
  reg [3:0]   disp_column_edge;
  reg [15:0]  kill_edge;
  reg [15:0]  clear_edge;

  always @(posedge clk) begin
    if (reset) begin
      disp_valid_edge <= 1'b0;
      kill_edge <= 16'd0;
      clear_edge <= 16'd0;
    end else begin
      disp_valid_edge <= disp_valid;
      kill_edge <= kill_mask;
      clear_edge <= clear_mask;
    end
  end

  always @(posedge clk) begin
    disp_data_edge <= disp_data[89:0];
    disp_column_edge <= disp_column;
  end

  // Own wakeup copy for the entries
  // The port copy drives only the pin, so that the compare fanout does not slow the port.
  reg         own_valid;
  reg  [7:0]  own_tag;
  reg  [15:0] own_vector;
  reg  [1:0]  own_latency;

  // Wakeup buses, own bus first
  wire [7:0]   bus_valid = {wk_in_valid, own_valid};
  wire [63:0]  bus_tag = {wk_in_tag, own_tag};
  wire [127:0] bus_vector = {wk_in_vector, own_vector};
  wire [15:0]  bus_latency = {wk_in_latency, own_latency};

  // Flag buses that carry columns the clear leaves
  wire [7:0] bus_live;

  genvar bus;
  generate
    for (bus = 0; bus < 8; bus = bus + 1) begin : g_bus_live
      assign bus_live[bus] = |(bus_vector[16*bus +: 16] & ~clear_edge);
    end
  endgenerate

  // Own-bus bypass terms, from registers only
  wire        own_killed = |(own_vector & kill_edge);
  wire        bypass_enable = ~own_killed;
  wire [15:0] bypass_vector = own_vector & ~clear_edge;

  // Buses and masks of the dispatch cycle, held for the dispatch register
  // The top sends each lane head as it stood before D1, so the slice applies
  // D1's buses and masks here, from flops, ahead of those of D2. This keeps
  // the compare off the path across the spine.
  reg [7:0]   held_bus_valid;
  reg [63:0]  held_bus_tag;
  reg [127:0] held_bus_vector;
  reg [15:0]  held_bus_latency;
  reg [15:0]  held_kill;
  reg [15:0]  held_clear;

  always @(posedge clk) begin
    if (reset) begin
      held_bus_valid <= 8'd0;
      held_kill <= 16'd0;
      held_clear <= 16'd0;
    end else begin
      held_bus_valid <= bus_valid;
      held_kill <= kill_edge;
      held_clear <= clear_edge;
    end
  end

  always @(posedge clk) begin
    held_bus_tag <= bus_tag;
    held_bus_vector <= bus_vector;
    held_bus_latency <= bus_latency;
  end

  // Dispatch register sources after D1
  wire        held_ready0;
  wire [1:0]  held_count0;
  wire [15:0] held_vector0;
  wire        held_ready1;
  wire [1:0]  held_count1;
  wire [15:0] held_vector1;

  /* verilator lint_off PINCONNECTEMPTY */
  iq_source_update u_held_source0 (
    .tag           (disp_data_edge[43:36]),
    .ready         (disp_data_edge[44]),
    .count         (disp_data_edge[46:45]),
    .vector        (disp_data_edge[62:47]),
    .bus_valid     (held_bus_valid),
    .bus_tag       (held_bus_tag),
    .bus_vector    (held_bus_vector),
    .bus_latency   (held_bus_latency),
    .kill_mask     (held_kill),
    .clear_mask    (held_clear),
    .merged_vector (),
    .killed        (),
    .bypass_ready  (),
    .next_ready    (held_ready0),
    .next_count    (held_count0),
    .next_vector   (held_vector0)
  );

  iq_source_update u_held_source1 (
    .tag           (disp_data_edge[70:63]),
    .ready         (disp_data_edge[71]),
    .count         (disp_data_edge[73:72]),
    .vector        (disp_data_edge[89:74]),
    .bus_valid     (held_bus_valid),
    .bus_tag       (held_bus_tag),
    .bus_vector    (held_bus_vector),
    .bus_latency   (held_bus_latency),
    .kill_mask     (held_kill),
    .clear_mask    (held_clear),
    .merged_vector (),
    .killed        (),
    .bypass_ready  (),
    .next_ready    (held_ready1),
    .next_count    (held_count1),
    .next_vector   (held_vector1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Dispatch register sources after D2
  wire        disp_load = disp_data_edge[35];
  wire        disp_ready0;
  wire [1:0]  disp_count0;
  wire [15:0] disp_vector0;
  wire        disp_ready1;
  wire [1:0]  disp_count1;
  wire [15:0] disp_vector1;

  // An op in the dispatch register never requests, so its bypass, kill and merged outputs go unused
  /* verilator lint_off PINCONNECTEMPTY */
  iq_source_update u_disp_source0 (
    .tag           (disp_data_edge[43:36]),
    .ready         (held_ready0),
    .count         (held_count0),
    .vector        (held_vector0),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .bus_latency   (bus_latency),
    .kill_mask     (kill_edge),
    .clear_mask    (clear_edge),
    .merged_vector (),
    .killed        (),
    .bypass_ready  (),
    .next_ready    (disp_ready0),
    .next_count    (disp_count0),
    .next_vector   (disp_vector0)
  );

  iq_source_update u_disp_source1 (
    .tag           (disp_data_edge[70:63]),
    .ready         (held_ready1),
    .count         (held_count1),
    .vector        (held_vector1),
    .bus_valid     (bus_valid),
    .bus_tag       (bus_tag),
    .bus_vector    (bus_vector),
    .bus_latency   (bus_latency),
    .kill_mask     (kill_edge),
    .clear_mask    (clear_edge),
    .merged_vector (),
    .killed        (),
    .bypass_ready  (),
    .next_ready    (disp_ready1),
    .next_count    (disp_count1),
    .next_vector   (disp_vector1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Arrange the payload as the low issue word bits
  wire [55:0] write_word = {
    disp_column_edge & {4{disp_load}},
    disp_load,
    disp_data_edge[34:33],
    disp_data_edge[70:63],
    disp_data_edge[43:36],
    disp_data_edge[32:0]
  };

  // Pick the lowest free entry
  wire [ENTRIES-1:0] valid;
  reg  [ENTRIES-1:0] write_select;
  reg                free_found;
  integer i;

  always @(*) begin
    write_select = {ENTRIES{1'b0}};
    free_found = 1'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (!valid[i] && !free_found) begin
        write_select[i] = disp_valid_edge;
        free_found = 1'b1;
      end
    end
  end

  // Entries
  wire [ENTRIES-1:0]    request;
  wire [ENTRIES-1:0]    grant;
  wire [ENTRIES-1:0]    replayed;
  wire [ENTRIES-1:0]    kill_event;
  wire [ENTRIES*56-1:0] entry_word;
  wire [ENTRIES*16-1:0] entry_broadcast;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      iq_slice_entry u_entry (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .write            (write_select[entry]),
        .write_word       (write_word),
        .write_ready0     (disp_ready0),
        .write_count0     (disp_count0),
        .write_vector0    (disp_vector0),
        .write_ready1     (disp_ready1),
        .write_count1     (disp_count1),
        .write_vector1    (disp_vector1),
        .bus_valid        (bus_valid),
        .bus_tag          (bus_tag),
        .bus_vector       (bus_vector),
        .bus_latency      (bus_latency),
        .bus_live         (bus_live),
        .bypass_enable    (bypass_enable),
        .bypass_vector    (bypass_vector),
        .kill_mask        (kill_edge),
        .clear_mask       (clear_edge),
        .grant            (grant[entry]),
        .request          (request[entry]),
        .valid            (valid[entry]),
        .replayed         (replayed[entry]),
        .kill_event       (kill_event[entry]),
        .word_out         (entry_word[entry*56 +: 56]),
        .broadcast_vector (entry_broadcast[entry*16 +: 16])
      );
    end
  endgenerate

  // Oldest-first select
  iq_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk          (clk),
    .write_select (write_select),
    .request      (request),
    .grant        (grant)
  );

  // Grant mux
  reg [55:0] grant_word;
  reg [15:0] grant_vector;
  integer m;

  always @(*) begin
    grant_word = 56'd0;
    grant_vector = 16'd0;
    for (m = 0; m < ENTRIES; m = m + 1) begin
      grant_word = grant_word | ({56{grant[m]}} & entry_word[m*56 +: 56]);
      grant_vector = grant_vector | ({16{grant[m]}} & entry_broadcast[m*16 +: 16]);
    end
  end

  // Issue and wakeup registers
  always @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
      wk_out_valid <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      iss_valid <= |request;
      wk_out_valid <= grant_word[24];
      own_valid <= grant_word[24];
    end
  end

  always @(posedge clk) begin
    iss_data <= {grant_vector, grant_word};
    wk_out_tag <= grant_word[32:25];
    wk_out_vector <= grant_vector;
    wk_out_latency <= grant_word[50:49];
    own_tag <= grant_word[32:25];
    own_vector <= grant_vector;
    own_latency <= grant_word[50:49];
  end

  // Register kill events ahead of the count
  // The count then starts from flops, because the remote compare leaves no time for a 24-input adder.
  reg [ENTRIES-1:0] kill_event_edge;

  always @(posedge clk) begin
    if (reset)
      kill_event_edge <= {ENTRIES{1'b0}};
    else
      kill_event_edge <= kill_event;
  end

  // Count free entries and events
  reg [4:0] free_total;
  reg [4:0] kill_total;
  integer n;

  always @(*) begin
    free_total = 5'd0;
    kill_total = 5'd0;
    for (n = 0; n < ENTRIES; n = n + 1) begin
      free_total = free_total + {4'd0, ~valid[n]};
      kill_total = kill_total + {4'd0, kill_event_edge[n]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_count <= ENTRIES[4:0];
      event_replay <= 1'b0;
      event_kill_count <= 5'd0;
    end else begin
      free_count <= free_total;
      event_replay <= |(grant & replayed);
      event_kill_count <= kill_total;
    end
  end

endmodule

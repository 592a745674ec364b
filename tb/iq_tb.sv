// Perch-IQ top-level testbench

`timescale 1ns/1ps

module iq_tb;
  import iq_model_pkg::*;

  localparam int MAX_OPS = 65536;
  localparam int RING = 64;
  localparam int NAMED_WINDOW = 64;
  localparam real HCLK_PERIOD = 2.0;

  // Clocks and resets
  real period_ns = 1.176;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start hclk at an odd phase so that its edges drift against clk
  localparam real HCLK_START = 0.377;

  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Ports
  logic [7:0]    rn_valid = '0;
  logic [121:0]  rn_data [8];
  wire  [7:0]    rn_credit;
  wire  [7:0]    iss_valid;
  wire  [575:0]  iss_data_flat;
  logic [2:0]    ld_valid = '0;
  logic [3:0]    ld_column [3];
  logic [1:0]    ld_status [3];
  logic          ahb_hsel = 0;
  logic [7:0]    ahb_haddr = 0;
  logic [1:0]    ahb_htrans = 0;
  logic          ahb_hwrite = 0;
  logic [2:0]    ahb_hsize = 0;
  logic [31:0]   ahb_hwdata = 0;
  wire           ahb_hready;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  logic          scan_en = 0;
  logic [40:0]   scan_in = '0;
  wire  [40:0]   scan_out;

  // A single slave, so the bus's ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  initial begin
    for (int l = 0; l < 8; l++) rn_data[l] = '0;
    for (int p = 0; p < 3; p++) begin
      ld_column[p] = 0;
      ld_status[p] = 0;
    end
  end

  iq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rn0_valid(rn_valid[0]),
    .rn0_data(rn_data[0]),
    .rn0_credit(rn_credit[0]),
    .rn1_valid(rn_valid[1]),
    .rn1_data(rn_data[1]),
    .rn1_credit(rn_credit[1]),
    .rn2_valid(rn_valid[2]),
    .rn2_data(rn_data[2]),
    .rn2_credit(rn_credit[2]),
    .rn3_valid(rn_valid[3]),
    .rn3_data(rn_data[3]),
    .rn3_credit(rn_credit[3]),
    .rn4_valid(rn_valid[4]),
    .rn4_data(rn_data[4]),
    .rn4_credit(rn_credit[4]),
    .rn5_valid(rn_valid[5]),
    .rn5_data(rn_data[5]),
    .rn5_credit(rn_credit[5]),
    .rn6_valid(rn_valid[6]),
    .rn6_data(rn_data[6]),
    .rn6_credit(rn_credit[6]),
    .rn7_valid(rn_valid[7]),
    .rn7_data(rn_data[7]),
    .rn7_credit(rn_credit[7]),
    .iss0_valid(iss_valid[0]),
    .iss0_data(iss_data_flat[71:0]),
    .iss1_valid(iss_valid[1]),
    .iss1_data(iss_data_flat[143:72]),
    .iss2_valid(iss_valid[2]),
    .iss2_data(iss_data_flat[215:144]),
    .iss3_valid(iss_valid[3]),
    .iss3_data(iss_data_flat[287:216]),
    .iss4_valid(iss_valid[4]),
    .iss4_data(iss_data_flat[359:288]),
    .iss5_valid(iss_valid[5]),
    .iss5_data(iss_data_flat[431:360]),
    .iss6_valid(iss_valid[6]),
    .iss6_data(iss_data_flat[503:432]),
    .iss7_valid(iss_valid[7]),
    .iss7_data(iss_data_flat[575:504]),
    .ld0_valid(ld_valid[0]),
    .ld0_column(ld_column[0]),
    .ld0_status(ld_status[0]),
    .ld1_valid(ld_valid[1]),
    .ld1_column(ld_column[1]),
    .ld1_status(ld_status[1]),
    .ld2_valid(ld_valid[2]),
    .ld2_column(ld_column[2]),
    .ld2_status(ld_status[2]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection and bookkeeping
  string     test_name = "workload";
  int        errors = 0;
  longint    debug_from = -1;
  longint    debug_to = -1;
  longint    cycle = 0;
  event      edge_done;
  iq_model   model;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Seeded generator, the same in every simulator
  bit [63:0] rand_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned next_rand();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 7;
    rand_state ^= rand_state << 17;
    return rand_state[31:0];
  endfunction

  function automatic int below(int n);
    return n <= 1 ? 0 : int'(next_rand() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Op kinds: latency code and load flag
  localparam int ALU = 0;
  localparam int ALU2 = 1;
  localparam int MUL = 2;
  localparam int DIV = 3;
  localparam int LOAD = 4;
  localparam int LOAD4 = 5;
  localparam int STORE = 6;

  // Op table, indexed by the payload
  int        next_id = 1;
  bit        op_dest_valid [MAX_OPS];
  bit [7:0]  op_dest [MAX_OPS];
  bit [1:0]  op_latency [MAX_OPS];
  bit        op_load [MAX_OPS];
  int        op_src_id [MAX_OPS][2];
  bit [7:0]  op_src_tag [MAX_OPS][2];
  int        op_misses [MAX_OPS];
  bit        op_conflict [MAX_OPS];
  byte       op_state [MAX_OPS];
  bit        op_cancelled [MAX_OPS];
  bit [15:0] op_vector [MAX_OPS];
  int        op_issues [MAX_OPS];
  int        op_refs [MAX_OPS];
  bit        op_named [MAX_OPS];

  localparam byte QUEUED = 0;
  localparam byte SENT = 1;
  localparam byte ISSUED = 2;
  localparam byte DONE = 3;
  localparam byte FLUSHED = 4;

  int        send_queue [$];
  int        recent [$];
  int        unnamed [$];
  bit        outstanding [int];
  int        sent_count = 0;
  int        done_count = 0;

  // Rename's ready state of the physical registers
  bit        tag_waiting [256];
  longint    tag_ready_cycle [256];
  bit [15:0] tag_vector [256];
  longint    tag_killed_at [256];
  longint    tag_prior_ready [256];
  bit        tag_free [256];
  int        free_tags [$];

  // Issue and report history for the report rule
  bit        hist_load [3][RING];
  bit [3:0]  hist_column [3][RING];
  bit [15:0] hist_vector [3][RING];
  int        hist_id [3][RING];
  longint    hist_stamp [3][RING];
  bit [15:0] acc_kill [RING];
  bit [15:0] acc_clear [RING];
  longint    acc_stamp [RING];
  bit        rename_accepted [RING][3];
  longint    last_rst_low = -1000;

  // Load pipe: reports due, by port and cycle
  bit        due_valid [3][8];
  bit [3:0]  due_column [3][8];
  int        due_id [3][8];

  // Kill windows for the kill_cycles figure
  typedef struct {
    longint k;
    int     column;
    int     owner;
    longint last_stale;
    bit     open;
  } kill_window_t;
  kill_window_t kill_windows [$];
  int        kill_cycles = 0;
  int        kills_seen = 0;

  // Reset state seen by the bench
  bit [4:0]  rst_seen = '0;
  bit        core_active = 0;
  longint    reset_end = -1;
  int        resets_done = 0;
  longint    rst_rise_sample = -1;
  bit        rename_active = 0;
  int        rename_delay = 0;
  int        credits [8];
  int        lane_ptr = 0;
  bit        rst_request = 1;
  bit        rename_hold = 1;
  bit        lanes_in_reset = 0;
  longint    first_credit [8];

  // Ops flushed by a core reset, and the late reports of flushed loads
  typedef struct {
    int     port;
    longint k;
    int     id;
  } late_report_t;
  longint    op_flushed_at [MAX_OPS];
  bit [3:0]  op_column [MAX_OPS];
  longint    last_flush = -1;
  int        flushed_ops = 0;
  int        column_holder [16];
  late_report_t late_reports [$];
  int        late_reports_seen = 0;
  int        late_reports_after = 0;
  longint    late_mask_until = -1;
  late_report_t late_mask_report;
  int        listed_errors = 0;

  // Reset pulses as the pins show them
  int        rst_low_clk = 0;
  int        rst_low_hclk = 0;
  int        hresetn_low_clk = 0;
  int        hresetn_low_hclk = 0;
  int        core_pulses = 0;
  int        fabric_pulses = 0;
  int        core_shortest_clk = 1 << 30;
  int        core_fewest_hclk = 1 << 30;
  int        fabric_fewest_hclk = 1 << 30;
  int        fabric_fewest_clk = 1 << 30;
  realtime   hresetn_rise_time = -1.0;
  bit        fabric_word_due = 0;
  realtime   lanes_paused_until = -1.0;

  // Traffic knobs
  int        knob_load = 6;
  int        knob_load4 = 0;
  int        knob_mul = 8;
  int        knob_store = 5;
  int        knob_dep = 30;
  int        knob_near = 8;
  int        knob_far = 48;
  int        knob_miss = 2;
  bit        virus_kills = 0;
  bit        reserved_status = 0;
  longint    last_virus_kill = -2;

  // Virus shape: chain distance in chain ops, the divides that start the chains, load groups and
  // their loads, distance in ops from a load to its reader, and kills of one load. Both distances
  // must stay within rename's window of NAMED_WINDOW registers, and the run already holds nearly
  // all 255 registers, so neither can grow much.
  localparam int VIRUS_CHAIN = 56;
  localparam int VIRUS_SEED = 8;
  localparam int VIRUS_LOAD_PERIOD = 5;
  localparam int VIRUS_LOADS = 2;
  localparam int VIRUS_READ_DELAY = 62;
  localparam int VIRUS_KILLS = 5;

  int virus_chain_ops [$];
  int virus_loads [$];
  int virus_group = 0;

  // Figures
  longint    window_start = -1;
  longint    window_end = -1;
  longint    window_issues = 0;
  longint    total_issues = 0;
  longint    occupancy_sum = 0;
  longint    occupancy_cycles = 0;
  longint    full_grant_cycles = 0;
  longint    full_wakeup_cycles = 0;
  longint    full_both_cycles = 0;
  longint    kill_report_cycles = 0;
  bit        measuring = 0;

  // Initial register state: every register is ready with no dependence
  function automatic void rename_reset();
    free_tags.delete();
    for (int t = 0; t < 256; t++) begin
      tag_waiting[t] = 0;
      tag_ready_cycle[t] = 0;
      tag_vector[t] = 0;
      tag_killed_at[t] = -1000;
      tag_prior_ready[t] = 0;
      tag_free[t] = (t != 0);
      if (t != 0) free_tags.push_back(t);
    end
    foreach (outstanding[id]) op_state[id] = FLUSHED;
    outstanding.delete();
    foreach (send_queue[q]) op_state[send_queue[q]] = FLUSHED;
    send_queue.delete();
    for (int id = 1; id < next_id; id++)
      if (op_state[id] == SENT) op_state[id] = FLUSHED;
    recent.delete();
    unnamed.delete();
    for (int l = 0; l < 8; l++) credits[l] = 0;
    lane_ptr = 0;
    foreach (kill_windows[w]) kill_windows[w].open = 0;
  endfunction

  // Rename's view of a register for an op sent in cycle n
  function automatic source_t source_view(bit [7:0] tag, longint n);
    source_t s;
    s.tag = tag;
    s.ready = 0;
    s.count = 0;
    s.vector = 0;
    if (tag == 0) begin
      s.ready = 1;
    end else if (!tag_waiting[tag]) begin
      if (tag_ready_cycle[tag] <= n) begin
        s.ready = 1;
        s.vector = tag_vector[tag];
      end else begin
        if (tag_ready_cycle[tag] - n > 2) fail($sformatf("register %0d counts %0d cycles", tag, tag_ready_cycle[tag] - n));
        s.count = 2'(tag_ready_cycle[tag] - n);
        s.vector = tag_vector[tag];
      end
    end
    return s;
  endfunction

  // Create an op; sources name earlier ops, or -1 for a ready register
  function automatic int new_op(int kind, int src0, int src1, int misses = 0);
    int id;
    id = next_id;
    next_id++;
    if (next_id >= MAX_OPS) begin
      $display("BENCH FAIL: op table full");
      $finish;
    end
    op_dest_valid[id] = (kind != STORE);
    op_dest[id] = 0;
    case (kind)
      ALU, STORE: op_latency[id] = 0;
      ALU2, LOAD: op_latency[id] = 1;
      MUL: op_latency[id] = 2;
      default: op_latency[id] = 3;
    endcase
    op_load[id] = (kind == LOAD || kind == LOAD4);
    op_src_id[id][0] = src0;
    op_src_id[id][1] = src1;
    op_misses[id] = misses;
    op_conflict[id] = chance(30);
    op_state[id] = QUEUED;
    op_cancelled[id] = 0;
    op_vector[id] = 0;
    op_issues[id] = 0;
    op_refs[id] = 0;
    op_named[id] = op_dest_valid[id];
    op_flushed_at[id] = -1;
    op_column[id] = 0;
    return id;
  endfunction

  function automatic int push_op(int kind, int src0 = -1, int src1 = -1, int misses = 0);
    int id;
    id = new_op(kind, src0, src1, misses);
    send_queue.push_back(id);
    return id;
  endfunction

  // Random op drawn from the traffic knobs
  function automatic int random_kind();
    int roll;
    roll = below(100);
    if (roll < knob_load) return LOAD;
    roll -= knob_load;
    if (roll < knob_load4) return LOAD4;
    roll -= knob_load4;
    if (roll < knob_mul) return chance(50) ? MUL : DIV;
    roll -= knob_mul;
    if (roll < knob_store) return STORE;
    return chance(80) ? ALU : ALU2;
  endfunction

  function automatic int random_source();
    int distance;
    if (!chance(knob_dep) || recent.size() == 0) return -1;
    distance = knob_near + below(knob_far - knob_near + 1);
    if (distance >= recent.size()) distance = recent.size() - 1;
    return recent[recent.size() - 1 - distance];
  endfunction

  function automatic int push_random();
    int kind;
    int misses;
    kind = random_kind();
    misses = 0;
    if (kind == LOAD || kind == LOAD4) misses = chance(knob_miss) ? 1 + below(2) : 0;
    return push_op(kind, random_source(), random_source(), misses);
  endfunction

  // Free the registers of ops that no later op can name
  function automatic void release_tags();
    int keep [$];
    foreach (unnamed[u]) begin
      int id;
      bit busy;
      id = unnamed[u];
      busy = op_state[id] == SENT || op_state[id] == ISSUED || op_refs[id] != 0;
      if (op_state[id] == FLUSHED) busy = 0;
      if (busy) keep.push_back(id);
      else if (op_state[id] != FLUSHED) begin
        tag_free[op_dest[id]] = 1;
        free_tags.push_back(op_dest[id]);
      end
    end
    unnamed = keep;
  endfunction

  function automatic void op_done(int id);
    op_state[id] = DONE;
    outstanding.delete(id);
    done_count++;
    for (int k = 0; k < 2; k++)
      if (op_src_id[id][k] > 0 && op_state[op_src_id[id][k]] != FLUSHED) op_refs[op_src_id[id][k]]--;
  endfunction

  // Report rule of the interface, from the ports alone
  function automatic bit report_accepted(int port, longint k, bit [3:0] column);
    longint    i;
    int        slot;
    bit [15:0] cleared;
    i = k - 5;
    slot = int'(i % RING);
    if (i < 0 || hist_stamp[port][slot] != i) return 0;
    if (!hist_load[port][slot] || hist_column[port][slot] != column) return 0;
    if (last_rst_low >= i) return 0;
    for (longint kp = k - 7; kp <= k - 1; kp++) begin
      bit [15:0] kills;
      if (kp < 0 || acc_stamp[kp % RING] != kp) continue;
      kills = acc_kill[kp % RING];
      if (kills == 0 || i > kp + 2) continue;
      cleared = 0;
      for (longint h = i - 2; h <= kp - 1; h++)
        if (h >= 0 && acc_stamp[h % RING] == h) cleared |= acc_clear[h % RING];
      if ((hist_vector[port][slot] & ~cleared & kills) != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit [15:0] recent_kills(longint i);
    bit [15:0] mask;
    mask = 0;
    for (longint h = i - 2; h <= i - 1; h++)
      if (h >= 0 && acc_stamp[h % RING] == h) mask |= acc_kill[h % RING];
    return mask;
  endfunction

  function automatic bit [15:0] recent_clears(longint i);
    bit [15:0] mask;
    mask = 0;
    for (longint h = i - 2; h <= i - 1; h++)
      if (h >= 0 && acc_stamp[h % RING] == h) mask |= acc_clear[h % RING];
    return mask;
  endfunction

  // Check one issue on port s in this cycle
  function automatic void observe_issue(int s, bit [71:0] word);
    int        id;
    bit [15:0] vector;
    bit [7:0]  tags [2];
    bit [15:0] kills;
    bit [15:0] clears;
    id = int'(word[23:0]);
    vector = word[71:56];
    tags[0] = word[40:33];
    tags[1] = word[48:41];
    total_issues++;
    if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end)) window_issues++;

    // Loads are steered to slices 0 to 2 only, so the load logic of slices 3 to 7 stays idle
    if (word[51] && s > 2) fail($sformatf("load on issue port %0d", s));
    if (id > 0 && id < next_id && op_state[id] == FLUSHED && op_flushed_at[id] >= 0) begin
      listed_fail($sformatf("op %0d, flushed by the core reset of cycle %0d, issued on port %0d after it",
                            id, op_flushed_at[id], s));
      return;
    end
    if (id <= 0 || id >= next_id || !(op_state[id] == SENT || op_state[id] == ISSUED || op_state[id] == DONE)) begin
      fail($sformatf("port %0d issued unknown op %0d", s, id));
      return;
    end
    if (word[24] != op_dest_valid[id] || (op_dest_valid[id] && word[32:25] != op_dest[id])
        || word[50:49] != op_latency[id] || word[51] != op_load[id]
        || tags[0] != op_src_tag[id][0] || tags[1] != op_src_tag[id][1])
      fail($sformatf("port %0d op %0d word %h does not match what rename sent", s, id, word));

    // Sources must be ready by the contract
    for (int k = 0; k < 2; k++) begin
      bit [7:0] tag;
      bit       ok;
      tag = tags[k];
      ok = (tag == 0)
           || (!tag_waiting[tag] && tag_ready_cycle[tag] <= cycle)
           || (tag_waiting[tag] && tag_killed_at[tag] >= cycle - 2 && tag_prior_ready[tag] <= cycle);
      if (!ok) fail($sformatf("port %0d op %0d issued before source register %0d was ready", s, id, tag));
    end

    // Every issue after the first must follow a kill of the one before
    if (op_state[id] == DONE) fail($sformatf("op %0d issued again after its loads hit", id));
    else if (op_state[id] == ISSUED && !op_cancelled[id]) fail($sformatf("op %0d issued again without a kill", id));
    kills = recent_kills(cycle);
    clears = recent_clears(cycle);
    if (op_issues[id] == 0) op_column[id] = word[55:52];
    op_issues[id]++;
    op_cancelled[id] = (vector & kills) != 0;
    op_vector[id] = vector & ~clears;
    if (op_state[id] != DONE) begin
      op_state[id] = ISSUED;
      outstanding[id] = 1;
      if (op_vector[id] == 0 && !op_cancelled[id]) op_done(id);
    end

    // Destination register state
    if (word[24]) begin
      bit [7:0] tag;
      int       latency;
      tag = word[32:25];
      latency = int'(word[50:49]) + 1;
      if ((vector & kills) != 0) begin
        tag_waiting[tag] = 1;
        tag_killed_at[tag] = cycle;
        tag_prior_ready[tag] = cycle + (latency > 2 ? latency - 1 : 1);
        tag_vector[tag] = 0;
      end else begin
        tag_waiting[tag] = 0;
        tag_ready_cycle[tag] = cycle + (latency > 2 ? latency - 1 : 1);
        tag_vector[tag] = vector & ~clears;
      end
    end

    // Grants of dependents inside an open kill window
    foreach (kill_windows[w]) begin
      if (!kill_windows[w].open || cycle - 1 < kill_windows[w].k) continue;
      if (id == kill_windows[w].owner) continue;
      if (vector[kill_windows[w].column]) kill_windows[w].last_stale = cycle - 1;
    end
  endfunction

  // Apply the accepted reports of this cycle to rename's state
  function automatic void apply_reports(bit [15:0] kills, bit [15:0] clears);
    int finished [$];
    for (int t = 1; t < 256; t++) begin
      if (tag_waiting[t]) continue;
      if ((tag_vector[t] & kills) != 0) begin
        tag_waiting[t] = 1;
        tag_killed_at[t] = cycle;
        tag_prior_ready[t] = tag_ready_cycle[t];
        tag_vector[t] = 0;
      end else begin
        tag_vector[t] &= ~clears;
      end
    end
    foreach (outstanding[id]) begin
      if (op_cancelled[id]) continue;
      if ((op_vector[id] & kills) != 0) op_cancelled[id] = 1;
      else begin
        op_vector[id] &= ~clears;
      end
    end
    finished.delete();
    foreach (outstanding[id])
      if (!op_cancelled[id] && op_vector[id] == 0) finished.push_back(id);
    foreach (finished[f]) op_done(finished[f]);
  endfunction

  // Status that the load pipe gives a report
  function automatic bit [1:0] load_status(int port, longint k, int id, bit [3:0] column, inout bit killed);
    if (virus_kills) begin
      if (!killed && k >= last_virus_kill + 2 && op_issues[id] <= VIRUS_KILLS && report_accepted(port, k, column)) begin
        last_virus_kill = k;
        killed = 1;
        return chance(70) ? 2'd1 : 2'd2;
      end
      return 2'd0;
    end
    if (op_misses[id] > 0) begin
      op_misses[id]--;
      if (op_conflict[id]) return 2'd2;
      return (reserved_status && chance(25)) ? 2'd3 : 2'd1;
    end
    return 2'd0;
  endfunction

  // Print every failure of the reset and flush checks, which a flood of port mismatches would
  // otherwise push out of the first twenty errors
  function automatic void listed_fail(string text);
    errors++;
    listed_errors++;
    if (listed_errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Mark the ops that a core reset flushes. The model shows where each op stood at the end of the
  // last cycle before the reset, and which column each dispatched load held.
  function automatic void flush_ops();
    int in_fifo;
    int dispatched;
    int in_entries;
    in_fifo = 0;
    dispatched = 0;
    in_entries = 0;
    last_flush = cycle;
    flushed_ops = 0;
    for (int c = 0; c < 16; c++) column_holder[c] = 0;
    for (int l = 0; l < 8; l++) in_fifo += model.fifo[l].size();
    for (int s = 0; s < 8; s++) begin
      if (model.disp_valid[s]) begin
        dispatched++;
        if (model.disp_op[s].load) column_holder[model.disp_op[s].column] = int'(model.disp_op[s].payload);
      end
      foreach (model.entries[s][e]) begin
        in_entries++;
        if (model.entries[s][e].op.load && model.entries[s][e].column_pending)
          column_holder[model.entries[s][e].op.column] = int'(model.entries[s][e].op.payload);
      end
    end
    for (int id = 1; id < next_id; id++) begin
      if (op_state[id] == SENT || op_state[id] == ISSUED) begin
        op_flushed_at[id] = cycle;
        flushed_ops++;
      end
    end
    if (flushed_ops > 0)
      $display("cycle %0d: core reset flushes %0d ops, %0d of them in lane FIFOs, %0d in dispatch registers and %0d in entries, %0d issued",
               cycle, flushed_ops, in_fifo, dispatched, in_entries, count_flushed_issued());
  endfunction

  function automatic int count_flushed_issued();
    int n;
    n = 0;
    for (int id = 1; id < next_id; id++) if (op_flushed_at[id] == cycle && op_issues[id] > 0) n++;
    return n;
  endfunction

  // An issue shown in the first cycle of a core reset was granted before it. Its op is flushed,
  // and the load pipe still reports a load five cycles later.
  function automatic void observe_last_issue(int s, bit [71:0] word);
    int id;
    id = int'(word[23:0]);
    if (word[51] && s > 2) listed_fail($sformatf("load op %0d on issue port %0d in the first cycle of a core reset", id, s));
    if (id <= 0 || id >= next_id || op_flushed_at[id] != cycle)
      listed_fail($sformatf("port %0d issued op %0d in the first cycle of a core reset, not an op that the reset flushes", s, id));
    else if (word[51] && op_issues[id] == 0) op_column[id] = word[55:52];
  endfunction

  // Note a report for a load that a reset flushed after its issue. It must be dropped, and the
  // masks that it would give apply in k + 2, which must come before the first lane word after the
  // reset: otherwise no port would show whether the block took it.
  function automatic void note_late_report(int port);
    longint       i;
    int           slot;
    int           id;
    late_report_t report;
    i = cycle - 5;
    slot = int'(i % RING);
    if (i < 0 || hist_stamp[port][slot] != i || !hist_load[port][slot]) return;
    id = hist_id[port][slot];
    if (id <= 0 || id >= next_id || op_flushed_at[id] < i) return;
    report.port = port;
    report.k = cycle;
    report.id = id;
    late_reports.push_back(report);
    late_reports_seen++;
    if (core_active) late_reports_after++;
    if (cycle + 2 > late_mask_until) begin
      late_mask_until = cycle + 2;
      late_mask_report = report;
    end
  endfunction

  // Check the late reports of the last cycle once the model has judged them
  function automatic void check_late_reports();
    while (late_reports.size() > 0 && late_reports[0].k < cycle) begin
      late_report_t report;
      report = late_reports.pop_front();
      if (report.k == cycle - 1 && model.accepted[report.port])
        listed_fail($sformatf("late report on ld%0d in cycle %0d for op %0d, flushed by the core reset of cycle %0d, accepted by the model",
                              report.port, report.k, report.id, op_flushed_at[report.id]));
      if (rename_accepted[report.k % RING][report.port])
        listed_fail($sformatf("late report on ld%0d in cycle %0d for op %0d, flushed by the core reset of cycle %0d, taken by rename",
                              report.port, report.k, report.id, op_flushed_at[report.id]));
    end
  endfunction

  // Bench view of the core reset: the core is active three cycles after rst_n is sampled high
  function automatic void track_reset();
    bit was_active;
    was_active = core_active;
    rst_seen = {rst_seen[3:0], rst_n};
    core_active = rst_seen[3];
    if (!rst_n) last_rst_low = cycle;
    if (rst_n && !rst_seen[1]) rst_rise_sample = cycle;
    if (was_active && !core_active) begin
      flush_ops();
      rename_reset();
    end
    if (!was_active && core_active) begin
      resets_done++;
      reset_end = cycle;
      rename_hold = 0;
    end
  endfunction

  // Work of one clk edge: check cycle `cycle`, then step the model
  task automatic core_edge();
    logic [71:0] words [8];
    bit [15:0] kills;
    bit [15:0] clears;
    bit        in_reset;

    cycle++;
    track_reset();
    in_reset = !core_active;

    // Compare every port with the model once the power-on reset has acted
    // Registered outputs show reset values from the cycle after the core enters reset until R.
    for (int s = 0; s < 8; s++) begin
      words[s] = iss_data_flat[s * 72 +: 72];
      if (cycle < 6) continue;
      if (iss_valid[s] !== model.out_iss_valid(s))
        fail($sformatf("iss%0d_valid is %b, model %b", s, iss_valid[s], model.out_iss_valid(s)));
      else if (iss_valid[s] === 1'b1 && $isunknown(words[s]))
        fail($sformatf("iss%0d_data is %h, unknown while the port is valid", s, words[s]));
      else if (iss_valid[s] === 1'b1 && words[s] !== model.out_iss_data(s))
        fail($sformatf("iss%0d_data is %h, model %h", s, words[s], model.out_iss_data(s)));
      if (rn_credit[s] !== model.out_credit(s))
        fail($sformatf("rn%0d_credit is %b, model %b", s, rn_credit[s], model.out_credit(s)));
      if (!rst_seen[4] && (iss_valid[s] !== 1'b0 || rn_credit[s] !== 1'b0))
        fail($sformatf("lane or issue port %0d active during reset", s));
    end

    // The first cycle after the core domain leaves reset carries no op in transit: no lane word
    // arrives and no load port issues, so the masks that the report filter holds from its reset
    // meet no op. Reports may still arrive, but a report finds no held load in that cycle.
    if (reset_end == cycle) begin
      if (rn_valid !== 8'd0) fail($sformatf("lane word in the first cycle after reset, rn_valid %b", rn_valid));
      if (iss_valid[2:0] !== 3'd0) fail($sformatf("load port issue in the first cycle after reset, iss_valid %b", iss_valid));
    end

    // Wakeup buses are the registered grants, so each bus shows in its issue port's cycle. No two
    // carry the same register in one cycle, so a source that waits matches at most one bus, and
    // when it is granted through its own slice's bypass, no remote bus matches it.
    for (int s = 0; s < 8; s++)
      for (int t = s + 1; t < 8; t++)
        if (cycle >= 6 && iss_valid[s] === 1'b1 && iss_valid[t] === 1'b1 && words[s][24] && words[t][24]
            && words[s][32:25] == words[t][32:25])
          fail($sformatf("ports %0d and %0d broadcast register %0d in one cycle", s, t, words[s][32:25]));

    // Issues of this cycle. The ports still show the grants of the last cycle before a reset in its
    // first cycle, so those issues are reported to the load pipes too.
    for (int s = 0; s < 8; s++) begin
      if (iss_valid[s] !== 1'b1) continue;
      if (!in_reset) observe_issue(s, words[s]);
      else if (rst_seen[4]) observe_last_issue(s, words[s]);
    end
    for (int p = 0; p < 3; p++) begin
      int slot;
      slot = int'(cycle % RING);
      hist_stamp[p][slot] = cycle;
      hist_load[p][slot] = rst_seen[4] && iss_valid[p] === 1'b1 && words[p][51];
      hist_column[p][slot] = words[p][55:52];
      hist_vector[p][slot] = words[p][71:56];
      hist_id[p][slot] = int'(words[p][23:0]);
      if (rst_seen[4] && iss_valid[p] === 1'b1 && words[p][51]) begin
        due_valid[p][(cycle + 5) % 8] = 1;
        due_column[p][(cycle + 5) % 8] = words[p][55:52];
        due_id[p][(cycle + 5) % 8] = int'(words[p][23:0]);
      end
    end
    foreach (kill_windows[w]) begin
      if (!kill_windows[w].open) continue;
      for (int p = 0; p < 3; p++)
        if (iss_valid[p] === 1'b1 && int'(words[p][23:0]) == kill_windows[w].owner) kill_windows[w].open = 0;
      if (cycle > kill_windows[w].k + 48) kill_windows[w].open = 0;
    end
    while (kill_windows.size() > 0 && !kill_windows[0].open) begin
      if (kill_windows[0].last_stale >= kill_windows[0].k) begin
        int figure;
        figure = int'(kill_windows[0].last_stale + 1 - kill_windows[0].k);
        if (figure > kill_cycles) kill_cycles = figure;
      end
      void'(kill_windows.pop_front());
    end

    // Reports of this cycle
    kills = 0;
    clears = 0;
    for (int p = 0; p < 3; p++) begin
      rename_accepted[cycle % RING][p] = 0;
      if (ld_valid[p]) note_late_report(p);
      if (ld_valid[p] && report_accepted(p, cycle, ld_column[p])) begin
        rename_accepted[cycle % RING][p] = 1;
        if (ld_status[p] == 0) clears[ld_column[p]] = 1;
        else begin
          kill_window_t window;
          kills[ld_column[p]] = 1;
          kills_seen++;
          window.k = cycle;
          window.column = ld_column[p];
          window.owner = hist_id[p][(cycle - 5) % RING];
          window.last_stale = -1;
          window.open = 1;
          kill_windows.push_back(window);
        end
      end
    end
    acc_kill[cycle % RING] = kills;
    acc_clear[cycle % RING] = clears;
    acc_stamp[cycle % RING] = cycle;
    apply_reports(kills, clears);

    // Step the model with this cycle's inputs
    model.in_rst_n = rst_n;
    for (int l = 0; l < 8; l++) begin
      model.in_rn_valid[l] = rn_valid[l];
      model.in_rn_data[l] = rn_data[l];
    end
    for (int p = 0; p < 3; p++) begin
      model.in_ld_valid[p] = ld_valid[p];
      model.in_ld_column[p] = ld_column[p];
      model.in_ld_status[p] = ld_status[p];
    end
    model.verbose = cycle >= debug_from && cycle <= debug_to;
    model.step();
    if (model.overflow) begin
      fail("model saw a lane FIFO or slice overflow");
      model.overflow = 0;
    end
    check_late_reports();

    // A lane word after a core reset must not meet the masks of a late report
    if (core_active && rn_valid !== 8'd0 && cycle <= late_mask_until) begin
      int lane;
      for (lane = 7; lane > 0 && !rn_valid[lane]; lane--) begin end
      listed_fail($sformatf("op %0d sent in cycle %0d meets the masks of the late report for op %0d on ld%0d in cycle %0d",
                            int'(rn_data[lane][23:0]), cycle, late_mask_report.id, late_mask_report.port, late_mask_report.k));
    end

    // The first clk cycle after a fabric reset carries a lane word
    if (fabric_word_due && $realtime > hresetn_rise_time) begin
      fabric_word_due = 0;
      if (rn_valid === 8'd0) listed_fail("no lane word in the first clk cycle after hresetn rose");
    end
    // The block takes reports until its own reset starts, three cycles after rst_n falls
    if (!in_reset && last_rst_low < cycle - 8) begin
      for (int p = 0; p < 3; p++)
        if (model.accepted[p] != rename_accepted[(cycle - 1) % RING][p])
          fail($sformatf("report rule differs on ld%0d in cycle %0d: block model %b, rename %b",
                         p, cycle - 1, model.accepted[p], rename_accepted[(cycle - 1) % RING][p]));
    end
    if (core_active && measuring) begin
      int grants;
      grants = 0;
      for (int s = 0; s < 8; s++) grants += model.iss_valid[s];
      occupancy_sum += model.occupancy;
      occupancy_cycles++;
      if (grants == 8) full_grant_cycles++;
      if (model.matched_buses == 8'hff) full_wakeup_cycles++;
      if (grants == 8 && model.matched_buses == 8'hff) full_both_cycles++;
      if (kills != 0) kill_report_cycles++;
    end

    // Credits, counted once rename has left its own reset
    if (core_active && !rename_hold && !rename_active && cycle >= reset_end + rename_delay) rename_active = 1;
    for (int l = 0; l < 8; l++) begin
      if (cycle >= 6 && rn_credit[l] === 1'b1) begin
        if (rename_active) credits[l]++;
        if (first_credit[l] < 0) first_credit[l] = cycle;
      end
      if (credits[l] > 4) fail($sformatf("lane %0d holds %0d credits", l, credits[l]));
    end
    release_tags();
  endtask

  // Rename sends queued ops in lane rotation while it holds credits
  function automatic void drive_lanes(longint n);
    int sent;
    sent = 0;
    for (int l = 0; l < 8; l++) rn_valid[l] = 0;
    if (lanes_in_reset && !rst_seen[2]) begin
      for (int l = 0; l < 8; l++) begin
        rn_valid[l] = 1;
        rn_data[l] = {$urandom, $urandom, $urandom, $urandom};
      end
      return;
    end
    if (!rename_active || $realtime < lanes_paused_until) return;
    while (send_queue.size() > 0 && sent < 8) begin
      int      id;
      op_t     op;
      bit      ready_sources;
      id = send_queue[0];
      if (credits[lane_ptr] == 0) break;
      if (op_dest_valid[id] && free_tags.size() == 0) break;
      void'(send_queue.pop_front());
      for (int k = 0; k < 2; k++) begin
        int src;
        src = op_src_id[id][k];
        if (src > 0 && op_state[src] != FLUSHED && op_dest_valid[src] && op_named[src]) begin
          op_src_tag[id][k] = op_dest[src];
          op_refs[src]++;
        end else begin
          op_src_id[id][k] = -1;
          op_src_tag[id][k] = 0;
        end
      end
      op = '0;
      op.payload = 24'(id);
      op.dest_valid = op_dest_valid[id];
      op.latency = op_latency[id];
      op.load = op_load[id];
      op.src0 = source_view(op_src_tag[id][0], n);
      op.src1 = source_view(op_src_tag[id][1], n);
      if (op_dest_valid[id]) begin
        bit [7:0] tag;
        tag = 8'(free_tags.pop_front());
        tag_free[tag] = 0;
        tag_waiting[tag] = 1;
        tag_killed_at[tag] = -1000;
        tag_vector[tag] = 0;
        op_dest[id] = tag;
        op.dest_tag = tag;
        recent.push_back(id);
        if (recent.size() > NAMED_WINDOW) begin
          op_named[recent[0]] = 0;
          unnamed.push_back(recent.pop_front());
        end
      end
      rn_valid[lane_ptr] = 1;
      rn_data[lane_ptr] = encode_lane(op);
      credits[lane_ptr]--;
      op_state[id] = SENT;
      sent_count++;
      lane_ptr = (lane_ptr + 1) % 8;
      sent++;
    end
  endfunction

  // Load pipes report each load issue five cycles after it shows
  function automatic void drive_reports(longint k);
    bit killed;
    killed = 0;
    for (int p = 0; p < 3; p++) begin
      int slot;
      slot = int'(k % 8);
      ld_valid[p] = due_valid[p][slot];
      ld_column[p] = due_column[p][slot];
      ld_status[p] = due_valid[p][slot] ? load_status(p, k, due_id[p][slot], due_column[p][slot], killed) : 2'd0;
      due_valid[p][slot] = 0;
    end
  endfunction

  // Main clk loop
  initial begin
    model = new();
    model.cycle = 1;
    for (int l = 0; l < 8; l++) begin
      first_credit[l] = -1;
    end
    for (int p = 0; p < 3; p++) for (int d = 0; d < 8; d++) due_valid[p][d] = 0;
    for (int r = 0; r < RING; r++) acc_stamp[r] = -1;
    for (int p = 0; p < 3; p++) for (int r = 0; r < RING; r++) hist_stamp[p][r] = -1;
    rename_reset();
    forever begin
      @(posedge clk);
      core_edge();
      ->edge_done;
      #(period_ns * 0.1);
      rst_n = !rst_request;
      drive_lanes(cycle + 1);
      drive_reports(cycle + 1);
    end
  end

  // Stimulus tasks
  task automatic wait_cycles(int n);
    repeat (n) @(edge_done);
  endtask

  task automatic core_reset(int low_cycles);
    rst_request = 1;
    rename_active = 0;
    rename_hold = 1;
    wait_cycles(low_cycles);
    rst_request = 0;
    wait_cycles(1);
  endtask

  task automatic wait_rename();
    while (!rename_active) wait_cycles(1);
  endtask

  task automatic traffic(int cycles, int depth = 16);
    repeat (cycles) begin
      while (send_queue.size() < depth) void'(push_random());
      wait_cycles(1);
    end
  endtask

  task automatic drain(int limit = 2000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || outstanding.size() > 0 || sent_pending()) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d ops queued, %0d issued and unresolved, %0d sent and never issued",
                     send_queue.size(), outstanding.size(), count_state(SENT)));
    wait_cycles(12);
  endtask

  function automatic bit sent_pending();
    return count_state(SENT) != 0;
  endfunction

  function automatic int count_state(byte state);
    int n;
    n = 0;
    for (int id = 1; id < next_id; id++) if (op_state[id] == state) n++;
    return n;
  endfunction

  // AHB-Lite master
  // A read waits at most 16 hclk cycles, and one held through the end of a fabric reset two more
  localparam int NORMAL_WAITS = 16;
  localparam int HELD_WAITS = NORMAL_WAITS + 2;
  int longest_wait = 0;
  int longest_held_wait = 0;

  task automatic ahb_transfer(input bit write, input bit [7:0] address, input bit [2:0] size,
                              input bit [31:0] wdata, output logic [31:0] rdata, output bit response,
                              output longint first_cycle, output longint last_cycle);
    int waits;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    first_cycle = cycle;
    #0.1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    response = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        response = 1;
        @(posedge hclk);
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
          fail($sformatf("ERROR response to 0x%02h not held for its second cycle", address));
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) fail($sformatf("one-cycle ERROR response to 0x%02h", address));
        break;
      end
      if (ahb_hreadyout !== 1'b0) fail($sformatf("ahb_hreadyout unknown during access to 0x%02h", address));
      waits++;
      if (waits > NORMAL_WAITS) begin
        fail($sformatf("access to 0x%02h waited more than %0d hclk cycles", address, NORMAL_WAITS));
        break;
      end
    end
    if (waits > longest_wait) longest_wait = waits;
    rdata = ahb_hrdata;
    if (!response && $isunknown(rdata))
      fail($sformatf("ahb_hrdata is %h, unknown at the end of an OKAY data phase to 0x%02h", rdata, address));
    last_cycle = cycle + 1;
  endtask

  // Expected response: 0 OKAY, 1 ERROR, 2 either
  task automatic ahb_read_check(bit [7:0] address, int expect_error, bit [2:0] size = 3'd2);
    logic [31:0] rdata;
    bit        response;
    longint    first_cycle;
    longint    last_cycle;
    ahb_transfer(0, address, size, 0, rdata, response, first_cycle, last_cycle);
    if (expect_error == 0 && response) fail($sformatf("read of 0x%02h got ERROR", address));
    if (expect_error == 1 && !response) fail($sformatf("read of 0x%02h got OKAY, ERROR expected", address));
    if (!response && size == 2 && address[1:0] == 0) begin
      if (address < 8'h60) begin
        bit found;
        found = 0;
        for (longint c = first_cycle; c <= last_cycle; c++)
          if (model.counter_at(c, address >> 2) == rdata) found = 1;
        if (!found)
          fail($sformatf("read of 0x%02h gave %0d, model %0d to %0d in cycles %0d to %0d", address, rdata,
                         model.counter_at(first_cycle, address >> 2), model.counter_at(last_cycle, address >> 2),
                         first_cycle, last_cycle));
      end else if (rdata !== 32'd0) begin
        fail($sformatf("read of 0x%02h gave %h, not 0", address, rdata));
      end
    end
  endtask

  task automatic ahb_write_check(bit [7:0] address, bit [31:0] wdata, int expect_error, bit [2:0] size = 3'd2);
    logic [31:0] rdata;
    bit        response;
    longint    first_cycle;
    longint    last_cycle;
    ahb_transfer(1, address, size, wdata, rdata, response, first_cycle, last_cycle);
    if (expect_error == 0 && response) fail($sformatf("write of 0x%02h got ERROR", address));
    if (expect_error == 1 && !response) fail($sformatf("write of 0x%02h got OKAY, ERROR expected", address));
  endtask

  // Check the master: after an edge at which the slave held ready low, it neither starts nor changes
  // an address phase, so a new counter read never starts while the core side of the last one is
  // still up. An edge inside a fabric reset does not count, because the master is in reset there.
  bit          master_held = 0;
  logic [12:0] master_phase = '0;

  always @(posedge hclk) begin
    logic [12:0] phase;
    phase = ahb_hsel && ahb_htrans[1] ? {1'b1, ahb_haddr, ahb_hwrite, ahb_hsize} : '0;
    if (master_held && phase !== master_phase)
      fail($sformatf("address phase to 0x%02h started or changed while the slave held ready low", ahb_haddr));
    master_held = hresetn === 1'b1 && ahb_hready !== 1'b1;
    master_phase = phase;
  end

  // Slave outputs in a fabric reset
  // The slave takes its reset values at the third hclk edge after hresetn falls and keeps them
  // until two edges after the rise, so the edges from the fourth on sample ready with OKAY. An
  // address phase that it takes after the rise is held with ready low, which ends the check.
  int fabric_edge = 0;
  int fabric_low_edges = 0;
  bit fabric_taken = 0;
  bit bus_acted = 0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      fabric_edge++;
      fabric_low_edges++;
    end else if (fabric_edge > 0) begin
      fabric_edge++;
    end
    if (fabric_edge >= 4) bus_acted = 1;
    if (fabric_edge >= 4 && fabric_edge <= fabric_low_edges + 2 && !fabric_taken
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      listed_fail($sformatf("slave shows ready %b and response %b at hclk edge %0d after hresetn fell, in its reset",
                            ahb_hreadyout, ahb_hresp, fabric_edge));
    if (bus_acted && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb_hreadyout %b or ahb_hresp %b unknown after the fabric reset", ahb_hreadyout, ahb_hresp));
    if (fabric_edge > 0 && ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1) fabric_taken = 1;
    if (hresetn === 1'b1 && fabric_edge >= fabric_low_edges + 2) begin
      fabric_edge = 0;
      fabric_low_edges = 0;
      fabric_taken = 0;
    end
  end

  // Idle bus must show ready and OKAY
  task automatic ahb_idle_check(int cycles);
    repeat (cycles) begin
      @(posedge hclk);
      if (hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) fail("idle bus not ready and OKAY");
    end
  endtask

  task automatic read_all_counters();
    for (int a = 0; a < 24; a++) ahb_read_check(8'(4 * a), 0);
  endtask

  // Read every counter at a quiet point and compare it exactly with the model
  task automatic check_counters();
    longint kill_total;
    longint replay_total;
    kill_total = 0;
    replay_total = 0;
    for (int a = 0; a < 24; a++) begin
      logic [31:0] rdata;
      bit        response;
      longint    first_cycle;
      longint    last_cycle;
      ahb_transfer(0, 8'(4 * a), 3'd2, 0, rdata, response, first_cycle, last_cycle);
      if (response) fail($sformatf("read of counter %0d got ERROR", a));
      else if (model.counter_at(first_cycle, a) != model.counter_at(last_cycle, a))
        fail($sformatf("counter %0d moved during a read at a quiet point", a));
      else if (rdata !== model.counter_at(last_cycle, a))
        fail($sformatf("counter %0d reads %0d, model %0d", a, rdata, model.counter_at(last_cycle, a)));
      if (a >= 8 && a < 16) kill_total += rdata;
      if (a >= 16) replay_total += rdata;
    end
    $display("cycle %0d: counters match the model, %0d kills and %0d replays in all slices",
             cycle, kill_total, replay_total);
  endtask

  // Clear the counters with the core quiet, so the clear cycle is free
  task automatic clear_counters();
    ahb_write_check(8'h60, 32'h1, 0);
    model.clear_counters();
  endtask

  // Reset pulses at the pins
  // Count the clk and hclk edges that sample each reset pin low, and check each pulse as it ends.
  // The counter handshake needs every core reset seen at two hclk edges or more, and a fabric
  // reset must reach three clk edges or more while clk is the faster clock.
  always @(posedge clk) begin
    if (rst_n === 1'b0) rst_low_clk++;
    if (hresetn === 1'b0) hresetn_low_clk++;
  end

  always @(posedge hclk) begin
    if (rst_n === 1'b0) rst_low_hclk++;
    if (hresetn === 1'b0) hresetn_low_hclk++;
  end

  always @(posedge rst_n) begin
    core_pulses++;
    if (rst_low_clk < core_shortest_clk) core_shortest_clk = rst_low_clk;
    if (rst_low_hclk < core_fewest_hclk) core_fewest_hclk = rst_low_hclk;
    if (rst_low_clk < 4) listed_fail($sformatf("rst_n low for %0d clk cycles, under four", rst_low_clk));
    if (rst_low_hclk < 2)
      listed_fail($sformatf("core reset of %0d clk cycles seen at %0d hclk edges, under two", rst_low_clk, rst_low_hclk));
    rst_low_clk = 0;
    rst_low_hclk = 0;
  end

  always @(posedge hresetn) begin
    hresetn_rise_time = $realtime;
    fabric_pulses++;
    if (hresetn_low_hclk < fabric_fewest_hclk) fabric_fewest_hclk = hresetn_low_hclk;
    if (hresetn_low_clk < fabric_fewest_clk) fabric_fewest_clk = hresetn_low_clk;
    if (hresetn_low_hclk < 2) listed_fail($sformatf("hresetn low at %0d hclk edges, under two", hresetn_low_hclk));
    if (period_ns < HCLK_PERIOD && hresetn_low_clk < 3)
      listed_fail($sformatf("fabric reset of %0d hclk cycles seen at %0d clk edges, under three", hresetn_low_hclk,
                            hresetn_low_clk));
    hresetn_low_clk = 0;
    hresetn_low_hclk = 0;
  end

  function automatic void reset_summary();
    if (core_pulses > 0)
      $display("%0d core resets, the shortest %0d clk cycles, the fewest hclk edges %0d", core_pulses,
               core_shortest_clk, core_fewest_hclk);
    if (fabric_pulses > 0)
      $display("%0d fabric resets, the fewest hclk edges %0d, the fewest clk edges %0d", fabric_pulses,
               fabric_fewest_hclk, fabric_fewest_clk);
    $display("longest wait of a bus transfer %0d hclk cycles, of a read held through a fabric reset %0d",
             longest_wait, longest_held_wait);
    if (late_reports_seen > 0)
      $display("%0d reports for flushed loads, %0d of them after the reset ended, all dropped", late_reports_seen,
               late_reports_after);
  endfunction

  // Read a counter with its address phase driven now, to be sampled first at the given hclk edge
  // after a reset pin rose (or fell). Edge 1 is the first edge after the pin moved. After rst_n the
  // slave must take the address phase at once. After hresetn it can hold the read through the end
  // of its own reset, two wait states more than a normal read.
  task automatic first_edge_read(bit [7:0] address, realtime rise_time, string pin, int expect_error,
                                 int at_edge = 1, bit fell = 0);
    logic [31:0] rdata;
    bit          response;
    longint      first_cycle;
    realtime     first_edge;
    realtime     sampled;
    int          waits;
    int          extended;
    int          wait_limit;
    string       moment;
    if (at_edge == 1) moment = $sformatf("the first hclk cycle after %0s %0s", pin, fell ? "fell" : "rose");
    else moment = $sformatf("hclk cycle %0d after %0s %0s", at_edge, pin, fell ? "fell" : "rose");
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    first_edge = $realtime;
    if (hclk_edges_between(rise_time, first_edge) != at_edge)
      listed_fail($sformatf("read of 0x%02h first sampled at %0.3f ns, not hclk edge %0d after %s moved at %0.3f ns",
                            address, first_edge, at_edge, pin, rise_time));
    extended = 0;
    while (ahb_hreadyout !== 1'b1 && extended < HELD_WAITS + 2) begin
      @(posedge hclk);
      extended++;
    end
    sampled = $realtime;
    first_cycle = cycle;
    #0.1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    if (pin == "rst_n" && extended != 0)
      listed_fail($sformatf("read of 0x%02h in %s taken %0d hclk edges late, at once expected", address, moment,
                            extended));

    // Follow the data phase
    wait_limit = pin == "hresetn" ? HELD_WAITS - extended : NORMAL_WAITS;
    waits = 0;
    response = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        response = 1;
        @(posedge hclk);
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1)
          listed_fail($sformatf("ERROR response to 0x%02h not held for its second cycle", address));
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) listed_fail($sformatf("one-cycle ERROR response to 0x%02h", address));
        break;
      end
      waits++;
      if (waits > wait_limit) begin
        listed_fail($sformatf("read of 0x%02h after %s rose waited %0d hclk cycles, more than %0d", address, pin,
                              extended + waits, extended + wait_limit));
        break;
      end
    end
    if (pin == "hresetn" && extended + waits > longest_held_wait) longest_held_wait = extended + waits;
    rdata = ahb_hrdata;
    if (!response && $isunknown(rdata))
      listed_fail($sformatf("ahb_hrdata is %h, unknown at the end of an OKAY data phase to 0x%02h", rdata, address));

    // Judge the answer
    if (expect_error == 0 && response)
      listed_fail($sformatf("read of 0x%02h in %s got ERROR", address, moment));
    if (expect_error == 1 && !response)
      listed_fail($sformatf("read of 0x%02h in %s got OKAY, ERROR expected", address, moment));
    if (!response) begin
      bit found;
      found = 0;
      for (longint c = first_cycle; c <= cycle + 1; c++)
        if (model.counter_at(c, address >> 2) === rdata) found = 1;
      if (!found)
        listed_fail($sformatf("read of 0x%02h in %s gave %0d, model %0d to %0d in cycles %0d to %0d",
                              address, moment, rdata, model.counter_at(first_cycle, address >> 2),
                              model.counter_at(cycle + 1, address >> 2), first_cycle, cycle + 1));
    end
    $display("cycle %0d: read of 0x%02h driven from %s %0s, sampled at edge %0d, %0.3f ns later, taken %0d hclk cycles after it: %0s, %0d",
             cycle, address, pin, fell ? "falling" : "rising", at_edge, first_edge - rise_time, extended,
             response ? "ERROR" : "OKAY", rdata);
  endtask

  // Count rising hclk edges up to a time, and in (from, to], from the clock's own start phase
  function automatic int hclk_edges_by(realtime at);
    realtime first;
    first = HCLK_START + HCLK_PERIOD / 2.0;
    if (at < first - 0.001) return 0;
    return int'($floor((at - first + 0.001) / HCLK_PERIOD)) + 1;
  endfunction

  function automatic int hclk_edges_between(realtime from, realtime to);
    return hclk_edges_by(to) - hclk_edges_by(from);
  endfunction

  // Wait until a read driven now is sampled at the given hclk edge after a pin moved, and step off
  // an hclk edge by 0.1 ns. Returns the edge that the read will meet, later than asked when the
  // task is called too late.
  task automatic wait_for_edge(realtime moved, int at_edge, output int meets);
    while (hclk_edges_between(moved, $realtime) < at_edge - 1) @(posedge hclk);
    if (hclk_edges_by($realtime) != hclk_edges_by($realtime - 0.05)) #0.1;
    meets = hclk_edges_between(moved, $realtime) + 1;
  endtask

  // After a core reset, sixteen loads behind a chain of divides all take their columns before the
  // first of them issues, so they show every column once unless a flushed load still holds one.
  // They are the first ops after the reset, and the first of them goes in the cycle after the
  // first credit.
  task automatic column_probe();
    int        gate;
    int        loads [16];
    bit [15:0] shown;
    longint    credit_cycle;
    longint    word_cycle;
    int        waited;
    bit        issued;
    gate = -1;
    for (int n = 0; n < 3; n++) gate = push_op(DIV, gate);
    for (int n = 0; n < 16; n++) loads[n] = push_op(LOAD, gate);

    // Watch for the first credit and the first lane word
    credit_cycle = -1;
    word_cycle = -1;
    waited = 0;
    while (word_cycle < 0 && waited < 40) begin
      wait_cycles(1);
      waited++;
      if (rn_valid !== 8'd0) word_cycle = cycle;
      else if (credit_cycle < 0 && rn_credit !== 8'd0) credit_cycle = cycle;
    end
    if (credit_cycle < 0 || word_cycle != credit_cycle + 1)
      listed_fail($sformatf("first lane word after the core reset in cycle %0d, first credit in cycle %0d", word_cycle,
                            credit_cycle));

    // Wait for every load's first issue
    waited = 0;
    do begin
      issued = 1;
      foreach (loads[n]) if (op_issues[loads[n]] == 0) issued = 0;
      if (!issued) begin
        wait_cycles(1);
        waited++;
      end
    end while (!issued && waited < 400);
    if (!issued) listed_fail($sformatf("loads after the core reset of cycle %0d not all issued in 400 cycles", last_flush));

    // Compare the columns shown with all sixteen
    shown = 0;
    foreach (loads[n]) if (op_issues[loads[n]] > 0) shown[op_column[loads[n]]] = 1;
    for (int c = 0; c < 16; c++) begin
      if (shown[c]) continue;
      if (column_holder[c] > 0)
        listed_fail($sformatf("column %0d, held by op %0d when the core reset of cycle %0d flushed it, not given out after the reset",
                              c, column_holder[c], last_flush));
      else
        listed_fail($sformatf("column %0d not given out after the core reset of cycle %0d", c, last_flush));
    end
    $display("cycle %0d: lane word in cycle %0d after the first credit in %0d, and the 16 loads after the core reset of cycle %0d took columns %h",
             cycle, word_cycle, credit_cycle, last_flush, shown);
  endtask

  // Runs
  task automatic start_block();
    rst_request = 1;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #0.3 hresetn = 1;
    wait_cycles(4);
    rst_request = 0;
    wait_rename();
  endtask

  task automatic run_workload();
    knob_load = 5;
    knob_mul = 8;
    knob_dep = 30;
    knob_near = 10;
    knob_far = 40;
    knob_miss = 2;
    start_block();
    fork
      traffic(3000);
      begin
        wait_cycles(300);
        window_start = cycle;
        wait_cycles(2500);
        window_end = cycle;
      end
    join
    drain();
    $display("FIGURE issues_per_cycle %0.3f", real'(window_issues) / real'(window_end - window_start));
    check_counters();
  endtask

  // Each chain op reads the chain op VIRUS_CHAIN before it, so VIRUS_CHAIN chains run side by
  // side and each broadcast wakes the one op that reads it. Every VIRUS_LOAD_PERIOD groups of
  // eight ops, a group ends in VIRUS_LOADS loads with no sources, which take slices 0 upwards.
  // The chain op VIRUS_READ_DELAY ops after a load also reads it, late enough that the load has
  // issued before the rest of that chain, so a kill re-arms only the reader and the part of its
  // chain that issued before the kill. The first chain ops wait for a chain of divides, so the
  // slices fill before the chains begin to issue.
  function automatic void push_virus_group();
    bit load_group;
    load_group = virus_group % VIRUS_LOAD_PERIOD == VIRUS_LOAD_PERIOD - 1;
    for (int place = 0; place < 8; place++) begin
      int n;
      int producer;
      int load;
      if (load_group && place >= 8 - VIRUS_LOADS) begin
        virus_loads.push_back(push_op(LOAD));
        continue;
      end
      n = virus_chain_ops.size();
      if (n < VIRUS_SEED) producer = n > 0 ? virus_chain_ops[n - 1] : -1;
      else if (n < VIRUS_SEED + VIRUS_CHAIN) producer = virus_chain_ops[VIRUS_SEED - 1];
      else producer = virus_chain_ops[n - VIRUS_CHAIN];
      load = -1;
      if (virus_loads.size() > 0 && next_id - virus_loads[0] >= VIRUS_READ_DELAY) load = virus_loads.pop_front();
      // rename would send a source beyond its window as ready, and the chain would break there
      if ((producer > 0 && next_id - producer > NAMED_WINDOW) || (load > 0 && next_id - load > NAMED_WINDOW))
        fail($sformatf("virus op %0d reads beyond rename's window", next_id));
      // alternate the source slots so that both sources of an entry carry the chains
      if (n < VIRUS_SEED) virus_chain_ops.push_back(push_op(DIV, producer));
      else if (virus_group % 2 == 0) virus_chain_ops.push_back(push_op(ALU, producer, load));
      else virus_chain_ops.push_back(push_op(ALU, load, producer));
    end
    while (virus_chain_ops.size() > VIRUS_SEED + VIRUS_CHAIN) void'(virus_chain_ops.pop_front());
    virus_group++;
  endfunction

  task automatic virus_traffic(int cycles);
    repeat (cycles) begin
      while (send_queue.size() < 32) push_virus_group();
      wait_cycles(1);
    end
  endtask

  // The chains keep the slices at 19 to 21 entries, so their last entries seldom issue. After its
  // figures the run wakes the second source of the op in entry 21 of slice 5 back to back from
  // entry 20, with a broadcast that carries the column of a load that then misses, so the kill
  // must find the op still in its entry and re-arm it. Entries 0 to 19 wait on a slow chain in
  // slice 3 until the case is over.
  task automatic virus_last_entry_case();
    int gate;
    int early;
    int load;
    int producer;
    int consumer;
    gate = -1;
    early = -1;
    $display("cycle %0d: virus: second source of entry 21 woken back to back", cycle);
    for (int n = 0; n < 24; n++) send_to_slice(3, DIV, gate, -1, gate);
    for (int n = 0; n < 12; n++) send_to_slice(3, DIV, early, -1, early);
    load = push_op(LOAD, early, -1, 1);
    wait_cycles(1);
    for (int n = 0; n < 20; n++) send_to_slice(5, ALU, gate, -1, consumer);
    send_to_slice(5, ALU, load, -1, producer);
    send_to_slice(5, ALU, -1, producer, consumer);
    drain();
  endtask

  task automatic run_virus();
    longint first;
    virus_kills = 1;
    start_block();
    fork
      virus_traffic(3000);
      begin
        wait_cycles(200);
        first = cycle;
        $display("cycle %0d: virus: slices filled, measuring %0d cycles", cycle, 2700);
        measuring = 1;
        wait_cycles(2700);
        measuring = 0;
      end
    join
    virus_kills = 0;
    drain();
    $display("virus: %0d kills accepted, %0d cycles measured from cycle %0d", kills_seen, occupancy_cycles, first);
    $display("FIGURE virus_full_grant_share %0.3f", real'(full_grant_cycles) / real'(occupancy_cycles));
    $display("FIGURE virus_full_wakeup_share %0.3f", real'(full_wakeup_cycles) / real'(occupancy_cycles));
    $display("FIGURE virus_full_share %0.3f", real'(full_both_cycles) / real'(occupancy_cycles));
    $display("FIGURE virus_entries_mean %0.1f", real'(occupancy_sum) / real'(occupancy_cycles));
    $display("FIGURE virus_kill_share %0.3f", real'(kill_report_cycles) / real'(occupancy_cycles));
    virus_last_entry_case();
    check_counters();
  endtask

  // Load L misses in report cycle k; dependents are sent and granted around k
  task automatic kill_case(int send_offset, int kind, int misses);
    int load;
    int parent;
    parent = push_op(ALU);
    load = push_op(LOAD, parent, -1, misses);
    // L is sent in n0, granted n0+3, shown n0+4 and reported in k = n0+9
    for (int d = 0; d < 16; d++) begin
      wait_cycles(1);
      if (d == send_offset) void'(push_op(kind, load, -1));
      if (d == send_offset + 1) void'(push_op(ALU, load, -1));
      if (d >= 5 && d <= 11) void'(push_op(d % 2 == 0 ? ALU : LOAD, load, -1, (d == 9) ? 1 : 0));
    end
    drain();
  endtask

  task automatic run_kill();
    knob_miss = 20;
    start_block();
    // consumers sent from k-2 to k+2 and producers granted from k-1 to k+1
    for (int offset = 0; offset < 12; offset++) begin
      kill_case(offset, LOAD, 1);
      kill_case(offset, MUL, 1);
      kill_case(offset, DIV, 2);
      kill_case(offset, LOAD4, 1);
    end
    // a load that depends on a load of latency 2 issues and is cancelled; its own report is dropped
    for (int offset = 0; offset < 4; offset++) begin
      int first;
      int second;
      first = push_op(LOAD, -1, -1, 1);
      wait_cycles(offset);
      second = push_op(LOAD, first, -1, 1);
      void'(push_op(ALU, second, first));
      drain();
    end
    knob_load = 12;
    knob_dep = 60;
    knob_near = 1;
    knob_far = 20;
    traffic(600);
    drain();
    check_counters();
  endtask

  // Hit on column c in k while P (vector {c}) is granted in k+1; X is sent in k+4
  task automatic stale_column_case();
    int load;
    int user;
    int consumer;
    int owner;
    load = push_op(LOAD);
    wait_cycles(4);
    user = push_op(ALU, load);
    wait_cycles(5);
    consumer = push_op(ALU, user);
    owner = push_op(LOAD, -1, -1, 1);
    void'(push_op(ALU, owner));
    drain();
  endtask

  // Ops sent in one cycle form one dispatch group: loads take slices 0, 1 and 2 in turn, other ops
  // take slices 7 down to 0, and a slice writes its lowest free entry. The cases below use this to
  // place an op in a chosen entry of slice 0 and its producer in a chosen slice.
  task automatic send_alone(int links, output int gate);
    gate = -1;
    for (int n = 0; n < links; n++) begin
      gate = push_op(DIV, gate);
      wait_cycles(1);
    end
  endtask

  // Send a non-load behind independent stores in its group, so that it lands in the given slice.
  // Stores name no register, so the fillers leave the producers of the case in rename's window.
  task automatic send_to_slice(int slice, int kind, int src0, int src1, output int id);
    for (int f = 7; f > slice; f--) void'(push_op(STORE));
    id = push_op(kind, src0, src1);
    wait_cycles(1);
  endtask

  // Entry 9 of a full slice 0 retires in the cycle in which slice 5 broadcasts a store with a live
  // column; the store's tag 0 equals the entry's unused first source. The freed entry must reach
  // the dispatch of the waiting ops in exactly the cycle that the specification gives.
  task automatic full_slice_retire_case();
    int gate;
    int early;
    int load;
    int first;
    int second;
    gate = -1;
    early = -1;
    for (int n = 0; n < 18; n++) send_to_slice(7, DIV, gate, -1, gate);
    for (int n = 0; n < 10; n++) send_to_slice(4, DIV, early, -1, early);
    load = push_op(LOAD, early, -1);
    wait_cycles(1);
    void'(push_op(STORE));
    first = push_op(ALU, early, -1);
    void'(push_op(STORE, first, load));
    for (int f = 0; f < 4; f++) void'(push_op(STORE));
    void'(push_op(ALU, gate, -1));
    wait_cycles(1);
    void'(push_op(STORE));
    second = push_op(ALU, first, -1);
    for (int f = 0; f < 5; f++) void'(push_op(STORE));
    void'(push_op(ALU, gate, -1));
    wait_cycles(1);
    for (int n = 0; n < 6; n++) begin
      void'(push_op(LOAD, gate, -1));
      wait_cycles(1);
    end
    for (int f = 0; f < 7; f++) void'(push_op(STORE));
    void'(push_op(ALU, -1, second));
    wait_cycles(1);
    for (int n = 0; n < 9; n++) begin
      void'(push_op(LOAD, gate, -1));
      wait_cycles(1);
    end
    for (int n = 0; n < 5; n++) begin
      for (int f = 0; f < 7; f++) void'(push_op(STORE));
      void'(push_op(ALU, gate, -1));
      wait_cycles(1);
    end
    // queue stores behind the full slice
    repeat (40) begin
      while (send_queue.size() < 16) void'(push_op(STORE));
      wait_cycles(1);
    end
    drain();
  endtask

  // Wake the first source of the op in a chosen entry of a chosen slice from a producer in another
  // slice, or from the same slice back to back, with a broadcast that carries column 0. The other
  // entries below it wait on a slow chain in slice 3 or 4.
  task automatic entry_wakeup_case(int slice, int entry, int producer_slice);
    int chain_slice;
    int gate;
    int early;
    int load;
    int producer;
    int consumer;
    int waiting;
    chain_slice = (slice == 4 || producer_slice == 4) ? 3 : 4;
    gate = -1;
    early = -1;
    for (int n = 0; n < 14; n++) send_to_slice(chain_slice, DIV, gate, -1, gate);
    for (int n = 0; n < (entry + 5) / 3 + 3; n++) send_to_slice(chain_slice, DIV, early, -1, early);
    wait_cycles(2);
    load = push_op(LOAD, early, -1);
    wait_cycles(1);
    send_to_slice(producer_slice, ALU, load, -1, producer);
    waiting = producer_slice == slice ? entry - 1 : entry;
    for (int n = 0; n < waiting; n++) send_to_slice(slice, ALU, gate, -1, consumer);
    send_to_slice(slice, ALU, producer, -1, consumer);
    drain();
  endtask

  // Put a free register at the head of rename's free list, so that the next op sent takes it
  function automatic void take_tag_next(int tag);
    foreach (free_tags[f]) begin
      if (free_tags[f] == tag) begin
        free_tags.delete(f);
        free_tags.push_front(tag);
        return;
      end
    end
    fail($sformatf("register %0d is not free", tag));
  endfunction

  // The op in entry 19 of a full slice 4 issues back to back behind its producer, on register t,
  // while slice 1 broadcasts a load on register t + 128. The two tags differ only in bit 7. The
  // freed entry must reach the dispatch of the waiting stores in the cycle that the specification
  // gives.
  task automatic near_tag_case();
    int gate;
    int early;
    int tag;
    int producer;
    int unused;
    gate = -1;
    early = -1;
    tag = -1;
    for (int t = 127; t > 0 && tag < 0; t--) if (tag_free[t] && tag_free[t + 128]) tag = t;
    if (tag < 0) begin
      fail("no free register pair for the near-tag case");
      return;
    end
    for (int n = 0; n < 20; n++) send_to_slice(3, DIV, gate, -1, gate);
    for (int n = 0; n < 10; n++) send_to_slice(5, DIV, early, -1, early);
    // the second load of a group goes to slice 1
    take_tag_next(tag + 128);
    take_tag_next(free_tags[1]);
    void'(push_op(LOAD));
    void'(push_op(LOAD, early, -1));
    wait_cycles(1);
    take_tag_next(tag);
    send_to_slice(4, ALU, early, -1, producer);
    for (int n = 1; n < 24; n++) send_to_slice(4, ALU, n == 19 ? producer : gate, -1, unused);
    repeat (90) begin
      while (send_queue.size() < 16) void'(push_op(STORE));
      wait_cycles(1);
    end
    drain();
  endtask

  // Hold all 16 columns with loads in entries 0 to 15 of slice 0, then wake the second source of the
  // op in entry 17 from slice 5 with a broadcast that carries column 10
  task automatic deep_entry_case();
    int gate;
    int loads [16];
    int producer;
    send_alone(6, gate);
    for (int n = 0; n < 16; n++) begin
      loads[n] = push_op(LOAD, gate, -1, n == 10 ? 1 : 0);
      wait_cycles(1);
    end
    wait_cycles(2);
    for (int n = 0; n < 8; n++) begin
      if (n == 2) producer = push_op(ALU, loads[10], -1);
      else void'(push_op(ALU, gate, -1));
    end
    wait_cycles(2);
    for (int n = 0; n < 7; n++) void'(push_op(ALU, gate, -1));
    void'(push_op(ALU, -1, producer));
    drain();
  endtask

  // Give column 15 to a load once 15 short loads hold the others, and kill it while a chain of its
  // dependents in slice 2 broadcasts into the first source of the op in entry 0 of slice 0
  task automatic last_column_case(int links);
    int gate;
    int last;
    int chain;
    send_alone(links, gate);
    for (int n = 0; n < 15; n++) begin
      void'(push_op(LOAD));
      if (n % 3 == 2) wait_cycles(1);
    end
    last = push_op(LOAD, gate, -1, 1);
    wait_cycles(1);
    chain = last;
    for (int n = 0; n < 6; n++) begin
      for (int f = 0; f < 5; f++) void'(push_op(ALU));
      chain = push_op(ALU, chain, -1);
      wait_cycles(1);
    end
    wait_cycles(12);
    void'(push_op(LOAD, chain, -1));
    drain();
  endtask

  task automatic run_columns();
    int chain;
    start_block();
    // pointer chase exhausts the columns and starves a lane head
    for (int round = 0; round < 4; round++) begin
      chain = push_op(LOAD);
      for (int n = 0; n < 19 + round; n++) chain = push_op(LOAD, chain, -1, (n == 17) ? 1 : 0);
      for (int n = 0; n < 8; n++) void'(push_op(ALU, chain));
      drain();
    end
    // independent loads: hits back to back, reallocation and a miss of the new owner
    for (int round = 0; round < 4; round++) begin
      int first [$];
      for (int n = 0; n < 16; n++) first.push_back(push_op(LOAD));
      for (int n = 0; n < 16; n++) void'(push_op(ALU, first[n], first[(n + 1) % 16]));
      for (int n = 0; n < 8; n++) begin
        int owner;
        owner = push_op(LOAD, -1, -1, (n % 2 == 0) ? 1 : 0);
        void'(push_op(ALU, owner, first[n]));
      end
      drain();
    end
    for (int n = 0; n < 6; n++) stale_column_case();
    $display("cycle %0d: deep entries of slice 0", cycle);
    deep_entry_case();
    full_slice_retire_case();
    entry_wakeup_case(1, 7, 1);
    near_tag_case();
    for (int producer = 0; producer < 8; producer++) entry_wakeup_case(7, 15, producer);
    for (int links = 8; links <= 12; links += 2) last_column_case(links);
    knob_load = 30;
    knob_dep = 50;
    knob_near = 1;
    knob_far = 30;
    knob_miss = 10;
    traffic(500);
    drain();
    check_counters();
  endtask

  // Producer granted in t, consumers sent in every cycle from t-2 to t+3
  task automatic transit_case(int kind, bit stall);
    int producer;
    int slow;
    if (stall) begin
      // hold every column with loads behind a slow chain, then stall a lane head on a load
      slow = push_op(DIV);
      for (int n = 0; n < 4; n++) slow = push_op(DIV, slow);
      for (int n = 0; n < 16; n++) void'(push_op(LOAD, slow));
      wait_cycles(4);
    end
    if (stall) wait_cycles(6);
    producer = push_op(kind);
    if (stall) void'(push_op(LOAD));
    // producer sent in n0 is granted in t = n0+3
    for (int d = 1; d <= 6; d++) begin
      wait_cycles(1);
      void'(push_op(ALU, producer));
      void'(push_op(chance(50) ? MUL : ALU2, producer, -1));
    end
    drain();
  endtask

  task automatic run_transit();
    start_block();
    for (int round = 0; round < 3; round++) begin
      transit_case(ALU, 0);
      transit_case(ALU2, 0);
      transit_case(MUL, 0);
      transit_case(DIV, 0);
      transit_case(LOAD, 0);
      transit_case(ALU, 1);
      transit_case(MUL, 1);
      transit_case(LOAD, 1);
    end
    knob_dep = 80;
    knob_near = 0;
    knob_far = 10;
    traffic(400);
    drain();
    check_counters();
  endtask

  // Random traffic in phases that fill the slices, use every column and mix hits, misses,
  // bank conflicts and the reserved status, with producers of every latency
  task automatic stress_phase(int load, int load4, int mul, int store, int dep, int near, int far, int miss,
                              int cycles);
    knob_load = load;
    knob_load4 = load4;
    knob_mul = mul;
    knob_store = store;
    knob_dep = dep;
    knob_near = near;
    knob_far = far;
    knob_miss = miss;
    traffic(cycles, 32);
    drain();
    check_counters();
  endtask

  // Slow multiply and divide chains keep their readers waiting, so that every slice fills to its
  // last entries and loads hold all 16 columns. Loads read the chains and each other, and the
  // other ops read the loads through both source slots, so that kills, clears and broadcasts
  // with live columns reach full slices in every cycle.
  task automatic full_slice_traffic(int cycles, int load_share, int miss);
    int chains [4];
    int loads [$];
    int slow [$];
    int turn;
    for (int c = 0; c < 4; c++) chains[c] = -1;
    turn = 0;
    repeat (cycles) begin
      while (send_queue.size() < 32) begin
        int roll;
        int id;
        int chain;
        int load;
        int other;
        roll = below(100);
        chain = chains[turn % 4];
        load = loads.size() > 0 ? loads[loads.size() - 1 - below(loads.size() < 6 ? loads.size() : 6)] : -1;
        other = slow.size() > 0 ? slow[slow.size() - 1 - below(slow.size() < 4 ? slow.size() : 4)] : -1;
        if (roll < 10) begin
          // extend a chain, sometimes through a load so that its broadcasts carry columns
          id = push_op(chance(50) ? DIV : MUL, chain, chance(30) ? load : -1);
          chains[turn % 4] = id;
          turn++;
        end else if (roll < 10 + load_share) begin
          id = push_op(chance(80) ? LOAD : LOAD4, chance(60) ? chain : (chance(50) ? load : -1),
                       chance(50) ? other : (chance(50) ? load : -1), chance(miss) ? 1 + below(2) : 0);
          loads.push_back(id);
          if (loads.size() > 16) void'(loads.pop_front());
        end else if (roll < 25 + load_share) begin
          id = push_op(chance(50) ? MUL : DIV, chance(50) ? load : chain, load);
          slow.push_back(id);
          if (slow.size() > 8) void'(slow.pop_front());
        end else if (roll < 40 + load_share) begin
          void'(push_op(STORE, chance(50) ? chain : load, chance(50) ? other : load));
        end else begin
          void'(push_op(chance(70) ? ALU : ALU2, chance(30) ? -1 : (chance(50) ? chain : load),
                        chance(50) ? other : load));
        end
      end
      wait_cycles(1);
    end
  endtask

  task automatic run_stress();
    reserved_status = 1;
    start_block();
    for (int round = 0; round < 2; round++) begin
      $display("cycle %0d: stress round %0d", cycle, round);
      stress_phase(15, 5, 20, 8, 70, 1, 12, 25, 400);
      stress_phase(30, 10, 10, 10, 60, 0, 20, 30, 400);
      stress_phase(15, 5, 40, 5, 85, 0, 8, 15, 400);
      stress_phase(20, 5, 15, 10, 40, 2, 40, 10, 400);
      stress_phase(40, 10, 5, 15, 80, 0, 6, 40, 300);
    end
    $display("cycle %0d: full slices", cycle);
    for (int share = 10; share <= 15; share += 5) begin
      full_slice_traffic(600, share, 30);
      drain();
    end
    check_counters();
  endtask

  task automatic check_initial_credits(longint rise);
    while (cycle < reset_end + 26) wait_cycles(1);
    for (int l = 0; l < 8; l++) begin
      if (credits[l] != 4) fail($sformatf("lane %0d received %0d credits after reset", l, credits[l]));
      if (first_credit[l] - rise < 16 || first_credit[l] - rise > 24)
        fail($sformatf("lane %0d first credit %0d cycles after rst_n rose", l, first_credit[l] - rise));
    end
  endtask

  task automatic run_credit();
    longint rise;
    int     sent_before;
    rename_delay = 15;
    start_block();
    rise = rst_rise_sample;
    check_initial_credits(rise);
    // one op per lane per cycle
    sent_before = sent_count;
    traffic(300, 64);
    if (sent_count - sent_before < 8 * 300 - 16) fail($sformatf("rename sent %0d ops in 300 cycles", sent_count - sent_before));
    drain();
    // a second reset, with rename's reset the slowest that the contract allows
    for (int l = 0; l < 8; l++) begin
      first_credit[l] = -1;
    end
    core_reset(6);
    wait_rename();
    wait_cycles(8);
    check_initial_credits(rst_rise_sample);
    rename_delay = 0;
    core_reset(4);
    for (int l = 0; l < 8; l++) first_credit[l] = -1;
    wait_rename();
    wait_cycles(8);
    traffic(200, 64);
    drain();
  endtask

  // Core resets of 4, 5 and 30 cycles in mid-traffic, with loads in flight whose reports still
  // come after the 4-cycle one. A read's address phase is sampled at the first hclk edge after
  // rst_n rises, inside the slave's ERROR window. The 4-cycle reset starts at a phase of hclk that
  // sees it at two edges, the fewest that the counter handshake allows.
  task automatic run_core_reset();
    knob_load = 20;
    knob_dep = 50;
    knob_near = 1;
    knob_far = 20;
    knob_miss = 10;
    start_block();
    for (int round = 0; round < 3; round++) begin
      int low_cycles;
      int resets_before;
      int late_before;
      low_cycles = round == 0 ? 4 : (round == 1 ? 5 : 30);
      traffic(150 + 37 * round);
      lanes_in_reset = 1;
      resets_before = resets_done;
      late_before = late_reports_after;
      if (low_cycles == 4) aim_core_reset(low_cycles, 2);
      fork
        begin
          core_reset(low_cycles);
          while (resets_done == resets_before) wait_cycles(1);
          lanes_in_reset = 0;
          column_probe();
        end
        begin
          @(posedge rst_n);
          first_edge_read(8'h04, $realtime, "rst_n", 1);
          ahb_read_check(8'h08, 2);
        end
        if (round == 2) begin
          // a transfer in the middle of a long reset gets ERROR
          wait_cycles(8);
          ahb_read_check(8'h00, 1);
        end
      join
      if (flushed_ops == 0) listed_fail($sformatf("the %0d-cycle core reset flushed no op", low_cycles));
      if (low_cycles == 4 && late_reports_after == late_before)
        listed_fail("no load report came after the 4-cycle core reset ended");
      repeat (12) @(posedge hclk);
      read_all_counters();
    end
    traffic(200);
    drain();
    read_all_counters();
    if (core_fewest_hclk != 2)
      listed_fail($sformatf("the fewest hclk edges that saw a core reset is %0d, not 2", core_fewest_hclk));
  endtask

  // Whether a core reset started now, whose pin falls 0.1 clk cycles after this clk edge, is seen
  // at exactly the given number of hclk edges, with no hclk edge within 0.2 ns of either end of the
  // pulse
  function automatic bit edge_count_phase(int low_cycles, int edges);
    realtime fall;
    realtime rise;
    fall = $realtime + 0.1 * period_ns;
    rise = fall + low_cycles * period_ns;
    return hclk_edges_between(fall, rise) == edges && hclk_edges_between(fall - 0.2, fall + 0.2) == 0
           && hclk_edges_between(rise - 0.2, rise + 0.2) == 0;
  endfunction

  // Wait for a clk edge at which a core reset started now is seen at the given number of hclk
  // edges. Between 1.0 and 1.25 ns a two-edge phase comes within four cycles. A phase that never
  // comes is a failure, because the run would otherwise go on at whatever phase it had.
  localparam int AIM_TRIES = 16;

  task automatic aim_core_reset(int low_cycles, int edges);
    int tries;
    tries = 0;
    while (!edge_count_phase(low_cycles, edges) && tries < AIM_TRIES) begin
      wait_cycles(1);
      tries++;
    end
    if (!edge_count_phase(low_cycles, edges))
      listed_fail($sformatf("no phase in %0d clk cycles places a %0d-cycle core reset at %0d hclk edges", AIM_TRIES,
                            low_cycles, edges));
  endtask

  // Fabric resets of two hclk cycles in mid-traffic, each in the data phase of a read. The next
  // read's address phase is sampled at the first hclk edge after hresetn rises, and the first
  // clk cycle after it carries a lane word.
  task automatic run_fabric_reset();
    start_block();
    fork
      traffic(1200);
      begin
        for (int round = 0; round < 4; round++) begin
          repeat (20 + round) @(posedge hclk);
          // fabric reset in the data phase of a read
          fork
            begin
              @(posedge hclk);
              #0.1;
              ahb_hsel = 1;
              ahb_htrans = 2'b10;
              ahb_haddr = 8'(4 * round);
              ahb_hwrite = 0;
              ahb_hsize = 2;
              @(posedge hclk);
              if (ahb_hready !== 1'b1)
                listed_fail($sformatf("read of 0x%02h that hresetn interrupts not taken, ready %b at its address edge",
                                      ahb_haddr, ahb_hready));
              #0.1;
              ahb_hsel = 0;
              ahb_htrans = 0;
            end
            begin
              repeat (2 + round % 2) @(posedge hclk);
              #0.3 hresetn = 0;
              // Rename holds its lane words back until the cycle in which hresetn rises, two hclk
              // cycles and 0.1 ns from now, so that it holds credits in that cycle
              lanes_paused_until = $realtime + 2 * HCLK_PERIOD + 0.1 - 0.9 * period_ns;
            end
          join
          repeat (2) @(posedge hclk);
          #0.4 hresetn = 1;
          fabric_word_due = 1;
          first_edge_read(8'(4 * round + 4), $realtime, "hresetn", 0);
          ahb_read_check(8'(4 * round), 0);
        end

        // Hold a fabric reset for four hclk cycles with the bus idle, so that the slave shows its
        // reset outputs at more than one edge
        repeat (20) @(posedge hclk);
        #0.3 hresetn = 0;
        repeat (4) @(posedge hclk);
        #0.4 hresetn = 1;
        repeat (4) @(posedge hclk);
        ahb_read_check(8'h14, 0);
      end
    join
    drain();
    read_all_counters();
  endtask

  // Counter carries
  // Each counter is built of bytes that carry into each other through registers, and a bus read
  // waits while a carry is still on its way. The phase keeps every slice granting a replay in
  // nearly every cycle, so that all 24 counters carry out of their first byte many times and out
  // of their second byte at least once, and aims reads at those carries.
  localparam int CARRY_LOADS = 3;
  localparam int CARRY_MISSES = 1 << 30;
  localparam int CARRY_LEAD = 48;
  localparam int CARRY_GAP = 64;
  localparam int CARRY_PERIOD = 9;
  localparam int CARRY_READ_CYCLES = 24;
  localparam int CARRY_EDGES = 24;
  localparam int CARRY_SECOND_HORIZON = 160;
  localparam int CARRY_STALL_CYCLES = 1000;
  localparam int CARRY_PROGRESS_CYCLES = 8192;
  localparam int CARRY_NO_OFFSET = 99;
  localparam int CARRY_FIRST_BYTE_MET = 8;
  localparam longint CARRY_SECOND_BYTE = 65536;

  longint   carry_target = 66048;
  longint   carry_first = 0;
  real      last_clk_edge = 0.0;
  real      last_hclk_edge = 0.0;
  int       clk_ps = 1176;
  int       hclk_ps = 2000;
  longint   carry_delay_low = 0;
  longint   carry_delay_high = 0;
  int       carry_delay_reads = 0;
  int       carry_lag_max = 0;
  int       carry_lag_conflicts = 0;
  bit [6:0] carry_offsets [3];
  int       carry_reads = 0;
  int       carry_spans = 0;
  int       carry_next_poll = 0;
  int       carry_next_probe = 0;
  int       carry_gap_least = 0;

  // Aimed reads by counter and byte left (1 or 2)
  int       carry_aimed [24][3];
  int       carry_before [24][3];
  int       carry_pending [24][3];
  int       carry_after [24][3];
  int       carry_off [24][3];
  int       carry_lost [24][3];
  int       carry_mode [24];

  // Measure both periods, since the simulator rounds each half period to 1 ps
  always @(posedge clk) begin
    if (last_clk_edge > 0.0) clk_ps = int'(($realtime - last_clk_edge) * 1000.0);
    last_clk_edge = $realtime;
  end

  always @(posedge hclk) begin
    if (last_hclk_edge > 0.0) hclk_ps = int'(($realtime - last_hclk_edge) * 1000.0);
    last_hclk_edge = $realtime;
  end

  // Read one counter and compare it with the model at every cycle of the read's window
  task automatic poll_counter(int index, output logic [31:0] rdata, output longint first_cycle,
                              output longint last_cycle);
    bit        response;
    bit        found;
    bit [31:0] at_first;
    bit [31:0] at_last;
    ahb_transfer(0, 8'(4 * index), 3'd2, 0, rdata, response, first_cycle, last_cycle);
    carry_reads++;
    if (response) begin
      fail($sformatf("read of counter %0d got ERROR", index));
      return;
    end
    found = 0;
    for (longint c = first_cycle; c <= last_cycle; c++)
      if (model.counter_at(c, index) == rdata) found = 1;
    at_first = model.counter_at(first_cycle, index);
    at_last = model.counter_at(last_cycle, index);
    if (!found)
      fail($sformatf("counter %0d reads %0d, model %0d to %0d in cycles %0d to %0d", index, rdata, at_first,
                     at_last, first_cycle, last_cycle));
    if (at_first[31:8] != at_last[31:8]) carry_spans++;
  endtask

  // Phase against clk, in ps
  function automatic int clk_phase();
    return int'(($realtime - last_clk_edge) * 1000.0) % clk_ps;
  endfunction

  // With the bus idle before it, a read started at an hclk edge is raised in hclk a fixed time
  // later and synchronized into clk, so it takes the counter floor((phase + delay) / clk_ps)
  // cycles after the start, for one delay in ps at every phase. The bench learns the range of
  // delays that every read so far allows from reads of the issue counters, which move in every
  // cycle, away from carries. A phase far enough from the ends of that range has a known lag
  // whether or not a read has started at it.
  // A start at phase 0 shares its time step with a clk edge, which the bench may count before or
  // after the start, so such a read neither teaches nor is aimed.
  function automatic void lag_range(longint phase, output int early, output int late);
    early = -1;
    late = -1;
    if (carry_delay_reads == 0 || phase % clk_ps == 0) return;
    early = int'((phase + carry_delay_low) / clk_ps);
    late = int'((phase + carry_delay_high - 1) / clk_ps);
  endfunction

  function automatic int lag_at(longint phase);
    int early;
    int late;
    lag_range(phase, early, late);
    return early == late ? early : -1;
  endfunction

  // The kill and replay counters may take their value a cycle apart from the issue counters. Each
  // kind keeps the offsets from -3 to 3 that every read so far agrees with.
  function automatic int kind_offset(int index);
    bit [6:0] offsets;
    offsets = carry_offsets[index / 8];
    if (!$onehot(offsets)) return CARRY_NO_OFFSET;
    for (int o = 0; o < 7; o++) if (offsets[o]) return o - 3;
    return CARRY_NO_OFFSET;
  endfunction

  function automatic void learn_timing(int index, bit [31:0] rdata, longint start, int phase);
    longint base;
    if (phase == 0) return;
    if (index < 8) begin
      longint taken;
      int     lag;
      longint low;
      longint high;
      taken = -1;
      for (longint c = start; c <= cycle + 1 && taken < 0; c++)
        if (model.counter_at(c, index) == rdata) taken = c;
      // skip a read that may have waited on a carry, or whose value names more than one cycle
      if (taken >= 0 && model.counter_at(taken - 1, index) != rdata && model.counter_at(taken + 1, index) != rdata
          && model.counter_at(taken - 3, index) >> 8 == rdata >> 8) begin
        lag = int'(taken - start);
        if (lag > carry_lag_max) carry_lag_max = lag;
        low = longint'(lag) * clk_ps - phase;
        high = low + clk_ps;
        if (carry_delay_reads == 0) begin
          carry_delay_low = low;
          carry_delay_high = high;
        end else if (low >= carry_delay_high || high <= carry_delay_low) begin
          // widen the range over both, so that no lag that a read contradicts is used again
          carry_lag_conflicts++;
          if (low < carry_delay_low) carry_delay_low = low;
          if (high > carry_delay_high) carry_delay_high = high;
        end else begin
          if (low > carry_delay_low) carry_delay_low = low;
          if (high < carry_delay_high) carry_delay_high = high;
        end
        carry_delay_reads++;
      end
    end
    if (lag_at(phase) < 0) return;
    base = start + lag_at(phase);
    if (base + 6 > cycle + 1 || model.counter_at(base - 6, index) >> 8 != model.counter_at(base + 6, index) >> 8) return;
    for (int o = 0; o < 7; o++)
      if (model.counter_at(base + o - 3, index) != rdata) carry_offsets[index / 8][o] = 0;
  endfunction

  // Earliest and latest model cycle that a read started `edges` hclk edges from now may take,
  // -1 if unknown
  function automatic void edge_take(int index, int edges, output longint early, output longint late);
    int offset;
    int lag_early;
    int lag_late;
    early = -1;
    late = -1;
    offset = kind_offset(index);
    if (offset == CARRY_NO_OFFSET) return;
    lag_range(clk_phase() + edges * hclk_ps, lag_early, lag_late);
    if (lag_early < 0) return;
    early = cycle + lag_early + offset;
    late = cycle + lag_late + offset;
  endfunction

  // Edges to the start whose read takes a cycle from first to last at any delay learned: -1 if
  // stepped over, -2 if beyond the plan
  function automatic int plan_edge(int index, longint first, longint last);
    for (int k = 0; k < CARRY_EDGES; k++) begin
      longint early;
      longint late;
      edge_take(index, k, early, late);
      if (early < 0) continue;
      if (early >= first && late <= last) return k;
      if (early > last) return -1;
    end
    return -2;
  endfunction

  // Predict a count by repeating the last period of the loads' miss loop
  function automatic longint predict_count(int index, longint at);
    longint now;
    longint periods;
    longint step;
    now = cycle + 1;
    if (at <= now) return model.counter_at(at, index);
    periods = (at - now + CARRY_PERIOD - 1) / CARRY_PERIOD;
    step = longint'(model.counter_at(now, index)) - longint'(model.counter_at(now - CARRY_PERIOD, index));
    return longint'(model.counter_at(at - periods * CARRY_PERIOD, index)) + periods * step;
  endfunction

  // Predict the first cycle at or above a boundary
  function automatic longint predict_carry(int index, longint boundary, int limit);
    for (longint c = cycle - 4; c <= cycle + 1 + limit; c++)
      if (predict_count(index, c) >= boundary) return c;
    return -1;
  endfunction

  // Estimate the cycles to a boundary from the last two periods
  function automatic longint cycles_to(int index, longint boundary);
    longint now;
    longint gain;
    now = cycle + 1;
    gain = longint'(model.counter_at(now, index)) - longint'(model.counter_at(now - 2 * CARRY_PERIOD, index));
    if (gain <= 0) return longint'(1) << 40;
    return (boundary - longint'(model.counter[index])) * 2 * CARRY_PERIOD / gain;
  endfunction

  function automatic longint next_boundary(int index, longint size);
    return (longint'(model.counter[index]) / size + 1) * size;
  endfunction

  function automatic int carry_byte(longint boundary);
    return boundary % CARRY_SECOND_BYTE == 0 ? 2 : 1;
  endfunction

  // Aimed cycle: pending (0), just before (-1) or just after (1)
  function automatic longint aimed_cycle(longint carry, longint boundary, int mode);
    return mode < 0 ? carry - 1 : mode > 0 ? carry + carry_byte(boundary) : carry;
  endfunction

  // Choose the next carry to aim at
  // A carry out of the second byte comes once or twice in a run, so it takes the bus whenever one
  // is near. Otherwise the counter with the fewest pending reads at the first byte goes next.
  function automatic void choose_carry(output int index, output longint boundary, output int mode);
    longint soonest;
    int     fewest;
    index = -1;
    boundary = 0;
    mode = 0;
    soonest = CARRY_SECOND_HORIZON;
    for (int c = 0; c < 24; c++) begin
      longint second;
      longint distance;
      if (kind_offset(c) == CARRY_NO_OFFSET) continue;
      second = next_boundary(c, CARRY_SECOND_BYTE);
      distance = cycles_to(c, second);
      if (distance < soonest) begin
        soonest = distance;
        index = c;
        boundary = second;
      end
    end
    if (index >= 0) return;
    fewest = 1 << 30;
    soonest = 1 << 30;
    for (int c = 0; c < 24; c++) begin
      longint first;
      longint distance;
      longint carry;
      int     turn;
      int     edges;
      if (kind_offset(c) == CARRY_NO_OFFSET) continue;
      first = next_boundary(c, 256);
      if (carry_byte(first) != 1) continue;
      distance = cycles_to(c, first);
      if (distance < carry_lag_max + 2 || distance > carry_lag_max + 2 + CARRY_READ_CYCLES) continue;
      carry = predict_carry(c, first, carry_lag_max + 2 * CARRY_READ_CYCLES);
      if (carry < 0) continue;
      // aim at pending, before, pending and after in turn
      turn = carry_mode[c] % 4 == 1 ? -1 : carry_mode[c] % 4 == 3 ? 1 : 0;
      edges = plan_edge(c, aimed_cycle(carry, first, turn), aimed_cycle(carry, first, turn));
      if (edges < 0) continue;
      if (carry_pending[c][1] < fewest || (carry_pending[c][1] == fewest && carry < soonest)) begin
        fewest = carry_pending[c][1];
        soonest = carry;
        index = c;
        boundary = first;
        mode = turn;
      end
    end
    if (index >= 0) carry_mode[index]++;
  endfunction

  // Sort an aimed read by the cycle that it took
  // A read that meets a pending carry waits until the carry has landed, so it returns the value
  // of the cycle after the last pending one.
  function automatic void sort_aimed_read(int index, longint boundary, longint taken, longint start,
                                          bit [31:0] rdata);
    int        byte_index;
    int        pending;
    longint    carry;
    bit [31:0] expected;
    byte_index = carry_byte(boundary);
    pending = byte_index;
    carry_aimed[index][byte_index]++;
    carry = -1;
    for (longint c = start - 4; c <= cycle + 1 && carry < 0; c++)
      if (model.counter_at(c, index) >= boundary) carry = c;
    if (carry < 0) begin
      carry_off[index][byte_index]++;
      return;
    end
    expected = (taken >= carry && taken < carry + pending) ? model.counter_at(carry + pending, index)
                                                          : model.counter_at(taken, index);
    if (rdata != expected) carry_off[index][byte_index]++;
    else if (taken == carry - 1) carry_before[index][byte_index]++;
    else if (taken >= carry && taken < carry + pending) carry_pending[index][byte_index]++;
    else if (taken == carry + pending) carry_after[index][byte_index]++;
    else carry_off[index][byte_index]++;
  endfunction

  // Read the counters while the phase runs
  // Every read starts at an hclk edge with the bus idle. While the edge of the next aimed read is
  // far, and while no carry is near, the bus reads all counters in turn.
  task automatic carry_reads_loop(ref bit polling);
    int     target;
    longint boundary;
    int     mode;
    target = -1;
    while (polling) begin
      int        phase;
      longint    start;
      logic [31:0] rdata;
      longint    first_cycle;
      longint    last_cycle;
      bit        background;
      @(posedge hclk);
      if (!polling) break;
      phase = clk_phase();
      start = cycle;
      background = 1;
      if (target < 0) choose_carry(target, boundary, mode);
      if (target >= 0 && model.counter[target] >= boundary) begin
        carry_lost[target][carry_byte(boundary)]++;
        target = -1;
      end
      if (target >= 0 && cycles_to(target, boundary) <= carry_lag_max + 2 * CARRY_READ_CYCLES) begin
        longint carry;
        longint aimed;
        int     edges;
        carry = predict_carry(target, boundary, carry_lag_max + 4 * CARRY_READ_CYCLES);
        aimed = aimed_cycle(carry, boundary, mode);
        // take either pending cycle of a carry out of the second byte, so that a start whose lag
        // the delay leaves open between them still meets the carry
        edges = carry < 0 ? -2 : plan_edge(target, aimed, carry_byte(boundary) == 2 && mode == 0 ? carry + 1 : aimed);
        if (edges == -1) begin
          carry_lost[target][carry_byte(boundary)]++;
          target = -1;
        end else if (edges == 0) begin
          longint taken;
          longint latest;
          edge_take(target, 0, taken, latest);
          poll_counter(target, rdata, first_cycle, last_cycle);
          sort_aimed_read(target, boundary, taken, start, rdata);
          learn_timing(target, rdata, start, phase);
          target = -1;
          continue;
        end else if (edges == -2 || edges * hclk_ps <= CARRY_READ_CYCLES * clk_ps) begin
          background = 0;
        end
      end
      if (background) begin
        int index;
        // read an issue counter at a phase whose lag the delay leaves open, so that it narrows
        if (phase != 0 && lag_at(phase) < 0) begin
          index = carry_next_probe;
          carry_next_probe = (carry_next_probe + 1) % 8;
        end else begin
          index = carry_next_poll;
          carry_next_poll = (carry_next_poll + 1) % 24;
        end
        poll_counter(index, rdata, first_cycle, last_cycle);
        learn_timing(index, rdata, start, phase);
      end
    end
  endtask

  // Send one op a cycle, so that it takes the first slice with room from slice 7 down
  task automatic send_one(int kind, int source);
    while (send_queue.size() > 0) wait_cycles(1);
    void'(push_op(kind, source));
    wait_cycles(1);
  endtask

  // Delay the next slice so that its carries out of the second byte, as foreseen, fall at least
  // CARRY_GAP cycles from those of the slices already running
  function automatic int slice_delay(int slice, int readers);
    longint carries [$];
    longint issue;
    longint replay;
    longint span;
    real    rate;
    for (int s = slice + 1; s < 8; s++) begin
      carries.push_back(cycle + CARRY_SECOND_BYTE - model.counter[s]);
      carries.push_back(cycle + CARRY_SECOND_BYTE - model.counter[16 + s]);
    end
    issue = model.counter[slice];
    replay = model.counter[16 + slice];
    span = cycle - carry_first < 90 ? cycle - carry_first : 90;
    rate = span < CARRY_PERIOD ? 0.0 : real'(issue - longint'(model.counter_at(cycle + 1 - span, slice))) / real'(span);
    for (int wait_for = 0; wait_for < 4096; wait_for += 8) begin
      longint first;
      longint second;
      bit     clear;
      first = cycle + wait_for + CARRY_SECOND_BYTE - issue - longint'(rate * wait_for);
      second = first + issue - replay + CARRY_LEAD + readers;
      clear = 1;
      foreach (carries[k])
        if ((first > carries[k] ? first - carries[k] : carries[k] - first) < CARRY_GAP
            || (second > carries[k] ? second - carries[k] : carries[k] - second) < CARRY_GAP) clear = 0;
      if (clear) return wait_for;
    end
    return 4096;
  endfunction

  task automatic print_carry_table();
    $display("counter  kind    slice  byte  carries  aimed  before  pending  after  off  lost");
    for (int c = 0; c < 24; c++)
      for (int b = 1; b <= 2; b++)
        $display("%7d  %-6s  %5d  %4d  %7d  %5d  %6d  %7d  %5d  %3d  %4d", c,
                 c < 8 ? "issue" : c < 16 ? "kill" : "replay", c % 8, b,
                 b == 1 ? model.counter[c] / 256 : model.counter[c] / CARRY_SECOND_BYTE, carry_aimed[c][b],
                 carry_before[c][b], carry_pending[c][b], carry_after[c][b], carry_off[c][b], carry_lost[c][b]);
  endtask

  // Three loads in slice 0 miss until the phase ends and re-arm their readers every nine cycles,
  // three cycles apart, and every slice is filled with readers, so that each grants a replayed op
  // in nearly every cycle
  task automatic counter_carry_phase();
    int     loads [CARRY_LOADS];
    bit     polling;
    $display("cycle %0d: clk period %0d ps, hclk period %0d ps", cycle, clk_ps, hclk_ps);

    // reset the timing and the figures
    for (int k = 0; k < 3; k++) carry_offsets[k] = 7'h7f;
    for (int c = 0; c < 24; c++) begin
      carry_mode[c] = 0;
      for (int b = 0; b < 3; b++) begin
        carry_aimed[c][b] = 0;
        carry_before[c][b] = 0;
        carry_pending[c][b] = 0;
        carry_after[c][b] = 0;
        carry_off[c][b] = 0;
        carry_lost[c][b] = 0;
      end
    end

    // clear the counters and send the loads three cycles apart
    clear_counters();
    carry_first = cycle;
    for (int p = 0; p < CARRY_LOADS; p++) begin
      loads[p] = push_op(LOAD, -1, -1, CARRY_MISSES);
      wait_cycles(3);
    end
    polling = 1;
    fork
      begin
        int     readers;
        int     sent;
        longint moved;
        longint least;
        longint carries [$];
        string  foreseen;

        // fill slices 7 down to 0
        sent = 0;
        for (int s = 7; s >= 0; s--) begin
          int delay;
          readers = s == 0 ? 24 - CARRY_LOADS : 24;
          delay = slice_delay(s, readers);
          wait_cycles(delay);
          // lead the replay counter by more than one read
          for (int n = 0; n < CARRY_LEAD; n++) send_one(STORE, -1);
          for (int n = 0; n < readers; n++) begin
            send_one(STORE, loads[sent % CARRY_LOADS]);
            sent++;
          end
          $display("cycle %0d: slice %0d holds its readers, after a delay of %0d cycles", cycle, s, delay);
        end

        // check the fill and the spacing of the second bytes' carries
        wait_cycles(64);
        for (int s = 0; s < 8; s++)
          if (model.entries[s].size() != 24)
            fail($sformatf("slice %0d holds %0d entries, not 24, after the fill", s, model.entries[s].size()));
        foreseen = "";
        for (int c = 0; c < 24; c++)
          if (c < 8 || c >= 16) begin
            carries.push_back(cycle + CARRY_SECOND_BYTE - model.counter[c]);
            foreseen = {foreseen, $sformatf(" %0d:%0d", c, cycle + CARRY_SECOND_BYTE - model.counter[c])};
          end
        carries.sort();
        carry_gap_least = 1 << 30;
        for (int k = 1; k < carries.size(); k++)
          if (carries[k] - carries[k - 1] < carry_gap_least) carry_gap_least = int'(carries[k] - carries[k - 1]);
        $display("cycle %0d: carries out of the second byte foreseen at%s, at least %0d cycles apart",
                 cycle, foreseen, carry_gap_least);
        if (carry_gap_least < CARRY_READ_CYCLES)
          fail($sformatf("two carries out of the second byte are foreseen %0d cycles apart, too close to read both",
                         carry_gap_least));

        // run until every issue and replay counter passes the target, and every kill counter twice it
        moved = cycle;
        least = 0;
        while (cycle - moved < CARRY_STALL_CYCLES) begin
          longint now_least;
          bit     done;
          wait_cycles(1);
          done = 1;
          now_least = longint'(1) << 40;
          for (int c = 0; c < 24; c++) begin
            longint goal;
            goal = (c >= 8 && c < 16) ? 2 * carry_target : carry_target;
            if (model.counter[c] < goal) done = 0;
            if (model.counter[c] < now_least) now_least = model.counter[c];
          end
          if (now_least != least) moved = cycle;
          least = now_least;
          if ((cycle - carry_first) % CARRY_PROGRESS_CYCLES == 0) begin
            int aimed;
            int met;
            aimed = 0;
            met = 0;
            for (int c = 0; c < 24; c++)
              for (int b = 1; b <= 2; b++) begin
                aimed += carry_aimed[c][b];
                met += carry_pending[c][b];
              end
            $display("cycle %0d: least count %0d, %0d reads, %0d aimed, %0d of them while a carry was pending",
                     cycle, least, carry_reads, aimed, met);
          end
          if (done) break;
        end
        polling = 0;
      end
      carry_reads_loop(polling);
    join

    // let the loads hit, drain and report
    for (int p = 0; p < CARRY_LOADS; p++) op_misses[loads[p]] = 0;
    drain();
    print_carry_table();
    begin
      int aimed [3];
      int met [3];
      int least [3];
      for (int b = 1; b <= 2; b++) begin
        aimed[b] = 0;
        met[b] = 0;
        least[b] = 1 << 30;
        for (int c = 0; c < 24; c++) begin
          aimed[b] += carry_aimed[c][b];
          met[b] += carry_pending[c][b];
          if (carry_pending[c][b] < least[b]) least[b] = carry_pending[c][b];
          // A counter carries out of its first byte about 250 times in the run, so eight reads
          // that meet one leave room
          if (carry_pending[c][b] == 0)
            fail($sformatf("no aimed read of counter %0d met a pending carry out of byte %0d", c, b));
          else if (b == 1 && carry_pending[c][b] < CARRY_FIRST_BYTE_MET)
            fail($sformatf("%0d aimed reads of counter %0d met a pending carry out of byte 1, under %0d", carry_pending[c][b],
                           c, CARRY_FIRST_BYTE_MET));
        end
      end
      $display("cycle %0d: %0d reads in %0d cycles, %0d of them across a carry out of the low byte",
               cycle, carry_reads, cycle - carry_first, carry_spans);
      $display("cycle %0d: lag learned from %0d reads as a delay of %0d to %0d ps with %0d conflicts, offsets of the issue, kill and replay counters %0d, %0d and %0d",
               cycle, carry_delay_reads, carry_delay_low, carry_delay_high - 1, carry_lag_conflicts, kind_offset(0),
               kind_offset(8), kind_offset(16));
      // Check that one delay explains every clean read, and that the issue counters that it was
      // learned from agree with it
      if (carry_lag_conflicts != 0)
        listed_fail($sformatf("%0d reads of the issue counters gave a lag that the delay learned before them excludes",
                              carry_lag_conflicts));
      if (kind_offset(0) != 0)
        listed_fail($sformatf("issue counters take their values %0d cycles off their own lag", kind_offset(0)));
      // The specification counts every kind from the slice's outputs of one cycle
      if (kind_offset(8) != 0 || kind_offset(16) != 0)
        fail($sformatf("kill and replay counters take their values %0d and %0d cycles off the issue counters",
                       kind_offset(8), kind_offset(16)));
      $display("FIGURE carry_reads_aimed_byte1 %0d", aimed[1]);
      $display("FIGURE carry_reads_pending_byte1 %0d", met[1]);
      $display("FIGURE carry_reads_pending_byte1_least %0d", least[1]);
      $display("FIGURE carry_reads_aimed_byte2 %0d", aimed[2]);
      $display("FIGURE carry_reads_pending_byte2 %0d", met[2]);
      $display("FIGURE carry_reads_pending_byte2_least %0d", least[2]);
    end
    for (int c = 0; c < 24; c++) begin
      longint goal;
      goal = (c >= 8 && c < 16) ? 2 * carry_target : carry_target;
      if (model.counter[c] < goal) fail($sformatf("counter %0d stopped at %0d, short of %0d", c, model.counter[c], goal));
    end
  endtask

  // A core reset of four clk cycles is seen in hclk for two or three edges, and a bus transfer
  // meets each of 48 such resets. Writes to CONTROL and reads of counter 1 take turns in blocks of
  // eight trials, their start moving over eight clk cycles while the phase of hclk drifts. In the
  // middle two blocks the reset comes late enough for the transfer to end OKAY first, and the
  // model clears its counters when a write does, which a read before the reset then sees. The
  // last two trials of the other read blocks place the address phase at the third or fourth hclk
  // edge after rst_n falls, which must get ERROR.
  // After the rise, a read of counter 0 is sampled at hclk edge 1 to 4 in the middle blocks, where
  // the bus is free, and at edge 5 to 8 in the others, later only when the trial's transfer still
  // holds the bus. Up to edge 4 it must get ERROR and from edge 6 OKAY, with edge 5 left to the
  // synchronizers' phase. Traffic then runs and drains, and an issue counter and a kill or replay
  // counter other than the one in flight must match the model, so a stale read or clear left
  // behind by the reset would show.
  // Two aimed trials follow the sweep, because the drift brings a CONTROL write to the first ERROR
  // edge of a two-edge reset only at some clock ratios.
  bit reset_bus_busy = 0;

  task automatic run_reset_write();
    int write_ok;
    int write_error;
    int met [10];
    int late_reads;
    write_ok = 0;
    write_error = 0;
    late_reads = 0;
    foreach (met[n]) met[n] = 0;
    knob_load = 12;
    start_block();
    for (int trial = 0; trial < 48; trial++) begin
      bit write_trial;
      bit bus_free;
      int read_edge;
      write_trial = trial % 16 < 8;
      bus_free = trial / 16 == 1;
      read_edge = bus_free ? trial % 4 + 1 : trial % 4 + 5;
      traffic(20);
      drain();
      ahb_read_check(8'h00, 0);
      reset_bus_busy = 1;
      fork
        begin
          if (!write_trial && !bus_free && trial % 8 >= 6) begin
            realtime fall_time;
            int      meets;
            @(negedge rst_n);
            fall_time = $realtime;
            wait_for_edge(fall_time, trial % 8 - 3, meets);
            first_edge_read(8'h04, fall_time, "rst_n", 1, meets, 1);
          end else begin
            wait_cycles(trial % 8);
            if (write_trial) begin
              logic [31:0] rdata;
              bit          response;
              longint      first_cycle;
              longint      last_cycle;
              ahb_transfer(1, 8'h60, 3'd2, 32'h1, rdata, response, first_cycle, last_cycle);
              if (response) write_error++;
              else begin
                write_ok++;
                model.clear_counters();
                ahb_read_check(8'(4 * (2 + trial % 6)), 2);
              end
            end else begin
              ahb_read_check(8'h04, 2);
            end
          end
          reset_bus_busy = 0;
        end
        begin
          wait_cycles(bus_free ? 40 : 2);
          core_reset(4);
        end
        begin
          realtime rise_time;
          int      meets;
          @(posedge rst_n);
          rise_time = $realtime;
          wait (!reset_bus_busy);
          wait_for_edge(rise_time, read_edge, meets);
          if (meets != read_edge) late_reads++;
          first_edge_read(8'h00, rise_time, "rst_n", meets <= 4 ? 1 : (meets == 5 ? 2 : 0), meets);
          met[meets < 9 ? meets : 9]++;
        end
      join
      wait_rename();
      traffic(16);
      drain();
      ahb_read_check(8'(4 * (2 + trial % 6)), 0);
      ahb_read_check(8'(4 * (8 + trial % 16)), 0);
    end
    aimed_write_trial(6);
    aimed_write_trial(7);
    read_all_counters();

    // Report what the trials met
    $display("CONTROL writes: %0d OKAY before the reset, %0d ERROR", write_ok, write_error);
    $display("reads after rst_n rose, by hclk edge 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d, %0d later, %0d moved by a busy bus",
             met[1], met[2], met[3], met[4], met[5], met[6], met[7], met[8], met[9], late_reads);
    if (write_ok == 0 || write_error == 0)
      listed_fail($sformatf("CONTROL writes met the reset %0d times with OKAY and %0d with ERROR, both expected",
                            write_ok, write_error));
    for (int n = 1; n <= 8; n++)
      if (met[n] < 3) listed_fail($sformatf("only %0d reads sampled at hclk edge %0d after rst_n rose", met[n], n));
  endtask

  // A CONTROL write sampled at the third hclk edge after rst_n falls, in a core reset seen at two
  // hclk edges, ends ERROR at an edge where the fabric half of the handshake has already left
  // reset. A clear started there would be served after the reset, and a read of counter 0 at hclk
  // edge 6 or 7 after the rise would take its acknowledge with the data of the read before it.
  task automatic aimed_write_trial(int read_edge);
    realtime     fall_time;
    realtime     rise_time;
    logic [31:0] rdata;
    bit          response;
    longint      first_cycle;
    longint      last_cycle;
    bit          write_done;
    traffic(20);
    drain();
    ahb_read_check(8'h00, 0);
    if (model.counter[0] == 0) listed_fail("counter 0 is 0 before an aimed CONTROL write, so a stale read would pass");
    aim_core_reset(4, 2);
    write_done = 0;
    fork
      core_reset(4);
      begin
        int meets;
        @(negedge rst_n);
        fall_time = $realtime;

        // step to the edge before the aimed one, because ahb_transfer drives after an edge
        wait_for_edge(fall_time, 2, meets);
        if (meets != 2 || ahb_hreadyout !== 1'b1)
          listed_fail($sformatf("aimed CONTROL write not sampled at hclk edge 3 after rst_n fell, edge %0d, ready %b",
                                meets + 1, ahb_hreadyout));
        ahb_transfer(1, 8'h60, 3'd2, 32'h1, rdata, response, first_cycle, last_cycle);
        if (!response) listed_fail("CONTROL write sampled at hclk edge 3 after rst_n fell ended OKAY, ERROR expected");
        $display("cycle %0d: aimed CONTROL write sampled at hclk edge 3 after rst_n fell: %0s", cycle,
                 response ? "ERROR" : "OKAY");
        write_done = 1;
      end
      begin
        int meets;
        @(posedge rst_n);
        rise_time = $realtime;
        if (hclk_edges_between(fall_time, rise_time) != 2)
          listed_fail($sformatf("aimed core reset seen at %0d hclk edges, not 2", hclk_edges_between(fall_time, rise_time)));
        wait (write_done);
        wait_for_edge(rise_time, read_edge, meets);
        if (meets != read_edge)
          listed_fail($sformatf("read after the aimed CONTROL write sampled at hclk edge %0d after rst_n rose, not %0d",
                                meets, read_edge));
        first_edge_read(8'h00, rise_time, "rst_n", 0, meets);
      end
    join
    wait_rename();
    traffic(16);
    drain();
    ahb_read_check(8'h08, 0);
    ahb_read_check(8'h24, 0);
  endtask

  task automatic run_bus();
    knob_miss = 8;
    knob_load = 12;
    start_block();
    ahb_idle_check(4);
    read_all_counters();
    fork
      traffic(1500);
      begin
        repeat (3) read_all_counters();
        for (int a = 24; a < 64; a++) ahb_read_check(8'(4 * a), 0);
        // errors: sizes other than a word and unaligned addresses
        ahb_read_check(8'h00, 1, 3'd0);
        ahb_read_check(8'h04, 1, 3'd1);
        ahb_read_check(8'h08, 1, 3'd3);
        ahb_read_check(8'h01, 1);
        ahb_read_check(8'h22, 1);
        ahb_write_check(8'h43, 32'h1, 1);
        ahb_write_check(8'h60, 32'h1, 1, 3'd1);
        // writes to counters and to unused addresses are ignored
        ahb_write_check(8'h00, 32'hffff_ffff, 0);
        ahb_write_check(8'h24, 32'h1234_5678, 0);
        ahb_write_check(8'h80, 32'h1, 0);
        ahb_write_check(8'h60, 32'h0, 0);
        read_all_counters();
        ahb_idle_check(8);
      end
    join
    drain();
    read_all_counters();
    clear_counters();
    read_all_counters();
    traffic(300);
    drain();
    read_all_counters();
    counter_carry_phase();
    check_counters();
  endtask

  // Watchdog, with a longer limit for the run that carries counter 19 into its third byte
  real       watchdog_ns = 30000.0;

  initial begin
    #(30000.0);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("debug_from=%d", debug_from)) debug_to = debug_from + 12;
    if ($value$plusargs("seed=%d", rand_state)) rand_state = rand_state * 64'h9e37_79b9_7f4a_7c15 + 1;
    if ($value$plusargs("carry_target=%d", carry_target)) begin end
    if (test_name == "bus") watchdog_ns = 30000.0 + 1.5 * period_ns * real'(carry_target);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "kill": run_kill();
      "columns": run_columns();
      "transit": run_transit();
      "credit": run_credit();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "bus": run_bus();
      "reset_write": run_reset_write();
      "stress": run_stress();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%0d ops sent, %0d issues, %0d kills accepted, %0d cycles", sent_count, total_issues, kills_seen, cycle);
    $display("FIGURE kill_cycles %0d", kill_cycles);
    reset_summary();
    if (kill_cycles > 3) fail($sformatf("kill_cycles %0d is above 3", kill_cycles));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule

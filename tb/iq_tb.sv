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
  initial begin
    #0.377;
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

    if (word[51] && s > 2) fail($sformatf("load on issue port %0d", s));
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

  // Bench view of the core reset: the core is active three cycles after rst_n is sampled high
  function automatic void track_reset();
    bit was_active;
    was_active = core_active;
    rst_seen = {rst_seen[3:0], rst_n};
    core_active = rst_seen[3];
    if (!rst_n) last_rst_low = cycle;
    if (rst_n && !rst_seen[1]) rst_rise_sample = cycle;
    if (was_active && !core_active) rename_reset();
    if (!was_active && core_active) begin
      resets_done++;
      reset_end = cycle;
      rename_hold = 0;
    end
  endfunction

  // Work of one clk edge: check cycle `cycle`, then step the model
  task automatic core_edge();
    bit [71:0] words [8];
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
      else if (iss_valid[s] === 1'b1 && words[s] !== model.out_iss_data(s))
        fail($sformatf("iss%0d_data is %h, model %h", s, words[s], model.out_iss_data(s)));
      if (rn_credit[s] !== model.out_credit(s))
        fail($sformatf("rn%0d_credit is %b, model %b", s, rn_credit[s], model.out_credit(s)));
      if (!rst_seen[4] && (iss_valid[s] !== 1'b0 || rn_credit[s] !== 1'b0))
        fail($sformatf("lane or issue port %0d active during reset", s));
    end

    // Issues of this cycle
    for (int s = 0; s < 8; s++) if (!in_reset && iss_valid[s] === 1'b1) observe_issue(s, words[s]);
    for (int p = 0; p < 3; p++) begin
      int slot;
      slot = int'(cycle % RING);
      hist_stamp[p][slot] = cycle;
      hist_load[p][slot] = !in_reset && iss_valid[p] === 1'b1 && words[p][51];
      hist_column[p][slot] = words[p][55:52];
      hist_vector[p][slot] = words[p][71:56];
      hist_id[p][slot] = int'(words[p][23:0]);
      if (!in_reset && iss_valid[p] === 1'b1 && words[p][51]) begin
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
    if (!rename_active) return;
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

  task automatic ahb_transfer(input bit write, input bit [7:0] address, input bit [2:0] size,
                              input bit [31:0] wdata, output bit [31:0] rdata, output bit response,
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
      if (waits > 18) begin
        fail($sformatf("access to 0x%02h waited more than 16 hclk cycles", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    last_cycle = cycle + 1;
  endtask

  // Expected response: 0 OKAY, 1 ERROR, 2 either
  task automatic ahb_read_check(bit [7:0] address, int expect_error, bit [2:0] size = 3'd2);
    bit [31:0] rdata;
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
    bit [31:0] rdata;
    bit        response;
    longint    first_cycle;
    longint    last_cycle;
    ahb_transfer(1, address, size, wdata, rdata, response, first_cycle, last_cycle);
    if (expect_error == 0 && response) fail($sformatf("write of 0x%02h got ERROR", address));
    if (expect_error == 1 && !response) fail($sformatf("write of 0x%02h got OKAY, ERROR expected", address));
  endtask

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
      bit [31:0] rdata;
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
    core_reset(3);
    for (int l = 0; l < 8; l++) first_credit[l] = -1;
    wait_rename();
    wait_cycles(8);
    traffic(200, 64);
    drain();
  endtask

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
      low_cycles = round == 2 ? 30 : 2 + 3 * round;
      traffic(150 + 37 * round);
      lanes_in_reset = 1;
      resets_before = resets_done;
      fork
        core_reset(low_cycles);
        if (round == 2) begin
          // a transfer in the middle of a long reset gets ERROR
          wait_cycles(8);
          ahb_read_check(8'h00, 1);
        end
      join
      while (resets_done == resets_before) wait_cycles(1);
      lanes_in_reset = 0;

      // a bus access and a lane word as soon as the reset ends; reports for loads issued before
      // the reset keep arriving and must be dropped
      fork
        ahb_read_check(8'h04, 2);
        begin
          wait_rename();
          void'(push_op(ALU));
          void'(push_op(LOAD));
        end
      join
      repeat (12) @(posedge hclk);
      read_all_counters();
    end
    traffic(200);
    drain();
    read_all_counters();
  endtask

  task automatic run_fabric_reset();
    start_block();
    fork
      traffic(1200);
      begin
        for (int round = 0; round < 4; round++) begin
          bit [31:0] rdata;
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
              #0.1;
              ahb_hsel = 0;
              ahb_htrans = 0;
            end
            begin
              repeat (2 + round % 2) @(posedge hclk);
              #0.3 hresetn = 0;
            end
          join
          repeat (3) @(posedge hclk);
          #0.4 hresetn = 1;
          // a read in the first cycle after the fabric reset ends
          repeat (2) @(posedge hclk);
          ahb_read_check(8'(4 * round + 32), 0);
          ahb_read_check(8'(4 * round), 0);
        end
      end
    join
    drain();
    read_all_counters();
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
  endtask

  // Watchdog
  initial begin
    #(30000.0);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("debug_from=%d", debug_from)) debug_to = debug_from + 12;
    if ($value$plusargs("seed=%d", rand_state)) rand_state = rand_state * 64'h9e37_79b9_7f4a_7c15 + 1;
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
      "stress": run_stress();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%0d ops sent, %0d issues, %0d kills accepted, %0d cycles", sent_count, total_issues, kills_seen, cycle);
    $display("FIGURE kill_cycles %0d", kill_cycles);
    if (kill_cycles > 3) fail($sformatf("kill_cycles %0d is above 3", kill_cycles));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule

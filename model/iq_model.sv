// Perch-IQ reference model

`timescale 1ns/1ps

package iq_model_pkg;

  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int ENTRIES = 24;
  localparam int COLUMNS = 16;
  localparam int FIFO_DEPTH = 4;
  localparam int FILTER_DEPTH = 6;
  localparam int LOAD_PORTS = 3;
  localparam int COUNTERS = 24;
  localparam int HISTORY = 256;

  typedef struct packed {
    bit [7:0]  tag;
    bit        ready;
    bit [1:0]  count;
    bit [15:0] vector;
  } source_t;

  typedef struct packed {
    bit [23:0] payload;
    bit        dest_valid;
    bit [7:0]  dest_tag;
    bit [1:0]  latency;
    bit        load;
    bit [3:0]  column;
    source_t   src0;
    source_t   src1;
  } op_t;

  typedef struct packed {
    op_t op;
    bit  issued;
    bit  replayed;
    bit  column_pending;
  } entry_t;

  typedef struct packed {
    bit        valid;
    bit [7:0]  tag;
    bit [15:0] vector;
    bit [1:0]  latency;
  } bus_t;

  typedef struct packed {
    bit        load;
    bit [3:0]  column;
    bit [15:0] vector;
    bit        cancelled;
  } held_t;

  // Field maps of the lane word and the issue word
  function automatic op_t decode_lane(bit [121:0] word);
    op_t op;
    op.payload = word[23:0];
    op.dest_valid = word[24];
    op.dest_tag = word[32:25];
    op.latency = word[34:33];
    op.load = word[35];
    op.column = 4'd0;
    op.src0.tag = word[43:36];
    op.src0.ready = word[44];
    op.src0.count = word[46:45];
    op.src0.vector = word[62:47];
    op.src1.tag = word[70:63];
    op.src1.ready = word[71];
    op.src1.count = word[73:72];
    op.src1.vector = word[89:74];
    return op;
  endfunction

  function automatic bit [121:0] encode_lane(op_t op);
    bit [121:0] word;
    word = '0;
    word[23:0] = op.payload;
    word[24] = op.dest_valid;
    word[32:25] = op.dest_tag;
    word[34:33] = op.latency;
    word[35] = op.load;
    word[43:36] = op.src0.tag;
    word[44] = op.src0.ready;
    word[46:45] = op.src0.count;
    word[62:47] = op.src0.vector;
    word[70:63] = op.src1.tag;
    word[71] = op.src1.ready;
    word[73:72] = op.src1.count;
    word[89:74] = op.src1.vector;
    return word;
  endfunction

  function automatic bit [71:0] encode_issue(op_t op, bit [15:0] vector);
    bit [71:0] word;
    word[23:0] = op.payload;
    word[24] = op.dest_valid;
    word[32:25] = op.dest_tag;
    word[40:33] = op.src0.tag;
    word[48:41] = op.src1.tag;
    word[50:49] = op.latency;
    word[51] = op.load;
    word[55:52] = op.load ? op.column : 4'd0;
    word[71:56] = vector;
    return word;
  endfunction

  class iq_model;

    // Port inputs of the current cycle
    bit         in_rst_n;
    bit         in_rn_valid [LANES];
    bit [121:0] in_rn_data [LANES];
    bit         in_ld_valid [LOAD_PORTS];
    bit [3:0]   in_ld_column [LOAD_PORTS];
    bit [1:0]   in_ld_status [LOAD_PORTS];

    // Registers
    longint     cycle;
    bit [2:0]   reset_sync;
    int         since_reset;
    op_t        fifo [LANES][$];
    int         ptr;
    int         valid_count_hist [SLICES][2];
    bit         dispatch_hist [SLICES][3];
    bit         disp_valid [SLICES];
    op_t        disp_op [SLICES];
    entry_t     entries [SLICES][$];
    bit         iss_valid [SLICES];
    bit [71:0]  iss_data [SLICES];
    bus_t       bus [SLICES];
    bit         event_replay [SLICES];
    int         event_kill_count [SLICES];
    int         kill_count_edge [SLICES];
    bit         report_valid [LOAD_PORTS];
    bit [3:0]   report_column [LOAD_PORTS];
    bit [1:0]   report_status [LOAD_PORTS];
    bit [15:0]  kill_mask;
    bit [15:0]  clear_mask;
    held_t      held [LOAD_PORTS][FILTER_DEPTH];
    bit [15:0]  free_columns;
    bit         credit [LANES];
    int         credit_owed [LANES];
    bit [31:0]  counter [COUNTERS];

    // Observations for the testbench
    bit         accepted [LOAD_PORTS];
    bit         overflow;
    bit         verbose;
    int         occupancy;
    bit [7:0]   matched_buses;
    bit [31:0]  counter_history [HISTORY][COUNTERS];

    function new();
      in_rst_n = 0;
      cycle = 0;
      reset_sync = 3'b000;
      reset_state();
    endfunction

    function bit active();
      return reset_sync[2];
    endfunction

    // Clear every core-domain register
    function void reset_state();
      since_reset = 0;
      ptr = 0;
      for (int l = 0; l < LANES; l++) begin
        fifo[l].delete();
        credit[l] = 0;
        credit_owed[l] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        valid_count_hist[s][0] = 0;
        valid_count_hist[s][1] = 0;
        for (int d = 0; d < 3; d++) dispatch_hist[s][d] = 0;
        disp_valid[s] = 0;
        disp_op[s] = '0;
        entries[s].delete();
        iss_valid[s] = 0;
        iss_data[s] = '0;
        bus[s] = '0;
        event_replay[s] = 0;
        event_kill_count[s] = 0;
        kill_count_edge[s] = 0;
      end
      for (int p = 0; p < LOAD_PORTS; p++) begin
        report_valid[p] = 0;
        report_column[p] = 0;
        report_status[p] = 0;
        accepted[p] = 0;
        for (int h = 0; h < FILTER_DEPTH; h++) held[p][h] = '0;
      end
      kill_mask = 0;
      clear_mask = 0;
      free_columns = 16'hffff;
      for (int c = 0; c < COUNTERS; c++) counter[c] = 0;
      overflow = 0;
      occupancy = 0;
    endfunction

    // Port values in the current cycle
    // Outputs are registered, so they show their reset values from the cycle after reset starts
    function bit out_iss_valid(int s);
      return iss_valid[s];
    endfunction

    function bit [71:0] out_iss_data(int s);
      return iss_data[s];
    endfunction

    function bit out_credit(int l);
      return credit[l];
    endfunction

    function bit [31:0] counter_at(longint at, int index);
      return counter_history[at % HISTORY][index];
    endfunction

    function void clear_counters();
      for (int c = 0; c < COUNTERS; c++) counter[c] = 0;
      for (int c = 0; c < COUNTERS; c++) counter_history[cycle % HISTORY][c] = 0;
    endfunction

    // Source-state rule for one cycle
    function source_t source_next(source_t s, output bit [15:0] merged);
      bit        waiting;
      bit        match;
      int        latency;
      bit [15:0] incoming;
      source_t   next;
      waiting = !s.ready && s.count == 0;
      match = 0;
      latency = 1;
      incoming = 0;
      if (waiting) begin
        for (int b = 0; b < SLICES; b++) begin
          if (bus[b].valid && bus[b].tag == s.tag) begin
            match = 1;
            matched_buses[b] = 1;
            latency = int'(bus[b].latency) + 1;
            incoming |= bus[b].vector;
          end
        end
      end
      merged = s.vector | incoming;
      next = s;
      if ((merged & kill_mask) != 0) begin
        next.ready = 0;
        next.count = 0;
        next.vector = 0;
      end else if (match) begin
        next.vector = merged & ~clear_mask;
        if (latency <= 2) begin
          next.ready = 1;
          next.count = 0;
        end else begin
          next.ready = 0;
          next.count = 2'(latency - 2);
        end
      end else if (!s.ready && s.count != 0) begin
        next.count = s.count - 1;
        next.ready = (s.count == 1);
        next.vector = s.vector & ~clear_mask;
      end else begin
        next.vector = s.vector & ~clear_mask;
      end
      return next;
    endfunction

    // Ready for select, with the own-slice bypass of latency 1
    function bit select_ready(source_t s, int own);
      bit waiting;
      waiting = !s.ready && s.count == 0;
      return s.ready || (waiting && bus[own].valid && bus[own].tag == s.tag && bus[own].latency == 0);
    endfunction

    function op_t op_next(op_t op);
      bit [15:0] merged;
      op_t next;
      next = op;
      next.src0 = source_next(op.src0, merged);
      next.src1 = source_next(op.src1, merged);
      return next;
    endfunction

    // Slice s for the nth candidate of its kind, or -1
    function int choose_slice(bit load, int nth, bit available [SLICES]);
      int seen;
      seen = 0;
      if (load) begin
        for (int s = 0; s < LOAD_PORTS; s++) begin
          if (available[s]) begin
            if (seen == nth) return s;
            seen++;
          end
        end
      end else begin
        for (int s = SLICES - 1; s >= 0; s--) begin
          if (available[s]) begin
            if (seen == nth) return s;
            seen++;
          end
        end
      end
      return -1;
    endfunction

    function int choose_column(int nth);
      int seen;
      seen = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (free_columns[c]) begin
          if (seen == nth) return c;
          seen++;
        end
      end
      return -1;
    endfunction

    // Advance one clk cycle with the inputs of this cycle
    function void step();
      bit        next_iss_valid [SLICES];
      bit [71:0] next_iss_data [SLICES];
      bus_t      next_bus [SLICES];
      bit        next_event_replay [SLICES];
      int        next_event_kill_count [SLICES];
      bit        next_disp_valid [SLICES];
      op_t       next_disp_op [SLICES];
      bit        next_credit [LANES];
      bit [15:0] next_kill_mask;
      bit [15:0] next_clear_mask;
      bit [15:0] taken_columns;
      bit        available [SLICES];
      bit        slice_taken [SLICES];
      bit        dispatched [SLICES];
      int        count_now [SLICES];
      int        loads_before;
      int        others_before;
      int        went;
      bit        was_active;

      was_active = active();
      reset_sync = {reset_sync[1:0], in_rst_n};

      if (!was_active) begin
        reset_state();
        record_counters();
        cycle++;
        return;
      end

      matched_buses = 0;

      // Count events of this cycle
      for (int s = 0; s < SLICES; s++) begin
        counter[s] += iss_valid[s];
        counter[8 + s] += event_kill_count[s];
        counter[16 + s] += event_replay[s];
      end

      // Select, grant, kill and retire in every slice
      occupancy = 0;
      for (int s = 0; s < SLICES; s++) begin
        int        grant;
        bit [15:0] grant_vector;
        int        killed_entries;
        entry_t    kept [$];

        count_now[s] = entries[s].size();
        occupancy += count_now[s];
        grant = -1;
        grant_vector = 0;
        killed_entries = 0;
        next_iss_valid[s] = 0;
        next_iss_data[s] = iss_data[s];
        next_bus[s] = '0;
        next_event_replay[s] = 0;

        for (int e = 0; e < entries[s].size(); e++) begin
          entry_t    entry;
          entry_t    next;
          bit [15:0] merged0;
          bit [15:0] merged1;
          bit [15:0] own;
          bit        request;
          bit        killed;
          entry = entries[s][e];
          next = entry;
          next.op.src0 = source_next(entry.op.src0, merged0);
          next.op.src1 = source_next(entry.op.src1, merged1);
          own = entry.op.load ? (16'd1 << entry.op.column) : 16'd0;
          request = !entry.issued
                    && select_ready(entry.op.src0, s)
                    && select_ready(entry.op.src1, s)
                    && ((merged0 | merged1) & kill_mask) == 0;
          killed = ((merged0 | merged1) & kill_mask) != 0
                   || (entry.issued && entry.column_pending && (own & kill_mask) != 0);
          if (killed) killed_entries++;
          if (request && grant < 0) begin
            grant = e;
            grant_vector = (merged0 | merged1 | own) & ~clear_mask;
            next_iss_valid[s] = 1;
            next_iss_data[s] = encode_issue(entry.op, grant_vector);
            next_bus[s].valid = entry.op.dest_valid;
            next_bus[s].tag = entry.op.dest_tag;
            next_bus[s].vector = grant_vector;
            next_bus[s].latency = entry.op.latency;
            next_event_replay[s] = entry.replayed;
            next.issued = 1;
          end else if (entry.issued && killed) begin
            next.issued = 0;
            next.replayed = 1;
          end
          if (entry.column_pending && (own & clear_mask) != 0) next.column_pending = 0;
          if (!(next.issued && next.op.src0.vector == 0 && next.op.src1.vector == 0 && !next.column_pending))
            kept.push_back(next);
        end
        next_event_kill_count[s] = killed_entries;

        // Write the dispatch register as the youngest entry
        if (disp_valid[s]) begin
          entry_t fresh;
          fresh.op = op_next(disp_op[s]);
          fresh.issued = 0;
          fresh.replayed = 0;
          fresh.column_pending = disp_op[s].load;
          kept.push_back(fresh);
          if (kept.size() > ENTRIES) overflow = 1;
        end
        entries[s] = kept;
      end

      // Steer the lane heads in rotation
      for (int s = 0; s < SLICES; s++) begin
        int free_count;
        free_count = ENTRIES - valid_count_hist[s][1];
        available[s] = (free_count - dispatch_hist[s][0] - dispatch_hist[s][1] - dispatch_hist[s][2]) >= 1;
        slice_taken[s] = 0;
        dispatched[s] = 0;
        next_disp_valid[s] = 0;
        next_disp_op[s] = disp_op[s];
      end
      for (int l = 0; l < LANES; l++) next_credit[l] = 0;
      loads_before = 0;
      others_before = 0;
      went = 0;
      taken_columns = 0;
      for (int j = 0; j < LANES; j++) begin
        int  lane;
        int  slice;
        int  column;
        op_t head;
        lane = (ptr + j) % LANES;
        if (fifo[lane].size() == 0) break;
        head = fifo[lane][0];
        column = 0;
        if (head.load) begin
          slice = choose_slice(1, loads_before, available);
          column = choose_column(loads_before);
          if (column < 0) break;
        end else begin
          slice = choose_slice(0, others_before, available);
        end
        if (slice < 0) break;
        if (slice_taken[slice]) break;
        slice_taken[slice] = 1;
        dispatched[slice] = 1;
        head = op_next(head);
        head.column = head.load ? 4'(column) : 4'd0;
        if (head.load) taken_columns[column] = 1;
        next_disp_valid[slice] = 1;
        next_disp_op[slice] = head;
        void'(fifo[lane].pop_front());
        next_credit[lane] = 1;
        if (head.load) loads_before++;
        else others_before++;
        went++;
      end
      // Trace the dispatch stage when asked
      if (verbose) begin
        string text;
        text = $sformatf("cycle %0d ptr %0d went %0d heads", cycle, ptr, went);
        for (int l = 0; l < LANES; l++) text = {text, $sformatf(" %0d", fifo[l].size())};
        text = {text, " avail"};
        for (int s = 0; s < SLICES; s++)
          text = {text, $sformatf(" %0d:%0d/%0d%0d%0d", available[s], ENTRIES - valid_count_hist[s][1],
                                  dispatch_hist[s][0], dispatch_hist[s][1], dispatch_hist[s][2])};
        text = {text, $sformatf(" entries")};
        for (int s = 0; s < SLICES; s++) text = {text, $sformatf(" %0d", count_now[s])};
        text = {text, $sformatf(" columns %h", free_columns)};
        $display("%s", text);
      end
      ptr = (ptr + went) % LANES;

      // Update waiting lane words and take new ones
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < fifo[l].size(); w++) fifo[l][w] = op_next(fifo[l][w]);
        if (in_rn_valid[l]) begin
          fifo[l].push_back(op_next(decode_lane(in_rn_data[l])));
          if (fifo[l].size() > FIFO_DEPTH) overflow = 1;
        end
      end

      // Check the reports of the previous cycle against the held issues
      next_kill_mask = 0;
      next_clear_mask = 0;
      for (int p = 0; p < LOAD_PORTS; p++) begin
        held_t oldest;
        for (int h = 0; h < FILTER_DEPTH; h++) begin
          if ((held[p][h].vector & kill_mask) != 0) held[p][h].cancelled = 1;
          held[p][h].vector &= ~clear_mask;
        end
        oldest = held[p][FILTER_DEPTH - 1];
        accepted[p] = report_valid[p] && oldest.load && !oldest.cancelled && oldest.column == report_column[p];
        if (accepted[p]) begin
          if (report_status[p] == 2'd0) next_clear_mask[report_column[p]] = 1;
          else next_kill_mask[report_column[p]] = 1;
        end
        for (int h = FILTER_DEPTH - 1; h > 0; h--) held[p][h] = held[p][h - 1];
        held[p][0].load = iss_valid[p] && iss_data[p][51];
        held[p][0].column = iss_data[p][55:52];
        held[p][0].vector = iss_data[p][71:56] & ~clear_mask;
        held[p][0].cancelled = (iss_data[p][71:56] & kill_mask) != 0;
        report_valid[p] = in_ld_valid[p];
        report_column[p] = in_ld_column[p];
        report_status[p] = in_ld_status[p];
      end

      // Return cleared columns at the end of the cycle
      free_columns = (free_columns & ~taken_columns) | clear_mask;
      kill_mask = next_kill_mask;
      clear_mask = next_clear_mask;

      // Commit the slice edge registers
      for (int s = 0; s < SLICES; s++) begin
        valid_count_hist[s][1] = valid_count_hist[s][0];
        valid_count_hist[s][0] = count_now[s];
        dispatch_hist[s][2] = dispatch_hist[s][1];
        dispatch_hist[s][1] = dispatch_hist[s][0];
        dispatch_hist[s][0] = dispatched[s];
        iss_valid[s] = next_iss_valid[s];
        iss_data[s] = next_iss_data[s];
        bus[s] = next_bus[s];
        event_replay[s] = next_event_replay[s];
        // kills are registered in the entries before they are counted
        event_kill_count[s] = kill_count_edge[s];
        kill_count_edge[s] = next_event_kill_count[s];
        disp_valid[s] = next_disp_valid[s];
        disp_op[s] = next_disp_op[s];
      end

      // Return credits, the four initial ones after reset included. The port carries one credit
      // a cycle, so a word's credit that meets an initial one is returned in a later cycle.
      since_reset++;
      for (int l = 0; l < LANES; l++) begin
        credit_owed[l] += int'(next_credit[l]) + int'(since_reset >= 16 && since_reset <= 19);
        credit[l] = credit_owed[l] > 0;
        if (credit[l]) credit_owed[l]--;
      end

      record_counters();
      cycle++;
    endfunction

    function void record_counters();
      for (int c = 0; c < COUNTERS; c++) counter_history[(cycle + 1) % HISTORY][c] = counter[c];
    endfunction

  endclass

endpackage

`timescale 1ns/1ps

// Reference model of the hold-and-forward buffer, written from the specification
package hfb_model;

  // Sizes and rules of the specification
  localparam int CELLS = 128;
  localparam int CELL_BYTES = 128;
  localparam int MIN_FRAME = 60;
  localparam int MAX_FRAME = 2048;
  localparam int CONFIG_STREAM = 255;
  localparam int LEAD_CYCLES = 32;
  localparam int STALL_CYCLES = 8;
  localparam longint QUEUE_LEAD_NS = 128;
  localparam int RESP_DEPTH = 4;
  localparam int RESP_WORDS = 16;
  localparam longint COMMIT_ADVANCE_NS = 8192;
  localparam longint FAR_NS = 64'd1 << 38;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Register map
  localparam int A_ID = 16'h0000;
  localparam int A_STREAMS = 16'h0001;
  localparam int A_CTRL = 16'h0002;
  localparam int A_CELL_LIMIT = 16'h0003;
  localparam int A_STATUS = 16'h0004;
  localparam int A_FRAMES_IN = 16'h0010;
  localparam int A_FRAMES_OUT = 16'h0011;
  localparam int A_DROP_BASE = 16'h0012;
  localparam int A_RESP_DROP = 16'h001C;
  localparam int A_OVERRUN = 16'h001D;
  localparam int A_ADMIN_BASE_LO = 16'h0020;
  localparam int A_ADMIN_BASE_HI = 16'h0021;
  localparam int A_ADMIN_CYCLE = 16'h0022;
  localparam int A_ADMIN_LENGTH = 16'h0023;
  localparam int A_COMMIT = 16'h0024;
  localparam int A_OPER_BASE_LO = 16'h0028;
  localparam int A_OPER_BASE_HI = 16'h0029;
  localparam int A_OPER_CYCLE = 16'h002A;
  localparam int A_OPER_LENGTH = 16'h002B;
  localparam int A_ADMIN_GATES = 16'h0100;
  localparam int A_OPER_GATES = 16'h0200;
  localparam int A_BUDGET = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4846_4231;

  // Drop reasons in counter order, then the outcomes that are not drops
  typedef enum int {
    R_LATE, R_FAR, R_NOTIME, R_UNKNOWN, R_LENGTH, R_NOCELL, R_LIMIT, R_QLATE, R_STALE, R_RESET,
    R_NONE, R_AMBIGUOUS
  } reason_t;

  localparam int DROP_REASONS = 10;

  // Frame states as the bench sees them
  typedef enum int {
    F_PLANNED, F_SENDING, F_PENDING, F_DROPPED, F_HELD, F_MAYBE, F_LOST, F_SENT, F_ABORTED
  } fstate_t;

  // Guard band: own transmission time plus lead and stall allowance
  function automatic longint need_ns(int bytes);
    return 13 * ((bytes + 3) / 4 + LEAD_CYCLES + 2 * STALL_CYCLES);
  endfunction

  // a before b in 40-bit wrap-safe order
  function automatic bit before40(logic [63:0] a, logic [63:0] b);
    logic [39:0] diff;
    diff = a[39:0] - b[39:0];
    return diff[39];
  endfunction

  // DUT time after n steps of the 13, 13, 13, 13, 12 ns sequence
  function automatic logic [63:0] time_after(logic [63:0] start, longint steps);
    return start + 64 * (steps / 5) + 13 * (steps % 5);
  endfunction

  function automatic int words_of(int bytes);
    return (bytes + 3) / 4;
  endfunction

  function automatic int cells_of(int bytes);
    return (bytes + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  function automatic string reason_name(reason_t r);
    case (r)
      R_LATE: return "DROP_LATE";
      R_FAR: return "DROP_FAR";
      R_NOTIME: return "DROP_NOTIME";
      R_UNKNOWN: return "DROP_UNKNOWN";
      R_LENGTH: return "DROP_LENGTH";
      R_NOCELL: return "DROP_NOCELL";
      R_LIMIT: return "DROP_LIMIT";
      R_QLATE: return "DROP_QLATE";
      R_STALE: return "DROP_STALE";
      R_RESET: return "DROP_RESET";
      R_NONE: return "queued";
      default: return "ambiguous";
    endcase
  endfunction

  // Payload bytes 0 to 3 carry the frame tag; byte 3 is never 0xFF, so no frame looks like a response
  function automatic logic [7:0] payload_byte(int id, int index);
    logic [31:0] mix;
    if (index < 3) begin
      return 8'(id >> (8 * index));
    end
    if (index == 3) begin
      return 8'h5A;
    end
    mix = 32'(id) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    return mix[7:0] ^ mix[23:16];
  endfunction

  // One gate control list as held in the admin or operating registers
  class gate_list;
    logic [63:0] base;
    logic [31:0] cycle;
    int length;
    logic [7:0] gates[32];
    logic [31:0] interval[32];

    function new();
      base = 0;
      cycle = 0;
      length = 1;
      foreach (gates[i]) begin
        gates[i] = 8'hFF;
        interval[i] = 0;
      end
    endfunction

    function gate_list copy();
      gate_list other = new();
      other.base = base;
      other.cycle = cycle;
      other.length = length;
      other.gates = gates;
      other.interval = interval;
      return other;
    endfunction

    // Running entry at time t (t at or after base) and the instant it ends
    function void entry_at(logic [63:0] t, output int index, output logic [63:0] entry_end);
      logic [63:0] position;
      logic [63:0] cycle_start;
      logic [63:0] offset;
      logic [63:0] stop;
      position = (t - base) % 64'(cycle);
      cycle_start = t - position;
      offset = 0;
      index = length - 1;
      entry_end = cycle_start + 64'(cycle);
      for (int i = 0; i < length; i++) begin
        if (offset >= 64'(cycle)) begin
          break;
        end
        stop = offset + 64'(interval[i]);
        if (i == length - 1 || stop > 64'(cycle)) begin
          stop = 64'(cycle);
        end
        if (position >= offset && position < stop) begin
          index = i;
          entry_end = cycle_start + stop;
          return;
        end
        offset = stop;
      end
    endfunction

    // Cycle starts and entry starts within [from, to), for tests that keep clear of switches
    function void boundaries(logic [63:0] from, logic [63:0] to, ref logic [63:0] list[$]);
      logic [63:0] t;
      int index;
      logic [63:0] stop;
      t = from;
      while (t < to && list.size() < 1000) begin
        entry_at(t, index, stop);
        list.push_back(stop);
        t = stop;
      end
    endfunction
  endclass

  // Operating gate state over time: each list starts at its switch instant
  class gate_model;
    gate_list lists[$];
    logic [63:0] starts[$];
    logic [63:0] commit_low;
    logic [63:0] commit_high;

    function new();
      clear();
    endfunction

    function void clear();
      lists.delete();
      starts.delete();
      commit_low = NEVER;
      commit_high = NEVER;
    endfunction

    // Switch instant of a commit made at time t
    static function logic [63:0] switch_instant(gate_list admin, logic [63:0] t);
      logic [63:0] earliest;
      logic [63:0] steps;
      earliest = t + COMMIT_ADVANCE_NS;
      if (admin.base >= earliest) begin
        return admin.base;
      end
      steps = (earliest - admin.base + 64'(admin.cycle) - 1) / 64'(admin.cycle);
      return admin.base + steps * 64'(admin.cycle);
    endfunction

    // Commit seen by the bench between t_low and t_high; a commit while pending replaces it
    function void commit(gate_list admin, logic [63:0] t_low, logic [63:0] t_high);
      if (starts.size() > 0 && starts[$] > t_low) begin
        void'(lists.pop_back());
        void'(starts.pop_back());
      end
      lists.push_back(admin.copy());
      starts.push_back(switch_instant(admin, t_low));
      commit_low = t_low;
      commit_high = t_high;
    endfunction

    // Commit while the time is not valid; its switch instant is found at the first time load
    function void commit_untimed(gate_list admin);
      if (starts.size() > 0 && starts[$] == NEVER) begin
        void'(lists.pop_back());
        void'(starts.pop_back());
      end
      lists.push_back(admin.copy());
      starts.push_back(NEVER);
      commit_low = NEVER;
      commit_high = NEVER;
    endfunction

    // A time jump restarts a pending commit from the loaded time, back or forward, and also when
    // it passes an S already found. Returns 0 when the load lies too close to a choice of S.
    function bit jumped(gate_list admin, logic [63:0] previous, logic [63:0] t_low, logic [63:0] t_high);
      int last;
      int running_list;
      if (starts.size() == 0) begin
        return 1;
      end

      // A list that runs keeps running, re-aligned, when the time moves back before its S
      running_list = active(previous);
      if (running_list >= 0 && starts[running_list] > t_low) begin
        starts[running_list] = t_low;
      end
      last = starts.size() - 1;
      if (starts[last] != NEVER && starts[last] <= previous) begin
        return 1;
      end
      lists[last] = admin.copy();
      starts[last] = switch_instant(admin, t_low);
      commit_low = t_low;
      commit_high = t_high;
      return switch_instant(admin, t_low) == switch_instant(admin, t_high);
    endfunction

    function int active(logic [63:0] t);
      int found;
      found = -1;
      foreach (starts[i]) begin
        if (starts[i] <= t) begin
          found = i;
        end
      end
      return found;
    endfunction

    function bit running(logic [63:0] t);
      return active(t) >= 0;
    endfunction

    function bit pending(logic [63:0] t);
      return starts.size() > 0 && starts[$] > t;
    endfunction

    function logic [63:0] next_switch(logic [63:0] t);
      foreach (starts[i]) begin
        if (starts[i] > t) begin
          return starts[i];
        end
      end
      return NEVER;
    endfunction

    function bit open_at(int tclass, logic [63:0] t);
      int k;
      int index;
      logic [63:0] stop;
      k = active(t);
      if (k < 0) begin
        return 1;
      end
      lists[k].entry_at(t, index, stop);
      return lists[k].gates[index][tclass];
    endfunction

    // Next instant at or after t at which the class is closed or a switch happens
    function logic [63:0] next_close(int tclass, logic [63:0] t);
      int k;
      int index;
      logic [63:0] stop;
      logic [63:0] now;
      logic [63:0] limit;
      limit = next_switch(t);
      k = active(t);
      if (k < 0) begin
        return limit;
      end
      now = t;
      for (int step = 0; step < 70; step++) begin
        if (now >= limit) begin
          return limit;
        end
        lists[k].entry_at(now, index, stop);
        if (!lists[k].gates[index][tclass]) begin
          return now;
        end
        now = stop;
      end
      return limit;
    endfunction

    // Gate check as the scheduler makes it; careful adds the cap of a commit whose instant is still being computed
    function bit pass(int tclass, int bytes, logic [63:0] t, bit careful);
      logic [63:0] close;
      logic [63:0] cap;
      if (!open_at(tclass, t)) begin
        return 0;
      end
      close = next_close(tclass, t);
      if (careful && t >= commit_low - 64'd4096 && t < commit_high + 64'd4096) begin
        cap = commit_low + COMMIT_ADVANCE_NS;
        if (cap < close) begin
          close = cap;
        end
      end
      if (close == NEVER) begin
        return 1;
      end
      return close - t > 64'(need_ns(bytes));
    endfunction

    function gate_list operating(logic [63:0] t);
      int k;
      k = active(t);
      if (k < 0) begin
        return null;
      end
      return lists[k];
    endfunction
  endclass

  // One configuration command, and the response a read expects
  class command_t;
    int addr;
    int op;
    logic [31:0] wdata;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    bit expect_drop;
    bit fixed_expect;

    function new(int addr_value, int op_value, logic [31:0] wdata_value);
      addr = addr_value;
      op = op_value;
      wdata = wdata_value;
      expect_data = 0;
      expect_mask = 32'hFFFF_FFFF;
      expect_drop = 0;
      fixed_expect = 0;
    endfunction
  endclass

  class response_t;
    int addr;
    logic [31:0] data;
    logic [31:0] mask;
    int spread;
    bit lost;
    longint lost_cycle;
  endclass

  // One frame or configuration packet, its plan and what became of it
  class frame_t;
    int id;
    int stream;
    int tclass;
    int length;
    bit config_packet;
    command_t commands[$];
    logic [63:0] ts;
    logic [63:0] release_time;
    bit ts_from_header;
    longint release_delta;
    bit header_only;
    bit no_eop;
    bit stray;
    int gap_before;
    int gap_percent;
    bit flow;
    bit exact_cells;
    bit uncontended;
    int seq;

    fstate_t state;
    reason_t reason;
    longint header_cycle;
    logic [63:0] header_time;
    longint last_cycle;
    logic [63:0] last_time;
    longint first_word_cycle;
    logic [63:0] first_word_time;
    longint done_cycle;
    longint lost_cycle;
    int beats_accepted;

    function new();
      id = 0;
      stream = 0;
      tclass = 0;
      length = 0;
      config_packet = 0;
      ts = 0;
      release_time = 0;
      ts_from_header = 0;
      release_delta = 0;
      header_only = 0;
      no_eop = 0;
      stray = 0;
      gap_before = 0;
      gap_percent = 0;
      flow = 0;
      exact_cells = 0;
      uncontended = 0;
      seq = 0;
      state = F_PLANNED;
      reason = R_NONE;
      header_cycle = -1;
      header_time = 0;
      last_cycle = -1;
      last_time = 0;
      first_word_cycle = -1;
      first_word_time = 0;
      done_cycle = -1;
      lost_cycle = -1;
      beats_accepted = 0;
    endfunction

    function int payload_beats();
      if (config_packet) begin
        return commands.size();
      end
      if (header_only) begin
        return 0;
      end
      return (length + 15) / 16;
    endfunction

    function int cells();
      int bytes;
      bytes = length;
      if (bytes > MAX_FRAME) begin
        bytes = MAX_FRAME;
      end
      return cells_of(bytes);
    endfunction

    function string name();
      return $sformatf("frame %0d (stream %0d, class %0d, %0d bytes)", id, stream, tclass, length);
    endfunction
  endclass

  // Order of the release search: the earlier release goes first, and a tie goes to the lower stream
  function automatic bit leaves_before(frame_t a, frame_t b);
    if (a.release_time[39:0] == b.release_time[39:0]) begin
      return a.stream < b.stream;
    end
    return before40(a.release_time, b.release_time);
  endfunction

  // Registers, counters, frames in flight and the checks that need them
  class hfb_ref;
    int streams;
    logic [31:0] budget[256];
    logic [2:0] resp_class;
    logic [7:0] cell_limit;
    logic [31:0] counter[16];
    bit counter_known[16];
    logic [31:0] overrun;
    bit overrun_known;
    int overrun_spread;
    bit time_valid;
    gate_list admin;
    gate_model gates;
    frame_t active[$];
    frame_t by_id[int];
    frame_t last_started[256];
    longint stream_unknown_until[256];
    int next_seq[256];
    int frame_count;
    string errors[$];

    function new();
      streams = 64;
      admin = new();
      gates = new();
      frame_count = 0;
      foreach (budget[i]) begin
        budget[i] = 0;
        next_seq[i] = 0;
        last_started[i] = null;
        stream_unknown_until[i] = -1;
      end
      reset_mem();
      time_valid = 0;
      overrun = 0;
      overrun_known = 1;
      overrun_spread = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Domain resets
    function void reset_mem();
      resp_class = 3'd7;
      cell_limit = 8'd32;
      foreach (counter[i]) begin
        counter[i] = 0;
        counter_known[i] = 1;
      end
      admin = new();
      gates.clear();
    endfunction

    function void reset_ing();
      foreach (budget[i]) begin
        budget[i] = 0;
      end
    endfunction

    function void reset_line();
      reset_mem();
      reset_ing();
      time_valid = 0;
      overrun = 0;
      overrun_known = 1;
      overrun_spread = 0;
    endfunction

    function void count(reason_t r);
      if (r == R_AMBIGUOUS) begin
        foreach (counter_known[i]) begin
          counter_known[i] = (i < 2) ? counter_known[i] : 0;
        end
        return;
      end
      if (r != R_NONE) begin
        counter[2 + int'(r)] += 1;
      end
    endfunction

    function void count_in();
      counter[0] += 1;
    endfunction

    function void count_out();
      counter[1] += 1;
    endfunction

    function frame_t add_frame(frame_t f);
      frame_count += 1;
      f.id = frame_count;
      f.seq = next_seq[f.stream];
      next_seq[f.stream] += 1;
      active.push_back(f);
      by_id[f.id] = f;
      return f;
    endfunction

    // Frames that are finished for good leave the active list
    function void prune(longint cycle);
      frame_t keep[$];
      foreach (active[i]) begin
        frame_t f = active[i];
        if (f.state == F_SENT || f.state == F_ABORTED) begin
          continue;
        end
        if (f.state == F_DROPPED && cycle > f.last_cycle + 64) begin
          continue;
        end
        if (f.state == F_LOST && cycle > f.lost_cycle + 64) begin
          continue;
        end
        keep.push_back(f);
      end
      active = keep;
    endfunction

    // A queued frame that can't be picked within the next microseconds still holds all its cells
    function bit may_leave(frame_t f, logic [63:0] now);
      bit gate_soon;
      if (f.state == F_HELD) begin
        return 0;
      end
      if (before40(now + 64'd2000, f.release_time)) begin
        return 0;
      end
      gate_soon = 0;
      for (int k = -4; k <= 4; k++) begin
        if (gates.open_at(f.tclass, now + 64'(500 * k))) begin
          gate_soon = 1;
        end
      end
      return gate_soon;
    endfunction

    // Cells held: best counts only frames that can't have freed any, worst every frame that may still hold some
    function void occupancy(int stream, longint cycle, logic [63:0] now, output int best_total,
                            output int worst_total, output int best_stream, output int worst_stream);
      int best;
      int worst;
      best_total = 0;
      worst_total = 0;
      best_stream = 0;
      worst_stream = 0;
      foreach (active[i]) begin
        frame_t f = active[i];
        best = 0;
        worst = 0;
        if (f.config_packet) begin
          continue;
        end
        case (f.state)
          F_SENDING: begin
            if (f.reason inside {R_NONE, R_AMBIGUOUS, R_LENGTH, R_NOCELL, R_LIMIT}) begin
              worst = f.cells();
            end
            if (f.reason == R_NONE) begin
              best = f.cells();
            end
          end
          F_PENDING, F_HELD: begin
            worst = f.cells();
            if (f.first_word_cycle < 0 && !may_leave(f, now)) begin
              best = f.cells();
            end
          end
          F_MAYBE: begin
            worst = f.cells();
          end
          F_DROPPED: begin
            if (f.reason inside {R_QLATE, R_NOCELL, R_LIMIT, R_LENGTH, R_STALE} && cycle < f.last_cycle + 64) begin
              worst = f.cells();
            end
          end
          F_LOST: begin
            if (cycle < f.lost_cycle + 64) begin
              worst = f.cells();
            end
          end
          default: begin
          end
        endcase
        best_total += best;
        worst_total += worst;
        if (f.stream == stream) begin
          best_stream += best;
          worst_stream += worst;
        end
      end
    endfunction

    // Free cells when no frame is on its way, else -1
    function int free_cells(longint cycle, logic [63:0] now);
      int best_total;
      int worst_total;
      int best_stream;
      int worst_stream;
      occupancy(-1, cycle, now, best_total, worst_total, best_stream, worst_stream);
      if (best_total != worst_total) begin
        return -1;
      end
      return CELLS - worst_total;
    endfunction

    // Header checks in the order of the specification
    function reason_t header_reason(frame_t f, logic [63:0] now);
      logic [63:0] release_value;
      logic [63:0] ahead;
      if (!time_valid) begin
        return R_NOTIME;
      end
      if (f.stream >= streams) begin
        return R_UNKNOWN;
      end
      release_value = f.ts + 64'(budget[f.stream]);
      ahead = release_value - now;
      if ($signed(ahead) <= 0) begin
        return R_LATE;
      end
      if (ahead >= FAR_NS) begin
        return R_FAR;
      end
      return R_NONE;
    endfunction

    // Same for any now in [now_low, now_high], since the sample point lies a few cycles after the header
    function reason_t classify_header(frame_t f, logic [63:0] now_low, logic [63:0] now_high);
      reason_t low;
      reason_t high;
      f.release_time = f.ts + 64'(budget[f.stream < 256 ? f.stream : 0]);
      low = header_reason(f, now_low);
      high = header_reason(f, now_high);
      if (low != high) begin
        error($sformatf("test plan: %s is too close to a header limit (%s or %s)", f.name(), reason_name(low),
                        reason_name(high)));
        return R_AMBIGUOUS;
      end
      return low;
    endfunction

    // Cell allocation at the first payload beat and every eighth beat after it
    function reason_t allocation_reason(frame_t f, longint cycle, logic [63:0] now);
      int best_total;
      int worst_total;
      int best_stream;
      int worst_stream;
      reason_t best_result;
      reason_t worst_result;
      occupancy(f.stream, cycle, now, best_total, worst_total, best_stream, worst_stream);
      best_result = allocation_result(f.cells(), best_total, best_stream);
      worst_result = allocation_result(f.cells(), worst_total, worst_stream);
      if (best_result != worst_result) begin
        return R_AMBIGUOUS;
      end
      return best_result;
    endfunction

    function reason_t allocation_result(int needed, int total, int stream_cells);
      for (int k = 1; k <= needed; k++) begin
        if (stream_cells + k > int'(cell_limit)) begin
          return R_LIMIT;
        end
        if (total + k > CELLS) begin
          return R_NOCELL;
        end
      end
      return R_NONE;
    endfunction

    // Late check when the frame is queued, for any queue time in [t_low, t_high]
    function reason_t classify_queue(frame_t f, logic [63:0] t_low, logic [63:0] t_high);
      bit late_low;
      bit late_high;
      logic [39:0] margin;
      margin = f.release_time[39:0] - (t_low[39:0] + 40'(QUEUE_LEAD_NS));
      late_low = $signed(margin) <= 0;
      margin = f.release_time[39:0] - (t_high[39:0] + 40'(QUEUE_LEAD_NS));
      late_high = $signed(margin) <= 0;
      if (late_low != late_high) begin
        error($sformatf("test plan: %s is queued too close to its release time", f.name()));
        return R_AMBIGUOUS;
      end
      return late_low ? R_QLATE : R_NONE;
    endfunction

    // Register write in ingress order; admin writes while a commit is pending also reach the copy taken at S
    function void write(int addr, logic [31:0] data, logic [63:0] t_low, logic [63:0] t_high);
      if (addr != A_COMMIT && gates.pending(t_low) && gates.pending(t_high)) begin
        write_list(gates.lists[$], addr, data);
      end
      write_list(admin, addr, data);
      if (addr == A_CTRL) begin
        resp_class = data[2:0];
      end else if (addr == A_CELL_LIMIT) begin
        cell_limit = data[7:0];
      end else if (addr == A_COMMIT && !time_valid) begin
        gates.commit_untimed(admin);
      end else if (addr == A_COMMIT) begin
        if (gate_model::switch_instant(admin, t_low) != gate_model::switch_instant(admin, t_high)) begin
          error("test plan: the commit lies too close to a choice of switch instant");
        end
        gates.commit(admin, t_low, t_high);
      end else if (addr >= A_BUDGET && addr < A_BUDGET + streams) begin
        budget[addr - A_BUDGET] = data;
      end
    endfunction

    // Time load other than the normal step; a small correction leaves a pending commit alone
    function void time_loaded(logic [63:0] previous, logic [63:0] t_low, logic [63:0] t_high, bit small_correction);
      if (small_correction) begin
        return;
      end
      if (!gates.jumped(admin, previous, t_low, t_high)) begin
        error("test plan: a time load lies too close to a choice of switch instant");
      end
    endfunction

    function void write_list(gate_list list, int addr, logic [31:0] data);
      if (addr == A_ADMIN_BASE_LO) begin
        list.base[31:0] = data;
      end else if (addr == A_ADMIN_BASE_HI) begin
        list.base[63:32] = data;
      end else if (addr == A_ADMIN_CYCLE) begin
        list.cycle = data;
      end else if (addr == A_ADMIN_LENGTH) begin
        list.length = int'(data[5:0]);
      end else if (addr >= A_ADMIN_GATES && addr < A_ADMIN_GATES + 64) begin
        if (addr % 2 == 1) begin
          list.interval[(addr - A_ADMIN_GATES) / 2] = data;
        end else begin
          list.gates[(addr - A_ADMIN_GATES) / 2] = data[7:0];
        end
      end
    endfunction

    // Register read; free is -1 when the count of free cells is not known
    function void read(int addr, logic [63:0] now, int free, output logic [31:0] data, output logic [31:0] mask);
      gate_list oper;
      oper = gates.operating(now);
      data = 0;
      mask = 32'hFFFF_FFFF;
      if (addr == A_ID) begin
        data = ID_VALUE;
      end else if (addr == A_STREAMS) begin
        data = 32'(streams);
      end else if (addr == A_CTRL) begin
        data = 32'(resp_class);
      end else if (addr == A_CELL_LIMIT) begin
        data = 32'(cell_limit);
      end else if (addr == A_STATUS) begin
        data[0] = time_valid;
        data[1] = gates.running(now);
        data[2] = gates.pending(now);
        if (free >= 0) begin
          data[15:8] = 8'(free);
        end else begin
          mask[15:8] = 0;
        end
      end else if (addr >= A_FRAMES_IN && addr < A_OVERRUN) begin
        data = counter[addr - A_FRAMES_IN];
        if (!counter_known[addr - A_FRAMES_IN]) begin
          mask = 0;
        end
      end else if (addr == A_OVERRUN) begin
        data = overrun;
        if (!overrun_known) begin
          mask = 0;
        end
      end else if (addr == A_ADMIN_BASE_LO) begin
        data = admin.base[31:0];
      end else if (addr == A_ADMIN_BASE_HI) begin
        data = admin.base[63:32];
      end else if (addr == A_ADMIN_CYCLE) begin
        data = admin.cycle;
      end else if (addr == A_ADMIN_LENGTH) begin
        data = 32'(admin.length);
      end else if (addr == A_COMMIT) begin
        data[0] = gates.pending(now);
      end else if (addr == A_OPER_BASE_LO) begin
        data = oper == null ? 0 : oper.base[31:0];
      end else if (addr == A_OPER_BASE_HI) begin
        data = oper == null ? 0 : oper.base[63:32];
      end else if (addr == A_OPER_CYCLE) begin
        data = oper == null ? 0 : oper.cycle;
      end else if (addr == A_OPER_LENGTH) begin
        data = oper == null ? 1 : 32'(oper.length);
      end else if (addr >= A_ADMIN_GATES && addr < A_ADMIN_GATES + 64) begin
        if (addr % 2 == 1) begin
          data = admin.interval[(addr - A_ADMIN_GATES) / 2];
        end else begin
          data = 32'(admin.gates[(addr - A_ADMIN_GATES) / 2]);
        end
      end else if (addr >= A_OPER_GATES && addr < A_OPER_GATES + 64) begin
        if (addr % 2 == 1) begin
          data = oper == null ? 0 : oper.interval[(addr - A_OPER_GATES) / 2];
        end else begin
          data = oper == null ? 32'hFF : 32'(oper.gates[(addr - A_OPER_GATES) / 2]);
        end
      end else if (addr >= A_BUDGET && addr < A_BUDGET + streams) begin
        data = budget[addr - A_BUDGET];
      end
    endfunction

    // Earlier frames of the stream must all have left before f
    function void check_stream_order(frame_t f);
      foreach (active[i]) begin
        frame_t other = active[i];
        if (other.stream == f.stream && !other.config_packet && other.seq < f.seq
            && (other.state == F_PENDING || other.state == F_HELD) && other.first_word_cycle < 0) begin
          error($sformatf("%s left before %s of the same stream", f.name(), other.name()));
        end
      end
    endfunction

    // Cycle since which a queued frame has surely been its stream's head, or -1 when that isn't known
    function longint head_since(frame_t f, longint cycle);
      longint since;
      if (cycle < stream_unknown_until[f.stream]) begin
        return -1;
      end
      foreach (active[i]) begin
        frame_t other = active[i];
        if (other.stream == f.stream && !other.config_packet && other.seq < f.seq
            && other.state inside {F_SENDING, F_PENDING, F_HELD, F_MAYBE}) begin
          return -1;
        end
      end
      since = f.last_cycle + 48;
      if (last_started[f.stream] != null && last_started[f.stream].first_word_cycle + 40 > since) begin
        since = last_started[f.stream].first_word_cycle + 40;
      end
      return since;
    endfunction
  endclass

endpackage

// Runs the IEEE 802.1Qbv gate control list and tells the scheduler, for each traffic class,
// whether it is open and how long until it next closes. The running position follows time one
// list segment at a time, and a walker repeatedly steps ahead from the running segment to find
// each class's next close. A commit copies the admin list at a switch instant that a
// shift-subtract divider computes, and the same divider re-aligns the cycle after a time jump.
module gate_control
  import hfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_root,
  input  logic                          clk_divide,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [63:0]                   time_ns,
  input  logic                          reg_write,
  input  logic [9:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  output logic [CLASSES-1:0]            class_open,
  output logic [CLASSES*CLOSE_BITS-1:0] close_ns,
  output logic [CLASSES-1:0]            class_open_next,
  output logic [CLASSES*CLOSE_BITS-1:0] close_if_open,
  output logic                          running,
  output logic                          commit_pending,
  output logic                          time_jump
);

  localparam int ENTRY_BITS = $clog2(GCL_ENTRIES);
  localparam int PERIOD_BITS = 33;
  localparam int CLOSE_AT_BITS = 24;

  // The walk looks 20,480 ns ahead: the saturation range plus the time until the next walk takes over
  localparam int HORIZON_NS = 20480;
  // At least GCL_ENTRIES, so that a walk that ends on its step count has covered a whole cycle
  localparam int WALK_STEPS = 48;
  localparam int AGE_LIMIT = 255;
  localparam int BEHIND_LIMIT = 255;
  localparam int SMALL_STEP_NS = 128;

  localparam logic [9:0] ADDR_ADMIN_BASE_LOW = 10'h020;
  localparam logic [9:0] ADDR_ADMIN_BASE_HIGH = 10'h021;
  localparam logic [9:0] ADDR_ADMIN_CYCLE = 10'h022;
  localparam logic [9:0] ADDR_ADMIN_LENGTH = 10'h023;
  localparam logic [9:0] ADDR_COMMIT = 10'h024;
  localparam logic [9:0] ADDR_OPER_BASE_LOW = 10'h028;
  localparam logic [9:0] ADDR_OPER_BASE_HIGH = 10'h029;
  localparam logic [9:0] ADDR_OPER_CYCLE = 10'h02A;
  localparam logic [9:0] ADDR_OPER_LENGTH = 10'h02B;
  localparam logic [3:0] ADMIN_ENTRY_PAGE = 4'b0100;
  localparam logic [3:0] OPER_ENTRY_PAGE = 4'b1000;

  typedef struct packed {
    logic [REL_BITS-1:0]   end_time;
    logic [ENTRY_BITS-1:0] next_entry;
    logic                  wrap;
    logic [PERIOD_BITS-1:0] remain;
  } position_t;

  logic [63:0] time_now;
  logic [63:0] time_prev;
  logic [63:0] time_step;

  // admin set
  logic [31:0] admin_base_low;
  logic [31:0] admin_base_high;
  logic [31:0] admin_cycle;
  logic [5:0] admin_length;
  logic [7:0] admin_gates [GCL_ENTRIES];
  logic [31:0] admin_interval [GCL_ENTRIES];
  logic [63:0] admin_base;
  logic [PERIOD_BITS-1:0] admin_period;

  // operating set
  logic [63:0] oper_base;
  logic [31:0] oper_cycle;
  logic [5:0] oper_length;
  logic [7:0] oper_gates [GCL_ENTRIES];
  logic [31:0] oper_interval [GCL_ENTRIES];
  logic [PERIOD_BITS-1:0] oper_period;
  logic [ENTRY_BITS-1:0] oper_last;

  // register writes
  logic entry_write;
  logic write_base_low;
  logic write_base_high;
  logic write_cycle;
  logic write_length;
  logic commit_write;
  logic commit_restart;
  logic commit_begin;
  logic [GCL_ENTRIES-1:0] write_gates;
  logic [GCL_ENTRIES-1:0] write_interval;
  logic base_low_clk;
  logic base_high_clk;
  logic cycle_clk;
  logic length_clk;
  logic [GCL_ENTRIES-1:0] gates_clk;
  logic [GCL_ENTRIES-1:0] interval_clk;
  logic oper_clk;

  // commit
  logic commit_request;
  logic commit_ready;
  logic [63:0] switch_time;
  logic [63:0] switch_next;
  logic switch_clk;
  logic switch_load;
  logic [63:0] switch_remaining;
  logic switch_reached;
  logic [CLOSE_BITS-1:0] switch_cap;
  logic switch_now;
  logic [64:0] commit_offset;
  logic commit_at_base;

  // divider
  logic divider_busy;
  logic divider_finish;
  logic divider_for_commit;
  logic divider_negative;
  logic [5:0] divider_count;
  logic [63:0] dividend;
  logic [PERIOD_BITS-1:0] divisor;
  logic [31:0] remainder;
  logic [32:0] shifted;
  logic shifted_fits;
  logic [31:0] next_remainder;
  logic [PERIOD_BITS-1:0] remainder_complement;
  logic [PERIOD_BITS-1:0] resync_back;
  logic [REL_BITS-1:0] resync_time;
  logic [REL_BITS-1:0] cycle_start;
  logic [64:0] base_offset;
  logic divider_idle;
  logic divider_abort;
  logic start_commit;
  logic start_resync;
  logic finish_commit;
  logic finish_resync;
  logic resync_request;
  logic resyncing;

  // running segment and the one after it
  position_t current;
  logic [CLASSES-1:0] current_gates;
  logic current_real;
  position_t upcoming;
  logic [CLASSES-1:0] upcoming_gates;
  logic upcoming_valid;
  logic [REL_BITS-1:0] time_low;
  logic [REL_BITS-1:0] boundary_gap;
  logic [REL_BITS-1:0] segment_left;
  logic [REL_BITS-1:0] upcoming_left;
  logic at_boundary;
  logic upcoming_current;
  logic install;
  logic timeline_reset;
  logic [REL_BITS-1:0] timeline_start;
  logic [7:0] behind_count;

  // walker
  position_t walk;
  position_t step_from;
  logic filling;
  logic walk_restart;
  logic walk_fresh;
  logic [5:0] walk_steps;
  logic [REL_BITS-1:0] walk_horizon;
  logic [REL_BITS-1:0] horizon_gap;
  logic horizon_reached;
  logic [CLOSE_AT_BITS-1:0] step_close;
  logic [CLASSES-1:0] walk_found;
  logic [CLASSES-1:0] walk_seen_open;
  logic [CLOSE_AT_BITS-1:0] walk_close [CLASSES];
  logic walk_active;
  logic walk_done;
  logic [ENTRY_BITS-1:0] entry_index;
  logic [7:0] entry_gates;
  logic [31:0] entry_interval;
  logic [PERIOD_BITS-1:0] remain_base;
  logic entry_cut;
  logic step_nonzero;
  position_t step;

  // walk results
  logic [CLOSE_AT_BITS-1:0] close_at [CLASSES];
  logic [CLOSE_AT_BITS-1:0] unfound_close;
  logic results_clk;
  logic results_valid;
  logic [7:0] results_age;

  // close outputs
  logic [CLASSES-1:0] gates_now;
  logic segment_known;
  logic synced;
  logic [REL_BITS-1:0] fallback_left;
  logic [CLOSE_BITS-1:0] fallback_close;
  logic [CLOSE_BITS-1:0] close_next [CLASSES];
  logic [CLOSE_BITS-1:0] open_close_next [CLASSES];

  // Time sample, with no logic in front of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
      time_prev <= '0;
    end else begin
      time_now <= time_ns;
      time_prev <= time_now;
    end
  end

  // Time advances 25 or 26 ns per clk_mem cycle. A step of 0 to 127 ns is a small correction,
  // which the running position follows like a normal step, since the list is anchored to
  // absolute time. Any other step, a backward one included, is a jump.
  assign time_step = time_now - time_prev;
  assign time_jump = time_step >= 64'(SMALL_STEP_NS);
  assign time_low = time_now[REL_BITS-1:0];

  // Write decode
  assign write_base_low = reg_write & (reg_addr == ADDR_ADMIN_BASE_LOW);
  assign write_base_high = reg_write & (reg_addr == ADDR_ADMIN_BASE_HIGH);
  assign write_cycle = reg_write & (reg_addr == ADDR_ADMIN_CYCLE);
  assign write_length = reg_write & (reg_addr == ADDR_ADMIN_LENGTH);
  assign commit_write = reg_write & (reg_addr == ADDR_COMMIT);
  assign entry_write = reg_write & (reg_addr[9:6] == ADMIN_ENTRY_PAGE);

  // Admin set
  clock_gate_div u_base_low_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (write_base_low),
    .scan_en   (scan_en),
    .gated_clk (base_low_clk)
  );

  clock_gate_div u_base_high_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (write_base_high),
    .scan_en   (scan_en),
    .gated_clk (base_high_clk)
  );

  clock_gate_div u_cycle_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (write_cycle),
    .scan_en   (scan_en),
    .gated_clk (cycle_clk)
  );

  clock_gate_div u_length_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (write_length),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge base_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_base_low <= '0;
    end else begin
      admin_base_low <= reg_wdata;
    end
  end

  always_ff @(posedge base_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_base_high <= '0;
    end else begin
      admin_base_high <= reg_wdata;
    end
  end

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_cycle <= '0;
    end else begin
      admin_cycle <= reg_wdata;
    end
  end

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_length <= 6'd1;
    end else begin
      admin_length <= reg_wdata[5:0];
    end
  end

  for (genvar i = 0; i < GCL_ENTRIES; i++) begin : g_admin_entry
    logic [7:0] stored_gates;
    logic [31:0] stored_interval;

    assign write_gates[i] = entry_write & (reg_addr[5:1] == ENTRY_BITS'(i)) & ~reg_addr[0];
    assign write_interval[i] = entry_write & (reg_addr[5:1] == ENTRY_BITS'(i)) & reg_addr[0];

    clock_gate_div u_gates_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (write_gates[i]),
      .scan_en   (scan_en),
      .gated_clk (gates_clk[i])
    );

    clock_gate_div u_interval_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (write_interval[i]),
      .scan_en   (scan_en),
      .gated_clk (interval_clk[i])
    );

    always_ff @(posedge gates_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored_gates <= 8'hFF;
      end else begin
        stored_gates <= reg_wdata[7:0];
      end
    end

    always_ff @(posedge interval_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored_interval <= '0;
      end else begin
        stored_interval <= reg_wdata;
      end
    end

    assign admin_gates[i] = stored_gates;
    assign admin_interval[i] = stored_interval;
  end

  assign admin_base = {admin_base_high, admin_base_low};

  // A cycle time of 0 counts as 2^32 ns
  assign admin_period = {admin_cycle == '0, admin_cycle};
  assign oper_period = {oper_cycle == '0, oper_cycle};

  // A length of 0 acts as 1 and one above 32 as 32
  always_comb begin
    if (oper_length == '0) begin
      oper_last = '0;
    end else if (oper_length > 6'(GCL_ENTRIES)) begin
      oper_last = ENTRY_BITS'(GCL_ENTRIES - 1);
    end else begin
      oper_last = ENTRY_BITS'(oper_length - 6'd1);
    end
  end

  // Operating set, copied whole at the switch instant
  clock_gate_div u_oper_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (switch_now),
    .scan_en   (scan_en),
    .gated_clk (oper_clk)
  );

  always_ff @(posedge oper_clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_base <= '0;
      oper_cycle <= '0;
      oper_length <= 6'd1;
      for (int i = 0; i < GCL_ENTRIES; i++) begin
        oper_gates[i] <= 8'hFF;
        oper_interval[i] <= '0;
      end
    end else begin
      oper_base <= admin_base;
      oper_cycle <= admin_cycle;
      oper_length <= admin_length;
      for (int i = 0; i < GCL_ENTRIES; i++) begin
        oper_gates[i] <= admin_gates[i];
        oper_interval[i] <= admin_interval[i];
      end
    end
  end

  // Register read
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ADMIN_BASE_LOW: reg_rdata = admin_base_low;
      ADDR_ADMIN_BASE_HIGH: reg_rdata = admin_base_high;
      ADDR_ADMIN_CYCLE: reg_rdata = admin_cycle;
      ADDR_ADMIN_LENGTH: reg_rdata = {26'd0, admin_length};
      ADDR_COMMIT: reg_rdata = {31'd0, commit_pending};
      ADDR_OPER_BASE_LOW: reg_rdata = oper_base[31:0];
      ADDR_OPER_BASE_HIGH: reg_rdata = oper_base[63:32];
      ADDR_OPER_CYCLE: reg_rdata = oper_cycle;
      ADDR_OPER_LENGTH: reg_rdata = {26'd0, oper_length};
      default: begin
        if (reg_addr[9:6] == ADMIN_ENTRY_PAGE) begin
          if (reg_addr[0]) begin
            reg_rdata = admin_interval[reg_addr[5:1]];
          end else begin
            reg_rdata = {24'd0, admin_gates[reg_addr[5:1]]};
          end
        end else if (reg_addr[9:6] == OPER_ENTRY_PAGE) begin
          if (reg_addr[0]) begin
            reg_rdata = oper_interval[reg_addr[5:1]];
          end else begin
            reg_rdata = {24'd0, oper_gates[reg_addr[5:1]]};
          end
        end
      end
    endcase
  end

  // Commit control. Until the divider has S, switch_time holds the commit time plus 8,192 ns,
  // which bounds every close in the meantime.
  assign switch_remaining = switch_time - time_now;
  assign switch_reached = switch_remaining[63] | (switch_remaining == '0);
  // A time jump restarts a pending commit, even one whose S the jump has passed, because S
  // may have been found in the time before the jump. So no switch ever starts a list more
  // than one step behind the time.
  assign commit_restart = commit_pending & time_jump & ~commit_write;
  assign commit_begin = commit_write | commit_restart;
  assign switch_now = commit_pending & commit_ready & switch_reached & ~commit_begin;

  always_comb begin
    if (switch_reached) begin
      switch_cap = '0;
    end else if (|switch_remaining[62:CLOSE_BITS]) begin
      switch_cap = CLOSE_BITS'(CLOSE_MAX);
    end else begin
      switch_cap = switch_remaining[CLOSE_BITS-1:0];
    end
  end

  assign commit_offset = {1'b0, switch_time} - {1'b0, admin_base};
  assign commit_at_base = commit_offset[64] | (commit_offset[63:0] == '0);

  assign divider_idle = ~divider_busy & ~divider_finish;
  assign start_commit = divider_idle & commit_request & ~commit_begin;
  assign start_resync = divider_idle & ~commit_request & resync_request & ~switch_now & ~commit_begin;
  assign finish_commit = divider_finish & divider_for_commit & ~commit_begin;
  assign finish_resync = divider_finish & ~divider_for_commit & ~switch_now;
  assign divider_abort = (commit_begin & divider_for_commit) | (switch_now & ~divider_for_commit);

  always_comb begin
    if (commit_begin) begin
      switch_next = time_now + 64'(COMMIT_ADVANCE_NS);
    end else if (start_commit) begin
      switch_next = admin_base;
    end else begin
      switch_next = switch_time + 64'(remainder_complement);
    end
  end

  assign switch_load = commit_begin
                       | (start_commit & commit_at_base)
                       | (finish_commit & (remainder != '0));

  clock_gate_div u_switch_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (switch_load),
    .scan_en   (scan_en),
    .gated_clk (switch_clk)
  );

  always_ff @(posedge switch_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_time <= '0;
    end else begin
      switch_time <= switch_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
      commit_ready <= 1'b0;
    end else if (commit_begin) begin
      commit_pending <= 1'b1;
      commit_request <= 1'b1;
      commit_ready <= 1'b0;
    end else if (switch_now) begin
      commit_pending <= 1'b0;
      commit_ready <= 1'b0;
    end else if (start_commit) begin
      commit_request <= 1'b0;
      commit_ready <= commit_at_base;
    end else if (finish_commit) begin
      commit_ready <= 1'b1;
    end
  end

  // Time jumps. A jump re-aligns the running list: the cycle start is recomputed from
  // OPER_BASE and OPER_CYCLE (periodic in both directions) and the running segment steps
  // forward from there, within about 140 cycles for a 32-entry list. Meanwhile class_open
  // holds and close_ns is 0. A segment that lags time for BEHIND_LIMIT cycles is re-aligned
  // the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_request <= 1'b0;
    end else if (switch_now) begin
      resync_request <= 1'b0;
    end else if (running & (time_jump | (behind_count == 8'(BEHIND_LIMIT)))) begin
      resync_request <= 1'b1;
    end else if (start_resync) begin
      resync_request <= 1'b0;
    end
  end

  assign resyncing = resync_request | (~divider_for_commit & ~divider_idle);
  assign base_offset = {1'b0, time_now} - {1'b0, oper_base};

  // Shift-subtract remainder, one dividend bit per cycle
  assign shifted = {remainder, dividend[63]};
  assign shifted_fits = shifted >= divisor;
  assign next_remainder = shifted_fits ? 32'(shifted - divisor) : shifted[31:0];
  assign remainder_complement = divisor - {1'b0, remainder};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      divider_finish <= 1'b0;
      divider_for_commit <= 1'b0;
      divider_negative <= 1'b0;
      divider_count <= '0;
      dividend <= '0;
      divisor <= '0;
      remainder <= '0;
      resync_time <= '0;
    end else begin
      divider_finish <= 1'b0;
      if (divider_abort) begin
        divider_busy <= 1'b0;
      end else if (start_commit & ~commit_at_base) begin
        divider_busy <= 1'b1;
        divider_for_commit <= 1'b1;
        divider_count <= '1;
        dividend <= commit_offset[63:0];
        divisor <= admin_period;
        remainder <= '0;
      end else if (start_resync) begin
        // Before the base the dividend is base - time - 1, which the finish step allows for
        divider_busy <= 1'b1;
        divider_for_commit <= 1'b0;
        divider_negative <= base_offset[64];
        divider_count <= '1;
        dividend <= base_offset[64] ? ~base_offset[63:0] : base_offset[63:0];
        divisor <= oper_period;
        remainder <= '0;
        resync_time <= time_low;
      end else if (divider_busy) begin
        remainder <= next_remainder;
        dividend <= {dividend[62:0], 1'b0};
        divider_count <= divider_count - 6'd1;
        if (divider_count == '0) begin
          divider_busy <= 1'b0;
          divider_finish <= 1'b1;
        end
      end
    end
  end

  assign resync_back = divider_negative ? remainder_complement - PERIOD_BITS'(1) : {1'b0, remainder};
  assign cycle_start = resync_time - REL_BITS'(resync_back);

  // Running segment. A switch or a re-alignment starts from an empty segment that ends at a
  // cycle start, and the walker supplies each following segment.
  assign timeline_reset = switch_now | finish_resync;
  assign timeline_start = switch_now ? switch_time[REL_BITS-1:0] : cycle_start;

  assign boundary_gap = time_low - current.end_time;
  assign at_boundary = running & ~boundary_gap[REL_BITS-1];
  assign segment_left = current.end_time - time_low;
  assign upcoming_left = upcoming.end_time - time_low;
  assign upcoming_current = ~upcoming_left[REL_BITS-1] & (upcoming_left != '0);
  assign install = at_boundary & upcoming_valid & ~resyncing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      current <= '0;
      current_gates <= '1;
      current_real <= 1'b0;
    end else if (timeline_reset) begin
      running <= running | switch_now;
      current.end_time <= timeline_start;
      current.next_entry <= '0;
      current.wrap <= 1'b1;
      current.remain <= '0;
      current_real <= 1'b0;
    end else if (install) begin
      current <= upcoming;
      current_gates <= upcoming_gates;
      current_real <= 1'b1;
    end
  end

  // Segments passed while catching up never reach the outputs. The next state goes to the
  // scheduler's gate check as well, so that it registers an opening at the same edge as
  // class_open.
  assign class_open_next = (install & ~timeline_reset & upcoming_current) ? upcoming_gates : class_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_open <= '1;
    end else begin
      class_open <= class_open_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind_count <= '0;
    end else if (~at_boundary | resyncing) begin
      behind_count <= '0;
    end else if (behind_count != 8'(BEHIND_LIMIT)) begin
      behind_count <= behind_count + 8'd1;
    end
  end

  // One step logic serves the walker and, in the cycle after an install, the search for the
  // segment after the running one.
  assign filling = ~upcoming_valid;
  assign step_from = filling ? upcoming : walk;

  always_comb begin
    entry_index = step_from.wrap ? '0 : step_from.next_entry;
    entry_gates = step_from.wrap ? oper_gates[0] : oper_gates[step_from.next_entry];
    entry_interval = step_from.wrap ? oper_interval[0] : oper_interval[step_from.next_entry];
    remain_base = step_from.wrap ? oper_period : step_from.remain;
    entry_cut = (entry_index == oper_last) | ({1'b0, entry_interval} >= remain_base);
    step_nonzero = entry_cut | (entry_interval != '0);
    step.next_entry = entry_index + ENTRY_BITS'(1);
    step.wrap = entry_cut;
    step.remain = remain_base - {1'b0, entry_interval};
    if (entry_cut) begin
      step.end_time = step_from.end_time + REL_BITS'(remain_base);
    end else begin
      step.end_time = step_from.end_time + REL_BITS'(entry_interval);
    end
  end

  assign horizon_gap = walk.end_time - walk_horizon;
  assign horizon_reached = ~horizon_gap[REL_BITS-1];

  // Closes are kept in 24 bits, so one found past the horizon is recorded at the horizon
  assign step_close = horizon_reached ? walk_horizon[CLOSE_AT_BITS-1:0] : walk.end_time[CLOSE_AT_BITS-1:0];
  assign walk_active = running & ~resyncing;
  assign walk_done = walk_active & (horizon_reached | (&walk_found) | (walk_steps == 6'(WALK_STEPS)));

  // A walk in progress goes on across installs until it has finished once since the last
  // install, so that walks finish with segments shorter than a walk. Installs while catching
  // up always restart it at the running segment.
  assign walk_restart = walk_done | (install & (walk_fresh | ~upcoming_current));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_fresh <= 1'b0;
    end else if (timeline_reset | install) begin
      walk_fresh <= 1'b0;
    end else if (walk_done) begin
      walk_fresh <= 1'b1;
    end
  end

  // A class's close is the start of a closed segment that follows an open one, so a class
  // that is closed now already has its close after it reopens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= '0;
      walk_steps <= '0;
      walk_horizon <= '0;
      walk_found <= '0;
      walk_seen_open <= '0;
      upcoming <= '0;
      upcoming_gates <= '0;
      upcoming_valid <= 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        walk_close[c] <= '0;
      end
    end else if (timeline_reset) begin
      walk.end_time <= timeline_start;
      walk.next_entry <= '0;
      walk.wrap <= 1'b1;
      walk.remain <= '0;
      walk_steps <= '0;
      walk_horizon <= time_low + REL_BITS'(HORIZON_NS);
      walk_found <= '0;
      walk_seen_open <= '0;
      upcoming.end_time <= timeline_start;
      upcoming.next_entry <= '0;
      upcoming.wrap <= 1'b1;
      upcoming.remain <= '0;
      upcoming_valid <= 1'b0;
    end else begin
      // The installed segment stays in upcoming as the start of the next search
      if (install) begin
        upcoming_valid <= 1'b0;
      end else if (walk_active & filling) begin
        upcoming <= step;
        upcoming_gates <= entry_gates;
        upcoming_valid <= step_nonzero;
      end

      if (walk_restart) begin
        walk <= install ? upcoming : current;
        walk_steps <= '0;
        walk_horizon <= time_low + REL_BITS'(HORIZON_NS);
        walk_found <= '0;
        walk_seen_open <= install ? upcoming_gates : current_gates;
      end else if (walk_active & ~filling) begin
        walk <= step;
        walk_steps <= walk_steps + 6'd1;
        if (step_nonzero) begin
          for (int c = 0; c < CLASSES; c++) begin
            if (!walk_found[c]) begin
              if (walk_seen_open[c] & ~entry_gates[c]) begin
                walk_found[c] <= 1'b1;
                walk_close[c] <= step_close;
              end
              if (entry_gates[c]) begin
                walk_seen_open[c] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Walk results. Closes are kept as the low 24 bits of absolute time, so results older than
  // AGE_LIMIT cycles are not used.
  // A walk that ends on its step count has passed WALK_STEPS >= GCL_ENTRIES segments after
  // the one it started from, so it has gone over every entry of the cycle at least once. A
  // class it found no close for is then either open in every entry, and never closes, or
  // never open. Its close is put at the horizon, as for a walk that reached the horizon.
  assign unfound_close = walk_horizon[CLOSE_AT_BITS-1:0];

  clock_gate_div u_results_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (walk_done & ~timeline_reset),
    .scan_en   (scan_en),
    .gated_clk (results_clk)
  );

  always_ff @(posedge results_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      close_at[c] <= walk_found[c] ? walk_close[c] : unfound_close;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_valid <= 1'b0;
      results_age <= '0;
    end else if (timeline_reset | resyncing | time_jump) begin
      results_valid <= 1'b0;
    end else if (walk_done) begin
      results_valid <= 1'b1;
      results_age <= '0;
    end else if (results_age != 8'(AGE_LIMIT)) begin
      results_age <= results_age + 8'd1;
    end
  end

  // Close outputs. Without walk results, a class open now counts as closing at the end of the
  // running segment.
  assign gates_now = install ? upcoming_gates : current_gates;
  assign segment_known = install ? upcoming_current : (~at_boundary & current_real);
  assign synced = running & ~resyncing & ~time_jump & segment_known;
  assign fallback_left = install ? upcoming_left : segment_left;

  always_comb begin
    if (|fallback_left[REL_BITS-1:CLOSE_BITS]) begin
      fallback_close = CLOSE_BITS'(CLOSE_MAX);
    end else begin
      fallback_close = fallback_left[CLOSE_BITS-1:0];
    end
  end

  // close_if_open is close_ns as it would be with the class open. A closed class's walked
  // close is the one after it reopens, so at an opening the scheduler's gate check needs
  // only class_open_next from the same cycle.
  for (genvar c = 0; c < CLASSES; c++) begin : g_close
    logic [CLOSE_AT_BITS-1:0] distance;
    logic [CLOSE_BITS-1:0] walked_close;
    logic [CLOSE_BITS-1:0] list_close;
    logic [CLOSE_BITS-1:0] open_close;

    assign distance = close_at[c] - time_now[CLOSE_AT_BITS-1:0];

    always_comb begin
      if (distance[CLOSE_AT_BITS-1]) begin
        walked_close = '0;
      end else if (|distance[CLOSE_AT_BITS-2:CLOSE_BITS]) begin
        walked_close = CLOSE_BITS'(CLOSE_MAX);
      end else begin
        walked_close = distance[CLOSE_BITS-1:0];
      end

      if (!running) begin
        open_close = CLOSE_BITS'(CLOSE_MAX);
      end else if (!synced) begin
        open_close = '0;
      end else if (results_valid & (results_age != 8'(AGE_LIMIT))) begin
        open_close = walked_close;
      end else begin
        open_close = fallback_close;
      end

      if (commit_pending & (switch_cap < open_close)) begin
        open_close_next[c] = switch_cap;
      end else begin
        open_close_next[c] = open_close;
      end

      list_close = (running & !gates_now[c]) ? '0 : open_close;
      if (commit_pending & (switch_cap < list_close)) begin
        close_next[c] = switch_cap;
      end else begin
        close_next[c] = list_close;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        close_ns[c*CLOSE_BITS +: CLOSE_BITS] <= CLOSE_BITS'(CLOSE_MAX);
        close_if_open[c*CLOSE_BITS +: CLOSE_BITS] <= CLOSE_BITS'(CLOSE_MAX);
      end else begin
        close_ns[c*CLOSE_BITS +: CLOSE_BITS] <= close_next[c];
        close_if_open[c*CLOSE_BITS +: CLOSE_BITS] <= open_close_next[c];
      end
    end
  end

endmodule

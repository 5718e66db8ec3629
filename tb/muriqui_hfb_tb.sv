`timescale 1ns/1ps

// Self-checking testbench of muriqui_hfb; +test names the run
module muriqui_hfb_tb;

  import hfb_model::*;

  logic         clk_line;
  logic         rst_line_n;
  logic         rst_mem_n;
  logic         rst_ing_n;
  logic [63:0]  ts_time;
  logic         ts_load;
  logic         scan_clk;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         test_mode;
  logic [127:0] ing_data;
  logic [15:0]  ing_be;
  logic         ing_sop;
  logic         ing_eop;
  logic         ing_valid;
  logic         ing_ready;
  logic         clk_ing_o;
  logic [31:0]  eg_data;
  logic [3:0]   eg_ctl;
  logic         eg_valid;
  logic         eg_ready;

  muriqui_hfb dut (
    .clk_line   (clk_line),
    .rst_line_n (rst_line_n),
    .rst_mem_n  (rst_mem_n),
    .rst_ing_n  (rst_ing_n),
    .ts_time    (ts_time),
    .ts_load    (ts_load),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode),
    .ing_data   (ing_data),
    .ing_be     (ing_be),
    .ing_sop    (ing_sop),
    .ing_eop    (ing_eop),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .clk_ing_o  (clk_ing_o),
    .eg_data    (eg_data),
    .eg_ctl     (eg_ctl),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready)
  );

  localparam real SCAN_HALF_NS = 20.0;
  localparam real CLOCK_TOLERANCE_NS = 0.002;
  localparam int SELECT_WINDOW = 80;
  localparam int REALIGN_CYCLES = 400;
  localparam int READS_IN_FLIGHT = 3;
  localparam int LATENCY_LIMIT = 18;

  // Run settings
  real period_ns = 12.8;
  string test_name = "";
  int seed = 1;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Results
  int error_count = 0;
  hfb_ref model;

  // xorshift, so that runs repeat whatever the simulator does with $urandom
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  function automatic void drain_model_errors();
    while (model != null && model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  bit finished = 0;

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1;
    drain_model_errors();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $fatal(1, "testbench failed");
  endtask

  // Clocks

  initial begin
    clk_line = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 1.0) begin
        $display("BENCH FAIL: bad +period_ns");
        $fatal(1, "bad period");
      end
    end
    forever begin
      #(period_ns / 2.0);
      clk_line = ~clk_line;
    end
  end

  // scan_clk may be stopped low in functional mode; a high phase always completes
  bit scan_clock_on = 1;

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF_NS);
      if (scan_clock_on || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // Line cycles and the DUT's time as the time sequence gives it
  longint cycle = 0;
  logic [63:0] now = 0;
  bit now_valid = 0;
  int now_step = 0;
  logic [63:0] time_ring[256];
  bit time_ring_valid[256];
  bit calm_ring[256];
  bit level_ring[256];

  // Outputs as they stand before each rising edge
  logic sampled_eg_valid = 0;
  logic [31:0] sampled_eg_data = 0;
  logic [3:0] sampled_eg_ctl = 0;
  logic sampled_ing_ready = 0;

  // Check enables; nothing is judged before reset has acted
  bit egress_check_on = 0;
  bit ready_check_on = 0;
  bit clock_check_on = 0;
  bit selection_check_on = 1;
  bit parity_check_on = 0;
  longint egress_relax_until = 0;
  longint ready_low_from = 0;
  longint ready_free_after = 0;
  longint mem_abort_deadline = -1;
  longint quiet_from = 0;

  always @(negedge clk_line) begin
    sampled_eg_valid = eg_valid;
    sampled_eg_data = eg_data;
    sampled_eg_ctl = eg_ctl;
    sampled_ing_ready = ing_ready;
    level_checks();
  end

  // clk_ing_o is high for the first half of the clk_line cycle that its rising edge starts.
  // It falls together with clk_line, so its level is read a quarter period into the cycle.
  always @(posedge clk_line) begin
    #(period_ns / 4.0);
    level_ring[cycle & 255] = (clk_ing_o === 1'b1);
  end

  always @(posedge clk_line) begin
    egress_edge();
    cycle++;
    if (!rst_line_n) begin
      now_valid = 0;
    end else if (ts_load) begin
      if (model != null) begin
        time_load_seen();
      end
      now = ts_time;
      now_valid = 1;
      now_step = 0;
    end else if (now_valid) begin
      now = now + ((now_step == 4) ? 64'd12 : 64'd13);
      now_step = (now_step + 1) % 5;
    end
    if (model != null) begin
      model.time_valid = now_valid;
    end
    time_ring[cycle & 255] = now;
    time_ring_valid[cycle & 255] = now_valid;
    calm_ring[cycle & 255] = rst_line_n && rst_mem_n && rst_ing_n && !ts_load && !test_mode;
    if ((cycle & 63) == 0 && model != null) begin
      model.prune(cycle);
    end
    drain_model_errors();
    if (error_count >= 30 && !finished) begin
      finish_bench();
    end
  end

  // Corrections from -25 to +101 ns are small, -27 ns or less and +103 ns or more are time jumps
  function automatic void time_load_seen();
    longint correction;
    correction = longint'(ts_time - now - ((now_step == 4) ? 64'd12 : 64'd13));
    if (now_valid && correction == 0) begin
      return;
    end
    if (now_valid && (correction == -26 || correction == 102)) begin
      fail("test plan: a correction of -26 or +102 ns is small in only one of the two steps");
    end

    // OVERRUN may count a frame or response that is on egress while a load moves the time
    if (now_valid && (eg_mode != EG_IDLE || eg_offer_waiting) && !eg_time_moved) begin
      model.overrun_spread++;
      eg_time_moved = 1;
    end
    model.time_loaded(now, ts_time, ts_time + 64'd400, now_valid && correction >= -25 && correction <= 101);
  endfunction

  function automatic logic [63:0] time_of(longint at);
    return time_ring[at & 255];
  endfunction

  function automatic bit calm_since(longint from);
    if (cycle - from > 250) begin
      return 0;
    end
    for (longint c = from; c <= cycle; c++) begin
      if (!calm_ring[c & 255] || !time_ring_valid[c & 255]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Position of a cycle in the clk_ing_o cycle, 0 right after its rising edge
  function automatic int ing_phase(longint at);
    for (int back = 0; back < 3; back++) begin
      if (level_ring[(at - back) & 255]) begin
        return back;
      end
    end
    return 3;
  endfunction

  // Levels at each falling edge: the west port is shut exactly while a domain behind it is in reset
  bit ready_before = 0;

  function automatic void level_checks();
    bit in_reset;
    in_reset = !rst_line_n || !rst_mem_n || !rst_ing_n;
    if (ready_check_on && !test_mode) begin
      if ($isunknown(ing_ready)) begin
        fail("ing_ready is unknown");
      end else if (in_reset && ing_ready && !ready_before) begin
        fail("ing_ready rose while a reset pin was low");
      end else if (in_reset && cycle >= ready_low_from && ing_ready) begin
        fail("ing_ready is high while a domain behind the west port is in reset");
      end else if (!in_reset && cycle > ready_free_after && !ing_ready) begin
        fail("ing_ready is low while ingress and the memory domain are out of reset");
      end
    end
    ready_before = ing_ready === 1'b1;
    if (egress_check_on && !test_mode) begin
      if ($isunknown(eg_valid)) begin
        fail("eg_valid is unknown");
      end else if (!rst_line_n && eg_valid) begin
        fail("eg_valid is high while egress is in reset");
      end
    end
  endfunction

  // clk_ing_o: rises on clk_line rising edges, high for half a clk_line period and low for three
  // and a half, never a runt

  real ing_rise_at = 0.0;
  real ing_fall_at = 0.0;
  bit ing_seen_rise = 0;
  bit ing_seen_fall = 0;
  bit ing_pulse_from_scan = 0;
  bit ing_hold_seen = 0;
  real scan_exit_at = -1.0;
  int ing_rises = 0;

  function automatic bit on_grid(real t, real first, real step);
    real offset;
    offset = t - first;
    offset = offset - step * $floor(offset / step + 0.5);
    return offset < CLOCK_TOLERANCE_NS && offset > -CLOCK_TOLERANCE_NS;
  endfunction

  function automatic bit near(real a, real b);
    return a - b < CLOCK_TOLERANCE_NS && b - a < CLOCK_TOLERANCE_NS;
  endfunction

  real line_reset_at = 0.0;

  always @(negedge rst_line_n or test_mode) begin
    ing_hold_seen = 1;
    if (!rst_line_n) begin
      line_reset_at = $realtime;
    end
  end

  always @(clk_ing_o) begin
    real t;
    bit exiting;
    t = $realtime;
    exiting = scan_exit_at >= 0.0 && t - scan_exit_at < 400.0;
    if (clock_check_on && test_mode) begin
      if (clk_ing_o === 1'b1) begin
        ing_rise_at = t;
        ing_seen_rise = 1;
        ing_pulse_from_scan = 1;
      end else begin
        ing_fall_at = t;
        ing_seen_fall = 1;
      end
    end else if (clock_check_on) begin
      if (clk_ing_o === 1'b1) begin
        ing_rises++;
        if (exiting && on_grid(t, SCAN_HALF_NS, 2.0 * SCAN_HALF_NS) && !on_grid(t, period_ns / 2.0, period_ns)) begin
          ing_pulse_from_scan = 1;
        end else begin
          ing_pulse_from_scan = 0;
          if (!on_grid(t, period_ns / 2.0, period_ns)) begin
            fail($sformatf("clk_ing_o rose at %0.3f ns, off a clk_line rising edge", t));
          end
          if (!rst_line_n && t - line_reset_at > 3.0 * period_ns + CLOCK_TOLERANCE_NS) begin
            fail("clk_ing_o rose more than 3 line cycles after rst_line_n fell");
          end
        end
        if (ing_seen_fall) begin
          if (exiting) begin
            if (t - ing_fall_at < SCAN_HALF_NS - CLOCK_TOLERANCE_NS) begin
              fail($sformatf("clk_ing_o low for only %0.3f ns after scan exit", t - ing_fall_at));
            end
          end else if (ing_hold_seen) begin
            if (t - ing_fall_at < 3.5 * period_ns - CLOCK_TOLERANCE_NS) begin
              fail($sformatf("clk_ing_o low for only %0.3f ns around a reset", t - ing_fall_at));
            end
          end else if (!near(t - ing_fall_at, 3.5 * period_ns)) begin
            fail($sformatf("clk_ing_o low for %0.3f ns, not three and a half clk_line periods", t - ing_fall_at));
          end
        end
        ing_rise_at = t;
        ing_seen_rise = 1;
        ing_hold_seen = 0;
      end else if (clk_ing_o === 1'b0) begin
        if (ing_seen_rise) begin
          if (ing_pulse_from_scan) begin
            if (!near(t - ing_rise_at, SCAN_HALF_NS)) begin
              fail($sformatf("clk_ing_o scan pulse cut to %0.3f ns at scan exit", t - ing_rise_at));
            end
          end else if (!near(t - ing_rise_at, 0.5 * period_ns)) begin
            fail($sformatf("clk_ing_o high for %0.3f ns, not half a clk_line period", t - ing_rise_at));
          end
        end
        ing_fall_at = t;
        ing_seen_fall = 1;
      end else begin
        fail("clk_ing_o is unknown");
      end
    end else begin
      ing_seen_rise = 0;
      ing_seen_fall = 0;
    end
  end

  // West driver: beats go out a little after clk_ing_o rises; ing_ready is taken as it stood before the edge

  frame_t send_q[$];
  frame_t drive_frame = null;
  int drive_beat = 0;
  bit beat_out = 0;
  bit drive_on = 0;
  bit pacing = 1;
  int reads_out = 0;
  response_t resp_q[$];
  logic [31:0] captured_data = 0;
  bit captured = 0;
  int captured_address = -1;
  logic [31:0] eg_resp_data_seen = 0;
  string response_note = "";

  always @(posedge clk_ing_o) begin
    if (drive_on && !test_mode) begin
      if (beat_out && sampled_ing_ready) begin
        beat_accepted();
        beat_out = 0;
      end
      #1;
      if (!beat_out) begin
        choose_beat();
      end
    end
  end

  function automatic void drive_idle();
    ing_valid = 1'b0;
    ing_data = random128();
    ing_be = 16'(random32());
    ing_sop = random32() % 2 == 0;
    ing_eop = random32() % 2 == 0;
  endfunction

  function automatic bit frame_fits(frame_t f);
    int best_total;
    int worst_total;
    int best_stream;
    int worst_stream;
    model.occupancy(f.stream, cycle, now, best_total, worst_total, best_stream, worst_stream);
    return worst_total + f.cells() <= CELLS - 4 && worst_stream + f.cells() <= int'(model.cell_limit);
  endfunction

  function automatic void choose_beat();
    frame_t f;
    command_t command;
    int payload;
    int bytes;
    drive_idle();
    if (drive_frame == null) begin
      if (send_q.size() == 0) begin
        return;
      end
      f = send_q[0];
      if (f.gap_before > 0) begin
        f.gap_before--;
        return;
      end
      if (f.flow && !f.config_packet && !frame_fits(f)) begin
        return;
      end
      drive_frame = send_q.pop_front();
      drive_beat = drive_frame.stray ? 1 : 0;
    end
    f = drive_frame;
    if (drive_beat == 0) begin
      if (!f.config_packet) begin
        if (f.ts_from_header) begin
          f.ts = now + 64'(f.release_delta) - 64'(model.budget[f.stream]);
        end else if (f.release_delta == 0) begin
          f.ts = f.release_time - 64'(model.budget[f.stream]);
        end
      end
      ing_data = random128();
      ing_data[63:0] = f.ts;
      ing_data[71:64] = 8'(f.stream);
      ing_data[74:72] = 3'(f.tclass);
      ing_sop = 1'b1;
      ing_eop = f.header_only;
      ing_valid = 1'b1;
      beat_out = 1;
      return;
    end
    if (f.gap_percent > 0 && random_range(0, 99) < f.gap_percent) begin
      return;
    end
    payload = drive_beat - 1;
    ing_sop = 1'b0;
    if (f.config_packet) begin
      command = f.commands[payload];
      if (pacing && command.op == 2 && !command.expect_drop && reads_out >= READS_IN_FLIGHT) begin
        return;
      end
      ing_data = random128();
      ing_data[15:0] = 16'(command.addr);
      ing_data[17:16] = 2'(command.op);
      ing_data[63:32] = command.wdata;
      ing_be = 16'hFFFF;
      ing_eop = drive_beat == f.payload_beats() && !f.no_eop;
    end else begin
      bytes = f.length - 16 * payload;
      if (bytes > 16) begin
        bytes = 16;
      end
      for (int k = 0; k < 16; k++) begin
        if (k >= bytes) begin
          continue;
        end
        ing_data[8 * k +: 8] = payload_byte(f.id, 16 * payload + k);
      end
      ing_be = 16'((17'd1 << bytes) - 1);
      ing_eop = drive_beat == f.payload_beats() && !f.no_eop;
    end
    ing_valid = 1'b1;
    beat_out = 1;
  endfunction

  function automatic void beat_accepted();
    frame_t f;
    f = drive_frame;
    if (drive_beat == 0) begin
      header_accepted(f);
    end else if (f.config_packet) begin
      command_accepted(f.commands[drive_beat - 1]);
    end
    f.beats_accepted++;
    if (drive_beat == f.payload_beats()) begin
      last_accepted(f);
      drive_frame = null;
      return;
    end
    drive_beat++;
  endfunction

  function automatic void header_accepted(frame_t f);
    reason_t reason;
    f.header_cycle = cycle;
    f.header_time = now;
    if (f.config_packet) begin
      f.state = F_SENDING;
      return;
    end
    reason = model.classify_header(f, now - 64'd100, now + 64'd400);
    if (reason == R_NONE && (f.length < MIN_FRAME || f.length > MAX_FRAME || f.header_only || f.no_eop)) begin
      reason = R_LENGTH;
    end
    if (reason == R_NONE) begin
      reason = model.allocation_reason(f, cycle, now);
      if (reason == R_AMBIGUOUS) begin
        fail($sformatf("test plan: cells for %s may or may not be free", f.name()));
      end
    end
    f.reason = reason;
    f.state = F_SENDING;
    if (reason inside {R_NOTIME, R_UNKNOWN, R_LATE, R_FAR}) begin
      model.count(reason);
    end
  endfunction

  function automatic void last_accepted(frame_t f);
    f.last_cycle = cycle;
    f.last_time = now;
    if (f.config_packet || f.stray) begin
      f.state = F_SENT;
      return;
    end
    if (f.state != F_SENDING) begin
      return;
    end
    if (f.reason == R_NONE) begin
      f.reason = model.classify_queue(f, now - 64'd60, now + 64'd400);
    end
    if (f.reason == R_NONE) begin
      f.state = f.state == F_SENDING && f.exact_cells ? F_HELD : F_PENDING;
      model.count_in();
    end else begin
      f.state = F_DROPPED;
      if (f.reason inside {R_LENGTH, R_NOCELL, R_LIMIT, R_QLATE, R_AMBIGUOUS}) begin
        model.count(f.reason);
      end
    end
  endfunction

  function automatic void command_accepted(command_t command);
    response_t response;
    logic [31:0] data;
    logic [31:0] mask;
    if (command.op == 1) begin
      model.write(command.addr, command.wdata, now - 64'd100, now + 64'd800);
    end else if (command.op == 2) begin
      model.read(command.addr, now, model.free_cells(cycle, now), data, mask);
      if (command.fixed_expect) begin
        data = command.expect_data;
        mask = command.expect_mask;
      end
      if (command.expect_drop) begin
        model.counter[A_RESP_DROP - A_FRAMES_IN] += 1;
        return;
      end
      response = new();
      response.addr = command.addr;
      response.data = data;
      response.mask = mask;
      if (command.addr == A_OVERRUN && !command.fixed_expect) begin
        response.spread = model.overrun_spread;
      end
      response.lost = 0;
      resp_q.push_back(response);
      reads_out++;
    end
  endfunction

  // East monitor: words are judged at each rising edge from the levels sampled half a cycle before

  localparam int EG_IDLE = 0;
  localparam int EG_DATA = 1;
  localparam int EG_RESPONSE = 2;
  localparam int EG_SKIP = 3;

  int eg_mode = EG_IDLE;
  frame_t eg_frame = null;
  response_t eg_resp = null;
  int eg_word = 0;
  int eg_words = 0;
  int eg_class = 0;
  longint eg_first_cycle = 0;
  logic [63:0] eg_first_time = 0;
  bit eg_reported = 0;
  bit eg_offer_waiting = 0;
  logic [31:0] eg_offer_data = 0;
  logic [3:0] eg_offer_ctl = 0;
  int ready_mode = 0;
  int stall_left = STALL_CYCLES;
  int latency_max = -1;
  int latency_count = 0;
  int latency_last = -1;
  longint latency_reached = -1;
  string latency_note = "";
  int parity_seen = -1;
  bit throughput_on = 0;
  longint throughput_first = -1;
  longint throughput_last = -1;
  longint throughput_words = 0;
  longint throughput_previous = -1;
  int gap_count = 0;
  int gap_cycles = 0;
  int gap_longest = 0;
  longint words_seen = 0;
  int responses_seen = 0;
  frame_t last_done = null;
  int frames_seen = 0;
  int selection_compares = 0;
  bit long_stall = 0;
  int overruns_expected = 0;
  bit eg_time_moved = 0;

  function automatic void egress_edge();
    bit relaxed;
    if (!egress_check_on || test_mode) begin
      eg_offer_waiting = 0;
      return;
    end
    relaxed = cycle < egress_relax_until;
    if (mem_abort_deadline >= 0 && cycle > mem_abort_deadline) begin
      if (eg_mode != EG_IDLE) begin
        fail("a frame in progress on egress did not end after rst_mem_n");
        eg_mode = EG_IDLE;
      end
      mem_abort_deadline = -1;
    end
    if (eg_offer_waiting && !relaxed) begin
      if (sampled_eg_valid !== 1'b1 || sampled_eg_data !== eg_offer_data || sampled_eg_ctl !== eg_offer_ctl) begin
        fail("an egress word changed or was withdrawn before eg_ready took it");
      end
    end
    if (eg_mode != EG_IDLE && sampled_eg_valid !== 1'b1 && !relaxed && !eg_reported) begin
      fail("eg_valid fell inside a frame");
      eg_reported = 1;
    end
    eg_offer_waiting = sampled_eg_valid === 1'b1 && !eg_ready;
    eg_offer_data = sampled_eg_data;
    eg_offer_ctl = sampled_eg_ctl;
    if (sampled_eg_valid === 1'b1 && eg_ready) begin
      if ($isunknown(sampled_eg_data) || $isunknown(sampled_eg_ctl)) begin
        fail("egress word or control is unknown");
      end
      word_transfer(sampled_eg_data, sampled_eg_ctl);
    end
  endfunction

  function automatic void word_transfer(logic [31:0] data, logic [3:0] ctl);
    int kind;
    kind = int'(ctl[3:2]);
    words_seen++;
    if (throughput_on) begin
      if (throughput_first < 0) begin
        throughput_first = cycle;
      end else if (cycle > throughput_previous + 1) begin
        $display("note: %0d idle cycles in the drain window after %s", cycle - throughput_previous - 1,
                 last_done == null ? "a response" : last_done.name());
        gap_count++;
        gap_cycles += int'(cycle - throughput_previous - 1);
        if (cycle - throughput_previous - 1 > gap_longest) begin
          gap_longest = int'(cycle - throughput_previous - 1);
        end
      end
      throughput_previous = cycle;
      throughput_last = cycle;
      throughput_words++;
    end
    if (kind == 1) begin
      if (eg_mode != EG_IDLE) begin
        fail("egress word of kind 1 inside a frame");
      end
      start_frame(data, ctl);
      return;
    end
    if (eg_mode == EG_IDLE) begin
      fail($sformatf("egress word of kind %0d outside a frame", kind));
      return;
    end
    eg_word++;
    if (kind == 3) begin
      abort_frame(data, ctl);
      return;
    end
    check_word(data, ctl);
    if (kind == 2) begin
      end_frame();
    end
  endfunction

  function automatic logic [31:0] expected_word(int index);
    logic [31:0] word;
    int base;
    word = 0;
    if (eg_mode == EG_RESPONSE) begin
      if (index == 0) begin
        word = {16'hFF00, 16'(eg_resp.addr)};
      end else if (index == 1) begin
        word = eg_resp.data;
      end
      return word;
    end
    base = 4 * index;
    for (int k = 0; k < 4; k++) begin
      if (base + k < eg_frame.length) begin
        word[8 * k +: 8] = payload_byte(eg_frame.id, base + k);
      end
    end
    return word;
  endfunction

  function automatic void check_word(logic [31:0] data, logic [3:0] ctl);
    int kind;
    int empty;
    int want_kind;
    int want_empty;
    logic [31:0] mask;
    if (eg_mode == EG_SKIP) begin
      if (ctl[3:2] == 2'd2) begin
        eg_mode = EG_IDLE;
      end
      return;
    end
    kind = int'(ctl[3:2]);
    empty = int'(ctl[1:0]);
    want_kind = (eg_word == 0) ? 1 : (eg_word == eg_words - 1) ? 2 : 0;
    want_empty = (want_kind == 2) ? 4 * eg_words - (eg_mode == EG_RESPONSE ? 64 : eg_frame.length) : 0;
    mask = (eg_mode == EG_RESPONSE && eg_word == 1) ? eg_resp.mask : 32'hFFFF_FFFF;
    if (eg_mode == EG_RESPONSE && eg_word == 1) begin
      eg_resp_data_seen = data;
    end
    if (eg_reported) begin
      return;
    end
    if (kind != want_kind || empty != want_empty) begin
      fail($sformatf("%s word %0d: eg_ctl kind %0d empty %0d, expected kind %0d empty %0d", egress_name(), eg_word,
                     kind, empty, want_kind, want_empty));
      eg_reported = 1;
    end else if ((data & mask) !== (expected_word(eg_word) & mask) && !overrun_in_spread(data)) begin
      fail($sformatf("%s word %0d: eg_data %h, expected %h%s", egress_name(), eg_word, data,
                     expected_word(eg_word) & mask,
                     eg_mode == EG_RESPONSE && eg_word == 1 && eg_resp.spread > 0
                       ? $sformatf(" or up to %0d more after time loads", eg_resp.spread) : ""));
      eg_reported = 1;
    end
  endfunction

  // OVERRUN read at most one above the model per frame or response caught by a time load
  function automatic bit overrun_in_spread(logic [31:0] data);
    return eg_mode == EG_RESPONSE && eg_word == 1 && eg_resp.spread > 0 && data - eg_resp.data <= 32'(eg_resp.spread);
  endfunction

  function automatic string egress_name();
    if (eg_mode == EG_RESPONSE) begin
      return $sformatf("response to a read of %h%s", eg_resp.addr, response_note);
    end
    if (eg_mode == EG_DATA) begin
      return eg_frame.name();
    end
    return "unknown frame";
  endfunction

  function automatic void start_frame(logic [31:0] data, logic [3:0] ctl);
    int id;
    eg_word = 0;
    eg_reported = 0;
    eg_first_cycle = cycle;
    eg_first_time = now;
    if (data[31:16] == 16'hFF00) begin
      while (resp_q.size() > 0 && resp_q[0].lost && resp_q[0].addr != int'(data[15:0])) begin
        void'(resp_q.pop_front());
      end
      if (resp_q.size() == 0) begin
        fail($sformatf("response to a read of %h that was not asked for, or out of order", data[15:0]));
        eg_mode = EG_SKIP;
        return;
      end
      eg_resp = resp_q.pop_front();
      eg_mode = EG_RESPONSE;
      eg_words = RESP_WORDS;
      eg_class = int'(model.resp_class);
      responses_seen++;
      if (eg_resp.addr != int'(data[15:0])) begin
        fail($sformatf("response to a read of %h came where the read of %h was due", data[15:0], eg_resp.addr));
      end
      if (eg_resp.lost && cycle > eg_resp.lost_cycle) begin
        fail($sformatf("response to a read of %h came after a reset that discarded it", eg_resp.addr));
      end
      if (now_valid && !model.gates.open_at(eg_class, now)) begin
        fail($sformatf("response to a read of %h started while its class %0d was closed", eg_resp.addr, eg_class));
      end
      check_word(data, ctl);
      return;
    end
    id = int'(data[23:0]);
    if (data[31:24] != 8'h5A || !model.by_id.exists(id) || model.by_id[id].config_packet) begin
      fail($sformatf("egress frame starts with %h, neither a response nor a frame of this test", data));
      eg_mode = EG_SKIP;
      return;
    end
    eg_frame = model.by_id[id];
    eg_mode = EG_DATA;
    eg_words = words_of(eg_frame.length);
    eg_class = eg_frame.tclass;
    frame_started(eg_frame);
    check_word(data, ctl);
  endfunction

  function automatic void frame_started(frame_t f);
    case (f.state)
      F_PENDING, F_HELD, F_MAYBE: begin
      end
      F_LOST: begin
        if (cycle > f.lost_cycle) begin
          fail($sformatf("%s left after a reset that discarded it", f.name()));
        end
      end
      F_SENDING: begin
        fail($sformatf("%s left before its last beat was received", f.name()));
      end
      F_DROPPED: begin
        fail($sformatf("%s was sent, but should have been dropped as %s", f.name(), reason_name(f.reason)));
      end
      default: begin
        fail($sformatf("%s was sent twice", f.name()));
      end
    endcase
    if (!now_valid) begin
      fail($sformatf("%s left while time was not valid", f.name()));
    end else if (before40(now, f.release_time) && !due_before_jump(f)) begin
      fail($sformatf("%s left %0d ns before its release time", f.name(), longint'(f.release_time[39:0] - now[39:0])));
    end
    if (now_valid && !long_stall && !model.gates.open_at(f.tclass, now)) begin
      fail($sformatf("%s started while its class was closed", f.name()));
    end
    model.check_stream_order(f);
    check_release_order(f);
    if (selection_check_on) begin
      check_selection(f);
    end
    if (f.uncontended) begin
      record_latency(f);
    end
    f.first_word_cycle = cycle;
    f.first_word_time = now;
    frames_seen++;
    model.last_started[f.stream] = f;
    model.count_out();
  endfunction

  // Backward time loads: a due flag already set stays set
  logic [63:0] jump_from[$];
  longint jump_cycle[$];

  function automatic bit due_before_jump(frame_t f);
    foreach (jump_from[i]) begin
      if (jump_cycle[i] > f.last_cycle && !before40(jump_from[i], f.release_time)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic move_time(longint delta);
    @(posedge clk_line);
    #1;
    jump_from.push_back(now);
    jump_cycle.push_back(cycle);
    ts_time = now + 64'd13 + 64'(delta);
    ts_load = 1'b1;
    @(posedge clk_line);
    #1;
    ts_load = 1'b0;
    ts_time = {random32(), random32()};
  endtask

  // Load of an absolute time, recorded as a jump like move_time does
  task automatic jump_to(logic [63:0] target);
    @(posedge clk_line);
    #1;
    jump_from.push_back(now);
    jump_cycle.push_back(cycle);
    ts_time = target;
    ts_load = 1'b1;
    @(posedge clk_line);
    #1;
    ts_load = 1'b0;
    ts_time = {random32(), random32()};
  endtask

  // Earliest release among eligible heads, ties to the lower stream
  function automatic void check_selection(frame_t x);
    longint from;
    bit eligible;
    from = cycle - SELECT_WINDOW - 16;
    if (!calm_since(from)) begin
      return;
    end

    // After a time load that is not the normal step, the gate list may hold or cap every
    // class while it re-aligns (specification, gate control), so no order is expected there
    foreach (jump_cycle[i]) begin
      if (cycle - jump_cycle[i] < REALIGN_CYCLES) begin
        return;
      end
    end
    foreach (model.active[i]) begin
      frame_t y = model.active[i];
      longint since;
      if (y == x || y.config_packet || y.stream == x.stream || y.first_word_cycle >= 0) begin
        continue;
      end
      if (y.state != F_PENDING && y.state != F_HELD) begin
        continue;
      end
      if (!(before40(y.release_time, x.release_time)
            || (y.release_time[39:0] == x.release_time[39:0] && y.stream < x.stream))) begin
        continue;
      end
      selection_compares++;
      since = model.head_since(y, cycle);
      if (since < 0 || since > from) begin
        continue;
      end
      if (before40(time_of(from), y.release_time)) begin
        continue;
      end
      eligible = 1;
      for (longint c = from; c <= cycle; c += 8) begin
        if (!model.gates.pass(y.tclass, y.length, time_of(c), 1)) begin
          eligible = 0;
        end
      end
      if (eligible) begin
        fail($sformatf("%s was picked while %s, due earlier, waited at the head of its stream (releases %0d and %0d ns ago, class %0d closes in %0d ns)",
                       x.name(), y.name(), longint'(now - x.release_time), longint'(now - y.release_time), y.tclass,
                       longint'(model.gates.next_close(y.tclass, now) - now)));
      end
    end
  endfunction

  // Release latency: from the first cycle whose time reaches the release time to the first word
  function automatic void record_latency(frame_t f);
    longint reached;
    int latency;
    int phase;
    reached = cycle;
    while (cycle - reached < 250 && time_ring_valid[(reached - 1) & 255] && calm_ring[(reached - 1) & 255]
           && !before40(time_of(reached - 1), f.release_time)) begin
      reached--;
    end
    latency = int'(cycle - reached);
    latency_last = latency;
    latency_reached = reached;
    latency_count++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("%s: release latency %0d cycles, over %0d (time reached the release in line phase %0d)%s",
                     f.name(), latency, LATENCY_LIMIT, ing_phase(reached), latency_note));
    end
    if (parity_check_on) begin
      phase = ing_phase(cycle) % 2;
      if (parity_seen < 0) begin
        parity_seen = phase;
      end else if (phase != parity_seen) begin
        fail($sformatf("%s: first word in clk_ing_o phase %0d; clk_mem no longer rises with clk_ing", f.name(),
                       ing_phase(cycle)));
      end
    end
  endfunction

  function automatic void end_frame();
    logic [63:0] close;
    if (eg_mode == EG_SKIP) begin
      eg_mode = EG_IDLE;
      return;
    end
    if (eg_word != eg_words - 1 && !eg_reported) begin
      fail($sformatf("%s ended after %0d words, not %0d", egress_name(), eg_word + 1, eg_words));
    end
    if (long_stall && now_valid) begin
      count_overrun();
    end else if (now_valid && calm_since(eg_first_cycle)) begin
      close = model.gates.next_close(eg_class, eg_first_time);
      if (close <= now) begin
        fail($sformatf("%s was still being sent when its gate closed or the gate list switched", egress_name()));
      end
    end
    if (eg_mode == EG_DATA) begin
      eg_frame.state = F_SENT;
      eg_frame.done_cycle = cycle;
      last_done = eg_frame;
    end else begin
      last_done = null;
      reads_out--;
      if (eg_resp.addr == captured_address) begin
        captured_data = eg_resp_data_seen;
        captured = 1;
      end
    end
    stall_left = STALL_CYCLES;
    eg_time_moved = 0;
    eg_mode = EG_IDLE;
  endfunction

  // A close within 300 ns of either end of the frame is left open, since class_open lags the time.
  // A stall can also hold a picked frame's first word until its class has closed.
  function automatic void count_overrun();
    logic [63:0] close;
    close = model.gates.next_close(eg_class, eg_first_time);
    if (close == eg_first_time && !model.gates.open_at(eg_class, eg_first_time - 64'd300)) begin
      model.overrun += 1;
      overruns_expected++;
    end else if (close > eg_first_time + 64'd300 && close + 64'd300 < now) begin
      model.overrun += 1;
      overruns_expected++;
    end else if (close <= now + 64'd300) begin
      model.overrun_known = 0;
    end
  endfunction

  function automatic void abort_frame(logic [31:0] data, logic [3:0] ctl);
    if (data != 0 || ctl[1:0] != 0) begin
      fail($sformatf("abort word carries eg_data %h, empty %0d; both should be 0", data, ctl[1:0]));
    end
    if (eg_mode == EG_DATA) begin
      if (eg_frame.state != F_LOST && eg_frame.state != F_MAYBE) begin
        fail($sformatf("%s ended with the abort code without a reset", eg_frame.name()));
      end
      eg_frame.state = F_ABORTED;
    end else if (eg_mode == EG_RESPONSE) begin
      if (!eg_resp.lost) begin
        fail("response ended with the abort code without a reset");
      end
    end
    stall_left = STALL_CYCLES;
    eg_time_moved = 0;
    eg_mode = EG_IDLE;
    mem_abort_deadline = -1;
  endfunction

  // eg_ready: high, or low for at most STALL_CYCLES per frame
  always @(posedge clk_line) begin
    #(0.9);
    if (ready_mode == 1 && stall_left > 0 && random_range(0, 99) < 15) begin
      eg_ready = 1'b0;
      stall_left--;
    end else if (ready_mode == 2) begin
      eg_ready = 1'b0;
    end else if (ready_mode == 3) begin
      eg_ready = !word_held();
    end else if (ready_mode == 4) begin
      eg_ready = !last_word_held();
    end else begin
      eg_ready = 1'b1;
    end
  end

  // Stalls on one word: a first word of kind 1 held for hold_cycles once hold_left is set to -1,
  // or the last word of hold_frame held until hold_until and a cycle of line phase hold_phase
  logic [31:0] hold_word = 0;
  int hold_cycles = 0;
  int hold_left = 0;
  frame_t hold_frame = null;
  logic [63:0] hold_until = 0;
  int hold_phase = 0;

  function automatic bit word_held();
    if (hold_left > 0) begin
      hold_left--;
      return 1;
    end
    if (hold_left < 0 && eg_valid === 1'b1 && eg_data === hold_word && eg_ctl[3:2] === 2'd1) begin
      hold_left = hold_cycles - 1;
      return 1;
    end
    return 0;
  endfunction

  // The cycle starting now is the one whose end the MAC's eg_ready decides
  function automatic bit last_word_held();
    int phase;
    if (hold_frame == null || eg_valid !== 1'b1 || eg_ctl[3:2] !== 2'd2 || eg_mode != EG_DATA
        || eg_frame != hold_frame) begin
      return 0;
    end
    phase = (ing_phase(cycle - 1) + 1) % 4;
    if (now_valid && $signed(now - hold_until) >= 0 && phase == hold_phase) begin
      hold_frame = null;
      return 0;
    end
    return 1;
  endfunction

  // Frames and commands

  function automatic frame_t new_frame(int stream, int tclass, int length);
    frame_t f;
    f = new();
    f.stream = stream;
    f.tclass = tclass;
    f.length = length;
    return f;
  endfunction

  function automatic void queue_frame(frame_t f);
    void'(model.add_frame(f));
    send_q.push_back(f);
  endfunction

  // Release time as an offset from the header, taken when the header goes out
  function automatic frame_t send_after(int stream, int tclass, int length, longint delta);
    frame_t f;
    f = new_frame(stream, tclass, length);
    f.ts_from_header = 1;
    f.release_delta = delta;
    queue_frame(f);
    return f;
  endfunction

  function automatic frame_t send_at(int stream, int tclass, int length, logic [63:0] release_value);
    frame_t f;
    f = new_frame(stream, tclass, length);
    f.release_time = release_value;
    queue_frame(f);
    return f;
  endfunction

  function automatic frame_t send_ts(int stream, int tclass, int length, logic [63:0] ts_value);
    frame_t f;
    f = new_frame(stream, tclass, length);
    f.ts = ts_value;
    f.release_delta = 1;
    queue_frame(f);
    return f;
  endfunction

  // Time from the header to the last beat at one beat per clk_ing cycle
  function automatic longint reception_ns(int length);
    return longint'((length + 15) / 16 + 1) * 52;
  endfunction

  function automatic command_t write_command(int addr, logic [31:0] data);
    command_t command;
    command = new(addr, 1, data);
    return command;
  endfunction

  function automatic command_t plain_command(int addr, int op, logic [31:0] data);
    command_t command;
    command = new(addr, op, data);
    return command;
  endfunction

  function automatic command_t read_command(int addr);
    command_t command;
    command = new(addr, 2, random32());
    return command;
  endfunction

  function automatic frame_t config_frame(command_t commands[$], bit urgent = 0);
    frame_t f;
    f = new_frame(CONFIG_STREAM, random_range(0, 7), 0);
    f.config_packet = 1;
    f.ts = {random32(), random32()};
    f.release_delta = 1;
    f.commands = commands;
    void'(model.add_frame(f));
    if (urgent) begin
      send_q.push_front(f);
    end else begin
      send_q.push_back(f);
    end
    return f;
  endfunction

  task automatic write_reg(int addr, logic [31:0] data);
    command_t commands[$];
    commands.push_back(write_command(addr, data));
    void'(config_frame(commands));
  endtask

  task automatic read_reg(int addr);
    command_t commands[$];
    commands.push_back(read_command(addr));
    void'(config_frame(commands));
  endtask

  function automatic frame_t read_regs(int addrs[$]);
    command_t commands[$];
    foreach (addrs[i]) begin
      commands.push_back(read_command(addrs[i]));
    end
    return config_frame(commands);
  endfunction

  // Value of one register as the DUT gives it
  task automatic capture_reg(int addr, output logic [31:0] value);
    command_t commands[$];
    command_t command;
    command = read_command(addr);
    command.fixed_expect = 1;
    command.expect_mask = 0;
    commands.push_back(command);
    captured = 0;
    captured_address = addr;
    void'(config_frame(commands));
    wait_for_capture();
    value = captured_data;
    captured_address = -1;
  endtask

  task automatic wait_for_capture();
    longint limit;
    limit = cycle + 4000;
    while (!captured && cycle < limit) begin
      @(posedge clk_line);
    end
    if (!captured) begin
      fail("no response to a read");
      finish_bench();
    end
  endtask

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_line);
  endtask

  task automatic wait_time(logic [63:0] t);
    longint limit;
    limit = cycle + 100000;
    while (($signed(now - t) < 0 || !now_valid) && cycle < limit) begin
      @(posedge clk_line);
    end
  endtask

  task automatic wait_sent();
    longint limit;
    limit = cycle + 200000;
    while ((send_q.size() > 0 || drive_frame != null || beat_out) && cycle < limit) begin
      @(posedge clk_line);
    end
    if (cycle >= limit) begin
      fail("the west port did not take every frame");
      finish_bench();
    end
  endtask

  function automatic bit quiet();
    if (send_q.size() > 0 || drive_frame != null || beat_out || reads_out > 0 || eg_mode != EG_IDLE) begin
      return 0;
    end
    foreach (model.active[i]) begin
      frame_t f = model.active[i];
      if (f.state == F_SENDING || f.state == F_PENDING) begin
        return 0;
      end
      if (f.state == F_MAYBE && cycle < f.lost_cycle) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(int limit_cycles = 60000);
    longint limit;
    limit = cycle + limit_cycles;
    while (!quiet() && cycle < limit) begin
      @(posedge clk_line);
    end
    if (!quiet()) begin
      report_waiting();
      fail("the DUT did not send every frame it should have");
      finish_bench();
    end
    foreach (model.active[i]) begin
      if (model.active[i].state == F_MAYBE) begin
        model.active[i].state = F_LOST;
        model.active[i].lost_cycle = cycle;
      end
    end
    wait_cycles(40);
  endtask

  function automatic void report_waiting();
    int shown;
    shown = 0;
    $display("waiting: %0d frames to send, %0d reads without response, egress mode %0d", send_q.size(), reads_out,
             eg_mode);
    foreach (model.active[i]) begin
      frame_t f = model.active[i];
      if ((f.state == F_PENDING || f.state == F_SENDING) && shown < 8) begin
        $display("  %s state %s release %h now %h", f.name(), f.state.name(), f.release_time, now);
        shown++;
      end
    end
  endfunction

  // Resets

  task automatic load_time(logic [63:0] value);
    @(posedge clk_line);
    #1;
    ts_time = value;
    ts_load = 1'b1;
    @(posedge clk_line);
    #1;
    ts_load = 1'b0;
    ts_time = {random32(), random32()};
  endtask

  function automatic void mark_lost(longint deadline, bit keep_queued, longint queued_before);
    foreach (model.active[i]) begin
      frame_t f = model.active[i];
      if (f.config_packet) begin
        continue;
      end
      if (keep_queued) begin
        if (f.state inside {F_PENDING, F_HELD} && f.last_cycle < queued_before) begin
          continue;
        end
        if (f.state inside {F_PENDING, F_HELD, F_DROPPED} && f.last_cycle >= queued_before) begin
          f.state = F_MAYBE;
          f.lost_cycle = cycle + 3000;
          model.stream_unknown_until[f.stream] = cycle + 6000;
          continue;
        end
        if (f.state == F_SENDING && f.payload_beats() + 1 - f.beats_accepted <= 3) begin
          f.state = F_MAYBE;
          f.lost_cycle = cycle + 3000;
          model.stream_unknown_until[f.stream] = cycle + 6000;
        end else if (f.state == F_SENDING) begin
          f.state = F_LOST;
          f.lost_cycle = deadline;
        end
        continue;
      end
      if (f.state inside {F_PENDING, F_HELD, F_MAYBE, F_SENDING}) begin
        f.state = F_LOST;
        f.lost_cycle = deadline;
        model.stream_unknown_until[f.stream] = cycle + 6000;
      end
    end
  endfunction

  function automatic void lose_responses(longint deadline);
    foreach (resp_q[i]) begin
      resp_q[i].lost = 1;
      resp_q[i].lost_cycle = deadline;
    end
    reads_out = 0;
  endfunction

  function automatic void reset_asserted(int which);
    frame_t f;
    int remaining;
    if (which & 1) begin
      model.reset_line();
      mark_lost(cycle + 1, 0, 0);
      lose_responses(cycle + 1);
      eg_mode = EG_IDLE;
      eg_time_moved = 0;
      egress_relax_until = 64'h7FFF_FFFF;
      ready_low_from = cycle;
      return;
    end
    if (which & 2) begin
      model.reset_mem();
      mark_lost(cycle + 12, 0, 0);
      lose_responses(cycle + 12);
      if (eg_mode != EG_IDLE) begin
        mem_abort_deadline = cycle + 16;
      end
      ready_low_from = cycle + 9;
    end
    if (which & 4) begin
      f = drive_frame;
      if (f != null && !f.config_packet && f.state == F_SENDING && f.reason == R_NONE) begin
        remaining = f.payload_beats() + 1 - f.beats_accepted;
        if (f.beats_accepted >= 4 && remaining >= 4) begin
          model.count(R_RESET);
        end else begin
          model.counter_known[2 + int'(R_RESET)] = 0;
        end
      end
      foreach (model.active[i]) begin
        if (!model.active[i].config_packet && model.active[i].last_cycle >= cycle - 24) begin
          model.counter_known[0] = 0;
          model.counter_known[1] = 0;
          model.counter_known[2 + int'(R_RESET)] = 0;
        end
      end
      model.reset_ing();
      mark_lost(cycle + 12, 1, cycle - 24);
      ready_low_from = cycle + 9;
    end
  endfunction

  function automatic void reset_released(int which);
    ready_free_after = cycle + ((which & 1) ? 24 : 9);
    if (which & 1) begin
      egress_relax_until = cycle + 8;
      ing_hold_seen = 1;
    end
  endfunction

  // One reset pulse, asserted phase clk_line cycles after clk_ing_o rises, plus offset
  task automatic pulse_reset(int which, int phase, int length, real offset);
    longint limit;
    @(posedge clk_ing_o);
    repeat (phase) @(posedge clk_line);
    #(offset);
    reset_asserted(which);
    if (which & 1) begin
      rst_line_n = 1'b0;
    end
    if (which & 2) begin
      rst_mem_n = 1'b0;
    end
    if (which & 4) begin
      rst_ing_n = 1'b0;
    end
    #(period_ns * length);
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    reset_released(which);
    limit = cycle + 24;
    while (!ing_ready && cycle < limit) begin
      @(posedge clk_line);
    end
    if (!ing_ready) begin
      fail($sformatf("ing_ready did not return within 24 cycles after reset %0d", which));
    end
  endtask

  // Start of every run: all resets for the minimum length from whatever state the DUT powers up in
  task automatic startup(bit load, logic [63:0] start_time);
    logic [31:0] value;

    // Resets stay released long enough for every domain reset to rise, so that their fall is an edge
    // in simulation too: clk_mem and clk_ing stop under rst_line_n and can't apply a reset by themselves.
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    repeat (random_range(20, 23)) @(posedge clk_line);
    #(0.5 + 0.25 * random_range(0, 12));
    rst_line_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ing_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    ts_load = 1'b0;
    ts_time = 0;
    eg_ready = 1'b1;
    drive_idle();
    repeat (2) @(posedge clk_line);
    egress_check_on = 1;
    ready_low_from = 0;
    repeat (14) @(posedge clk_line);
    #(1.0 + 0.25 * random_range(0, 12));
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    ready_free_after = cycle + 24;
    egress_relax_until = cycle + 8;
    ing_hold_seen = 1;
    clock_check_on = 1;
    ready_check_on = 1;
    drive_on = 1;
    capture_reg(A_STREAMS, value);
    if (value < 32 || value > 96) begin
      fail($sformatf("STREAMS reads %0d, outside 32 to 96", value));
      value = 64;
    end
    model.streams = int'(value);
    if (load) begin
      wait_cycles(4);
      load_time(start_time);
      wait_cycles(2);
    end
  endtask

  function automatic logic [63:0] random_start();
    return {16'h0000, 8'(random32()), random32(), 8'h00};
  endfunction

  task automatic set_budgets(int streams_used[$], logic [31:0] value);
    command_t commands[$];
    foreach (streams_used[i]) begin
      commands.push_back(write_command(A_BUDGET + streams_used[i], value));
    end
    void'(config_frame(commands));
  endtask

  // Counters, free cells and overrun as the model has them, read once nothing is on its way
  task automatic check_counters();
    int addrs[$];
    wait_quiet();
    for (int a = A_FRAMES_IN; a <= A_OVERRUN; a++) begin
      addrs.push_back(a);
    end
    addrs.push_back(A_STATUS);
    void'(read_regs(addrs));
    wait_quiet();
  endtask

  task automatic write_gate_list(gate_list list, bit commit, bit urgent = 0);
    command_t commands[$];
    commands.push_back(write_command(A_ADMIN_BASE_LO, list.base[31:0]));
    commands.push_back(write_command(A_ADMIN_BASE_HI, list.base[63:32]));
    commands.push_back(write_command(A_ADMIN_CYCLE, list.cycle));
    commands.push_back(write_command(A_ADMIN_LENGTH, 32'(list.length)));
    for (int i = 0; i < list.length; i++) begin
      commands.push_back(write_command(A_ADMIN_GATES + 2 * i, 32'(list.gates[i])));
      commands.push_back(write_command(A_ADMIN_GATES + 2 * i + 1, list.interval[i]));
    end
    if (commit) begin
      commands.push_back(write_command(A_COMMIT, random32()));
    end
    void'(config_frame(commands, urgent));
  endtask

  function automatic gate_list new_list(logic [63:0] base, logic [31:0] cycle_ns, int length);
    gate_list list;
    list = new();
    list.base = base;
    list.cycle = cycle_ns;
    list.length = length;
    return list;
  endfunction

  // Switch instant of the last commit, as the model placed it
  function automatic logic [63:0] last_switch();
    return model.gates.starts[$];
  endfunction

  function automatic void release_held(int stream);
    foreach (model.active[i]) begin
      if (model.active[i].stream == stream && model.active[i].state == F_HELD) begin
        model.active[i].state = F_PENDING;
      end
    end
  endfunction

  function automatic void expect_window(frame_t f, logic [63:0] from, logic [63:0] to, string what);
    if (f.first_word_cycle < 0) begin
      fail($sformatf("%s has not left (%s)", f.name(), what));
    end else if (f.first_word_time < from || f.first_word_time >= to) begin
      fail($sformatf("%s left at %0d ns into the window [%0d, %0d) (%s)", f.name(),
                     longint'(f.first_word_time - from), 0, longint'(to - from), what));
    end
  endfunction

  function automatic void expect_dropped(frame_t f, reason_t reason);
    if (f.state != F_DROPPED || f.reason != reason) begin
      fail($sformatf("test plan: %s is %s, expected to be dropped as %s", f.name(), f.state.name(), reason_name(reason)));
    end
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 35) begin
      return random_range(MIN_FRAME, 128);
    end
    if (pick < 80) begin
      return random_range(129, 700);
    end
    return random_range(701, MAX_FRAME);
  endfunction

  //
  // Tests
  //

  // Due backlog across streams drained at line rate
  task automatic test_workload();
    int streams_used[$];
    int total_cells;
    longint total_beats;
    logic [63:0] drain_at;
    frame_t backlog[$];
    frame_t f;
    int stream;
    int length;
    real gbps;
    startup(1, random_start());
    streams_used = '{0, 7, 9, 14, 18, 23, 27, model.streams - 1};
    set_budgets(streams_used, 32'd30000);
    write_reg(A_CELL_LIMIT, 32'd40);
    wait_quiet();

    // Backlog of about 120 cells, due together
    total_cells = 0;
    total_beats = 0;
    while (total_cells < 112) begin
      length = random_length();
      if (total_cells + cells_of(length) > 120) begin
        length = MIN_FRAME + random_range(0, 60);
      end
      total_cells += cells_of(length);
      total_beats += (length + 15) / 16 + 1;
      f = new_frame(streams_used[backlog.size() % streams_used.size()], random_range(0, 7), length);
      backlog.push_back(f);
    end
    drain_at = now + 64'(total_beats * 52 + 8000);
    foreach (backlog[i]) begin
      f = backlog[i];
      if (i < streams_used.size()) begin
        f.release_time = drain_at;
      end else begin
        f.release_time = drain_at + 64'(random_range(0, 3000));
      end
      queue_frame(f);
    end
    wait_time(drain_at - 64'd200);
    throughput_on = 1;
    foreach (backlog[i]) begin
      while (backlog[i].state != F_SENT && cycle < drain_at + 20000) begin
        @(posedge clk_line);
      end
    end
    throughput_on = 0;
    wait_quiet();
    if (throughput_words == 0) begin
      fail("no words in the drain window");
    end else begin
      gbps = real'(throughput_words) * 32.0 / (real'(throughput_last - throughput_first + 1) * period_ns);
      $display("FIGURE egress_gbps %0.3f", gbps);
      if (gbps < 2.49) begin
        fail($sformatf("egress ran at %0.3f Gb/s in the drain window, below 2.5", gbps));
      end
      $display("drain window: %0d words of %0d frames in %0d cycles, %0d idle cycles in %0d gaps, longest %0d",
               throughput_words, backlog.size(), throughput_last - throughput_first + 1, gap_cycles, gap_count,
               gap_longest);
    end

    // Steady traffic behind it
    for (int i = 0; i < 60; i++) begin
      stream = streams_used[random_range(0, streams_used.size() - 1)];
      f = send_after(stream, random_range(0, 7), random_length(), 32000 + random_range(0, 4000));
      f.flow = 1;
    end
    check_counters();
    refill_during_queueing(streams_used);
  endtask

  // Descriptor refills after picks meet frames being queued
  task automatic refill_during_queueing(int streams_used[$]);
    logic [63:0] drain_at;
    longint total_beats;
    frame_t f;
    int length;
    total_beats = 0;
    for (int i = 0; i < 48; i++) begin
      total_beats += (MIN_FRAME + 4 * (i % 12) + 15) / 16 + 1;
    end
    drain_at = now + 64'(total_beats * 52 + 2500);
    for (int i = 0; i < 48; i++) begin
      f = send_at(streams_used[i % 6], random_range(0, 7), MIN_FRAME + 4 * (i % 12), drain_at);
    end
    for (int i = 0; i < 60; i++) begin
      length = random_range(MIN_FRAME, 100);
      f = send_after(streams_used[6 + i % 2], random_range(0, 7), length, reception_ns(length) + 20000);
      f.flow = 1;
    end
    check_counters();
  endtask

  // Uncontended release latency, including frames released just after they are queued
  task automatic test_latency();
    int streams_used[$];
    int lengths[$];
    frame_t f;
    int length;
    startup(1, random_start());
    streams_used = '{0, 9, 22, 13, 30, model.streams - 1};
    set_budgets(streams_used, 32'd3000);
    wait_quiet();
    parity_check_on = 1;
    lengths = '{60, 64, 65, 200, 700, 1500, 2048};
    for (int i = 0; i < 16; i++) begin
      length = (i < lengths.size()) ? lengths[i] : random_length();
      f = send_after(streams_used[i % streams_used.size()], i % 8, length,
                     reception_ns(length) + 2000 + 13 * i + random_range(0, 64));
      f.uncontended = 1;
      wait_quiet();
      wait_cycles(random_range(5, 40));
    end
    for (int i = 0; i < 6; i++) begin
      length = lengths[random_range(0, lengths.size() - 1)];
      f = send_after(streams_used[i % streams_used.size()], 7 - i, length,
                     reception_ns(length) + 700 + 100 * i + random_range(0, 13));
      f.uncontended = 1;
      wait_quiet();
      wait_cycles(random_range(5, 40));
    end
    check_counters();
    if (latency_count == 0) begin
      fail("no latency measured");
    end
    $display("FIGURE release_latency_cycles %0d", latency_max);
  endtask

  // Register reads and writes, reset values, read-only and unmapped addresses, commits
  task automatic test_config();
    int addrs[$];
    command_t commands[$];
    gate_list list;
    logic [63:0] switch_at;
    int limits[$];
    startup(0, 0);

    // Reset values
    addrs = '{A_ID, A_STREAMS, A_CTRL, A_CELL_LIMIT, A_STATUS, A_ADMIN_BASE_LO, A_ADMIN_BASE_HI, A_ADMIN_CYCLE,
              A_ADMIN_LENGTH, A_COMMIT, A_OPER_BASE_LO, A_OPER_BASE_HI, A_OPER_CYCLE, A_OPER_LENGTH};
    for (int a = A_FRAMES_IN; a <= A_OVERRUN; a++) begin
      addrs.push_back(a);
    end
    for (int i = 0; i < 64; i++) begin
      addrs.push_back(A_ADMIN_GATES + i);
      addrs.push_back(A_OPER_GATES + i);
    end
    for (int s = 0; s < model.streams; s++) begin
      addrs.push_back(A_BUDGET + s);
    end
    addrs = {addrs, '{16'h0005, 16'h000F, 16'h001E, 16'h001F, 16'h0025, 16'h0027, 16'h002C, 16'h0030, 16'h00FF,
                      16'h0140, 16'h01FF, 16'h0240, 16'h0300, 16'h0FFF, A_BUDGET + model.streams, 16'h10FF,
                      16'h2000, 16'h8000, 16'hFFFF}};
    void'(read_regs(addrs));
    wait_quiet();

    // Writes read back at once, in the same packet
    commands.delete();
    commands.push_back(write_command(A_CTRL, random32()));
    commands.push_back(read_command(A_CTRL));
    commands.push_back(write_command(A_CELL_LIMIT, random32()));
    commands.push_back(read_command(A_CELL_LIMIT));
    commands.push_back(write_command(A_CTRL, 32'd5));
    commands.push_back(read_command(A_CTRL));
    commands.push_back(write_command(A_CELL_LIMIT, 32'(random_range(1, 255))));
    commands.push_back(read_command(A_CELL_LIMIT));
    commands.push_back(read_command(A_BUDGET + 3));
    commands.push_back(write_command(A_BUDGET + 3, random32()));
    commands.push_back(read_command(A_BUDGET + 3));
    commands.push_back(plain_command(A_CTRL, 0, 32'd2));
    commands.push_back(plain_command(A_CTRL, 3, 32'd1));
    commands.push_back(read_command(A_CTRL));
    void'(config_frame(commands));

    // Every budget and every admin entry
    commands.delete();
    for (int s = 0; s < model.streams; s++) begin
      commands.push_back(write_command(A_BUDGET + s, random32()));
    end
    commands.push_back(write_command(A_ADMIN_BASE_LO, random32()));
    commands.push_back(write_command(A_ADMIN_BASE_HI, random32()));
    commands.push_back(write_command(A_ADMIN_CYCLE, random32()));
    commands.push_back(write_command(A_ADMIN_LENGTH, random32()));
    for (int i = 0; i < 32; i++) begin
      commands.push_back(write_command(A_ADMIN_GATES + 2 * i, random32()));
      commands.push_back(write_command(A_ADMIN_GATES + 2 * i + 1, random32()));
    end
    void'(config_frame(commands));
    addrs = '{A_CTRL, A_CELL_LIMIT, A_ADMIN_BASE_LO, A_ADMIN_BASE_HI, A_ADMIN_CYCLE, A_ADMIN_LENGTH, A_COMMIT};
    for (int i = 0; i < 64; i++) begin
      addrs.push_back(A_ADMIN_GATES + i);
    end
    for (int s = 0; s < model.streams; s++) begin
      addrs.push_back(A_BUDGET + s);
    end
    void'(read_regs(addrs));

    // Read-only and unmapped addresses ignore writes
    commands.delete();
    addrs = '{A_ID, A_STREAMS, A_STATUS, A_FRAMES_IN, A_DROP_BASE + 4, A_OVERRUN, A_OPER_BASE_LO, A_OPER_CYCLE,
              A_OPER_LENGTH, A_OPER_GATES + 10, A_OPER_GATES + 11, 16'h0005, 16'h0030, A_BUDGET + model.streams,
              16'h2000};
    foreach (addrs[i]) begin
      commands.push_back(write_command(addrs[i], random32()));
    end
    foreach (addrs[i]) begin
      commands.push_back(read_command(addrs[i]));
    end
    void'(config_frame(commands));
    wait_quiet();

    // Time becomes valid
    load_time(random_start());
    read_reg(A_STATUS);
    wait_quiet();

    // Commit a list that keeps the response class open; pending reads right behind the commit
    list = new_list(now + 64'd30000, 32'd20000, 4);
    list.gates[0] = 8'h2F;
    list.interval[0] = 32'd4000;
    list.gates[1] = 8'hF4;
    list.interval[1] = 32'd6000;
    list.gates[2] = 8'h39;
    list.interval[2] = 32'd2500;
    list.gates[3] = 8'hE1;
    list.interval[3] = 32'd1024;
    for (int i = 4; i < 32; i++) begin
      list.gates[i] = 8'(random32()) | 8'h20;
      list.interval[i] = random32();
    end
    commands.delete();
    commands.push_back(write_command(A_ADMIN_BASE_LO, list.base[31:0]));
    commands.push_back(write_command(A_ADMIN_BASE_HI, list.base[63:32]));
    commands.push_back(write_command(A_ADMIN_CYCLE, list.cycle));
    commands.push_back(write_command(A_ADMIN_LENGTH, 32'(list.length)));
    for (int i = 0; i < 32; i++) begin
      commands.push_back(write_command(A_ADMIN_GATES + 2 * i, 32'(list.gates[i])));
      commands.push_back(write_command(A_ADMIN_GATES + 2 * i + 1, list.interval[i]));
    end
    commands.push_back(write_command(A_COMMIT, 32'd0));
    commands.push_back(read_command(A_COMMIT));
    commands.push_back(read_command(A_STATUS));
    commands.push_back(read_command(A_OPER_CYCLE));
    void'(config_frame(commands));
    wait_sent();
    switch_at = last_switch();
    wait_time(switch_at + 64'd3000);
    addrs = '{A_COMMIT, A_STATUS, A_OPER_BASE_LO, A_OPER_BASE_HI, A_OPER_CYCLE, A_OPER_LENGTH};
    for (int i = 0; i < 64; i++) begin
      addrs.push_back(A_OPER_GATES + i);
    end
    void'(read_regs(addrs));

    // The running list never changes in place
    commands.delete();
    commands.push_back(write_command(A_ADMIN_GATES, 32'h11));
    commands.push_back(write_command(A_ADMIN_GATES + 1, 32'd7777));
    commands.push_back(write_command(A_ADMIN_CYCLE, 32'd99999));
    commands.push_back(read_command(A_OPER_GATES));
    commands.push_back(read_command(A_OPER_GATES + 1));
    commands.push_back(read_command(A_OPER_CYCLE));
    commands.push_back(read_command(A_ADMIN_GATES));
    void'(config_frame(commands));
    wait_quiet();

    // Second commit just before a pending switch instant
    resume_commit();

    // Commit during a re-alignment
    commit_after_load();

    // Counters after a little traffic
    commands.delete();
    commands.push_back(write_command(A_CELL_LIMIT, 32'd32));
    for (int s = 0; s < 4; s++) begin
      commands.push_back(write_command(A_BUDGET + s, 32'd2000));
    end
    commands.push_back(write_command(A_BUDGET + model.streams - 1, 32'd2000));
    void'(config_frame(commands));
    void'(send_after(1, 5, 100, reception_ns(100) + 3000));
    void'(send_after(2, 5, 300, reception_ns(300) + 3000));
    void'(send_after(model.streams - 1, 5, 64, reception_ns(64) + 3000));
    void'(send_after(model.streams, 5, 100, 5000));
    void'(send_after(3, 5, 40, 5000));
    void'(send_after(3, 5, 100, -3000));
    check_counters();
    addrs = '{A_ID, A_CTRL, A_CELL_LIMIT, A_BUDGET, A_BUDGET + 1, A_BUDGET + model.streams - 1};
    void'(read_regs(addrs));
    wait_quiet();
  endtask

  // Restart about 1 us before the first switch instant
  task automatic resume_commit();
    gate_list list;
    logic [63:0] first_switch;
    logic [63:0] second_switch;
    int addrs[$];
    list = new_list(now + 64'd16000, 32'd21000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd10000;
    list.gates[1] = 8'hEF;
    list.interval[1] = 32'd11000;
    write_gate_list(list, 1);
    wait_sent();
    first_switch = last_switch();
    wait_time(first_switch - 64'd1000);
    write_reg(A_COMMIT, 32'd1);
    wait_sent();
    second_switch = last_switch();
    if (second_switch != first_switch + 64'd21000) begin
      fail($sformatf("test plan: the second commit switches %0d ns after the first instant",
                     longint'(second_switch - first_switch)));
    end
    addrs = '{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_CYCLE, A_OPER_LENGTH, A_OPER_GATES + 2};
    wait_time(first_switch + 64'd2000);
    void'(read_regs(addrs));
    wait_time(second_switch + 64'd2000);
    void'(read_regs(addrs));
    wait_quiet();
  endtask

  // The commit waits behind the re-alignment after a 600 ns load, and a second load moves the
  // time 10 us past the commit. S is still admin base + N x cycle, 30 us after the commit.
  task automatic commit_after_load();
    gate_list list;
    command_t commands[$];
    int addrs[$];
    logic [63:0] switch_at;
    list = new_list(0, 32'd23000, 1);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd23000;
    write_gate_list(list, 0);
    wait_quiet();
    move_time(600);
    list.base = now + 64'd30000 - 64'd23000 * 64'd100;
    commands.push_back(write_command(A_ADMIN_BASE_LO, list.base[31:0]));
    commands.push_back(write_command(A_ADMIN_BASE_HI, list.base[63:32]));
    commands.push_back(write_command(A_COMMIT, 32'd2));
    void'(config_frame(commands, 1));
    wait_sent();
    wait_cycles(24);
    move_time(10000);
    switch_at = last_switch();
    if (switch_at != list.base + 64'd23000 * 64'd100) begin
      fail($sformatf("test plan: the commit after the load switches at %0d ns from its target",
                     longint'(switch_at - list.base - 64'd23000 * 64'd100)));
    end
    addrs = '{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_CYCLE, A_OPER_LENGTH, A_OPER_GATES + 1};
    wait_time(switch_at - 64'd8000);
    void'(read_regs(addrs));
    wait_time(switch_at + 64'd2000);
    void'(read_regs(addrs));
    wait_quiet();
  endtask

  // Stale drops down deep queues while frames are queued to empty streams
  task automatic stale_cascade();
    frame_t stale[$];
    frame_t f;
    int length;
    for (int i = 0; i < 40; i++) begin
      f = send_after(20 + i % 4, 0, MIN_FRAME + 8 * (i % 9), 60000);
      stale.push_back(f);
    end
    wait_sent();
    wait_cycles(200);
    load_time(now + FAR_NS + 64'd2000000);
    foreach (stale[i]) begin
      if (stale[i].state != F_PENDING) begin
        fail($sformatf("test plan: %s was not waiting at the time jump", stale[i].name()));
      end
      stale[i].state = F_DROPPED;
      stale[i].reason = R_STALE;
      stale[i].last_cycle = cycle;
      model.count(R_STALE);
    end
    for (int s = 20; s < 24; s++) begin
      model.stream_unknown_until[s] = cycle + 4000;
    end
    for (int i = 0; i < 40; i++) begin
      length = random_range(MIN_FRAME, 90);
      f = send_after(1 + i % 5, i % 8, length, reception_ns(length) + 1500);
    end
    wait_quiet();
    check_counters();
  endtask

  // Every drop reason and its counter
  task automatic test_drops();
    int streams_used[$];
    frame_t f;
    frame_t held[$];
    frame_t stale[$];
    frame_t far_ok;
    frame_t limited[$];
    frame_t late_one;
    command_t commands[$];
    logic [63:0] hold_until;
    logic [63:0] jump;
    gate_list list;
    logic [63:0] switch_at;
    startup(0, 0);
    streams_used = '{1, 2, 3, 4, 5, 20, 21, 22, 23, 24, 26, 27, 28, 29, 30};
    set_budgets(streams_used, 32'd5000);

    // No time yet
    void'(send_after(1, 0, 100, 20000));
    void'(send_after(2, 1, 200, 20000));
    void'(send_after(model.streams + 1, 0, 100, 20000));
    wait_quiet();
    load_time({16'h0001, 8'(random32()), random32(), 8'h00});

    // Header checks
    void'(send_ts(1, 0, 100, now - 64'd20000));
    void'(send_ts(1, 0, 30, now - 64'd20000));
    void'(send_ts(2, 0, 100, 64'hFFFF_FFFF_FFFF_FC18));
    void'(send_after(2, 0, 100, (64'd3 << 62)));
    void'(send_after(3, 0, 100, FAR_NS + 1000000));
    void'(send_after(model.streams, 0, 100, 20000));
    void'(send_after(200, 0, 100, 20000));
    void'(send_after(254, 0, 100, -20000));

    // Length checks; the sop inside a frame ends it
    void'(send_after(4, 0, 59, 30000));
    void'(send_after(4, 0, 2049, 30000));
    void'(send_after(4, 0, 2100, 30000));
    f = send_after(4, 0, 100, 30000);
    f.header_only = 1;
    f = send_after(4, 0, 48, 30000);
    f.no_eop = 1;
    void'(send_after(3, 0, 60, 30000));
    void'(send_after(3, 0, 2048, 30000));
    f = send_after(5, 0, 200, 30000);
    f.no_eop = 1;
    void'(send_after(5, 0, 200, 30000));

    // Beats outside a frame, and a configuration packet that a new header ends
    f = new_frame(5, 0, 40);
    f.stray = 1;
    queue_frame(f);
    commands.delete();
    commands.push_back(write_command(A_CTRL, 32'd3));
    commands.push_back(read_command(A_CTRL));
    f = config_frame(commands);
    f.no_eop = 1;
    void'(send_after(5, 0, 100, 30000));
    f = new_frame(5, 0, 20);
    f.stray = 1;
    queue_frame(f);
    write_reg(A_CTRL, 32'd7);

    // Release passes during reception, and release just after queueing
    void'(send_after(5, 0, 2048, 2000));
    void'(send_after(5, 0, 1500, reception_ns(1500) - 300));
    f = send_after(1, 2, 1000, reception_ns(1000) + 900);
    f = send_after(2, 3, 64, reception_ns(64) + 1200);
    wait_quiet();
    check_counters();

    // No free cell: eight 2,048-byte frames fill all 128 cells
    write_reg(A_CELL_LIMIT, 32'd40);
    wait_quiet();
    hold_until = now + 64'd80000;
    for (int i = 0; i < 8; i++) begin
      f = send_at(20 + i / 2, 0, MAX_FRAME, hold_until);
      f.exact_cells = 1;
      held.push_back(f);
    end
    f = send_after(24, 0, 100, 90000);
    f = send_after(20, 0, 100, 90000);
    f = read_regs('{A_STATUS});
    f.gap_before = 30;
    wait_sent();
    foreach (held[i]) begin
      if (held[i].state == F_HELD) begin
        held[i].state = F_PENDING;
      end
    end
    wait_quiet();
    write_reg(A_CELL_LIMIT, 32'd32);
    check_counters();

    // Stale heads after a time jump; a frame just inside the far limit leaves after it
    far_ok = send_after(27, 0, 100, FAR_NS - 64'd10000000);
    far_ok.exact_cells = 1;
    for (int i = 0; i < 3; i++) begin
      f = send_after(26, 0, 100 + 50 * i, 40000);
      stale.push_back(f);
    end
    wait_sent();
    wait_cycles(200);
    jump = now + FAR_NS + 64'd1000000;
    load_time(jump);
    foreach (stale[i]) begin
      if (stale[i].state != F_PENDING) begin
        fail($sformatf("test plan: %s was not waiting at the time jump", stale[i].name()));
      end
      stale[i].state = F_DROPPED;
      stale[i].reason = R_STALE;
      stale[i].last_cycle = cycle;
      model.count(R_STALE);
    end
    far_ok.state = F_PENDING;
    model.stream_unknown_until[26] = cycle + 2000;
    wait_quiet();
    check_counters();
    stale_cascade();

    // Cell limit: class 5 closed, its stream fills while other streams flow
    write_reg(A_CELL_LIMIT, 32'd8);
    list = new_list(now - 64'd123456, 32'd10000, 1);
    list.gates[0] = 8'hDF;
    list.interval[0] = 32'd10000;
    write_gate_list(list, 1);
    wait_sent();
    switch_at = last_switch();
    wait_time(switch_at + 64'd1000);
    for (int i = 0; i < 4; i++) begin
      f = send_after(30, 5, 300, 3000);
      f.exact_cells = 1;
      limited.push_back(f);
      f = send_after(28 + i % 2, 0, 200, 3000);
      f.flow = 1;
      f = send_after(28 + i % 2, 1, 150, 4000);
      f.flow = 1;
    end
    wait_quiet();
    expect_dropped(limited[2], R_LIMIT);
    expect_dropped(limited[3], R_LIMIT);
    check_counters();

    // A limit lowered below the stream's count frees nothing
    write_reg(A_CELL_LIMIT, 32'd4);
    late_one = send_after(30, 0, 64, 3000);
    late_one.exact_cells = 1;
    void'(send_after(29, 0, 64, 3000));
    wait_quiet();
    expect_dropped(late_one, R_LIMIT);
    list.gates[0] = 8'hFF;
    list.base = now + 64'd10500;
    write_gate_list(list, 1);
    wait_sent();
    release_held(30);
    wait_quiet();
    late_one = send_after(30, 5, 300, 3000);
    wait_quiet();
    if (late_one.state != F_SENT) begin
      fail($sformatf("%s was not sent once its stream was below the lowered limit", late_one.name()));
    end
    write_reg(A_CELL_LIMIT, 32'd32);
    check_counters();
  endtask

  // Gate windows, the length-aware guard band, a commit under traffic, MAC stalls
  task automatic test_gates();
    int streams_used[$];
    gate_list first;
    gate_list second;
    logic [63:0] start_one;
    logic [63:0] cycle_one;
    logic [63:0] cycle_two;
    logic [63:0] switch_two;
    logic [63:0] target;
    frame_t short_window[$];
    frame_t deep[$];
    frame_t long_wait;
    frame_t short_two;
    frame_t held_back;
    frame_t short_before;
    frame_t opened;
    frame_t f;
    gate_list third;
    logic [63:0] built;
    startup(1, (64'd1 << 40) - 64'd120000 + 64'(random_range(0, 5000)));
    streams_used = '{10, 11, 12, 13, 14, 15, 16, 17, 19};
    set_budgets(streams_used, 32'd4000);
    ready_mode = 1;

    // First list: cycle 40 us
    first = new_list(now + 64'd20000, 32'd40000, 5);
    first.gates = '{8'h83, 8'h85, 8'h89, 8'h85, 8'hC1, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
                    8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
                    8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    first.interval[0] = 32'd5000;
    first.interval[1] = 32'd3000;
    first.interval[2] = 32'd10000;
    first.interval[3] = 32'd9000;
    first.interval[4] = 32'd8000;
    write_gate_list(first, 1);
    wait_sent();
    start_one = last_switch();
    wait_time(start_one + 64'd1000);
    cycle_one = start_one + 64'd40000;
    cycle_two = cycle_one + 64'd40000;

    // Background on class 0
    fork
      begin
        for (int i = 0; i < 30; i++) begin
          f = send_after(14, 0, random_range(60, 300), 3000 + random_range(0, 2000));
          f.flow = 1;
          f.gap_before = random_range(10, 40);
        end
      end
    join_none

    // R3: a short window of short frames that must all leave
    for (int i = 0; i < 12; i++) begin
      short_window.push_back(send_at(10, 1, 64, cycle_one - 64'd3000));
    end

    // A long frame waits for a window it fits; a short one of its class goes first
    long_wait = send_at(13, 2, MAX_FRAME, cycle_one + 64'd5100);
    short_two = send_at(12, 2, 64, cycle_one + 64'd5500);

    // Two class 3 frames that just fit before a close, with stalls
    for (int i = 0; i < 2; i++) begin
      void'(send_at(11, 3, 1280, cycle_one + 64'd7000));
    end

    // R1: one stream holds twelve frames
    for (int i = 0; i < 12; i++) begin
      deep.push_back(send_at(19, 6, 64 + i, cycle_one + 64'd20000));
    end

    // Second list and its commit inside the first list's class 3 window of cycle two
    target = cycle_two + 64'd14000;
    second = new_list(target - 64'd30000 * 64'd250, 32'd30000, 3);
    second.gates[0] = 8'h91;
    second.interval[0] = 32'd8000;
    second.gates[1] = 8'h89;
    second.interval[1] = 32'd10000;
    second.gates[2] = 8'hE7;
    second.interval[2] = 32'd12000;
    opened = send_at(17, 4, 200, cycle_two + 64'd1000);
    held_back = send_at(15, 3, MAX_FRAME, cycle_two + 64'd9500);
    short_before = send_at(16, 3, 64, cycle_two + 64'd10000);
    wait_time(cycle_two + 64'd2500);
    write_gate_list(second, 1, 1);
    while (model.gates.starts.size() < 2) begin
      @(posedge clk_line);
    end
    switch_two = last_switch();
    if (switch_two != target) begin
      fail($sformatf("test plan: switch instant %0d ns from its target", longint'(switch_two - target)));
    end
    wait_time(switch_two + 64'd20000);
    wait_quiet(80000);

    foreach (short_window[i]) begin
      expect_window(short_window[i], cycle_one, cycle_one + 64'd5000, "short window of class 1");
    end
    expect_window(short_two, cycle_one + 64'd5000, cycle_one + 64'd8000, "short frame of class 2");
    expect_window(long_wait, cycle_one + 64'd18000, cycle_one + 64'd27000, "long frame of class 2");
    foreach (deep[i]) begin
      expect_window(deep[i], cycle_one + 64'd27000, cycle_one + 64'd40000, "twelve frames of one stream");
    end
    expect_window(opened, switch_two, switch_two + 64'd900, "class opened at the switch instant");
    expect_window(short_before, cycle_two + 64'd10000, switch_two, "short frame ahead of the switch");
    expect_window(held_back, switch_two + 64'd8000, switch_two + 64'd18000, "long frame held back from the switch");

    void'(read_regs('{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_BASE_HI, A_OPER_CYCLE, A_OPER_LENGTH, A_OPER_GATES,
                A_OPER_GATES + 1, A_OPER_GATES + 2, A_OPER_GATES + 3, A_OPER_GATES + 4, A_OPER_GATES + 5}));
    wait_quiet();

    // A second commit restarts a pending one; admin writes while pending are taken at the switch
    built = now;
    third = new_list(built + 64'd12000, 32'd25000, 2);
    third.gates[0] = 8'hFF;
    third.interval[0] = 32'd15000;
    third.gates[1] = 8'h8F;
    third.interval[1] = 32'd5000;
    write_gate_list(third, 1);
    for (int i = 0; i < 10; i++) begin
      f = send_after(14, i % 8, random_range(60, 400), 2000 + random_range(0, 30000));
      f.flow = 1;
    end
    wait_time(built + 64'd5000);
    write_reg(A_ADMIN_GATES + 2, 32'h9F);
    write_reg(A_COMMIT, 32'd0);
    wait_time(built + 64'd20000);
    void'(read_regs('{A_STATUS, A_COMMIT, A_OPER_CYCLE, A_OPER_GATES + 2}));
    write_reg(A_ADMIN_GATES + 1, 32'd16000);
    wait_time(built + 64'd12000 + 64'd25000 + 64'd1000);
    void'(read_regs('{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_BASE_HI, A_OPER_CYCLE, A_OPER_LENGTH, A_OPER_GATES,
                A_OPER_GATES + 1, A_OPER_GATES + 2, A_OPER_GATES + 3}));
    ready_mode = 0;
    check_counters();
    stall_past_close();
    jump_past_switch();
    release_after_opening();
  endtask

  // A load 100 ms ahead passes a pending switch instant. The new list counts its cycles from S,
  // so once it has re-aligned, class 3 must open again in every entry 0.
  task automatic jump_past_switch();
    gate_list list;
    logic [63:0] window;
    frame_t f;
    list = new_list(now + 64'd20000, 32'd20000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd10000;
    list.gates[1] = 8'hF7;
    list.interval[1] = 32'd10000;
    write_gate_list(list, 1);
    wait_sent();
    wait_cycles(200);
    move_time(64'd100000000 + 64'(random_range(0, 19999)));
    window = list.base + ((now + 64'd40000 - list.base) / 64'd20000) * 64'd20000;
    f = send_at(18, 3, 600, window + 64'd1000);
    wait_time(window + 64'd10000);
    expect_window(f, window + 64'd1000, window + 64'd2000, "class 3 window after the load");
    void'(read_regs('{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_CYCLE, A_OPER_GATES + 2}));
    check_counters();
  endtask

  // Frames of class 3 due just after class 3 opens, in a list of 1,024 ns entries. The time to
  // the next close is exact for such entries, so each frame fits its entry and must meet the
  // release bound. From an opening to the first word takes about 250 ns, over the bound for a
  // release right at the opening, so the releases fall 52 to 90 ns after it.
  task automatic release_after_opening();
    gate_list list;
    logic [63:0] first_cycle;
    int measured_before;
    frame_t f;
    list = new_list(now + 64'd20000, 32'd2048, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd1024;
    list.gates[1] = 8'hF7;
    list.interval[1] = 32'd1024;
    write_gate_list(list, 1);
    wait_sent();
    first_cycle = last_switch() + 64'd6144;
    wait_time(last_switch() + 64'd1000);
    measured_before = latency_count;
    for (int k = 0; k < 40; k++) begin
      f = send_at(k % 4, 3, 64, first_cycle + 64'd2048 * 64'(k + 2) + 64'(random_range(52, 90)));
      f.uncontended = 1;
      wait_time(first_cycle + 64'd2048 * 64'(k));
    end
    wait_quiet();
    if (latency_count != measured_before + 40) begin
      fail($sformatf("%0d latencies measured after a gate opening, not 40", latency_count - measured_before));
    end
    $display("largest release latency after a gate opening: %0d cycles", latency_max);
    check_counters();
  endtask

  // MAC stall far beyond its allowance across a gate close
  task automatic stall_past_close();
    gate_list list;
    logic [63:0] cycle_start;
    frame_t f;
    longint limit;
    list = new_list(now + 64'd12000, 32'd20000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd12000;
    list.gates[1] = 8'hFB;
    list.interval[1] = 32'd8000;
    write_gate_list(list, 1);
    wait_sent();
    cycle_start = last_switch() + 64'd20000;
    f = send_at(18, 2, 1000, cycle_start + 64'd2000);
    limit = cycle + 6000;
    while (f.first_word_cycle < 0 && cycle < limit) begin
      @(posedge clk_line);
    end
    if (f.first_word_cycle < 0) begin
      fail($sformatf("%s did not leave in its window", f.name()));
      return;
    end
    long_stall = 1;
    ready_mode = 2;
    wait_time(cycle_start + 64'd13500);
    ready_mode = 0;
    wait_quiet();
    long_stall = 0;
    if (overruns_expected != 1) begin
      fail($sformatf("test plan: %0d overruns expected from the long stall, not 1", overruns_expected));
    end
    check_counters();
  endtask

  // Responses held by a closed class: the queue fills, later reads are counted and dropped
  task automatic test_responses();
    gate_list list;
    logic [63:0] switch_at;
    logic [63:0] release_at;
    command_t commands[$];
    command_t command;
    frame_t background[$];
    int held_reads[$];
    int seen_before;
    startup(1, random_start());
    set_budgets('{3, 4}, 32'd2000);
    write_reg(A_CTRL, 32'd6);
    read_reg(A_CTRL);
    wait_quiet();

    list = new_list(now + 64'd20000, 32'd40000, 2);
    list.gates[0] = 8'hBF;
    list.interval[0] = 32'd30000;
    list.gates[1] = 8'hFF;
    list.interval[1] = 32'd10000;
    write_gate_list(list, 1);
    wait_sent();
    switch_at = last_switch();
    wait_time(switch_at + 64'd1000);

    // Seven reads: four wait, three are dropped
    pacing = 0;
    commands.delete();
    held_reads = '{A_CTRL, A_CELL_LIMIT, A_BUDGET + 3, A_ADMIN_GATES + 3, A_ID, A_ADMIN_GATES, A_OPER_CYCLE};
    foreach (held_reads[i]) begin
      command = read_command(held_reads[i]);
      command.expect_drop = i >= RESP_DEPTH;
      commands.push_back(command);
    end
    void'(config_frame(commands));
    for (int i = 0; i < 5; i++) begin
      background.push_back(send_after(3 + i % 2, 0, 300, 2500));
    end
    seen_before = responses_seen;
    wait_sent();
    wait_cycles(400);

    // A commit opens the class; one more read before the switch is dropped too
    list.gates[0] = 8'hFF;
    list.base = now + 64'd10000;
    commands.delete();
    commands.push_back(write_command(A_ADMIN_GATES, 32'hFF));
    commands.push_back(write_command(A_ADMIN_BASE_LO, list.base[31:0]));
    commands.push_back(write_command(A_ADMIN_BASE_HI, list.base[63:32]));
    commands.push_back(write_command(A_COMMIT, 32'd1));
    command = read_command(A_STREAMS);
    command.expect_drop = 1;
    commands.push_back(command);
    void'(config_frame(commands));
    wait_sent();
    release_at = last_switch();
    while (responses_seen == seen_before && $signed(now - release_at) < 20000) begin
      @(posedge clk_line);
    end
    if (responses_seen == seen_before) begin
      fail("the held responses did not leave after the commit opened their class");
    end else if (now < release_at || now > release_at + 64'd900) begin
      fail($sformatf("the held responses left %0d ns from the switch instant", longint'(now - release_at)));
    end
    wait_quiet();
    foreach (background[i]) begin
      if (background[i].first_word_cycle < 0 || background[i].first_word_time >= release_at) begin
        fail($sformatf("%s waited behind responses of a closed class", background[i].name()));
      end
    end
    pacing = 1;
    check_counters();
  endtask

  // Each reset alone and together, at each phase of the divided clocks, in mid-traffic
  task automatic test_resets();
    int which_list[$];
    int phase_list[$];
    int length_list[$];
    real offset_list[$];
    int order[$];
    int streams_used[$];
    frame_t first;
    frame_t second;
    frame_t stored[$];
    frame_t f;
    int which;
    int pick;
    longint limit;
    startup(1, random_start());
    streams_used = '{5, 6, 7, 8, 9};
    set_budgets(streams_used, 32'd2000);
    wait_quiet();
    which_list = '{4, 4, 4, 4, 2, 2, 2, 2, 1, 1, 1, 1, 7, 7};
    phase_list = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 2};
    length_list = '{16, 16, 17, 19, 16, 16, 17, 19, 16, 16, 17, 19, 16, 18};
    offset_list = '{1.0, 0.5, 2.0, 1.5, 1.0, 0.5, 2.0, 1.5, 0.3, 1.0, 2.0, 4.0, 1.0, 3.0};
    for (int i = 0; i < which_list.size(); i++) begin
      order.push_back(i);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      pick = random_range(0, i);
      which = order[i];
      order[i] = order[pick];
      order[pick] = which;
    end

    foreach (order[k]) begin
      int event_index;
      event_index = order[k];
      which = which_list[event_index];

      // Stored frames, one on its way out, one on its way in
      stored.delete();
      for (int i = 0; i < 3; i++) begin
        stored.push_back(send_after(7, 0, 100, 20000));
      end
      first = send_after(5, 0, 1500, reception_ns(1500) + 1000);
      second = send_after(6, 0, 1500, reception_ns(1500) + 1000);
      limit = cycle + 4000;
      while ((first.first_word_cycle < 0 || second.beats_accepted < 30) && cycle < limit) begin
        @(posedge clk_line);
      end
      if (cycle >= limit) begin
        fail("test plan: the frames around the reset did not get going");
      end
      read_reg(A_CTRL);
      pulse_reset(which, phase_list[event_index], length_list[event_index],
                  offset_list[event_index] + 0.25 * random_range(0, 3));
      if (which == 2 && first.state != F_ABORTED) begin
        fail($sformatf("rst_mem_n during %s: the frame did not end with the abort code", first.name()));
      end
      if (which == 4) begin
        foreach (stored[i]) begin
          if (stored[i].state == F_LOST) begin
            fail($sformatf("test plan: %s was lost to rst_ing_n", stored[i].name()));
          end
        end
      end

      // Recover: time, budgets, traffic, then every cell must be free again
      if (which & 1) begin
        wait_cycles(8);
        load_time(random_start());
      end
      if (which & 5) begin
        set_budgets(streams_used, 32'd2000);
      end
      for (int i = 0; i < 3; i++) begin
        f = send_after(8 + i % 2, 0, random_range(60, 400), 3000);
      end
      wait_quiet();
      check_counters();
    end

    reset_between_frames(streams_used);
    overlapping_reset();
    load_time(random_start());
    set_budgets(streams_used, 32'd2000);
    for (int i = 0; i < 3; i++) begin
      f = send_after(8 + i % 2, 0, random_range(60, 400), 3000);
    end
    check_counters();
  endtask

  // rst_line_n around the pick behind a 41-word frame
  task automatic reset_between_frames(int streams_used[$]);
    frame_t first;
    frame_t second;
    logic [63:0] due;
    longint limit;
    for (int word = 24; word < 32; word++) begin
      due = now + 64'(reception_ns(164) + reception_ns(200) + 2000);
      first = send_at(5, 0, 164, due);
      second = send_at(6, 0, 200, due + 64'd26);
      limit = cycle + 4000;
      while (!(eg_mode == EG_DATA && eg_frame == first && eg_word >= word) && cycle < limit) begin
        @(posedge clk_line);
      end
      if (cycle >= limit) begin
        fail("test plan: the frame ahead of the reset did not leave");
      end
      #(0.5 + 0.25 * random_range(0, 20));
      reset_asserted(1);
      rst_line_n = 1'b0;
      wait_cycles(16);
      #(1.0);
      rst_line_n = 1'b1;
      reset_released(1);
      wait_cycles(8);
      load_time(random_start());
      set_budgets(streams_used, 32'd2000);
      void'(send_after(7, 0, random_range(60, 400), 3000));
      check_counters();
    end
  endtask

  // rst_mem_n falls from 8 cycles before to 5 cycles after rst_line_n rises. ing_ready must not
  // rise before rst_mem_n does.
  task automatic overlapping_reset();
    for (int offset = -8; offset <= 5; offset++) begin
      wait_quiet();
      @(posedge clk_ing_o);
      repeat (random_range(0, 3)) @(posedge clk_line);
      #(1.0);
      reset_asserted(1);
      rst_line_n = 1'b0;
      wait_cycles(16 + (offset < 0 ? offset : 0));
      #(0.5);
      if (offset < 0) begin
        rst_mem_n = 1'b0;
        wait_cycles(-offset);
        rst_line_n = 1'b1;
        reset_released(1);
      end else begin
        rst_line_n = 1'b1;
        reset_released(1);
        wait_cycles(offset);
        #(0.25 * random_range(0, 4));
        rst_mem_n = 1'b0;
        reset_asserted(2);
      end
      wait_cycles(20);
      rst_mem_n = 1'b1;
      reset_released(2);
      wait_cycles(24);
      if (!ing_ready) begin
        fail("ing_ready did not return within 24 cycles after rst_mem_n rose");
      end
    end
  endtask

  // clk_ing_o after resets and scan exits; clk_mem is judged from the phase at which isolated frames leave
  task automatic test_alignment();
    int streams_used[$];
    frame_t f;
    real exit_offsets[$];
    bit exit_on_line[$];
    bit exit_stops[$];
    startup(1, random_start());
    streams_used = '{1, 2};
    set_budgets(streams_used, 32'd2000);
    wait_quiet();
    parity_check_on = 1;
    isolated_frame(1);

    // Line reset at each phase, including 0.3 ns after clk_ing_o rises
    for (int phase = 0; phase < 4; phase++) begin
      pulse_reset(1, phase, 16 + phase, phase == 0 ? 0.3 : 1.0 + 0.5 * phase);
      wait_cycles(8);
      load_time(random_start());
      set_budgets(streams_used, 32'd2000);
      wait_quiet();
      isolated_frame(1 + phase % 2);
    end
    pulse_reset(1, 0, 16, 0.3);
    wait_cycles(8);
    load_time(random_start());
    set_budgets(streams_used, 32'd2000);
    wait_quiet();

    // Scan exits at several phases of scan_clk and clk_line, the last with scan_clk stopped low
    exit_on_line = '{0, 0, 1, 1, 1, 0, 0, 0};
    exit_offsets = '{5.0, 25.0, 0.3, period_ns - 0.3, 0.05, 19.7, 39.9, 25.0};
    exit_stops = '{0, 0, 0, 0, 0, 0, 0, 1};
    foreach (exit_offsets[i]) begin
      scan_cycle(exit_on_line[i], exit_offsets[i], exit_stops[i]);
      set_budgets(streams_used, 32'd2000);
      wait_quiet();
      isolated_frame(1 + i % 2);
    end
    check_counters();
  endtask

  task automatic isolated_frame(int stream);
    frame_t f;
    f = send_after(stream, 0, 200, reception_ns(200) + 1500);
    f.uncontended = 1;
    wait_quiet();
  endtask

  // Enter scan, shift, capture, leave at an offset from a scan_clk or clk_line rising edge, then reset
  task automatic scan_cycle(bit on_line, real exit_offset, bit stop_scan);
    int rises_before;
    wait_quiet();
    scan_clock_on = 1;
    drive_on = 0;
    ready_check_on = 0;
    egress_check_on = 0;
    @(posedge scan_clk);
    #3;
    test_mode = 1'b1;
    // scan_en waits until the root select has handed over to scan_clk
    repeat (3) @(posedge clk_line);
    #1;
    scan_en = 1'b1;
    repeat (20) begin
      @(negedge scan_clk);
      scan_in = 8'(random32());
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) @(posedge scan_clk);
    if (on_line) begin
      @(posedge clk_line);
    end else begin
      @(posedge scan_clk);
    end
    #(exit_offset);
    if (stop_scan) begin
      scan_clock_on = 0;
    end
    rises_before = ing_rises;
    scan_exit_at = $realtime;
    ing_hold_seen = 1;
    test_mode = 1'b0;
    wait_cycles(40);
    if (ing_rises == rises_before) begin
      fail($sformatf("clk_ing_o did not restart within 40 line cycles of scan exit%s",
                     stop_scan ? " with scan_clk stopped" : ""));
    end
    scan_clock_on = 1;

    // Scan left the state undefined: all resets, then everything starts again. They fall 1 ns
    // after the edge, so that the word sampled before them is passed over while checks are off.
    #(1.0);
    rst_line_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ing_n = 1'b0;
    reset_asserted(7);
    drive_frame = null;
    beat_out = 0;
    drive_idle();
    ready_check_on = 1;
    egress_check_on = 1;
    wait_cycles(16);
    #(1.0);
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    reset_released(7);
    drive_on = 1;
    wait_cycles(8);
    load_time(random_start());
  endtask

  // Scan entry while a frame leaves on egress, three patterns, scan exit and rst_line_n alone.
  // The reset clears every domain, so egress sends no abort word: it stays idle until new
  // frames are due, and then traffic runs as before, with clk_mem still rising with clk_ing.
  task automatic test_scan_mid_frame();
    int streams_used[$];
    frame_t leaving[$];
    logic [63:0] due;
    longint limit;
    longint words_before;
    startup(1, random_start());
    streams_used = '{3, 4, 5, 6};
    set_budgets(streams_used, 32'd2000);
    wait_quiet();
    parity_check_on = 1;
    isolated_frame(3);

    for (int round = 0; round < 3; round++) begin

      // Three long frames due together: one leaves while two wait
      leaving.delete();
      due = now + 64'(3 * reception_ns(1200) + 2000);
      for (int i = 0; i < 3; i++) begin
        leaving.push_back(send_at(streams_used[i], 0, 1200, due));
      end
      wait_sent();
      limit = cycle + 8000;
      while (!(eg_mode == EG_DATA && eg_word >= 21 + 37 * round) && cycle < limit) begin
        @(posedge clk_line);
      end
      if (cycle >= limit) begin
        fail("test plan: no frame was leaving when scan was to start");
        finish_bench();
      end
      scan_mid_frame(0.3 + 4.1 * round, 3.0 + 15.0 * round);
      words_before = words_seen;

      // Egress idle until new frames are due
      wait_cycles(300);
      if (words_seen != words_before) begin
        fail($sformatf("%0d egress words after scan and rst_line_n, with nothing due", words_seen - words_before));
      end
      foreach (leaving[i]) begin
        if (leaving[i].state != F_LOST) begin
          fail($sformatf("test plan: %s is %s after rst_line_n, not lost", leaving[i].name(), leaving[i].state.name()));
        end
      end

      // Normal traffic again
      set_budgets(streams_used, 32'd2000);
      wait_quiet();
      isolated_frame(4 + round % 2);
      for (int i = 0; i < 6; i++) begin
        void'(send_after(streams_used[i % 4], i % 8, random_length(), 3000 + random_range(0, 2000)));
      end
      check_counters();
    end
  endtask

  // Test mode from entry_offset after a clk_line edge, with the west driver stopped and the
  // port checks off. Scan leaves the state undefined, so rst_line_n follows the exit.
  task automatic scan_mid_frame(real entry_offset, real exit_offset);
    #(entry_offset);
    drive_on = 0;
    ready_check_on = 0;
    egress_check_on = 0;
    test_mode = 1'b1;
    repeat (3) @(posedge clk_line);
    #1;
    scan_en = 1'b1;
    for (int pattern = 0; pattern < 3; pattern++) begin
      repeat (20) begin
        @(negedge scan_clk);
        scan_in = 8'(random32());
      end
      @(negedge scan_clk);
      scan_en = 1'b0;
      @(negedge scan_clk);
      scan_en = 1'b1;
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    @(posedge scan_clk);
    #(exit_offset);
    scan_exit_at = $realtime;
    ing_hold_seen = 1;
    test_mode = 1'b0;
    wait_cycles(40);

    // rst_line_n alone, 1 ns after an edge, with the checks on from there
    #(1.0);
    rst_line_n = 1'b0;
    reset_asserted(1);
    drive_frame = null;
    beat_out = 0;
    drive_idle();
    ready_check_on = 1;
    egress_check_on = 1;
    wait_cycles(16);
    #(1.0);
    rst_line_n = 1'b1;
    reset_released(1);
    drive_on = 1;
    wait_cycles(8);
    load_time(random_start());
  endtask

  // Random traffic under a random gate list with stalls, gaps, reads and a second commit
  task automatic test_traffic();
    int streams_used[$];
    gate_list list;
    frame_t f;
    int stream;
    int length;
    int pick;
    logic [63:0] start;
    start = random_start();
    if (seed % 2 == 0) begin
      start = (64'd1 << 40) - 64'd150000;
    end
    startup(1, start);
    for (int i = 0; i < 8; i++) begin
      streams_used.push_back(random_range(0, model.streams - 1));
    end
    foreach (streams_used[i]) begin
      write_reg(A_BUDGET + streams_used[i], 32'(random_range(1000, 20000)));
    end
    ready_mode = 1;
    list = random_list(now + 64'd20000);
    write_gate_list(list, 1);

    for (int i = 0; i < 140; i++) begin
      pick = random_range(0, 99);
      stream = streams_used[random_range(0, streams_used.size() - 1)];
      length = random_length();
      if (pick < 4) begin
        f = send_after(stream, random_range(0, 7), length, -random_range(2000, 50000));
      end else if (pick < 7) begin
        f = send_after(random_range(model.streams, 254), random_range(0, 7), length, 20000);
      end else if (pick < 10) begin
        f = send_after(stream, random_range(0, 7), random_range(0, 1) ? random_range(1, 59) : random_range(2049, 2300),
                       20000);
      end else if (pick < 14) begin
        void'(read_regs('{A_ID, A_CTRL, A_BUDGET + stream}));
        continue;
      end else if (pick < 16) begin
        write_reg(A_BUDGET + stream, 32'(random_range(1000, 20000)));
        continue;
      end else begin
        f = send_after(stream, random_range(0, 7), length, reception_ns(length) + 2000 + random_range(0, 30000));
      end
      f.flow = 1;
      f.gap_percent = random_range(0, 1) * 10;
      if (i == 70) begin
        wait_sent();
        list = random_list(now + 64'd20000);
        write_gate_list(list, 1);
      end
      if (i == 35) begin
        wait_sent();
        move_time(600);
      end
      if (i == 105) begin
        wait_sent();
        move_time(-700);
      end
    end
    wait_sent();
    ready_mode = 0;
    wait_quiet(120000);
    check_counters();
    release_order_rounds();
    check_counters();
  endtask

  // Random list in which every class and the response class 7 get a window that fits the longest frame
  // Entry 0 opens every class for 9 us. Later entries may be cut at the cycle end or never run, but every
  // entry that runs lasts at least 1,024 ns, since only then is the time to the next close exact.
  function automatic gate_list random_list(logic [63:0] base);
    gate_list list;
    int total;
    int cut;
    list = new_list(base, 32'd0, random_range(3, 32));
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd9000;
    total = 9000;
    for (int i = 1; i < 32; i++) begin
      list.gates[i] = 8'(random32()) | 8'h80;
      list.interval[i] = 32'(random_range(1024, 4000));
    end
    cut = random_range(1, list.length);
    for (int i = 1; i < cut; i++) begin
      total += int'(list.interval[i]);
    end
    if (cut == list.length) begin
      list.cycle = 32'(total + random_range(0, 3000));
    end else begin
      list.cycle = 32'(total + random_range(1024, int'(list.interval[cut])));
    end
    return list;
  endfunction

  // Release order with every head due at once

  frame_t order_expected[$];
  int order_round = 0;
  logic [63:0] order_base = 0;

  function automatic int order_offset(frame_t f);
    logic [39:0] offset;
    offset = f.release_time[39:0] - order_base[39:0];
    return int'($signed(offset));
  endfunction

  // Each frame of a round that starts must be the first of those left in the model's order
  function automatic void check_release_order(frame_t f);
    frame_t expected;
    int found;
    if (order_expected.size() == 0) begin
      return;
    end
    expected = order_expected[0];
    if (f != expected) begin
      fail($sformatf("release order, round %0d: expected stream %0d (release base + %0d ns) to leave next, but stream %0d (base + %0d ns) left",
                     order_round, expected.stream, order_offset(expected), f.stream, order_offset(f)));
    end
    found = -1;
    foreach (order_expected[i]) begin
      if (found < 0 && order_expected[i] == f) begin
        found = i;
      end
    end
    if (found >= 0) begin
      order_expected.delete(found);
    end
  endfunction

  function automatic void shuffle(ref int items[$]);
    int other;
    int kept;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      kept = items[i];
      items[i] = items[other];
      items[other] = kept;
    end
  endfunction

  // Every class stays open under a one-entry list, then each round puts one frame on every stream
  // with releases a few ns apart. Rounds 3, 7 and 9 also draw ties.
  task automatic release_order_rounds();
    gate_list list;
    int gap_limits[10] = '{3, 15, 1, 7, 2, 4, 3, 15, 1, 2};
    list = new_list(now + 64'd12000, 32'd40000, 1);
    list.interval[0] = 32'd40000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch() + 64'd2000);
    foreach (gap_limits[i]) begin
      order_round = i;
      ready_mode = i % 2;
      release_order_round(gap_limits[i], i == 3 || i == 7 || i == 9);
    end
    ready_mode = 0;
  endtask

  // A long frame released just ahead of the round holds egress while every other head falls due, so
  // the search picks among all of them at each following slot
  task automatic release_order_round(int gap_limit, bit ties);
    frame_t blocker;
    frame_t heads[$];
    frame_t sorted[$];
    int offsets[$];
    int releases[$];
    int arrivals[$];
    int offset;
    int place;
    longint beats;
    logic [63:0] latest;
    frame_t first_out;

    // Release offsets in a random order of streams
    for (int s = 0; s < model.streams; s++) begin
      releases.push_back(s);
      arrivals.push_back(s);
    end
    shuffle(releases);
    shuffle(arrivals);
    offset = 0;
    foreach (releases[i]) begin
      if (i > 0) begin
        offset += random_range(ties ? 0 : 1, gap_limit);
      end
      heads.push_back(new_frame(releases[i], random_range(0, 7), random_range(MIN_FRAME, 100)));
      offsets.push_back(offset);
    end
    blocker = new_frame(random_range(0, model.streams - 1), random_range(0, 7), random_range(512, MAX_FRAME));

    // Releases after the whole round has been received
    beats = (blocker.length + 15) / 16 + 1;
    foreach (heads[i]) begin
      beats += (heads[i].length + 15) / 16 + 1;
    end
    order_base = now + 64'(beats * 52 + 2500 + random_range(0, 63));
    blocker.release_time = order_base - 64'(random_range(20, 200));
    foreach (heads[i]) begin
      heads[i].release_time = order_base + 64'(offsets[i]);
    end

    // Model order, the long frame first
    foreach (heads[i]) begin
      place = sorted.size();
      while (place > 0 && leaves_before(heads[i], sorted[place - 1])) begin
        place--;
      end
      sorted.insert(place, heads[i]);
    end
    latest = sorted[sorted.size() - 1].release_time;
    order_expected.delete();
    order_expected.push_back(blocker);
    foreach (sorted[i]) begin
      order_expected.push_back(sorted[i]);
    end

    queue_frame(blocker);
    foreach (arrivals[i]) begin
      foreach (heads[k]) begin
        if (heads[k].stream == arrivals[i]) begin
          queue_frame(heads[k]);
        end
      end
    end
    wait_quiet();

    if (order_expected.size() > 0) begin
      fail($sformatf("release order, round %0d: %0d frames of the round did not leave", order_round,
                     order_expected.size()));
      order_expected.delete();
    end

    // The round tests the search only if every head was queued before the long frame's release and was
    // due before the first of them was picked, LEAD_CYCLES at most ahead of its first word
    first_out = null;
    foreach (heads[i]) begin
      if (!before40(heads[i].last_time + 64'd256, blocker.release_time)) begin
        fail($sformatf("test plan: %s of order round %0d was queued too late", heads[i].name(), order_round));
      end
      if (heads[i].first_word_cycle >= 0 && (first_out == null || heads[i].first_word_cycle < first_out.first_word_cycle)) begin
        first_out = heads[i];
      end
    end
    if (first_out != null && before40(first_out.first_word_time - 64'(13 * LEAD_CYCLES), latest)) begin
      fail($sformatf("test plan: order round %0d started before its last head was due", order_round));
    end
  endtask

  // Gate lists committed before the first time load, with the admin base at 0, in the loaded past
  // and ahead of it, then pending commits restarted by a jump back and by a jump past S
  task automatic test_commit_before_time();
    startup(0, 0);
    for (int round = 0; round < 6; round++) begin
      if (round > 0 && round < 4) begin
        pulse_reset(1, random_range(0, 3), 16, 1.0 + 0.25 * random_range(0, 4));
        wait_cycles(8);
      end
      commit_around_load(round);
    end
  endtask

  task automatic commit_around_load(int round);
    gate_list list;
    logic [63:0] loaded;
    logic [63:0] found;
    logic [63:0] cycle_start;
    int closed;
    frame_t early;
    frame_t late;
    frame_t first_entry;
    frame_t open_entry;
    frame_t closed_entry;
    int addrs[$];
    closed = round < 4 ? 2 : round - 1;
    list = new_list(0, 32'd40000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd20000;
    list.gates[1] = ~(8'd1 << closed);
    list.interval[1] = 32'd20000;

    // The loaded time lies 11,808 ns past a multiple of the cycle, so S is far from a choice
    if (round < 4) begin
      loaded = (random_start() / 64'd40000) * 64'd40000 + 64'd11808;
      case (round)
        0: cycle_start = loaded + 64'd28192;
        1: begin
          list.base = loaded - 64'd7 * 64'd40000 - 64'd13000;
          cycle_start = loaded + 64'd27000;
        end
        2: begin
          list.base = loaded + 64'd30000;
          cycle_start = list.base;
        end
        default: begin
          list.base = loaded + 64'd5000;
          cycle_start = list.base + 64'd40000;
        end
      endcase
      write_gate_list(list, 1);
      void'(read_regs('{A_STATUS, A_COMMIT, A_OPER_CYCLE}));
      wait_sent();
      wait_cycles(250);
      load_time(loaded);
    end else begin
      list.base = now + 64'd10500 - 64'd100 * 64'd40000;
      write_gate_list(list, 1);
      wait_sent();
      found = last_switch();
      wait_cycles(320);
      if (round == 4) begin
        move_time(-60000);
        loaded = now;
        cycle_start = found - 64'd40000;
      end else begin
        loaded = list.base + ((now + 64'd100000 - list.base) / 64'd40000) * 64'd40000 + 64'd11808;
        load_time(loaded);
        cycle_start = loaded + 64'd28192;
      end
    end
    if (last_switch() != cycle_start) begin
      fail($sformatf("test plan: round %0d switches %0d ns after the load, not %0d", round,
                     longint'(last_switch() - loaded), longint'(cycle_start - loaded)));
    end
    addrs = '{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_BASE_HI, A_OPER_CYCLE, A_OPER_LENGTH, A_OPER_GATES + 2};
    void'(read_regs(addrs));
    wait_responses(2000, $sformatf("the load of round %0d", round));

    // Ahead of the cycle start the class follows the model; from it the list runs from entry 0
    early = send_at(4, closed, 100, loaded + 64'd12000);
    late = send_at(5, closed, 100, cycle_start - 64'd10000);
    first_entry = send_at(6, 0, 100, cycle_start + 64'd3000);
    open_entry = send_at(7, closed, 200, cycle_start + 64'd6000);
    closed_entry = send_at(8, closed, 200, cycle_start + 64'd25000);
    wait_sent();
    wait_time(cycle_start + 64'd2000);
    void'(read_regs(addrs));
    wait_time(cycle_start + 64'd42000);
    wait_quiet();
    expect_ahead(early, cycle_start, round);
    expect_ahead(late, cycle_start, round);
    expect_window(first_entry, cycle_start + 64'd3000, cycle_start + 64'd4000, "class 0 in entry 0");
    expect_window(open_entry, cycle_start + 64'd6000, cycle_start + 64'd7000, "open class in entry 0");
    expect_window(closed_entry, cycle_start + 64'd40000, cycle_start + 64'd41000, "class held through entry 1");
    check_counters();
  endtask

  function automatic void expect_ahead(frame_t f, logic [63:0] cycle_start, int round);
    string what;
    what = $sformatf("ahead of the first cycle start, round %0d", round);
    if (model.gates.open_at(f.tclass, f.release_time)) begin
      expect_window(f, f.release_time, f.release_time + 64'd1000, what);
    end else begin
      expect_window(f, cycle_start, cycle_start + 64'd2000, what);
    end
  endfunction

  // Responses of class 7 pass the gate check while a list is pending, so they may wait only behind each other
  task automatic wait_responses(int limit_cycles, string what);
    longint limit;
    limit = cycle + limit_cycles;
    while ((reads_out > 0 || send_q.size() > 0 || drive_frame != null) && cycle < limit) begin
      @(posedge clk_line);
    end
    if (reads_out > 0 || send_q.size() > 0 || drive_frame != null) begin
      fail($sformatf("%0d read responses still held %0d cycles after %s", reads_out, limit_cycles, what));
      finish_bench();
    end
  endtask

  // Stale heads behind a closed gate: dropped once flagged, or sent in the open gate after a load back
  task automatic test_stale_back();
    int back_after[$];
    int mixed;
    int rounds_mixed;
    startup(1, random_start());
    back_after = '{-1, 90, 40, 150, 70};
    rounds_mixed = 0;
    foreach (back_after[i]) begin
      stale_round(back_after[i], mixed);
      rounds_mixed += mixed;
    end
    if (rounds_mixed == 0) begin
      fail("test plan: no load back fell between the first and the last stale drop");
    end
    check_counters();
  endtask

  // mixed is 1 when the load back left some heads dropped and some waiting
  task automatic stale_round(int back_after, output int mixed);
    gate_list list;
    frame_t heads[$];
    logic [63:0] unjumped;
    logic [63:0] latest;
    logic [63:0] switch_at;
    longint jumped;
    int sent;
    int dropped;
    mixed = 0;

    // Class 2 closed throughout
    list = new_list(now + 64'd12000, 32'd50000, 1);
    list.gates[0] = 8'hFB;
    list.interval[0] = 32'd50000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch() + 64'd1000);

    // One due head of class 2 on each of 24 streams
    for (int s = 0; s < 24; s++) begin
      heads.push_back(send_after(s, 2, random_range(MIN_FRAME, 120), 9000));
    end
    wait_sent();
    latest = heads[0].release_time;
    foreach (heads[i]) begin
      if (heads[i].state != F_PENDING) begin
        fail($sformatf("test plan: %s is not queued", heads[i].name()));
      end
      if (before40(latest, heads[i].release_time)) begin
        latest = heads[i].release_time;
      end
    end
    wait_time(latest + 64'd500);

    // Stale by 2^26 ns more than the limit, so the scan flags every head on its first visit
    unjumped = now;
    jumped = cycle;
    load_time(now + FAR_NS + (64'd1 << 26));
    if (back_after < 0) begin
      wait_cycles(3000);
      foreach (heads[i]) begin
        heads[i].state = F_DROPPED;
        heads[i].reason = R_STALE;
        model.count(R_STALE);
      end
      list.gates[0] = 8'hFF;
      list.base = now + 64'd12000;
      write_gate_list(list, 1);
      wait_sent();
      wait_time(last_switch() + 64'd4000);
      return;
    end

    // Back to the time without the jump; a head not yet dropped is an ordinary head again
    while (cycle < jumped + back_after) begin
      @(posedge clk_line);
    end
    load_time(unjumped + 64'(13 * (cycle - jumped + 1)));
    foreach (heads[i]) begin
      heads[i].state = F_MAYBE;
      heads[i].lost_cycle = cycle;
      model.stream_unknown_until[heads[i].stream] = cycle + 10000;
    end
    wait_cycles(400);

    // Open class 2; what was not dropped leaves right after the switch
    list.gates[0] = 8'hFF;
    list.base = now + 64'd12000;
    write_gate_list(list, 1);
    wait_sent();
    switch_at = last_switch();
    wait_time(switch_at + 64'd16000);
    sent = 0;
    dropped = 0;
    foreach (heads[i]) begin
      if (heads[i].first_word_cycle >= 0) begin
        sent++;
        expect_window(heads[i], switch_at, switch_at + 64'd16000, "head kept by the load back");
      end else begin
        dropped++;
        heads[i].state = F_DROPPED;
        heads[i].reason = R_STALE;
        model.count(R_STALE);
      end
    end
    $display("note: load back %0d cycles after the jump: %0d heads dropped as stale, %0d sent", back_after, dropped,
             sent);
    mixed = sent > 0 && dropped > 0;
  endtask

  // Corrections of a few ns under a running list; each frame falls due just after one. Then heads
  // made due by forward loads under the same list, which must wait for the re-alignment.
  task automatic test_small_correction();
    gate_list list;
    logic [63:0] switch_at;
    logic [63:0] window;
    logic [63:0] release_at;
    int corrections[$];
    int past[$];
    frame_t f;
    startup(1, random_start());
    list = new_list(now + 64'd20000, 32'd40000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd30000;
    list.gates[1] = 8'hF9;
    list.interval[1] = 32'd10000;
    write_gate_list(list, 1);
    wait_sent();
    switch_at = last_switch();
    wait_time(switch_at + 64'd1000);
    corrections = '{3, -3, 5, -4, 8, -8, 2, -6, -24, 100};
    foreach (corrections[i]) begin
      window = switch_at + ((now - switch_at) / 64'd40000 + 64'd1) * 64'd40000;
      release_at = window + 64'd4000 + 64'(random_range(0, 12000));
      f = send_at(1 + i % 3, 1 + i % 2, random_range(MIN_FRAME, 700), release_at);
      f.uncontended = 1;
      wait_sent();
      wait_time(release_at - 64'd150 - 64'(random_range(0, 200)));
      move_time(corrections[i]);
      wait_quiet();
    end
    if (latency_count != corrections.size()) begin
      fail($sformatf("%0d latencies measured, not %0d", latency_count, corrections.size()));
    end
    $display("largest release latency across the corrections: %0d cycles", latency_max);
    check_counters();

    // Heads made due by forward loads
    past = '{100, 900, 3000};
    foreach (past[i]) begin
      due_at_load(past[i]);
    end
    check_counters();
    correction_while_pending();
    sustained_correction();
  endtask

  // A small correction about 4 us after a commit leaves S where it was; a restart would move it a cycle on
  task automatic correction_while_pending();
    gate_list list;
    logic [63:0] switch_at;
    frame_t f;
    int addrs[$];
    list = new_list(now + 64'd10500 - 64'd40000 * 64'd50, 32'd40000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd20000;
    list.gates[1] = 8'hF7;
    list.interval[1] = 32'd20000;
    write_gate_list(list, 1);
    wait_sent();
    switch_at = last_switch();
    wait_cycles(300);
    move_time(-5);
    if (last_switch() != switch_at) begin
      fail("test plan: the model moved S at a small correction");
    end
    f = send_at(3, 3, 200, switch_at + 64'd25000);
    addrs = '{A_STATUS, A_COMMIT, A_OPER_BASE_LO, A_OPER_CYCLE, A_OPER_GATES + 2};
    wait_time(switch_at + 64'd2000);
    void'(read_regs(addrs));
    wait_time(switch_at + 64'd42000);
    wait_quiet();
    expect_window(f, switch_at + 64'd40000, switch_at + 64'd41000, "class 3 closed in entry 1 of the new list");
    check_counters();
  endtask

  // A +90 ns correction in every clk_mem cycle for 2,000 cycles runs the time 4.5 times too fast.
  // The list below installs about 156 ns per two cycles, so its position falls behind, and the
  // segment that lags for BEHIND_LIMIT cycles starts a re-alignment. Once the loads stop, the list
  // is back in step within BEHIND_LIMIT cycles plus its re-alignment bound of about 200 cycles.
  // Catching up segment by segment from the whole lag would take about 1,500 cycles.
  task automatic sustained_correction();
    gate_list list;
    logic [63:0] stopped;
    frame_t f;
    list = new_list(now + 64'd20000, 32'd4980, 32);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd2500;
    for (int i = 1; i < 32; i++) begin
      list.gates[i] = 8'h00;
      list.interval[i] = 32'd80;
    end
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch() + 64'd5000);

    // One load in every clk_mem cycle, each 90 ns ahead of the normal step
    @(posedge clk_line);
    #1;
    repeat (2000) begin
      ts_time = now + 64'd13 + 64'd90;
      ts_load = 1'b1;
      @(posedge clk_line);
      #1;
      ts_load = 1'b0;
      ts_time = {random32(), random32()};
      @(posedge clk_line);
      #1;
    end
    stopped = now;

    // (255 + 200) clk_mem cycles are 11.7 us, then up to one list cycle for entry 0
    f = send_at(2, 5, MIN_FRAME, now + 64'(reception_ns(MIN_FRAME)) + 64'd1000);
    wait_quiet();
    if (f.first_word_cycle >= 0) begin
      $display("note: first frame %0d ns after the sustained corrections", longint'(f.first_word_time - stopped));
    end
    expect_window(f, f.release_time, stopped + 64'd18000, "list back in step after sustained corrections");
    check_counters();
  endtask

  // Word 0 of a response held by the MAC while the next read is answered. Each response must
  // carry the value of its own read, 0x1111 for the first and 0x2222 for the second.
  task automatic test_resp_stall();
    command_t commands[$];
    startup(1, random_start());
    commands.push_back(write_command(A_ADMIN_GATES + 1, 32'h1111));
    commands.push_back(write_command(A_ADMIN_GATES + 3, 32'h2222));
    void'(config_frame(commands));
    wait_quiet();
    ready_mode = 3;
    hold_word = {16'hFF00, 16'(A_ADMIN_GATES + 1)};
    for (int gap = 2; gap >= 0; gap--) begin
      for (int stall = 1; stall <= 20; stall++) begin
        stalled_reads(gap, stall);
      end
    end
    ready_mode = 0;
    check_counters();
  endtask

  task automatic stalled_reads(int gap, int stall);
    frame_t second;
    response_note = $sformatf(" (reads %0d idle beats apart, word 0 of the first held for %0d cycles)", gap, stall);
    hold_cycles = stall;
    hold_left = -1;
    read_reg(A_ADMIN_GATES + 1);
    second = read_regs('{A_ADMIN_GATES + 3});
    second.gap_before = gap;
    wait_quiet();
    if (hold_left != 0) begin
      fail($sformatf("test plan: word 0 of the first response was not held%s", response_note));
    end
    response_note = "";
  endtask

  // Gate lists whose entries are shorter than one walk of the list, every gate open. Frames must
  // start within the release bound and a read must be answered. With no list a response starts
  // about 19 line cycles after its command beat, and 60 leave room for that.
  localparam int RESPONSE_LIMIT = 60;

  task automatic test_short_list();
    int latency;
    startup(1, random_start());
    response_latency("no list", latency);
    short_round(open_list(8, 400));
    short_round(open_list(8, 600));
    short_round(open_list(8, 700));
    short_round(open_list(32, 100));
    check_counters();
  endtask

  function automatic gate_list open_list(int length, int interval);
    gate_list list;
    list = new_list(0, 32'(length * interval), length);
    for (int i = 0; i < length; i++) begin
      list.interval[i] = 32'(interval);
    end
    return list;
  endfunction

  // Line cycles from a read's command beat to the first word of its response, -1 for none
  task automatic response_latency(string what, output int latency);
    frame_t read;
    int responses_before;
    longint limit;
    latency = -1;
    responses_before = responses_seen;
    read = read_regs('{A_OPER_GATES + 1});
    wait_sent();
    limit = read.last_cycle + RESPONSE_LIMIT;
    while (responses_seen == responses_before && cycle <= limit) begin
      @(posedge clk_line);
    end
    if (responses_seen == responses_before) begin
      fail($sformatf("no response %0d line cycles after the read's command beat (%s)", RESPONSE_LIMIT, what));
      return;
    end
    latency = int'(eg_first_cycle - read.last_cycle);
    $display("note: response %0d line cycles after the read's command beat (%s)", latency, what);
  endtask

  task automatic short_round(gate_list list);
    string what;
    frame_t frames[$];
    frame_t f;
    bit stuck;
    gate_list plain;
    int latency;
    int latency_before;
    what = $sformatf("%0d entries of %0d ns, every gate open", list.length, list.interval[0]);
    list.base = now + 64'd20000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch());
    wait_cycles(200);
    $display("note: list of %s running", what);
    response_latency(what, latency);

    // Four frames of class 0, each due 3 us after its header
    latency_before = latency_count;
    latency_max = -1;
    for (int s = 0; s < 4; s++) begin
      f = send_after(s, 0, 64, 3000);
      f.uncontended = 1;
      frames.push_back(f);
    end
    wait_sent();
    wait_time(frames[3].release_time + 64'd1000);
    stuck = 0;
    foreach (frames[i]) begin
      if (frames[i].first_word_cycle < 0) begin
        fail($sformatf("%s has not left 1,000 ns after its release under a list of %s", frames[i].name(), what));
        frames[i].uncontended = 0;
        stuck = 1;
      end
    end
    if (!stuck) begin
      if (latency_count != latency_before + 4) begin
        fail($sformatf("test plan: %0d release latencies measured, not 4", latency_count - latency_before));
      end
      $display("note: largest release latency %0d line cycles", latency_max);
    end

    // Whatever waits leaves under a list of one long entry
    if (stuck || reads_out > 0) begin
      plain = open_list(1, 40000);
      plain.base = now + 64'd10000;
      write_gate_list(plain, 1);
    end
    wait_quiet();
  endtask

  // A head made due by a forward time load under a running list, and a read that waits behind a
  // frame at the load. The division of a re-alignment alone takes about 70 clk_mem cycles, so a
  // start within 120 line cycles of the load falls inside it. For a list of two entries and a
  // 40 us cycle, as here and in the small correction run, the re-alignment ends within 75 clk_mem
  // cycles, and 340 line cycles leave room for that twice over and for the release path.
  localparam int REALIGN_FLOOR = 120;
  localparam int REALIGN_CEILING = 340;

  task automatic test_load_due();
    gate_list list;
    int past[$];
    startup(1, random_start());
    list = new_list(now + 64'd20000, 32'd40000, 2);
    list.interval[0] = 32'd20000;
    list.interval[1] = 32'd20000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch() + 64'd2000);
    past = '{100, 400, 900, 1500, 2200, 3000};
    foreach (past[i]) begin
      due_at_load(past[i]);
    end
    for (int left = 20; left <= 27; left++) begin
      response_at_load(left);
    end
    check_counters();
  endtask

  task automatic due_at_load(int past);
    frame_t f;
    longint loaded;
    longint limit;
    f = send_at(14, 5, 200, now + 64'd200000);
    wait_sent();
    wait_cycles(300);
    if (f.state != F_PENDING || eg_mode != EG_IDLE) begin
      fail($sformatf("test plan: %s is not waiting on an idle egress before the load", f.name()));
    end
    jump_to(f.release_time + 64'(past));
    loaded = jump_cycle[$];
    limit = loaded + REALIGN_CEILING;
    while (f.first_word_cycle < 0 && cycle <= limit) begin
      @(posedge clk_line);
    end
    if (f.first_word_cycle < 0) begin
      fail($sformatf("%s did not start within %0d line cycles of a load %0d ns past its release", f.name(),
                     REALIGN_CEILING, past));
    end else if (f.first_word_cycle - loaded < REALIGN_FLOOR) begin
      fail($sformatf("%s started %0d line cycles after a load %0d ns past its release, during the re-alignment",
                     f.name(), f.first_word_cycle - loaded, past));
    end else begin
      $display("note: load %0d ns past the release, first word %0d line cycles after it", past,
               f.first_word_cycle - loaded);
    end
    wait_quiet();
  endtask

  // The load comes while the frame ahead of the response still has left words to send. Egress
  // asks for its next slot at 16 words left, so from 20 words left the request reaches the
  // scheduler no earlier than the clk_mem cycle that first sees the loaded time.
  task automatic response_at_load(int left);
    frame_t carrier;
    int words;
    int responses_before;
    longint loaded;
    longint started;
    longint limit;
    carrier = send_after(2, 0, 1000, reception_ns(1000) + 1500);
    words = words_of(carrier.length);
    limit = cycle + 4000;
    while (carrier.first_word_cycle < 0 && cycle < limit) begin
      @(posedge clk_line);
    end
    responses_before = responses_seen;
    read_reg(A_ID);
    while (!(eg_mode == EG_DATA && eg_frame == carrier && words - 1 - eg_word <= left + 1) && cycle < limit) begin
      @(posedge clk_line);
    end
    if (cycle >= limit || reads_out != 1 || responses_seen != responses_before) begin
      fail($sformatf("test plan: no read waiting behind %s before the load", carrier.name()));
    end
    jump_to(now + 64'd2000);
    loaded = jump_cycle[$];
    limit = loaded + REALIGN_CEILING;
    while (responses_seen == responses_before && cycle <= limit) begin
      @(posedge clk_line);
    end
    started = eg_first_cycle;
    if (responses_seen == responses_before) begin
      fail($sformatf("a read waiting at a load was not answered within %0d line cycles", REALIGN_CEILING));
    end else if (started - loaded < REALIGN_FLOOR) begin
      fail($sformatf("a response started %0d line cycles after a load with %0d words of the frame ahead left, during the re-alignment",
                     started - loaded, left));
    end else begin
      $display("note: %0d words left at the load, response %0d line cycles after it", left, started - loaded);
    end
    wait_quiet();
  endtask

  // Allocations of a stream at CELL_LIMIT while no cell is free fail as DROP_LIMIT, and those
  // of streams below the limit as DROP_NOCELL (interface specification, Checks and drops)
  task automatic test_limit_order();
    frame_t held[$];
    frame_t short_frames[$];
    frame_t f;
    logic [63:0] hold_until;
    logic [31:0] limit_before;
    logic [31:0] nocell_before;
    logic [31:0] limit_after;
    logic [31:0] nocell_after;
    int stream;
    startup(1, random_start());
    capture_reg(A_DROP_BASE + int'(R_LIMIT), limit_before);
    capture_reg(A_DROP_BASE + int'(R_NOCELL), nocell_before);

    // Streams 0 to 3 take 32 cells each, every cell of the block; reception takes about 54 us
    hold_until = now + 64'd100000;
    for (int i = 0; i < 8; i++) begin
      f = send_at(i / 2, 0, MAX_FRAME, hold_until);
      f.exact_cells = 1;
      held.push_back(f);
    end

    // Headers 60 line cycles apart, alternating between a full stream and an empty one
    for (int i = 0; i < 6; i++) begin
      stream = (i % 2 == 0) ? i / 2 : 4 + i / 2;
      f = send_after(stream, 0, 100, 20000);
      f.gap_before = 7;
      short_frames.push_back(f);
    end
    wait_sent();
    foreach (short_frames[i]) begin
      expect_dropped(short_frames[i], (i % 2 == 0) ? R_LIMIT : R_NOCELL);
    end
    wait_cycles(100);
    capture_reg(A_DROP_BASE + int'(R_LIMIT), limit_after);
    capture_reg(A_DROP_BASE + int'(R_NOCELL), nocell_after);
    if (limit_after - limit_before != 3 || nocell_after - nocell_before != 3) begin
      fail($sformatf("DROP_LIMIT rose by %0d and DROP_NOCELL by %0d, expected 3 and 3", limit_after - limit_before,
                     nocell_after - nocell_before));
    end

    // The held frames leave at their release
    wait_time(hold_until);
    for (int s = 0; s < 4; s++) begin
      release_held(s);
    end
    wait_quiet();
    check_counters();
  endtask

  // Two frames of class 1 back to back, the first one's last word held by the MAC until class 1
  // has been closed for 30 line cycles, then released in each line phase. Both frames have a word
  // sent while the class is closed, so each round adds 2 to OVERRUN.
  task automatic test_overrun_pair();
    gate_list list;
    logic [63:0] base;
    startup(1, random_start());
    list = new_list(now + 64'd20000, 32'd40000, 2);
    list.interval[0] = 32'd20000;
    list.gates[1] = 8'hFD;
    list.interval[1] = 32'd20000;
    write_gate_list(list, 1);
    wait_sent();
    base = last_switch();
    wait_time(base + 64'd1000);
    long_stall = 1;
    ready_mode = 4;
    for (int phase = 0; phase < 4; phase++) begin
      overrun_pair(base, phase);
    end
    ready_mode = 0;
    long_stall = 0;
    check_counters();
  endtask

  task automatic overrun_pair(logic [63:0] base, int phase);
    logic [63:0] cycle_start;
    frame_t first;
    frame_t second;
    logic [31:0] overrun_before;
    logic [31:0] overrun_after;
    longint limit;
    cycle_start = base + ((now + 64'd5000 - base) / 64'd40000 + 64'd1) * 64'd40000;
    capture_reg(A_OVERRUN, overrun_before);
    first = send_at(1, 1, 400, cycle_start + 64'd1000);
    second = send_at(2, 1, 64, cycle_start + 64'd1000);
    hold_frame = first;
    hold_until = cycle_start + 64'd20000 + 64'd400;
    hold_phase = phase;
    limit = cycle + 8000;
    while (second.state != F_SENT && cycle < limit) begin
      @(posedge clk_line);
    end
    if (second.state != F_SENT) begin
      fail($sformatf("test plan: %s and %s did not both leave", first.name(), second.name()));
      finish_bench();
    end
    if (ing_phase(first.done_cycle) != phase || second.first_word_cycle != first.done_cycle + 1) begin
      fail($sformatf("test plan: last word of %s in line phase %0d, and the next frame %0d cycles after it",
                     first.name(), ing_phase(first.done_cycle), second.first_word_cycle - first.done_cycle));
    end
    wait_cycles(8);
    capture_reg(A_OVERRUN, overrun_after);
    if (overrun_after - overrun_before != 2) begin
      fail($sformatf("OVERRUN rose by %0d for two frames with words sent while their class was closed, expected 2 (last word of the first in line phase %0d)",
                     overrun_after - overrun_before, phase));
    end
  endtask

  // Frames of 64 to 2,048 bytes under lists of 32 short entries, every gate open. A walk over
  // such a list ends on its step count long before its horizon, and a class that it finds open
  // in every entry never closes, so every frame must meet the release bound whatever its
  // length. Lengths go up within a round, so that a frame left waiting has no shorter frame due
  // behind it.
  task automatic test_long_short_list();
    startup(1, random_start());
    long_round(open_list(32, 100));
    long_round(open_list(32, 175));
    check_counters();
  endtask

  task automatic long_round(gate_list list);
    string what;
    int streams_used[$];
    int classes[$];
    int lengths[$];
    frame_t f;
    frame_t stuck[$];
    gate_list plain;
    int latency_before;
    what = $sformatf("%0d entries of %0d ns, every gate open", list.length, list.interval[0]);
    list.base = now + 64'd20000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch());
    wait_cycles(200);
    $display("note: list of %s running", what);

    // One frame at a time, each due 3 us after its last beat
    streams_used = '{4, 9, 17, 30};
    classes = '{0, 3, 6, 7};
    lengths = '{64, 800, 1500, MAX_FRAME};
    latency_note = $sformatf(" under a list of %s", what);
    latency_before = latency_count;
    foreach (lengths[i]) begin
      f = send_after(streams_used[i], classes[i], lengths[i], reception_ns(lengths[i]) + 3000);
      f.uncontended = 1;
      wait_sent();
      wait_time(f.release_time);
      wait_cycles(LATENCY_LIMIT + 4);
      if (f.first_word_cycle < 0) begin
        fail($sformatf("%s has not left %0d line cycles after its release under a list of %s", f.name(),
                       LATENCY_LIMIT + 4, what));
        f.uncontended = 0;
        stuck.push_back(f);
        continue;
      end
      $display("note: %s, release latency %0d line cycles", f.name(), latency_last);
      wait_quiet();
    end
    latency_note = "";
    if (stuck.size() == 0 && latency_count != latency_before + lengths.size()) begin
      fail($sformatf("test plan: %0d release latencies measured, not %0d", latency_count - latency_before,
                     lengths.size()));
    end

    // Whatever waits leaves under a list of one long entry
    if (stuck.size() > 0) begin
      plain = open_list(1, 40000);
      plain.base = now + 64'd10000;
      write_gate_list(plain, 1);
    end
    wait_quiet();
  endtask

  // Frames of class 1 released exactly as class 1 opens, or 1 to 12 ns later, with egress idle
  // and nothing else queued. The opening and the due time reach the scheduler in the same
  // clk_mem sample, so the opening must add nothing to the release path. The time steps and
  // the line phases repeat every 256 ns. The list cycle lies 149 ns past a multiple of that, so
  // over 12 openings each offset is reached in every line phase.
  localparam int OPENING_CLOSED_NS = 2600;
  localparam int OPENING_CYCLE_NS = 4245;
  localparam int OPENING_ROUNDS = 12;

  task automatic test_opening_release();
    gate_list list;
    logic [63:0] first_opening;
    logic [63:0] release_at;
    int offsets[$];
    int worst[7][4];
    int latency_before;
    int largest;
    int index;
    int phase;
    longint limit;
    string row;
    frame_t f;
    startup(1, random_start());

    // Class 1 closed in entry 0 and open in entry 1
    list = new_list(now + 64'd20000, 32'(OPENING_CYCLE_NS), 2);
    list.gates[0] = 8'hFD;
    list.interval[0] = 32'(OPENING_CLOSED_NS);
    list.interval[1] = 32'(OPENING_CYCLE_NS - OPENING_CLOSED_NS);
    write_gate_list(list, 1);
    wait_sent();
    first_opening = last_switch() + 64'(OPENING_CYCLE_NS + OPENING_CLOSED_NS);
    wait_time(last_switch() + 64'd1000);

    // One frame per opening, queued while the one before it is the only traffic
    offsets = '{0, 1, 2, 3, 5, 9, 12};
    foreach (worst[i, p]) begin
      worst[i][p] = -1;
    end
    latency_before = latency_count;
    largest = -1;
    for (int k = 0; k < OPENING_ROUNDS * offsets.size(); k++) begin
      index = k % offsets.size();
      release_at = first_opening + 64'(OPENING_CYCLE_NS) * 64'(k) + 64'(offsets[index]);
      latency_note = $sformatf(" (release %0d ns after class 1 opened)", offsets[index]);
      f = send_at(k % 4, 1, random_range(MIN_FRAME + 4, 100), release_at);
      f.uncontended = 1;
      wait_sent();
      if (f.state != F_PENDING || !before40(now + 64'd500, release_at)) begin
        fail($sformatf("test plan: %s is not queued 500 ns ahead of its release", f.name()));
      end
      wait_time(release_at);
      wait_cycles(LATENCY_LIMIT + 4);
      if (f.first_word_cycle < 0) begin
        fail($sformatf("%s has not left %0d line cycles after its release %0d ns after class 1 opened", f.name(),
                       LATENCY_LIMIT + 4, offsets[index]));
        finish_bench();
      end
      phase = ing_phase(latency_reached);
      if (latency_last > worst[index][phase]) begin
        worst[index][phase] = latency_last;
      end
      if (latency_last > largest) begin
        largest = latency_last;
      end
      limit = cycle + 2000;
      while (f.state != F_SENT && cycle < limit) begin
        @(posedge clk_line);
      end
      wait_cycles(40);
    end
    latency_note = "";
    if (latency_count != latency_before + OPENING_ROUNDS * offsets.size()) begin
      fail($sformatf("test plan: %0d release latencies measured, not %0d", latency_count - latency_before,
                     OPENING_ROUNDS * offsets.size()));
    end

    // Worst latency for each offset and line phase of the cycle that reached the release
    foreach (offsets[i]) begin
      row = "";
      for (int p = 0; p < 4; p++) begin
        row = {row, $sformatf(" %0d", worst[i][p])};
        if (worst[i][p] < 0) begin
          fail($sformatf("test plan: no release %0d ns after an opening was reached in line phase %0d", offsets[i], p));
        end
      end
      $display("note: release %0d ns after the opening, worst latency in line phases 0 to 3:%s", offsets[i], row);
    end
    $display("note: largest release latency at a gate opening %0d line cycles", largest);
    check_counters();
  endtask

`ifdef BOUNDS_PROBE

  // Bound runs. They read gate control and scheduler signals that no port shows, so they are
  // built only with BOUNDS_PROBE defined, as tests/bounds/run_bounds.sh does. Keep every such
  // reference inside this block: sign-off builds the bench without it, on the RTL and on
  // netlists that have none of these signals.

  // Re-alignment window: from the clk_mem cycle that first sees a time jump under a running list
  // to the first cycle in which synced is 1 again. Signals are sampled on the falling edge of
  // clk_mem, when the registers behind them have settled.
  longint mem_cycle = 0;
  bit realign_open = 0;
  int realign_done = 0;
  int realign_cycles = 0;
  int realign_length = -1;
  int realign_resyncs = 0;
  int realign_switches = 0;
  int realign_gate_changes = 0;
  int realign_grants = 0;
  bit realign_commit = 0;
  longint realign_lag = -1;
  longint realign_to = 0;
  logic [7:0] realign_held = 0;

  // Stale drops, each with the scheduler's own time in the cycle that decided it
  int stale_drops = 0;
  int stale_stream = -1;
  logic [39:0] stale_time = 0;
  logic [39:0] decision_time = 0;
  logic [39:0] flag_threshold = 0;
  bit threshold_armed = 0;
  longint threshold_cycle = -1;
  longint flag_cycle = -1;
  int flag_stream = -1;

  always @(negedge dut.clk_mem) begin
    logic [39:0] difference;
    mem_cycle++;

    // Re-alignment window. pick_valid and resp_grant show the decision of the cycle before, so
    // the jump cycle's own sample still shows one made on the old time.
    if (dut.u_gate_control.time_jump && dut.u_gate_control.running) begin
      realign_open = 1;
      realign_cycles = 0;
      realign_resyncs = 0;
      realign_switches = 0;
      realign_gate_changes = 0;
      realign_grants = 0;
      realign_lag = -1;
      realign_commit = dut.u_gate_control.commit_pending;
      realign_held = dut.u_gate_control.class_open;
    end else if (realign_open) begin
      realign_cycles++;
      if ((dut.u_release_scheduler.pick_valid && !dut.u_release_scheduler.pick_drop)
          || dut.u_release_scheduler.resp_grant) begin
        realign_grants++;
      end
    end
    if (realign_open) begin
      if (dut.u_gate_control.class_open != realign_held) begin
        realign_gate_changes++;
      end
      if (dut.u_gate_control.finish_resync) begin
        realign_resyncs++;
        difference = dut.u_gate_control.time_low - dut.u_gate_control.cycle_start;
        realign_lag = longint'(difference);
      end
      if (dut.u_gate_control.switch_now) begin
        realign_switches++;
      end
      if (dut.u_gate_control.synced) begin
        realign_open = 0;
        realign_length = realign_cycles;
        realign_to = cycle;
        realign_done++;
      end
    end

    // Stale drops, the first time sample at the scan's threshold, and the flag of one head
    if (dut.u_release_scheduler.pick_valid && dut.u_release_scheduler.pick_drop) begin
      stale_drops++;
      stale_stream = int'(dut.u_release_scheduler.pick_stream);
      stale_time = decision_time;
    end
    if (threshold_armed && threshold_cycle < 0) begin
      difference = dut.u_release_scheduler.time_now - flag_threshold;
      if (!difference[39]) begin
        threshold_cycle = mem_cycle;
      end
    end
    if (flag_stream >= 0 && flag_cycle < 0 && dut.u_release_scheduler.head_stale[flag_stream]) begin
      flag_cycle = mem_cycle;
    end
    decision_time = dut.u_release_scheduler.time_now;
  end

  task automatic wait_realigned(int done_before, output bit ended);
    longint limit;
    limit = cycle + 4000;
    while (realign_done == done_before && cycle < limit) begin
      @(posedge clk_line);
    end
    ended = realign_done > done_before;
  endtask

  // Re-alignment length against the table of the specification (section Gate control), for
  // four lists, each after loads that land late in a cycle and at a third of it, without and
  // with a commit pending
  task automatic test_realign_bound();
    gate_list list;
    int intervals[$];
    startup(1, random_start());
    list = new_list(0, 32'd40000, 8);
    intervals = '{3000, 7000, 4000, 6000, 5000, 2000, 8000, 5000};
    foreach (intervals[i]) begin
      list.gates[i] = (i % 2 == 0) ? 8'hD5 : 8'hAA;
      list.interval[i] = 32'(intervals[i]);
    end
    realign_list("8 entries, T = 40 us", list, 87, 157);
    realign_list("32 entries of 1,024 ns", even_list(1024), 141, 211);
    realign_list("32 entries of 200 ns", even_list(200), 180, 250);
    realign_list("32 entries of 100 ns", even_list(100), 275, 345);

    // A plain list runs for the final reads
    list = new_list(now + 64'd20000, 32'd40000, 1);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd40000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch() + 64'd2000);
    check_counters();
  endtask

  // Entries alternate, so that class_open would change at every boundary passed while catching up
  function automatic gate_list even_list(int interval);
    gate_list list;
    list = new_list(0, 32'(32 * interval), 32);
    for (int i = 0; i < 32; i++) begin
      list.gates[i] = (i % 2 == 0) ? 8'hD5 : 8'hAA;
      list.interval[i] = 32'(interval);
    end
    return list;
  endfunction

  task automatic realign_list(string name, gate_list list, int bound, int bound_commit);
    logic [63:0] base;
    logic [63:0] admin_base;
    longint period;
    longint offsets[$];
    real formula;
    int length;
    int worst;
    int worst_commit;
    period = longint'(list.cycle);
    formula = 70.0 + 2.0 * list.length * (real'(period) + 1800.0) / (real'(period) - list.length * 51.2);
    list.base = now + 64'd20000;
    write_gate_list(list, 1);
    wait_sent();
    base = last_switch();
    wait_time(base + 64'd3000);

    // The division samples the time one or two cycles after the load, so a landing 100 ns
    // before a cycle start leaves the position almost a whole cycle behind
    worst = -1;
    offsets = '{period - 100, period - 900, period / 3};
    foreach (offsets[i]) begin
      realign_once(name, base, period, offsets[i], 0, bound, length);
      if (length > worst) begin
        worst = length;
      end
    end

    // With a commit pending the division starts about 1,730 ns after the load. The commit's
    // admin base lies half a cycle off the running one, so that the switch instant found after
    // the load is not a close choice for the model.
    worst_commit = -1;
    offsets = '{period - 1800, period - 2600, period / 3};
    foreach (offsets[i]) begin
      admin_base = base - 64'(period / 2);
      commit_at_phase(admin_base, period);
      wait_cycles(250);
      realign_once(name, base, period, offsets[i], 1, bound_commit, length);
      if (length > worst_commit) begin
        worst_commit = length;
      end
      wait_time(last_switch() + 64'd1000);
      base = admin_base;
    end
    $display("BOUND C5 %s: longest re-alignment %0d cycles, bound %0d (formula %0.1f); with a commit pending %0d cycles, bound %0d",
             name, worst, bound, formula, worst_commit, bound_commit);
  endtask

  // COMMIT with a new admin base, sent when the commit's switch instant lies mid-cycle
  task automatic commit_at_phase(logic [63:0] admin_base, longint period);
    command_t commands[$];
    logic [63:0] phase;
    phase = (now + 64'd8192 - admin_base) % 64'(period);
    wait_time(now + (64'(period + period / 2) - phase) % 64'(period));
    commands.push_back(write_command(A_ADMIN_BASE_LO, admin_base[31:0]));
    commands.push_back(write_command(A_ADMIN_BASE_HI, admin_base[63:32]));
    commands.push_back(write_command(A_COMMIT, random32()));
    void'(config_frame(commands));
    wait_sent();
  endtask

  task automatic realign_once(string name, logic [63:0] base, longint period, longint offset, bit commit, int bound,
                              output int length);
    logic [63:0] landing;
    logic [63:0] phase;
    string what;
    int done_before;
    bit ended;
    landing = base + ((now + 64'd1000000 - base) / 64'(period) + 64'd1) * 64'(period) + 64'(offset);
    if (commit) begin
      phase = (landing + 64'd8192 - model.admin.base) % 64'(period);
      if (phase == 0 || phase >= 64'(period - 400)) begin
        landing -= 64'd500;
        offset -= 500;
      end
      what = $sformatf("%s with a commit pending, load %0d ns into a cycle", name, offset);
    end else begin
      what = $sformatf("%s, load %0d ns into a cycle", name, offset);
    end
    done_before = realign_done;
    jump_to(landing);
    wait_realigned(done_before, ended);
    if (!ended) begin
      fail($sformatf("%s: no re-alignment end within 2,000 clk_mem cycles, bound %0d", what, bound));
      $display("BOUND C5 %s: no end within 2,000 cycles, bound %0d", what, bound);
      length = 2000;
      return;
    end
    length = realign_length;
    $display("BOUND C5 %s: re-alignment %0d cycles, bound %0d (position %0d ns behind, at most %0d; %0d divisions, %0d switches)",
             what, length, bound, realign_lag, period + 1800, realign_resyncs, realign_switches);
    if (realign_commit != commit) begin
      fail($sformatf("test plan: %s: commit pending is %0d at the load", what, realign_commit));
    end
    if (length > bound) begin
      fail($sformatf("%s: re-alignment took %0d clk_mem cycles, over the bound of %0d", what, length, bound));
    end
    if (realign_lag > period + 1800) begin
      fail($sformatf("%s: the position started %0d ns behind the time, more than T + 1,800 ns", what, realign_lag));
    end
    if (realign_gate_changes != 0) begin
      fail($sformatf("%s: class_open changed in %0d cycles of the re-alignment", what, realign_gate_changes));
    end
    if (realign_grants != 0) begin
      fail($sformatf("%s: %0d grants during the re-alignment", what, realign_grants));
    end
  endtask

  // A stale head behind a closed gate is dropped within 2^24 ns + STREAMS clk_mem cycles + 200 ns
  // of turning stale (specification, section Scheduler)
  task automatic test_stale_bound();
    gate_list list;
    logic [63:0] release_at;
    real bound;
    longint age;
    longint worst_age;
    int scan_wait;
    int worst_wait;
    int worst_stream;
    startup(1, random_start());
    bound = 16777216.0 + real'(model.streams) * 2.0 * period_ns + 200.0;

    // Class 2 closed throughout
    list = new_list(now + 64'd12000, 32'd50000, 1);
    list.gates[0] = 8'hFB;
    list.interval[0] = 32'd50000;
    write_gate_list(list, 1);
    wait_sent();
    wait_time(last_switch() + 64'd1000);

    // Release bits 23:0 are zero, so the scan can flag the head only 2^24 ns after it turns
    // stale, and the load lands 1,500 ns before that. Every load is made at scan position 0, so
    // over the streams the head meets the scan at every phase. Odd streams move the release by
    // 2^24 ns more, so that bit 24 takes both values.
    worst_age = -1;
    worst_wait = -1;
    worst_stream = -1;
    for (int s = 0; s < model.streams; s++) begin
      release_at = (((now + 64'd20000) >> 24) + 64'd1 + 64'(s % 2)) << 24;
      stale_head(s, release_at, release_at + FAR_NS + 64'd16777216 - 64'd1500, bound, age, scan_wait);
      if (age > worst_age) begin
        worst_age = age;
        worst_stream = s;
      end
      if (scan_wait > worst_wait) begin
        worst_wait = scan_wait;
      end
    end
    $display("BOUND C6 stale head behind a closed gate: dropped at most %0d ns after it turned stale (stream %0d), bound %0.1f; 2^24 ns + %0d ns, longest scan wait %0d cycles",
             worst_age, worst_stream, bound, worst_age - 16777216, worst_wait);

    // A head that turns stale 3,000 ns after the load, and may be flagged 1,000 ns after that
    release_at = ((((now + 64'd20000) >> 24) + 64'd1) << 24) + 64'd16777216 - 64'd1000;
    stale_head(5, release_at, release_at + FAR_NS - 64'd3000, bound, age, scan_wait);
    $display("BOUND C6 head turning stale in the run: dropped %0d ns after it turned stale, bound 0 to %0.1f",
             age, bound);
    if (age < 0) begin
      fail($sformatf("stale head dropped %0d ns before it turned stale", -age));
    end
    check_counters();
  endtask

  task automatic stale_head(int stream, logic [63:0] release_at, logic [63:0] landing, real bound, output longint age,
                            output int scan_wait);
    frame_t f;
    logic [39:0] stale_at;
    logic [39:0] difference;
    int drops_before;
    longint limit;
    f = send_at(stream, 2, 100, release_at);
    wait_sent();
    wait_cycles(60);
    if (f.state != F_PENDING) begin
      fail($sformatf("test plan: %s is not queued", f.name()));
    end

    // The scan flags a head once time bits 39:24 exceed its release bits 39:24 by 2^14 + 1
    stale_at = release_at[39:0] + 40'(FAR_NS);
    flag_threshold = {release_at[39:24] + 16'h4001, 24'd0};
    threshold_cycle = -1;
    flag_cycle = -1;
    flag_stream = stream;
    threshold_armed = 1;
    @(negedge dut.clk_mem);
    while (dut.u_release_scheduler.scan_stream != 0) begin
      @(negedge dut.clk_mem);
    end
    drops_before = stale_drops;
    jump_to(landing);
    limit = cycle + 2000;
    while (stale_drops == drops_before && cycle < limit) begin
      @(posedge clk_line);
    end
    threshold_armed = 0;
    flag_stream = -1;
    if (stale_drops == drops_before) begin
      fail($sformatf("%s was not dropped within 2,000 line cycles of the load", f.name()));
      $display("BOUND C6 %s: not dropped within 2,000 line cycles, bound %0.1f ns", f.name(), bound);
      finish_bench();
    end
    if (stale_stream != stream) begin
      fail($sformatf("test plan: stream %0d was dropped instead of stream %0d", stale_stream, stream));
    end
    difference = stale_time - stale_at;
    age = $signed(difference);
    scan_wait = (threshold_cycle >= 0 && flag_cycle >= 0) ? int'(flag_cycle - threshold_cycle) : -1;
    $display("stale head on stream %0d: dropped %0d ns after it turned stale, flagged %0d cycles after the threshold",
             stream, age, scan_wait);
    if (real'(age) > bound) begin
      fail($sformatf("%s dropped %0d ns after it turned stale, over %0.1f ns", f.name(), age, bound));
    end
    f.state = F_DROPPED;
    f.reason = R_STALE;
    f.last_cycle = cycle;
    model.count(R_STALE);
  endtask

  // Gate state held through a re-alignment (specification, section Gate control): a frame sent
  // across a forward load into its closed window, frames and a read behind it, and a head that
  // the load itself makes due while egress is idle
  task automatic test_realign_hold();
    gate_list list;
    logic [63:0] base;
    logic [63:0] cycle_start;
    logic [63:0] landing;
    frame_t crossing;
    frame_t waiting[$];
    frame_t made_due;
    logic [31:0] overrun;
    longint limit;
    longint jumped;
    int words_left;
    int responses_before;
    int done_before;
    bit ended;
    startup(1, random_start());

    // Class 3 open in entry 0 and closed in entry 1
    list = new_list(now + 64'd20000, 32'd40000, 2);
    list.gates[0] = 8'hFF;
    list.interval[0] = 32'd20000;
    list.gates[1] = 8'hF7;
    list.interval[1] = 32'd20000;
    write_gate_list(list, 1);
    wait_sent();
    base = last_switch();
    cycle_start = base + 64'd40000;

    // A 1,000-byte frame of class 3 leaves in entry 0, and two frames of class 0 and a read wait
    crossing = send_at(1, 3, 1000, cycle_start + 64'd5000);
    waiting.push_back(send_at(2, 0, 100, cycle_start + 64'd5500));
    waiting.push_back(send_at(3, 0, 100, cycle_start + 64'd5600));
    limit = cycle + 8000;
    while (crossing.first_word_cycle < 0 && cycle < limit) begin
      @(posedge clk_line);
    end
    read_reg(A_ID);
    while (!(eg_mode == EG_DATA && eg_frame == crossing && eg_word >= 150) && cycle < limit) begin
      @(posedge clk_line);
    end
    if (cycle >= limit) begin
      fail($sformatf("test plan: %s was not on its way out before the load", crossing.name()));
      finish_bench();
    end

    // Load into entry 1 of a later cycle, about 100 words before the frame ends
    landing = base + ((now + 64'd1000000 - base) / 64'd40000) * 64'd40000 + 64'd30000;
    if (model.gates.open_at(3, landing)) begin
      fail("test plan: class 3 is open at the loaded time");
    end
    words_left = words_of(crossing.length) - eg_word;
    responses_before = responses_seen;
    done_before = realign_done;
    jump_to(landing);
    jumped = jump_cycle[$];
    wait_realigned(done_before, ended);
    if (!ended) begin
      fail("no re-alignment end within 2,000 clk_mem cycles of the load");
      finish_bench();
    end
    $display("BOUND C8 load under a frame: %0d cycles of re-alignment, class_open changed in %0d, %0d grants and %0d starts in it, expected none",
             realign_length, realign_gate_changes, realign_grants, eg_first_cycle >= jumped ? 1 : 0);
    if (crossing.done_cycle < 0 || crossing.done_cycle > realign_to) begin
      fail($sformatf("test plan: %s did not end inside the re-alignment", crossing.name()));
    end
    if (realign_gate_changes != 0) begin
      fail($sformatf("class_open changed in %0d cycles of the re-alignment", realign_gate_changes));
    end
    if (realign_grants != 0) begin
      fail($sformatf("%0d grants during the re-alignment", realign_grants));
    end
    if (eg_first_cycle >= jumped || responses_seen != responses_before) begin
      fail("a frame or response started on egress during the re-alignment");
    end
    wait_quiet();
    foreach (waiting[i]) begin
      if (waiting[i].first_word_cycle >= 0 && waiting[i].first_word_cycle <= realign_to) begin
        fail($sformatf("%s started during the re-alignment", waiting[i].name()));
      end
    end
    if (responses_seen != responses_before + 1) begin
      fail("the read waiting through the re-alignment was not answered after it");
    end
    capture_reg(A_OVERRUN, overrun);
    $display("BOUND C8 frame sent across a load into its closed window: %0d of %0d words after the load, OVERRUN %0d, expected 0",
             words_left, words_of(crossing.length), overrun);
    if (overrun != 0) begin
      fail($sformatf("OVERRUN is %0d after a frame that a forward load moved into its closed window", overrun));
    end

    // A head of class 3 waits, not yet due, while egress is idle; the load makes it due in entry 1
    cycle_start = base + ((now + 64'd3000 - base) / 64'd40000 + 64'd1) * 64'd40000;
    made_due = send_at(4, 3, 200, cycle_start + 64'd15000);
    wait_time(cycle_start + 64'd5000);
    if (made_due.state != F_PENDING || eg_mode != EG_IDLE) begin
      fail("test plan: the head is not waiting on an idle egress before the load");
    end
    landing = base + ((now + 64'd1000000 - base) / 64'd40000) * 64'd40000 + 64'd30000;
    done_before = realign_done;
    jump_to(landing);
    jumped = jump_cycle[$];
    wait_realigned(done_before, ended);
    if (!ended) begin
      fail("no re-alignment end within 2,000 clk_mem cycles of the load");
      finish_bench();
    end
    wait_cycles(40);
    $display("BOUND C8 head made due by the load: first word %0d line cycles after the load, re-alignment over after %0d; %0d grants in it, expected none",
             made_due.first_word_cycle < 0 ? -1 : made_due.first_word_cycle - jumped, realign_to - jumped, realign_grants);
    if (made_due.first_word_cycle >= 0 && made_due.first_word_cycle <= realign_to) begin
      fail($sformatf("%s started %0d line cycles after a load, during the re-alignment", made_due.name(),
                     made_due.first_word_cycle - jumped));
    end
    if (realign_grants != 0) begin
      fail($sformatf("%0d grants during the re-alignment after the load under an idle egress", realign_grants));
    end
    wait_quiet();
    check_counters();
  endtask

`else

  // Without BOUNDS_PROBE the bound runs cannot see what they measure, so they fail
  task automatic test_realign_bound();
    fail("this run reads internal signals and is built with BOUNDS_PROBE (tests/bounds/run_bounds.sh)");
  endtask

  task automatic test_stale_bound();
    fail("this run reads internal signals and is built with BOUNDS_PROBE (tests/bounds/run_bounds.sh)");
  endtask

  task automatic test_realign_hold();
    fail("this run reads internal signals and is built with BOUNDS_PROBE (tests/bounds/run_bounds.sh)");
  endtask

`endif

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run took too long");
    finish_bench();
  end

  initial begin
    model = new();
    foreach (time_ring[i]) begin
      time_ring[i] = 0;
      time_ring_valid[i] = 0;
      calm_ring[i] = 0;
      level_ring[i] = 0;
    end
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    ts_load = 1'b0;
    ts_time = 0;
    eg_ready = 1'b1;
    ing_valid = 1'b0;
    ing_data = 0;
    ing_be = 0;
    ing_sop = 0;
    ing_eop = 0;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    $display("test %s, seed %0d, clk_line period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "config": test_config();
      "drops": test_drops();
      "gates": test_gates();
      "responses": test_responses();
      "resets": test_resets();
      // sign-off takes twelve bench runs, so the mid-frame scan entry goes ahead of the alignment test
      "alignment": begin
        test_scan_mid_frame();
        test_alignment();
      end
      "traffic": test_traffic();
      "commit_before_time": test_commit_before_time();
      "stale_back": test_stale_back();
      "small_correction": test_small_correction();
      "scan_mid_frame": test_scan_mid_frame();
      "realign_bound": test_realign_bound();
      "stale_bound": test_stale_bound();
      "realign_hold": test_realign_hold();
      "resp_stall": test_resp_stall();
      "short_list": test_short_list();
      "load_due": test_load_due();
      "limit_order": test_limit_order();
      "overrun_pair": test_overrun_pair();
      "long_short_list": test_long_short_list();
      "opening_release": test_opening_release();
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    drain_model_errors();
    $display("%0d cycles, %0d words out in %0d frames and %0d responses, %0d earlier releases looked at",
             cycle, words_seen, frames_seen, responses_seen, selection_compares);
    finish_bench();
  end

endmodule

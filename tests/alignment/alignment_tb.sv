`timescale 1ns/1ps

// A netlist with layout delays widens the phase tolerance (-DTIMING_TOLERANCE=0.6)
`ifndef TIMING_TOLERANCE
`define TIMING_TOLERANCE 0.05
`endif

// Phase lengths of one divided clock
module phase_monitor #(
  parameter NAME = "clk",
  parameter real HIGH = 6.4,
  parameter real LOW = 19.2
) (
  input logic clk,
  input logic armed,
  input logic test_mode,
  input logic stop
);

  localparam real TOLERANCE = `TIMING_TOLERANCE;
  localparam real SCAN_HIGH = 20.0;

  real last_edge = -1.0;
  real length;
  string message;
  logic began_in_test = 1'b0;
  logic stop_seen = 1'b0;
  logic functional_high = 1'b0;
  int errors = 0;
  int phases = 0;
  real min_high = 1.0e9;
  real max_high = 0.0;
  real min_low = 1.0e9;
  real max_low = 0.0;

  task automatic complain(input string text);
    if (errors < 8) begin
      $display("ERROR %0.3f ns: %0s %0s", $realtime, NAME, text);
    end
    errors++;
  endtask

  function automatic bit near(input real a, input real b);
    return a - b < TOLERANCE && b - a < TOLERANCE;
  endfunction

  always @(posedge stop) begin
    stop_seen = 1'b1;
  end

  always @(clk) begin
    length = $realtime - last_edge;
    if (armed && clk !== 1'b0 && clk !== 1'b1) begin
      $sformat(message, "is %b", clk);
      complain(message);
    end else if (armed && last_edge >= 0.0) begin
      phases++;

      // high phase ends: a clk_line pulse, or a scan_clk pulse in and around test mode
      if (clk == 1'b0) begin
        if (!began_in_test && !test_mode) begin
          min_high = (length < min_high) ? length : min_high;
          max_high = (length > max_high) ? length : max_high;
          if (!near(length, HIGH)) begin
            $sformat(message, "high for %0.3f ns", length);
            complain(message);
          end
        end else if (!near(length, HIGH) && !near(length, SCAN_HIGH)) begin
          $sformat(message, "high for %0.3f ns around test mode", length);
          complain(message);
        end
        functional_high = !began_in_test && !test_mode;
      end

      // Low phase ends. It is never shorter than a clk_line half period, and while the
      // clocks run it is exact; only a block reset or test mode may stretch it.
      if (clk == 1'b1) begin
        if (length < HIGH - TOLERANCE) begin
          $sformat(message, "low for %0.3f ns", length);
          complain(message);
        end else if (functional_high && !stop_seen && !test_mode) begin
          min_low = (length < min_low) ? length : min_low;
          max_low = (length > max_low) ? length : max_low;
          if (!near(length, LOW)) begin
            $sformat(message, "low for %0.3f ns while running", length);
            complain(message);
          end
        end
      end
    end
    last_edge = $realtime;
    began_in_test = test_mode;
    stop_seen = stop;
  end

endmodule

// One dividing gate output of a netlist. No phase may be shorter than a clk_line half
// period, and every rise is reported to the testbench for the spread of its edge. A unit
// gate (STRICT 0) takes its unit's enable, which four-state simulation leaves unknown
// where registers are never reset, so its unknown phases are skipped rather than judged.
module gate_monitor #(
  parameter real HIGH = 6.4,
  parameter real TOLERANCE = 0.05,
  parameter bit STRICT = 1'b1
) (
  input logic clk,
  input logic armed
);

  real last_edge = -1.0;
  real length;
  logic last_value = 1'bx;

  always @(clk) begin
    length = $realtime - last_edge;
    if (clk !== 1'b0 && clk !== 1'b1) begin
      if (armed && STRICT) begin
        alignment_tb.gate_complain($sformatf("%m is %b", clk));
      end
    end else if (armed && last_edge >= 0.0 && last_value !== 1'bx && length < HIGH - TOLERANCE) begin
      alignment_tb.gate_complain($sformatf("%m %0s for %0.3f ns", clk ? "low" : "high", length));
    end
    if (clk === 1'b1 && last_value === 1'b0) begin
      alignment_tb.gate_rose();
    end
    last_edge = $realtime;
    last_value = clk;
  end

endmodule

module alignment_tb;

  localparam real LINE_PERIOD = 12.8;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE = `TIMING_TOLERANCE;

  // The last clk_line edge after rst_line_n falls at which a divided clock may still
  // rise: two synchronizer flops, then one edge that moves the counter to its hold state.
  localparam int STOP_EDGE = 3;

  // A netlist adds gate delays between the clk_line or scan_clk pin and the gate outputs
`ifdef NETLIST_PROBES
  localparam real EDGE_WINDOW = 6.0;
`else
  localparam real EDGE_WINDOW = TOLERANCE;
`endif

  logic clk_line = 1'b0;
  logic rst_line_n;
  logic rst_mem_n;
  logic rst_ing_n;
  logic [63:0] ts_time;
  logic ts_load;
  logic scan_clk;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic test_mode;
  logic [127:0] ing_data;
  logic [15:0] ing_be;
  logic ing_sop;
  logic ing_eop;
  logic ing_valid;
  wire ing_ready;
  wire clk_ing_o;
  wire [31:0] eg_data;
  wire [3:0] eg_ctl;
  wire eg_valid;
  logic eg_ready;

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

  // Gate outputs, gate enables and domain reset nets. The runner writes the netlist's
  // assignments from the cells u_clock_reset/u_mem_gate/u_cell, u_ing_gate/u_cell and the
  // reset muxes.
  wire probe_mem;
  wire probe_ing;
  wire probe_mem_divide;
  wire probe_ing_divide;
  wire probe_mem_rst_n;
  wire probe_ing_rst_n;
`ifdef NETLIST_PROBES
  `include "probes.svh"
`else
  assign probe_mem = dut.u_clock_reset.u_mem_gate.u_cell.GCLK;
  assign probe_ing = dut.u_clock_reset.u_ing_gate.u_cell.GCLK;
  assign probe_mem_divide = dut.u_clock_reset.u_mem_gate.u_cell.GATE;
  assign probe_ing_divide = dut.u_clock_reset.u_ing_gate.u_cell.GATE;
  assign probe_mem_rst_n = dut.u_clock_reset.mem_rst_n;
  assign probe_ing_rst_n = dut.u_clock_reset.ing_rst_n;
`endif

  always #(LINE_PERIOD / 2) clk_line = ~clk_line;

  logic armed = 1'b0;
  wire stop = !rst_line_n || test_mode;

  // The monitors see test_mode as the gate outputs do, after the tree's insertion delay, so
  // that a scan pulse launched just before scan exit still counts as one.
  wire monitor_test_mode;
`ifdef NETLIST_PROBES
  assign #(EDGE_WINDOW) monitor_test_mode = test_mode;
`else
  assign monitor_test_mode = test_mode;
`endif

  // layout delays from the runner
`ifdef SDF_FILE
  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end
`endif

  phase_monitor #(.NAME("clk_mem"), .HIGH(LINE_PERIOD / 2), .LOW(LINE_PERIOD * 1.5)) u_mem_monitor (
    .clk       (probe_mem),
    .armed     (armed),
    .test_mode (monitor_test_mode),
    .stop      (stop)
  );

  phase_monitor #(.NAME("clk_ing"), .HIGH(LINE_PERIOD / 2), .LOW(LINE_PERIOD * 3.5)) u_ing_monitor (
    .clk       (probe_ing),
    .armed     (armed),
    .test_mode (monitor_test_mode),
    .stop      (stop)
  );

  phase_monitor #(.NAME("clk_ing_o"), .HIGH(LINE_PERIOD / 2), .LOW(LINE_PERIOD * 3.5)) u_port_monitor (
    .clk       (clk_ing_o),
    .armed     (armed),
    .test_mode (monitor_test_mode),
    .stop      (stop)
  );

  int errors = 0;

  task automatic complain(input string text);
    if (errors < 12) begin
      $display("ERROR %0.3f ns: %0s", $realtime, text);
    end
    errors++;
  endtask

  // Edge log. Each rise is given the index of the clk_line edge that made it.
  int line_edges = 0;
  real line_rise = -100.0;
  real scan_rise = -100.0;
  int mem_edge = -1;
  int ing_edge = -1;
  int port_edge = -1;
  int mem_rst_edge = -1;
  int ing_rst_edge = -1;
  int mem_first_edge = -1;
  int ing_first_edge = -1;
  int reset_fall_edge = -1;
  int last_stop_pulse = 0;
  int checked_edges = 0;

  always @(posedge clk_line) begin
    line_edges++;
    line_rise = $realtime;
  end

  int scan_edges = 0;

  always @(posedge scan_clk) begin
    scan_edges++;
    scan_rise = $realtime;
  end

  task automatic rise_seen(input string name, inout int edge_index);
    real since_line;
    real since_scan;
    since_line = $realtime - line_rise;
    since_scan = $realtime - scan_rise;
    if (armed && since_line > EDGE_WINDOW && since_scan > EDGE_WINDOW) begin
      complain($sformatf("%0s rose %0.3f ns after clk_line and %0.3f ns after scan_clk", name, since_line,
                         since_scan));
    end
    edge_index = line_edges;
  endtask

  // Rises of every dividing gate, grouped by the clk_line edge and the scan_clk edge before them
  localparam real SPREAD_LIMIT = 0.6;
  int gate_count = 0;
  int line_key = -1;
  int scan_key = -1;
  real line_first;
  real line_last;
  real scan_first;
  real scan_last;
  real line_spread_max = 0.0;
  real scan_spread_max = 0.0;
  int line_spreads = 0;
  int scan_spreads = 0;

  task automatic gate_complain(input string text);
    complain(text);
  endtask

  task automatic gate_rose();
    real since_line;
    real since_scan;
    since_line = $realtime - line_rise;
    since_scan = $realtime - scan_rise;
    if (armed && since_line > EDGE_WINDOW && since_scan > EDGE_WINDOW) begin
      complain($sformatf("a dividing gate rose %0.3f ns after clk_line and %0.3f ns after scan_clk", since_line,
                         since_scan));
    end
    if (line_key != line_edges) begin
      line_key = line_edges;
      line_first = $realtime;
    end
    line_last = $realtime;
    if (scan_key != scan_edges) begin
      scan_key = scan_edges;
      scan_first = $realtime;
    end
    scan_last = $realtime;
  endtask

  task automatic judge_spread(input string root, input real first, input real last, inout real largest,
                              inout int judged);
    judged++;
    if (last - first > largest) begin
      largest = last - first;
    end
    if (last - first > SPREAD_LIMIT) begin
      complain($sformatf("dividing gates rose %0.3f ns apart after one %0s edge (from %0.3f to %0.3f ns)",
                         last - first, root, first, last));
    end
  endtask

  // a gate_monitor on every dividing gate of the netlist, listed by the runner
`ifdef GATE_SPREAD
  `include "gates.svh"
`endif

  always @(posedge probe_mem) begin
    rise_seen("clk_mem", mem_edge);
    if (mem_first_edge < 0) begin
      mem_first_edge = line_edges;
    end
  end

  always @(posedge probe_ing) begin
    rise_seen("clk_ing", ing_edge);
    if (ing_first_edge < 0) begin
      ing_first_edge = line_edges;
    end
  end

  always @(posedge clk_ing_o) begin
    rise_seen("clk_ing_o", port_edge);
  end

  // A block reset clears the domain reset nets at once, so only their other changes count
  always @(probe_mem_rst_n) begin
    if (rst_line_n) begin
      mem_rst_edge = line_edges;
    end
  end

  always @(probe_ing_rst_n) begin
    if (rst_line_n) begin
      ing_rst_edge = line_edges;
    end
  end

  always @(negedge rst_line_n) begin
    reset_fall_edge = line_edges;
    last_stop_pulse = 0;
  end

  // Checks at each clk_line edge, once the gates have answered it. The enables are read
  // as the gates' latches hold them, just before the edge. Functional mode only: test
  // mode and the two edges after it, while the root mux hands back to clk_line.
  logic mem_divide_before;
  logic ing_divide_before;
  int functional_edges = 0;

  always @(posedge clk_line) begin
    int edge_index;
    bit mem_rose;
    bit ing_rose;
    bit port_rose;
    edge_index = line_edges;
    mem_divide_before = probe_mem_divide;
    ing_divide_before = probe_ing_divide;
    functional_edges = test_mode ? 0 : functional_edges + 1;
    #(EDGE_WINDOW);
    mem_rose = mem_edge == edge_index;
    ing_rose = ing_edge == edge_index;
    port_rose = port_edge == edge_index;
    if (armed && functional_edges > 2 && !test_mode) begin
      checked_edges++;
      if (gate_count > 0 && line_key == line_edges) begin
        judge_spread("clk_line", line_first, line_last, line_spread_max, line_spreads);
      end
      if (mem_divide_before !== mem_rose) begin
        complain($sformatf("mem_divide was %b before a clk_line edge at which clk_mem %0s", mem_divide_before,
                           mem_rose ? "rose" : "did not rise"));
      end
      if (ing_divide_before !== ing_rose) begin
        complain($sformatf("ing_divide was %b before a clk_line edge at which clk_ing %0s", ing_divide_before,
                           ing_rose ? "rose" : "did not rise"));
      end
      if (ing_rose && !mem_rose) begin
        complain("clk_ing rose without clk_mem");
      end
      if (port_rose != ing_rose) begin
        complain("clk_ing_o and clk_ing rose apart");
      end
      if (mem_rst_edge == edge_index && (mem_rose || ing_rose)) begin
        complain("the memory domain reset changed at a divided-clock edge");
      end
      if (ing_rst_edge == edge_index && (mem_rose || ing_rose)) begin
        complain("the ingress domain reset changed at a divided-clock edge");
      end

      // block reset: nothing from the stop edge until release
      if (!rst_line_n && reset_fall_edge >= 0 && (mem_rose || ing_rose || port_rose)) begin
        last_stop_pulse = edge_index - reset_fall_edge;
        if (edge_index - reset_fall_edge > STOP_EDGE) begin
          complain($sformatf("a divided clock rose at clk_line edge %0d after rst_line_n fell",
                             edge_index - reset_fall_edge));
        end
      end
    end
  end

  // Shift and capture: every scan_clk pulse reaches all three domains
  logic scan_judge = 1'b0;
  int shift_pulses = 0;
  int capture_pulses = 0;

  always @(posedge scan_clk) begin
    real rise_at;
    bit capture;
    rise_at = $realtime;
    capture = !scan_en;
    if (scan_judge) begin
      #(EDGE_WINDOW);
      if (probe_mem !== 1'b1 || probe_ing !== 1'b1 || clk_ing_o !== 1'b1) begin
        complain($sformatf("scan_clk pulse at %0.3f ns in %0s: clk_mem %b clk_ing %b clk_ing_o %b", rise_at,
                           capture ? "capture" : "shift", probe_mem, probe_ing, clk_ing_o));
      end
      if (gate_count > 0 && scan_key == scan_edges) begin
        judge_spread("scan_clk", scan_first, scan_last, scan_spread_max, scan_spreads);
      end
      if (capture) begin
        capture_pulses++;
      end else begin
        shift_pulses++;
      end
    end
  end

  // Events: after a block reset or scan exit the first clk_mem and clk_ing rises must share
  // a clk_line edge. Across a domain reset the clocks run on, and the edge checks above judge it.
  int event_edge;
  int errors_before;

  function automatic int all_errors();
    return errors + u_mem_monitor.errors + u_ing_monitor.errors + u_port_monitor.errors;
  endfunction

  task automatic start_event();
    event_edge = line_edges;
    errors_before = all_errors();
    mem_first_edge = -1;
    ing_first_edge = -1;
  endtask

  task automatic finish_event(input string name, input string note = "", input bit running = 0);
    string verdict;
    repeat (24) @(posedge clk_line);
    #(EDGE_WINDOW);
    verdict = "ok";
    if (mem_first_edge < 0 || ing_first_edge < 0) begin
      verdict = "FAIL no rise";
      errors++;
    end else if (mem_first_edge != ing_first_edge && !running) begin
      verdict = "FAIL apart";
      errors++;
    end else if (all_errors() != errors_before) begin
      verdict = "FAIL check";
    end
    $display("%-26s %8d %8d %8s  %0s", name, mem_first_edge - event_edge, ing_first_edge - event_edge, note,
             verdict);
  endtask

  // Block reset asserted offset ns after the clk_line edge that is phase edges after a clk_ing_o rise
  task automatic block_reset(input int phase, input real offset);
    string name;
    string note;
    @(posedge clk_ing_o);
    repeat (phase) @(posedge clk_line);
    #(offset);
    rst_line_n = 1'b0;
    repeat (16) @(posedge clk_line);
    #(1.0 + offset / 4.0);
    note = $sformatf("%0d", last_stop_pulse);
    rst_line_n = 1'b1;
    start_event();
    $sformat(name, "block reset %0d %4.1f", phase, offset);
    finish_event(name, note);
  endtask

  // A domain reset alone: the clocks run on unbroken and stay aligned
  task automatic domain_reset(input bit memory, input int phase, input real offset);
    string name;
    @(posedge clk_ing_o);
    repeat (phase) @(posedge clk_line);
    #(offset);
    if (memory) begin
      rst_mem_n = 1'b0;
    end else begin
      rst_ing_n = 1'b0;
    end
    repeat (16) @(posedge clk_line);
    #(offset);
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    start_event();
    $sformat(name, "%0s %0d %4.1f", memory ? "rst_mem_n" : "rst_ing_n", phase, offset);
    repeat (12) @(posedge clk_line);
    finish_event(name, $sformatf("%0d", (memory ? mem_rst_edge : ing_rst_edge) - event_edge), 1);
  endtask

  // Scan entry, shift, capture and exit. test_mode falls line_offset after a clk_line rise
  // and scan_offset after a scan_clk rise. scan_clk runs from ten pulses before the exit
  // to four after it and then stops low; pulses 3 to 7 shift and 8 and 9 capture.
  task automatic scan_exit(input real line_offset, input real scan_offset);
    real exit_time;
    real first_rise;
    string name;
    @(posedge clk_line);
    #(line_offset / 3.0);
    exit_time = line_rise + 40 * LINE_PERIOD + line_offset;
    first_rise = exit_time - scan_offset - 10 * SCAN_PERIOD;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      begin
        #(first_rise - $realtime);
        for (int pulse = 0; pulse < 15; pulse++) begin
          scan_judge = pulse >= 3 && pulse <= 9;
          scan_clk = 1'b1;
          #(SCAN_PERIOD / 2);
          scan_clk = 1'b0;
          if (pulse == 7) begin
            #(SCAN_PERIOD / 4);
            scan_en = 1'b0;
            #(SCAN_PERIOD / 4);
          end else begin
            #(SCAN_PERIOD / 2);
          end
        end
        scan_judge = 1'b0;
      end
      begin
        #(exit_time - $realtime);
        test_mode = 1'b0;
`ifdef NETLIST_PROBES
        // the last scan pulse may still be on its way through the tree
        #(EDGE_WINDOW);
`endif
        start_event();
      end
    join
    $sformat(name, "scan exit %4.1f %4.1f", line_offset, scan_offset);
    finish_event(name);
  endtask

  real rise_time;
  real port_high;
  real line_offsets[3] = '{0.3, 6.1, 12.5};
  real scan_offsets[9] = '{0.3, 1.0, 2.0, 3.0, 10.0, 19.7, 20.3, 30.0, 39.7};

  initial begin
    rst_line_n <= 1'b0;
    rst_mem_n <= 1'b0;
    rst_ing_n <= 1'b0;
    ts_time <= 64'd0;
    ts_load <= 1'b0;
    scan_clk <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= 8'd0;
    test_mode <= 1'b0;
    ing_data <= 128'd0;
    ing_be <= 16'd0;
    ing_sop <= 1'b0;
    ing_eop <= 1'b0;
    ing_valid <= 1'b0;
    eg_ready <= 1'b1;
    repeat (16) @(posedge clk_line);
    armed = 1'b1;

    $display("%-26s %8s %8s %8s  %0s", "event", "clk_mem", "clk_ing", "stop/net", "result");

    // first release
    #3.1;
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    start_event();
    finish_event("reset release");

    // reset 0.3 ns after clk_ing_o rises: its high phase must complete
    @(posedge clk_ing_o);
    rise_time = $realtime;
    #0.3;
    rst_line_n = 1'b0;
    @(negedge clk_ing_o);
    port_high = $realtime - rise_time;
    repeat (16) @(posedge clk_line);
    #9.0;
    rst_line_n = 1'b1;
    start_event();
    finish_event("reset at clk_ing_o+0.3", $sformatf("%0d", last_stop_pulse));
    if (port_high < LINE_PERIOD / 2 - TOLERANCE || port_high > LINE_PERIOD / 2 + TOLERANCE) begin
      complain($sformatf("clk_ing_o high for %0.3f ns after reset 0.3 ns into it", port_high));
    end

    // block reset at each counter phase and at several points of the clk_line cycle
    for (int phase = 0; phase < 4; phase++) begin
      block_reset(phase, 0.3);
      block_reset(phase, 6.1);
      block_reset(phase, 12.5);
    end

    // domain resets alone
    for (int phase = 0; phase < 4; phase++) begin
      domain_reset(1, phase, 0.3 + 3.0 * phase);
      domain_reset(0, phase, 12.5 - 3.0 * phase);
    end

    // scan exits
    foreach (line_offsets[i]) begin
      foreach (scan_offsets[j]) begin
        scan_exit(line_offsets[i], scan_offsets[j]);
      end
    end
    repeat (16) @(posedge clk_line);

    $display("%-10s %7s %9s %9s %9s %9s %7s", "clock", "phases", "high min", "high max",
             "low min", "low max", "errors");
    $display("%-10s %7d %9.3f %9.3f %9.3f %9.3f %7d", "clk_mem", u_mem_monitor.phases,
             u_mem_monitor.min_high, u_mem_monitor.max_high, u_mem_monitor.min_low,
             u_mem_monitor.max_low, u_mem_monitor.errors);
    $display("%-10s %7d %9.3f %9.3f %9.3f %9.3f %7d", "clk_ing", u_ing_monitor.phases,
             u_ing_monitor.min_high, u_ing_monitor.max_high, u_ing_monitor.min_low,
             u_ing_monitor.max_low, u_ing_monitor.errors);
    $display("%-10s %7d %9.3f %9.3f %9.3f %9.3f %7d", "clk_ing_o", u_port_monitor.phases,
             u_port_monitor.min_high, u_port_monitor.max_high, u_port_monitor.min_low,
             u_port_monitor.max_low, u_port_monitor.errors);
    $display("functional edges checked %0d, scan pulses checked %0d in shift and %0d in capture",
             checked_edges, shift_pulses, capture_pulses);

    // a check that saw nothing has not passed
    if (checked_edges < 1000 || shift_pulses == 0 || capture_pulses == 0) begin
      complain("too few edges or scan pulses were checked");
    end
    if (gate_count > 0) begin
      $display("%0d dividing gates, largest spread %0.3f ns over %0d clk_line edges and %0.3f ns over %0d scan_clk edges",
               gate_count, line_spread_max, line_spreads, scan_spread_max, scan_spreads);
      if (line_spreads < 500 || scan_spreads == 0) begin
        complain("too few gate edges were judged");
      end
    end

    if (all_errors() == 0) begin
      $display("ALIGNMENT PASS");
    end else begin
      $display("ALIGNMENT FAIL %0d errors", all_errors());
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ALIGNMENT FAIL watchdog");
    $finish;
  end

endmodule

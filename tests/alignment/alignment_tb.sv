`timescale 1ns/1ps

// Phase lengths of one divided clock
module phase_monitor #(
  parameter NAME = "clk",
  parameter real NOMINAL = 12.8
) (
  input logic clk,
  input logic armed,
  input logic test_mode,
  input logic stopped
);

  localparam real TOLERANCE = 0.05;
  localparam real SCAN_HALF = 20.0;

  real last_edge = -1.0;
  real length;
  string message;
  logic began_in_test = 1'b0;
  logic saw_stop = 1'b0;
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

  always @(posedge stopped) begin
    saw_stop = 1'b1;
  end

  always @(clk) begin
    length = $realtime - last_edge;
    if (armed && clk !== 1'b0 && clk !== 1'b1) begin
      $sformat(message, "is %b", clk);
      complain(message);
    end else if (armed && !test_mode && last_edge >= 0.0) begin
      phases++;

      // high phase ends
      if (clk == 1'b0) begin
        if (!began_in_test) begin
          min_high = (length < min_high) ? length : min_high;
          max_high = (length > max_high) ? length : max_high;
        end
        if (began_in_test && length < SCAN_HALF - TOLERANCE) begin
          $sformat(message, "high for %0.3f ns, cut at scan exit", length);
          complain(message);
        end
        if (!began_in_test && (length < NOMINAL - TOLERANCE || length > NOMINAL + TOLERANCE)) begin
          $sformat(message, "high for %0.3f ns", length);
          complain(message);
        end
      end

      // low phase ends; longer only in the stopped state
      if (clk == 1'b1) begin
        if (!began_in_test && !saw_stop) begin
          min_low = (length < min_low) ? length : min_low;
          max_low = (length > max_low) ? length : max_low;
        end
        if (length < NOMINAL - TOLERANCE) begin
          $sformat(message, "low for %0.3f ns", length);
          complain(message);
        end
        if (length > NOMINAL + TOLERANCE && !began_in_test && !saw_stop) begin
          $sformat(message, "low for %0.3f ns while running", length);
          complain(message);
        end
      end
    end
    last_edge = $realtime;
    began_in_test = test_mode;
    saw_stop = stopped;
  end

endmodule

module alignment_tb;

  localparam real LINE_PERIOD = 12.8;
  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE = 0.05;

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

  // The runner writes the netlist's probe assignments, named after the generated-clock cells
  wire probe_mem;
  wire probe_ing;
`ifdef NETLIST_PROBES
  `include "probes.svh"
`else
  assign probe_mem = dut.u_clock_reset.clk_mem;
  assign probe_ing = dut.u_clock_reset.clk_ing;
`endif

  always #(LINE_PERIOD / 2) clk_line = ~clk_line;

  // stopped state: hold inputs active, then eight clk_line edges
  int hold_edges = 0;
  logic stopped;
  logic armed = 1'b0;

  always @(posedge clk_line or negedge rst_line_n or posedge test_mode) begin
    if (!rst_line_n || test_mode) begin
      hold_edges = 0;
    end else if (hold_edges < 8) begin
      hold_edges++;
    end
  end

  assign stopped = hold_edges < 8;

  phase_monitor #(.NAME("clk_mem"), .NOMINAL(LINE_PERIOD)) u_mem_monitor (
    .clk       (probe_mem),
    .armed     (armed),
    .test_mode (test_mode),
    .stopped   (stopped)
  );

  phase_monitor #(.NAME("clk_ing"), .NOMINAL(LINE_PERIOD * 2)) u_ing_monitor (
    .clk       (probe_ing),
    .armed     (armed),
    .test_mode (test_mode),
    .stopped   (stopped)
  );

  phase_monitor #(.NAME("clk_ing_o"), .NOMINAL(LINE_PERIOD * 2)) u_port_monitor (
    .clk       (clk_ing_o),
    .armed     (armed),
    .test_mode (test_mode),
    .stopped   (stopped)
  );

  // edge log
  int line_edges = 0;
  real line_edge_time = 0.0;
  real mem_rise = -1.0;
  real mem_first = -1.0;
  real ing_first = -1.0;
  int mem_first_edge = 0;
  int ing_first_edge = 0;
  real mem_first_line = 0.0;
  int errors = 0;

  always @(posedge clk_line) begin
    line_edges++;
    line_edge_time = $realtime;
  end

  always @(posedge probe_mem) begin
    mem_rise = $realtime;
    if (mem_first < 0.0) begin
      mem_first = $realtime;
      mem_first_edge = line_edges;
      mem_first_line = line_edge_time;
    end
  end

  always @(posedge probe_ing) begin
    if (ing_first < 0.0) begin
      ing_first = $realtime;
      ing_first_edge = line_edges;
    end
  end

  // every clk_ing rise must fall on a clk_mem rise
  always @(posedge probe_ing) begin
    if (armed && !test_mode) begin
      #(TOLERANCE);
      if (mem_rise < $realtime - 2 * TOLERANCE) begin
        if (errors < 8) begin
          $display("ERROR %0.3f ns: clk_ing rose without clk_mem", $realtime - TOLERANCE);
        end
        errors++;
      end
    end
  end

  real release_time;
  int release_edges;
  int errors_before;

  function automatic int all_errors();
    return errors + u_mem_monitor.errors + u_ing_monitor.errors + u_port_monitor.errors;
  endfunction

  task automatic start_event();
    release_time = $realtime;
    release_edges = line_edges;
    errors_before = all_errors();
    mem_first = -1.0;
    ing_first = -1.0;
  endtask

  task automatic finish_event(input string name);
    string verdict;
    repeat (24) @(posedge clk_line);
    verdict = "ok";
    if (mem_first < 0.0 || ing_first < 0.0) begin
      verdict = "FAIL no rise";
    end else if (mem_first - ing_first > TOLERANCE || ing_first - mem_first > TOLERANCE
                 || mem_first_edge != ing_first_edge) begin
      verdict = "FAIL apart";
    end
    if (verdict != "ok") begin
      errors++;
    end else if (all_errors() != errors_before) begin
      verdict = "FAIL phase";
    end
    $display("%-22s %10.3f %10.3f %10.3f %10.3f %6d  %0s", name, release_time, mem_first_line,
             mem_first, ing_first, mem_first_edge - release_edges, verdict);
  endtask

  // Scan exit with test_mode falling at line_offset after a clk_line rise and scan_offset
  // after a scan_clk rise; scan_clk runs on through the exit and then stops low.
  task automatic scan_exit(input real line_offset, input real scan_offset);
    real exit_time;
    string name;
    @(posedge clk_line);
    exit_time = $realtime + 24 * LINE_PERIOD + line_offset;
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      begin
        #(exit_time - scan_offset - 4 * SCAN_PERIOD - $realtime);
        repeat (8) begin
          scan_clk = 1'b1;
          #(SCAN_PERIOD / 2);
          scan_clk = 1'b0;
          #(SCAN_PERIOD / 2);
        end
      end
      begin
        #(exit_time - SCAN_PERIOD - $realtime);
        scan_en = 1'b0;
        #(exit_time - $realtime);
        test_mode = 1'b0;
        start_event();
      end
    join
    $sformat(name, "scan exit %4.1f %4.1f", line_offset, scan_offset);
    finish_event(name);
  endtask

  real rise_time;
  real port_high;
  real line_offsets[3] = '{0.3, 6.1, 12.5};
  real scan_offsets[6] = '{0.3, 10.0, 19.7, 20.3, 30.0, 39.7};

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

    $display("%-22s %10s %10s %10s %10s %6s  %0s", "event", "release", "clk_line", "clk_mem",
             "clk_ing", "edges", "result");

    // reset release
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
    finish_event("reset at clk_ing_o+0.3");
    if (port_high < 2 * LINE_PERIOD - TOLERANCE || port_high > 2 * LINE_PERIOD + TOLERANCE) begin
      errors++;
    end
    $display("%-22s clk_ing_o high %0.3f ns after reset 0.3 ns into it", "", port_high);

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

    if (all_errors() == 0) begin
      $display("ALIGNMENT PASS");
    end else begin
      $display("ALIGNMENT FAIL %0d errors", all_errors());
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ALIGNMENT FAIL watchdog");
    $finish;
  end

endmodule

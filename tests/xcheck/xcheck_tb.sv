`timescale 1ns/1ps

module xcheck_tb;

  localparam real LINE_PERIOD = 12.8;
  localparam longint LOAD_TIME_NS = 64'd100000;
  localparam longint RELEASE_AFTER_NS = 64'd1500;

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

  always #(LINE_PERIOD / 2) clk_line = ~clk_line;

  // unknown control outputs after reset release
  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int words = 0;
  wire [6:0] controls = {ing_ready, eg_valid, eg_ctl, clk_ing_o};

  always @(controls or posedge clk_line) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        if (errors < 8) begin
          $display("ERROR %0.3f ns: ing_ready %b eg_valid %b eg_ctl %b clk_ing_o %b", $realtime,
                   ing_ready, eg_valid, eg_ctl, clk_ing_o);
        end
        errors++;
      end
    end
  end

  always @(posedge clk_line) begin
    if (checking && eg_valid === 1'b1 && eg_ready) begin
      words++;
    end
  end

  // one ingress beat, launched on clk_ing_o
  task automatic send_beat(input logic [127:0] data, input logic [15:0] bytes, input logic first,
                           input logic last);
    @(posedge clk_ing_o);
    #5;
    ing_data = data;
    ing_be = bytes;
    ing_sop = first;
    ing_eop = last;
    ing_valid = 1'b1;
  endtask

  int waited;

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

    // all resets for 16 cycles
    repeat (16) @(posedge clk_line);
    @(negedge clk_line);
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    checking = 1'b1;

    // time load
    repeat (8) @(negedge clk_line);
    ts_time = LOAD_TIME_NS;
    ts_load = 1'b1;
    @(negedge clk_line);
    ts_load = 1'b0;
    ts_time = 64'd0;

    // one 64-byte frame on stream 1, class 0, due 1.5 us after the load
    waited = 0;
    while (ing_ready !== 1'b1 && waited < 200) begin
      @(posedge clk_line);
      waited++;
    end
    if (ing_ready !== 1'b1) begin
      $display("ERROR %0.3f ns: ing_ready not high 200 cycles after reset", $realtime);
      errors++;
    end
    send_beat({53'd0, 3'd0, 8'd1, LOAD_TIME_NS + RELEASE_AFTER_NS}, 16'hFFFF, 1'b1, 1'b0);
    for (int beat = 0; beat < 4; beat++) begin
      send_beat({4{8'(beat), 8'hA5, 16'(beat * 16)}}, 16'hFFFF, 1'b0, beat == 3);
    end
    @(posedge clk_ing_o);
    #5;
    ing_valid = 1'b0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    ing_data = 128'd0;
    ing_be = 16'd0;

    // run past the release
    #4us;
    checking = 1'b0;
    $display("checked %0d samples over %0.1f us after reset release, %0d egress words seen",
             samples, ($realtime - 16 * LINE_PERIOD) / 1000.0, words);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50us;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule

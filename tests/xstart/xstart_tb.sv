`timescale 1ns/1ps

module xstart_tb;

  localparam real LINE_PERIOD = 12.8;
  localparam longint LOAD_TIME_NS = 64'd100000;
  localparam int FRAMES = 6;
  localparam int LENGTH = 100;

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
  always #20 scan_clk = ~scan_clk;

  int errors = 0;
  logic checking = 1'b0;

  task automatic complain(input string text);
    if (errors < 10) begin
      $display("ERROR %0.3f ns: %0s", $realtime, text);
    end
    errors++;
  endtask

  // No unknown output once reset has acted
  wire [6:0] controls = {ing_ready, eg_valid, eg_ctl, clk_ing_o};

  always @(controls or posedge clk_line) begin
    if (checking && $isunknown(controls)) begin
      complain($sformatf("ing_ready %b eg_valid %b eg_ctl %b clk_ing_o %b", ing_ready, eg_valid, eg_ctl, clk_ing_o));
    end
  end

  // Egress words against the frames sent: byte k of frame f is {f, k}
  int words_seen = 0;
  int frames_seen = 0;
  int frame_words[FRAMES];
  int current = -1;
  int word_index = 0;
  logic abort_allowed = 1'b0;

  function automatic logic [7:0] payload_byte(input int frame, input int index);
    return 8'(frame * 37 + index);
  endfunction

  always @(posedge clk_line) begin
    logic [31:0] expected;
    if (checking && eg_valid === 1'b1 && eg_ready) begin
      words_seen++;
      if ($isunknown(eg_data)) begin
        complain($sformatf("eg_data %h is unknown", eg_data));
      end
      if (eg_ctl[3:2] == 2'd1) begin
        current = int'(eg_data[7:0]) - 1;
        word_index = 0;
        if (current < 0 || current >= FRAMES || eg_data[31:8] != 24'h5A0000) begin
          complain($sformatf("egress frame starts with %h", eg_data));
          current = -1;
        end else begin
          frames_seen++;
          frame_words[current]++;
        end
      end else if (current >= 0) begin
        word_index++;
        frame_words[current]++;
        for (int k = 0; k < 4; k++) begin
          expected[8 * k +: 8] = (4 * word_index + k < LENGTH) ? payload_byte(current, 4 * word_index + k) : 8'd0;
        end
        if (eg_ctl[3:2] == 2'd3 && abort_allowed) begin
          current = -1;
        end else if (eg_ctl[3:2] == 2'd3 || (eg_data & word_mask(word_index)) !== (expected & word_mask(word_index))) begin
          complain($sformatf("frame %0d word %0d: eg_data %h eg_ctl %h, expected %h", current, word_index, eg_data,
                             eg_ctl, expected));
        end
        if (eg_ctl[3:2] == 2'd2 || eg_ctl[3:2] == 2'd3) begin
          current = -1;
        end
      end
    end
  end

  function automatic logic [31:0] word_mask(input int index);
    int bytes;
    bytes = LENGTH - 4 * index;
    return bytes >= 4 ? 32'hFFFF_FFFF : (32'h1 << (8 * bytes)) - 1;
  endfunction

  // One beat, launched a little after clk_ing_o rises; the beat waits for ing_ready
  task automatic send_beat(input logic [127:0] data, input logic [15:0] bytes, input logic first, input logic last);
    @(posedge clk_ing_o);
    #2;
    ing_data = data;
    ing_be = bytes;
    ing_sop = first;
    ing_eop = last;
    ing_valid = 1'b1;
    @(posedge clk_ing_o);
    while (ing_ready !== 1'b1) begin
      @(posedge clk_ing_o);
    end
    #2;
    ing_valid = 1'b0;
  endtask

  // Frame f on stream f + 1 (class 0, budget 0 after reset), released at release_ns.
  // The first payload word is 5A0000 followed by f + 1, so that egress can name it.
  task automatic send_frame(input int frame, input logic [63:0] release_ns);
    logic [127:0] beat;
    int beats;
    send_beat({53'd0, 3'd0, 8'(frame + 1), release_ns}, 16'hFFFF, 1'b1, 1'b0);
    beats = (LENGTH + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 16; k++) begin
        beat[8 * k +: 8] = payload_byte(frame, 16 * b + k);
      end
      if (b == 0) begin
        beat[31:0] = {24'h5A0000, 8'(frame + 1)};
      end
      send_beat(beat, b == beats - 1 ? 16'((17'd1 << (LENGTH - 16 * b)) - 1) : 16'hFFFF, 1'b0, b == beats - 1);
    end
  endtask

  task automatic reset_all();
    rst_line_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ing_n = 1'b0;
    repeat (16) @(posedge clk_line);
    #1;
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
  endtask

  task automatic load_time(input logic [63:0] value);
    @(negedge clk_line);
    ts_time = value;
    ts_load = 1'b1;
    @(negedge clk_line);
    ts_load = 1'b0;
    ts_time = 64'd0;
  endtask

  // Frames are released together after the last is queued, so the picks meet the reads
  task automatic run_frames(input int round);
    logic [63:0] release_ns;
    release_ns = LOAD_TIME_NS + 64'd8000 + 64'(round) * 64'd20000;
    for (int f = 0; f < FRAMES; f++) begin
      send_frame(f, release_ns);
    end
    ing_data = 128'd0;
  endtask

  int lost_from;

  task automatic wait_frames(input int count);
    int waited;
    waited = 0;
    while (!(frames_seen >= count && current < 0) && waited < 4000) begin
      @(posedge clk_line);
      waited++;
    end
    if (waited >= 4000) begin
      complain($sformatf("%0d of %0d frames out after 4000 cycles", frames_seen, count));
    end
    repeat (40) @(posedge clk_line);
  endtask

  initial begin
    rst_line_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ing_n = 1'b1;
    ts_time = 64'd0;
    ts_load = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    test_mode = 1'b0;
    ing_data = 128'd0;
    ing_be = 16'd0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    ing_valid = 1'b0;
    eg_ready = 1'b1;

    // Every register starts unknown, as Icarus leaves them; the resets come from there
    #3;
    reset_all();
    checking = 1'b1;
    repeat (8) @(posedge clk_line);
    load_time(LOAD_TIME_NS);
    run_frames(0);
    wait_frames(FRAMES);

    // rst_mem_n in mid-traffic: a frame on its way out and a pick behind it
    run_frames(1);
    wait_frames(FRAMES + 1);
    repeat (3) @(posedge clk_line);
    #1;
    rst_mem_n = 1'b0;
    abort_allowed = 1'b1;
    repeat (16) @(posedge clk_line);
    lost_from = frames_seen;
    #1;
    rst_mem_n = 1'b1;
    repeat (600) @(posedge clk_line);
    abort_allowed = 1'b0;
    if (frames_seen != lost_from) begin
      complain($sformatf("%0d frames left after rst_mem_n discarded them", frames_seen - lost_from));
    end
    frames_seen = 0;
    foreach (frame_words[f]) begin
      frame_words[f] = 0;
    end
    run_frames(2);
    wait_frames(FRAMES);
    checking = 1'b0;

    foreach (frame_words[f]) begin
      if (frame_words[f] != (LENGTH + 3) / 4) begin
        complain($sformatf("frame %0d gave %0d words after the domain reset, not %0d", f, frame_words[f],
                           (LENGTH + 3) / 4));
      end
    end
    $display("%0d egress words in all, %0d frames after the domain reset", words_seen, frames_seen);
    if (errors == 0) begin
      $display("XSTART PASS");
    end else begin
      $display("XSTART FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400us;
    $display("XSTART FAIL watchdog");
    $finish;
  end

endmodule

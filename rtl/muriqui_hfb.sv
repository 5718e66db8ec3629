// Muriqui-HFB: DS-TT hold-and-forward egress buffer
module muriqui_hfb (
  // South: clock, resets, time load, scan
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         rst_mem_n,
  input  logic         rst_ing_n,
  input  logic [63:0]  ts_time,
  input  logic         ts_load,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode,
  // West: ingress on clk_ing_o
  input  logic [127:0] ing_data,
  input  logic [15:0]  ing_be,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic         ing_valid,
  output logic         ing_ready,
  output logic         clk_ing_o,
  // East: MAC egress on clk_line
  output logic [31:0]  eg_data,
  output logic [3:0]   eg_ctl,
  output logic         eg_valid,
  input  logic         eg_ready
);

  import hfb_pkg::*;

  // clocks and resets
  logic clk_root;
  logic clk_mem;
  logic clk_ing;
  logic mem_divide;
  logic ing_divide;
  logic line_rst_n;
  logic mem_rst_n;
  logic ing_rst_n;
  logic mem_down;
  logic ing_down;
  logic [1:0] line_phase;
  logic mem_phase_a;

  // time
  logic [63:0] time_ns;
  logic time_valid;

  // ingress to buffer manager
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_first;
  logic beat_last;
  logic [4:0] beat_bytes;
  logic beat_abort;
  logic [STREAM_BITS-1:0] beat_stream;
  logic [2:0] beat_class;
  logic [REL_BITS-1:0] beat_release;

  // ingress to configuration registers
  logic cmd_valid;
  logic cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [31:0] cmd_budget;
  logic ing_drop_valid;
  logic [3:0] ing_drop_reason;

  // buffer manager and scheduler
  logic head_load_valid;
  logic [STREAM_BITS-1:0] head_load_stream;
  logic [REL_BITS-1:0] head_load_release;
  logic [2:0] head_load_class;
  logic [LEN_BITS-1:0] head_load_length;
  logic [CELL_BITS-1:0] head_load_cell;
  logic pick_valid;
  logic pick_drop;
  logic [STREAM_BITS-1:0] pick_stream;
  logic [CELL_BITS-1:0] pick_cell;
  logic [LEN_BITS-1:0] pick_length;
  logic [2:0] pick_class;
  logic [7:0] free_cells;
  logic bm_drop_valid;
  logic [3:0] bm_drop_reason;
  logic frame_queued;

  // rows to egress
  logic row_valid;
  logic [255:0] row_data;
  logic row_first;
  logic row_last;
  logic [5:0] row_bytes;
  logic [LEN_BITS-1:0] row_frame_bytes;
  logic [2:0] row_class;
  logic row_done;

  // egress slot and read responses
  logic slot_req;
  logic resp_ready;
  logic resp_grant;
  logic resp_valid;
  logic [15:0] resp_addr;
  logic [31:0] resp_data;
  logic [2:0] resp_class;
  logic resp_taken;
  logic [31:0] overrun_count;

  // gate control
  logic [CLASSES-1:0] class_open;
  logic [CLASSES*CLOSE_BITS-1:0] close_ns;
  logic [CLASSES-1:0] class_open_next;
  logic [CLASSES*CLOSE_BITS-1:0] close_if_open;
  logic time_jump;
  logic gate_running;
  logic commit_pending;
  logic gc_write;
  logic [9:0] gc_addr;
  logic [31:0] gc_wdata;
  logic [31:0] gc_rdata;
  logic [7:0] cell_limit;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  clock_reset u_clock_reset (
    .clk_line    (clk_line),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rst_line_n  (rst_line_n),
    .rst_mem_n   (rst_mem_n),
    .rst_ing_n   (rst_ing_n),
    .clk_root    (clk_root),
    .clk_mem     (clk_mem),
    .clk_ing     (clk_ing),
    .clk_ing_o   (clk_ing_o),
    .mem_divide  (mem_divide),
    .ing_divide  (ing_divide),
    .line_rst_n  (line_rst_n),
    .mem_rst_n   (mem_rst_n),
    .ing_rst_n   (ing_rst_n),
    .mem_down    (mem_down),
    .ing_down    (ing_down),
    .line_phase  (line_phase),
    .mem_phase_a (mem_phase_a)
  );

  time_base u_time_base (
    .clk        (clk_root),
    .rst_n      (line_rst_n),
    .scan_en    (scan_en),
    .ts_time    (ts_time),
    .ts_load    (ts_load),
    .line_phase (line_phase),
    .time_ns    (time_ns),
    .time_valid (time_valid)
  );

  ingress u_ingress (
    .clk             (clk_ing),
    .clk_root        (clk_root),
    .clk_divide      (ing_divide),
    .rst_n           (ing_rst_n),
    .scan_en         (scan_en),
    .ing_data        (ing_data),
    .ing_be          (ing_be),
    .ing_sop         (ing_sop),
    .ing_eop         (ing_eop),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .time_ns         (time_ns),
    .time_valid      (time_valid),
    .mem_down        (mem_down),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_bytes      (beat_bytes),
    .beat_abort      (beat_abort),
    .beat_stream     (beat_stream),
    .beat_class      (beat_class),
    .beat_release    (beat_release),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_budget      (cmd_budget),
    .drop_valid      (ing_drop_valid),
    .drop_reason     (ing_drop_reason)
  );

  buffer_manager u_buffer_manager (
    .clk               (clk_mem),
    .clk_root          (clk_root),
    .clk_divide        (mem_divide),
    .rst_n             (mem_rst_n),
    .scan_en           (scan_en),
    .mem_phase_a       (mem_phase_a),
    .ing_down          (ing_down),
    .time_ns           (time_ns[REL_BITS-1:0]),
    .cell_limit        (cell_limit),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_bytes        (beat_bytes),
    .beat_abort        (beat_abort),
    .beat_stream       (beat_stream),
    .beat_class        (beat_class),
    .beat_release      (beat_release),
    .head_load_valid   (head_load_valid),
    .head_load_stream  (head_load_stream),
    .head_load_release (head_load_release),
    .head_load_class   (head_load_class),
    .head_load_length  (head_load_length),
    .head_load_cell    (head_load_cell),
    .pick_valid        (pick_valid),
    .pick_drop         (pick_drop),
    .pick_stream       (pick_stream),
    .pick_cell         (pick_cell),
    .pick_length       (pick_length),
    .pick_class        (pick_class),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_first         (row_first),
    .row_last          (row_last),
    .row_bytes         (row_bytes),
    .row_frame_bytes   (row_frame_bytes),
    .row_class         (row_class),
    .row_done          (row_done),
    .free_cells        (free_cells),
    .drop_valid        (bm_drop_valid),
    .drop_reason       (bm_drop_reason),
    .frame_queued      (frame_queued)
  );

  release_scheduler u_release_scheduler (
    .clk               (clk_mem),
    .clk_root          (clk_root),
    .clk_divide        (mem_divide),
    .rst_n             (mem_rst_n),
    .scan_en           (scan_en),
    .time_ns           (time_ns[REL_BITS-1:0]),
    .time_jump         (time_jump),
    .head_load_valid   (head_load_valid),
    .head_load_stream  (head_load_stream),
    .head_load_release (head_load_release),
    .head_load_class   (head_load_class),
    .head_load_length  (head_load_length),
    .head_load_cell    (head_load_cell),
    .class_open_next   (class_open_next),
    .close_if_open     (close_if_open),
    .slot_req          (slot_req),
    .resp_ready        (resp_ready),
    .resp_grant        (resp_grant),
    .pick_valid        (pick_valid),
    .pick_drop         (pick_drop),
    .pick_stream       (pick_stream),
    .pick_cell         (pick_cell),
    .pick_length       (pick_length),
    .pick_class        (pick_class)
  );

  gate_control u_gate_control (
    .clk            (clk_mem),
    .clk_root       (clk_root),
    .clk_divide     (mem_divide),
    .rst_n          (mem_rst_n),
    .scan_en        (scan_en),
    .time_ns        (time_ns),
    .reg_write      (gc_write),
    .reg_addr       (gc_addr),
    .reg_wdata      (gc_wdata),
    .reg_rdata      (gc_rdata),
    .class_open     (class_open),
    .close_ns       (close_ns),
    .class_open_next (class_open_next),
    .close_if_open  (close_if_open),
    .running        (gate_running),
    .commit_pending (commit_pending),
    .time_jump      (time_jump)
  );

  config_regs u_config_regs (
    .clk             (clk_mem),
    .clk_root        (clk_root),
    .clk_divide      (mem_divide),
    .rst_n           (mem_rst_n),
    .scan_en         (scan_en),
    .mem_phase_a     (mem_phase_a),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_budget      (cmd_budget),
    .ing_drop_valid  (ing_drop_valid),
    .ing_drop_reason (ing_drop_reason),
    .bm_drop_valid   (bm_drop_valid),
    .bm_drop_reason  (bm_drop_reason),
    .frame_queued    (frame_queued),
    .pick_valid      (pick_valid),
    .pick_drop       (pick_drop),
    .overrun_count   (overrun_count),
    .time_valid      (time_valid),
    .free_cells      (free_cells),
    .gate_running    (gate_running),
    .commit_pending  (commit_pending),
    .gc_write        (gc_write),
    .gc_addr         (gc_addr),
    .gc_wdata        (gc_wdata),
    .gc_rdata        (gc_rdata),
    .class_open      (class_open),
    .close_ns        (close_ns),
    .cell_limit      (cell_limit),
    .resp_ready      (resp_ready),
    .resp_grant      (resp_grant),
    .resp_valid      (resp_valid),
    .resp_addr       (resp_addr),
    .resp_data       (resp_data),
    .resp_class      (resp_class),
    .resp_taken      (resp_taken)
  );

  egress u_egress (
    .clk             (clk_root),
    .rst_n           (line_rst_n),
    .scan_en         (scan_en),
    .line_phase      (line_phase),
    .mem_down        (mem_down),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_bytes       (row_bytes),
    .row_frame_bytes (row_frame_bytes),
    .row_class       (row_class),
    .row_done        (row_done),
    .slot_req        (slot_req),
    .resp_valid      (resp_valid),
    .resp_addr       (resp_addr),
    .resp_data       (resp_data),
    .resp_class      (resp_class),
    .resp_taken      (resp_taken),
    .class_open      (class_open),
    .overrun_count   (overrun_count),
    .eg_data         (eg_data),
    .eg_ctl          (eg_ctl),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready)
  );

endmodule

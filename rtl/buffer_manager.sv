// Buffer manager: stores frames in 128-byte cells striped over eight data banks and queues a
// descriptor for each frame, per stream, in two macros addressed by the frame's first cell.
// Cell links, the free map, per-stream cell counts and the stream queues are held in flops.
// Ingress beats are taken at the end of mem_phase_a cycles, and picked frames are read row by
// row under three egress credits.
module buffer_manager
  import hfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_root,
  input  logic                   clk_divide,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   mem_phase_a,
  input  logic                   ing_down,
  input  logic [REL_BITS-1:0]    time_ns,
  input  logic [7:0]             cell_limit,
  input  logic                   beat_valid,
  input  logic [127:0]           beat_data,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic [4:0]             beat_bytes,
  input  logic                   beat_abort,
  input  logic [STREAM_BITS-1:0] beat_stream,
  input  logic [2:0]             beat_class,
  input  logic [REL_BITS-1:0]    beat_release,
  output logic                   head_load_valid,
  output logic [STREAM_BITS-1:0] head_load_stream,
  output logic [REL_BITS-1:0]    head_load_release,
  output logic [2:0]             head_load_class,
  output logic [LEN_BITS-1:0]    head_load_length,
  output logic [CELL_BITS-1:0]   head_load_cell,
  input  logic                   pick_valid,
  input  logic                   pick_drop,
  input  logic [STREAM_BITS-1:0] pick_stream,
  input  logic [CELL_BITS-1:0]   pick_cell,
  input  logic [LEN_BITS-1:0]    pick_length,
  input  logic [2:0]             pick_class,
  output logic                   row_valid,
  output logic [255:0]           row_data,
  output logic                   row_first,
  output logic                   row_last,
  output logic [5:0]             row_bytes,
  output logic [LEN_BITS-1:0]    row_frame_bytes,
  output logic [2:0]             row_class,
  input  logic                   row_done,
  output logic [7:0]             free_cells,
  output logic                   drop_valid,
  output logic [3:0]             drop_reason,
  output logic                   frame_queued
);

  localparam int GROUPS = CELLS / 8;
  localparam int STREAM_GROUPS = (STREAMS + 7) / 8;
  localparam int INDEX_BITS = $clog2(STREAMS);

  // one credit per egress row slot
  localparam logic [1:0] ROW_CREDITS = 2'd3;

  // free map and allocation candidate
  logic [CELLS-1:0] free_map;
  logic [7:0] free_count;
  logic [GROUPS-1:0] group_any;
  logic [2:0] group_index [GROUPS];
  logic [3:0] group_select;
  logic candidate_any;
  logic [CELL_BITS-1:0] candidate_next;
  logic candidate_valid;
  logic [CELL_BITS-1:0] candidate_cell;

  // cell links
  logic [CELL_BITS-1:0] link [CELLS];
  logic [CELLS-1:0] chain_end;

  // per-stream cell counts, one update port
  logic [7:0] cell_count [STREAMS];
  logic [STREAM_BITS-1:0] count_stream;
  logic [7:0] count_read;
  logic [7:0] count_delta;
  logic count_write;
  logic [7:0] count_value;

  // frame being received
  logic ing_down_sample;
  logic beat_take;
  logic abort_take;
  logic reset_drop;
  logic frame_beat;
  logic [6:0] beat_index;
  logic alloc_need;
  logic alloc_fail;
  logic alloc_ok;
  logic [3:0] fail_reason;
  logic write_ok;
  logic rx_release;
  logic rx_open;
  logic rx_failed;
  logic [3:0] rx_fail_reason;
  logic [STREAM_BITS-1:0] rx_stream;
  logic [CELL_BITS-1:0] rx_first;
  logic [CELL_BITS-1:0] rx_cell;
  logic [6:0] rx_beat;
  logic [4:0] rx_cells;
  logic [CELLS-1:0] rx_mask;

  // bank writes
  logic write_load;
  logic write_clk;
  logic write_valid;
  logic write_half;
  logic [8:0] write_addr;
  logic [127:0] write_data;

  // frame end
  logic end_load;
  logic end_clk;
  logic end_step1;
  logic end_step2;
  logic end_late;
  logic [STREAM_BITS-1:0] end_stream;
  logic [2:0] end_class;
  logic [REL_BITS-1:0] end_release;
  logic [LEN_BITS-1:0] end_length;
  logic [CELL_BITS-1:0] end_first;
  logic [REL_BITS-1:0] time_mem;
  logic [REL_BITS-1:0] queue_margin;
  logic queue_late;
  logic qlate_drop;

  // stream queues
  logic [STREAMS-1:0] queue_valid;
  logic [CELL_BITS-1:0] queue_head [STREAMS];
  logic [CELL_BITS-1:0] queue_tail [STREAMS];
  logic [CELL_BITS-1:0] next_frame [CELLS];
  logic pick_go;
  logic pop_en;
  logic [STREAM_BITS-1:0] pop_stream;
  logic [CELL_BITS-1:0] pop_first;
  logic pop_empties;
  logic [CELL_BITS-1:0] pop_next;
  logic push_en;
  logic push_to_empty;
  logic [CELL_BITS-1:0] push_tail;

  // head refill from the descriptor macros
  logic refill_pick_valid;
  logic [STREAM_BITS-1:0] refill_pick_stream;
  logic [CELL_BITS-1:0] refill_pick_cell;
  logic refill_walk_valid;
  logic [STREAM_BITS-1:0] refill_walk_stream;
  logic [CELL_BITS-1:0] refill_walk_cell;
  logic desc_direct;
  logic desc_issue;
  logic [CELL_BITS-1:0] desc_read_cell;
  logic [STREAM_BITS-1:0] desc_read_stream;
  logic desc_pending;
  logic [STREAM_BITS-1:0] desc_pending_stream;
  logic [CELL_BITS-1:0] desc_pending_cell;
  logic [31:0] desc_low_data;
  logic [31:0] desc_high_data;
  logic head_direct;
  logic head_clk;

  // stale frame walker
  logic [STREAMS-1:0] stale_pending;
  logic [STREAM_GROUPS-1:0] stale_group_any;
  logic [2:0] stale_group_index [STREAM_GROUPS];
  logic [STREAM_BITS-1:0] stale_select;
  logic walk_active;
  logic walk_done;
  logic [STREAM_BITS-1:0] walk_stream;
  logic [CELL_BITS-1:0] walk_first;
  logic [CELL_BITS-1:0] walk_cell;
  logic walk_free;
  logic walk_pop;

  // free port, one cell in each second cycle
  logic free_valid;
  logic [CELL_BITS-1:0] free_cell;
  logic [STREAM_BITS-1:0] free_stream;
  logic read_free_valid;
  logic [CELL_BITS-1:0] read_free_cell;
  logic [STREAM_BITS-1:0] read_free_stream;

  // read engine
  logic [1:0] credits;
  logic row_done_seen;
  logic credit_return;
  logic read_busy;
  logic [CELL_BITS-1:0] read_cell;
  logic [1:0] read_row;
  logic [6:0] read_rows;
  logic read_first;
  logic [LEN_BITS-1:0] read_length;
  logic [2:0] read_class;
  logic [STREAM_BITS-1:0] read_stream;
  logic next_valid;
  logic next_clk;
  logic next_load;
  logic [CELL_BITS-1:0] next_cell;
  logic [6:0] next_rows;
  logic [LEN_BITS-1:0] next_length;
  logic [2:0] next_class;
  logic [STREAM_BITS-1:0] next_stream;
  logic [6:0] pick_rows;
  logic source_from_next;
  logic source_from_pick;
  logic source_valid;
  logic [CELL_BITS-1:0] source_cell;
  logic [1:0] source_row;
  logic [6:0] source_rows;
  logic source_first;
  logic [LEN_BITS-1:0] source_length;
  logic [2:0] source_class;
  logic [STREAM_BITS-1:0] source_stream;
  logic source_last;
  logic source_frees;
  logic issue;
  logic [5:0] last_row_bytes;
  logic meta_valid;
  logic meta_first;
  logic meta_last;
  logic [5:0] meta_bytes;
  logic [LEN_BITS-1:0] meta_frame_bytes;
  logic [2:0] meta_class;

  // bank ports
  logic [7:0] bank_write;
  logic [8:0] bank_read_addr;
  logic [31:0] bank_read_data [8];

  // The lowest free cell is found in two levels (eight cells, then sixteen groups) and registered.
  // An allocation at the end of a mem_phase_a cycle uses the candidate computed in the cycle before,
  // which already saw the previous allocation clear its bit.

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      group_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_map[8*g+i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    group_select = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_select = 4'(g);
      end
    end
  end

  assign candidate_any = |group_any;
  assign candidate_next = {group_select, group_index[group_select]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_cell <= '0;
    end else begin
      candidate_valid <= candidate_any;
      candidate_cell <= candidate_next;
    end
  end

  // Ingress reset state, sampled first because the path from clk_line has one line period.
  // Ingress is already in reset when it rises, so no beat arrives in the cycle this costs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_down_sample <= 1'b1;
    end else begin
      ing_down_sample <= ing_down;
    end
  end

  // ingress beats

  assign beat_take = mem_phase_a & beat_valid & ~beat_abort & ~ing_down_sample;
  assign abort_take = mem_phase_a & beat_abort & ~ing_down_sample;
  assign reset_drop = mem_phase_a & ing_down_sample & rx_open;

  assign frame_beat = beat_take & (beat_first | (rx_open & ~rx_failed));
  assign beat_index = beat_first ? 7'd0 : rx_beat;
  assign alloc_need = frame_beat & (beat_index[2:0] == 3'd0);

  assign count_stream = mem_phase_a ? (beat_valid ? beat_stream : rx_stream) : free_stream;
  assign count_read = cell_count[count_stream[INDEX_BITS-1:0]];

  always_comb begin
    alloc_fail = 1'b0;
    fail_reason = DROP_NOCELL;
    if (alloc_need) begin
      if (count_read >= cell_limit) begin
        alloc_fail = 1'b1;
        fail_reason = DROP_LIMIT;
      end else if (!candidate_valid) begin
        alloc_fail = 1'b1;
      end
    end
  end

  assign alloc_ok = alloc_need & ~alloc_fail;
  assign write_ok = frame_beat & ~alloc_fail;

  // Cells of the frame being received are freed at once through rx_mask
  assign qlate_drop = end_step2 & end_late;
  assign rx_release = (abort_take & rx_open & ~rx_failed) | alloc_fail | (reset_drop & ~rx_failed) | qlate_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open <= 1'b0;
      rx_failed <= 1'b0;
      rx_fail_reason <= DROP_NOCELL;
      rx_stream <= '0;
      rx_first <= '0;
      rx_cell <= '0;
      rx_beat <= '0;
    end else if (reset_drop || abort_take) begin
      rx_open <= 1'b0;
      rx_failed <= 1'b0;
    end else if (frame_beat) begin
      rx_open <= ~beat_last;
      rx_beat <= beat_index + 7'd1;
      if (beat_first) begin
        rx_stream <= beat_stream;
        rx_first <= candidate_cell;
        rx_failed <= 1'b0;
      end
      if (alloc_ok) begin
        rx_cell <= candidate_cell;
      end
      if (alloc_fail) begin
        rx_failed <= ~beat_last;
        rx_fail_reason <= fail_reason;
      end
    end else if (beat_take && rx_open && beat_last) begin
      rx_open <= 1'b0;
      rx_failed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cells <= '0;
      rx_mask <= '0;
    end else if (rx_release || push_en) begin
      rx_cells <= '0;
      rx_mask <= '0;
    end else if (alloc_ok) begin
      rx_cells <= rx_cells + 5'd1;
      rx_mask[candidate_cell] <= 1'b1;
    end
  end

  // link table
  always_ff @(posedge clk) begin
    if (alloc_ok) begin
      chain_end[candidate_cell] <= 1'b1;
      if (!beat_first) begin
        link[rx_cell] <= candidate_cell;
        chain_end[rx_cell] <= 1'b0;
      end
    end
  end

  // bank writes, first beat of a row to banks 0-3

  assign write_load = write_ok;

  clock_gate_div u_write_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_half <= 1'b0;
      write_addr <= '0;
    end else begin
      write_valid <= write_load;
      if (write_load) begin
        write_half <= beat_index[0];
        write_addr <= {alloc_need ? candidate_cell : rx_cell, beat_index[2:1]};
      end
    end
  end

  // frame end, late check, then queue or drop

  assign end_load = write_ok & beat_last;

  clock_gate_div u_end_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (end_load),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_stream <= beat_stream;
    end_class <= beat_class;
    end_release <= beat_release;
    end_length <= {1'b0, beat_index, 4'd0} + LEN_BITS'(beat_bytes);
    end_first <= beat_first ? candidate_cell : rx_first;
  end

  always_ff @(posedge clk) begin
    time_mem <= time_ns;
  end

  assign queue_margin = end_release - time_mem - REL_BITS'(QUEUE_LEAD_NS);
  assign queue_late = queue_margin[REL_BITS-1] | (queue_margin == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_step1 <= 1'b0;
      end_step2 <= 1'b0;
      end_late <= 1'b0;
    end else begin
      end_step1 <= end_load;
      end_step2 <= end_step1;
      if (end_step1) begin
        end_late <= queue_late;
      end
    end
  end

  // drops and counts

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_reason <= DROP_NOCELL;
      frame_queued <= 1'b0;
    end else begin
      drop_valid <= 1'b0;
      frame_queued <= push_en;
      if (reset_drop) begin
        drop_valid <= 1'b1;
        drop_reason <= rx_failed ? rx_fail_reason : DROP_RESET;
      end else if (qlate_drop) begin
        drop_valid <= 1'b1;
        drop_reason <= DROP_QLATE;
      end else if (alloc_fail && beat_last) begin
        drop_valid <= 1'b1;
        drop_reason <= fail_reason;
      end else if (beat_take && rx_open && !beat_first && rx_failed && beat_last) begin
        drop_valid <= 1'b1;
        drop_reason <= rx_fail_reason;
      end
    end
  end

  // Allocations and rx releases come in mem_phase_a cycles, single frees in the others
  always_comb begin
    count_write = 1'b1;
    count_delta = 8'd0;
    if (alloc_ok) begin
      count_delta = 8'd1;
    end else if (rx_release) begin
      count_delta = -{3'd0, rx_cells};
    end else if (free_valid) begin
      count_delta = 8'hFF;
    end else begin
      count_write = 1'b0;
    end
  end

  assign count_value = count_read + count_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        cell_count[s] <= '0;
      end
    end else if (count_write) begin
      cell_count[count_stream[INDEX_BITS-1:0]] <= count_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 8'(CELLS);
    end else begin
      free_count <= free_count + (rx_release ? {3'd0, rx_cells} : 8'd0) + {7'd0, free_valid} - {7'd0, alloc_ok};
      for (int c = 0; c < CELLS; c++) begin
        if ((rx_release && rx_mask[c]) || (free_valid && free_cell == CELL_BITS'(c))) begin
          free_map[c] <= 1'b1;
        end else if (alloc_ok && candidate_cell == CELL_BITS'(c)) begin
          free_map[c] <= 1'b0;
        end
      end
    end
  end

  assign free_cells = free_count;

  // stream queues, one pop and one push per cycle

  assign pick_go = pick_valid & ~pick_drop;
  assign walk_pop = walk_done & ~pick_go & ~refill_walk_valid;
  assign pop_en = pick_go | walk_pop;
  assign pop_stream = pick_go ? pick_stream : walk_stream;
  assign pop_first = pick_go ? pick_cell : walk_first;
  assign pop_empties = queue_tail[pop_stream[INDEX_BITS-1:0]] == pop_first;
  assign pop_next = next_frame[pop_first];

  assign push_en = end_step2 & ~end_late;
  assign push_tail = queue_tail[end_stream[INDEX_BITS-1:0]];
  assign push_to_empty = ~queue_valid[end_stream[INDEX_BITS-1:0]] | (pop_en & pop_empties & (pop_stream == end_stream));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      if (pop_en) begin
        queue_valid[pop_stream[INDEX_BITS-1:0]] <= ~pop_empties;
      end
      if (push_en) begin
        queue_valid[end_stream[INDEX_BITS-1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_en) begin
      queue_head[pop_stream[INDEX_BITS-1:0]] <= pop_next;
    end
    if (push_en) begin
      queue_tail[end_stream[INDEX_BITS-1:0]] <= end_first;
      if (push_to_empty) begin
        queue_head[end_stream[INDEX_BITS-1:0]] <= end_first;
      end else begin
        next_frame[push_tail] <= end_first;
      end
    end
  end

  // A descriptor read is not started in the cycle after a last beat, so that its data never meets
  // the direct head load of a frame queued to an empty stream. The next descriptor of a picked
  // stream is read in the pick cycle itself when the port is free, which brings the next pick of
  // that stream within 14 line cycles, less than a 60-byte frame takes to send.

  assign desc_direct = pick_go & ~pop_empties & ~end_step1 & ~refill_pick_valid;
  assign desc_issue = desc_direct | (~end_step1 & (refill_pick_valid | refill_walk_valid));

  always_comb begin
    if (desc_direct) begin
      desc_read_cell = pop_next;
      desc_read_stream = pick_stream;
    end else if (refill_pick_valid) begin
      desc_read_cell = refill_pick_cell;
      desc_read_stream = refill_pick_stream;
    end else begin
      desc_read_cell = refill_walk_cell;
      desc_read_stream = refill_walk_stream;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_pick_valid <= 1'b0;
      refill_pick_stream <= '0;
      refill_pick_cell <= '0;
      refill_walk_valid <= 1'b0;
      refill_walk_stream <= '0;
      refill_walk_cell <= '0;
      desc_pending <= 1'b0;
      desc_pending_stream <= '0;
      desc_pending_cell <= '0;
    end else begin
      if (pick_go && !pop_empties && !desc_direct) begin
        refill_pick_valid <= 1'b1;
        refill_pick_stream <= pick_stream;
        refill_pick_cell <= pop_next;
      end else if (desc_issue && !desc_direct) begin
        refill_pick_valid <= 1'b0;
      end
      if (walk_pop && !pop_empties) begin
        refill_walk_valid <= 1'b1;
        refill_walk_stream <= walk_stream;
        refill_walk_cell <= pop_next;
      end else if (desc_issue && !desc_direct && !refill_pick_valid) begin
        refill_walk_valid <= 1'b0;
      end
      desc_pending <= desc_issue;
      if (desc_issue) begin
        desc_pending_stream <= desc_read_stream;
        desc_pending_cell <= desc_read_cell;
      end
    end
  end

  sram_desc u_desc_low (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (push_en),
    .wr_addr (end_first),
    .wr_data (end_release[31:0]),
    .rd_en   (desc_issue),
    .rd_addr (desc_read_cell),
    .rd_data (desc_low_data)
  );

  sram_desc u_desc_high (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (push_en),
    .wr_addr (end_first),
    .wr_data ({end_release[REL_BITS-1:32], end_length, end_class, 9'd0}),
    .rd_en   (desc_issue),
    .rd_addr (desc_read_cell),
    .rd_data (desc_high_data)
  );

  assign head_direct = push_en & push_to_empty;

  clock_gate_div u_head_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (head_direct | desc_pending),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_direct) begin
      head_load_stream <= end_stream;
      head_load_cell <= end_first;
      head_load_release <= end_release;
      head_load_length <= end_length;
      head_load_class <= end_class;
    end else begin
      head_load_stream <= desc_pending_stream;
      head_load_cell <= desc_pending_cell;
      head_load_release <= {desc_high_data[31:24], desc_low_data};
      head_load_length <= desc_high_data[23:12];
      head_load_class <= desc_high_data[11:9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_load_valid <= 1'b0;
    end else begin
      head_load_valid <= head_direct | desc_pending;
    end
  end

  // A stale frame stays at its queue head until the walker has freed its cells, and the stream
  // gets no new head before that. Each stream therefore has at most one stale frame pending.

  always_comb begin
    for (int g = 0; g < STREAM_GROUPS; g++) begin
      stale_group_any[g] = 1'b0;
      stale_group_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (8 * g + i < STREAMS) begin
          if (stale_pending[8*g+i]) begin
            stale_group_any[g] = 1'b1;
            stale_group_index[g] = 3'(i);
          end
        end
      end
    end
  end

  always_comb begin
    stale_select = '0;
    for (int g = STREAM_GROUPS - 1; g >= 0; g--) begin
      if (stale_group_any[g]) begin
        stale_select = STREAM_BITS'({g[3:0], stale_group_index[g]});
      end
    end
  end

  assign walk_free = ~mem_phase_a & ~read_free_valid & walk_active & ~walk_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_pending <= '0;
      walk_active <= 1'b0;
      walk_done <= 1'b0;
      walk_stream <= '0;
      walk_first <= '0;
      walk_cell <= '0;
    end else begin
      if (pick_valid && pick_drop) begin
        stale_pending[pick_stream[INDEX_BITS-1:0]] <= 1'b1;
      end
      if (!walk_active) begin
        if (|stale_group_any) begin
          walk_active <= 1'b1;
          walk_stream <= stale_select;
          walk_first <= queue_head[stale_select[INDEX_BITS-1:0]];
          walk_cell <= queue_head[stale_select[INDEX_BITS-1:0]];
        end
      end else if (walk_pop) begin
        stale_pending[walk_stream[INDEX_BITS-1:0]] <= 1'b0;
        walk_active <= 1'b0;
        walk_done <= 1'b0;
      end else if (walk_free) begin
        if (chain_end[walk_cell]) begin
          walk_done <= 1'b1;
        end else begin
          walk_cell <= link[walk_cell];
        end
      end
    end
  end

  // free port, read path first

  assign free_valid = ~mem_phase_a & (read_free_valid | walk_active & ~walk_done);
  assign free_cell = read_free_valid ? read_free_cell : walk_cell;
  assign free_stream = read_free_valid ? read_free_stream : walk_stream;

  // An idle read engine reads the first row of a pick in the pick cycle itself. A pick that comes
  // while a frame is being read waits in the next-frame registers.

  assign credit_return = row_done ^ row_done_seen;
  assign pick_rows = 7'((13'(pick_length) + 13'd31) >> 5);

  assign source_from_next = ~read_busy & next_valid;
  assign source_from_pick = ~read_busy & ~next_valid & pick_go;
  assign source_valid = read_busy | next_valid | pick_go;

  always_comb begin
    if (read_busy) begin
      source_cell = read_cell;
      source_row = read_row;
      source_rows = read_rows;
      source_first = read_first;
      source_length = read_length;
      source_class = read_class;
      source_stream = read_stream;
    end else if (next_valid) begin
      source_cell = next_cell;
      source_row = 2'd0;
      source_rows = next_rows;
      source_first = 1'b1;
      source_length = next_length;
      source_class = next_class;
      source_stream = next_stream;
    end else begin
      source_cell = pick_cell;
      source_row = 2'd0;
      source_rows = pick_rows;
      source_first = 1'b1;
      source_length = pick_length;
      source_class = pick_class;
      source_stream = pick_stream;
    end
  end

  assign source_last = source_rows == 7'd1;
  assign source_frees = source_last | (source_row == 2'd3);

  // A second cell free in a mem_phase_a cycle would find the free port busy, so it waits
  assign issue = source_valid & (credits != 2'd0) & ~(source_frees & read_free_valid & mem_phase_a);

  assign last_row_bytes = {1'b0, 5'(source_length - LEN_BITS'(1))} + 6'd1;
  assign bank_read_addr = {source_cell, source_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= ROW_CREDITS;
      row_done_seen <= 1'b0;
      read_busy <= 1'b0;
      read_cell <= '0;
      read_row <= '0;
      read_rows <= '0;
      read_first <= 1'b0;
      read_length <= '0;
      read_class <= '0;
      read_stream <= '0;
      read_free_valid <= 1'b0;
      read_free_cell <= '0;
      read_free_stream <= '0;
    end else begin
      row_done_seen <= row_done;
      credits <= credits - {1'b0, issue} + {1'b0, credit_return};

      if (source_valid) begin
        read_busy <= ~(issue & source_last);
        read_length <= source_length;
        read_class <= source_class;
        read_stream <= source_stream;
        if (issue) begin
          read_cell <= (source_row == 2'd3) ? link[source_cell] : source_cell;
          read_row <= source_row + 2'd1;
          read_rows <= source_rows - 7'd1;
          read_first <= 1'b0;
        end else begin
          read_cell <= source_cell;
          read_row <= source_row;
          read_rows <= source_rows;
          read_first <= source_first;
        end
      end

      if (issue && source_frees) begin
        read_free_valid <= 1'b1;
        read_free_cell <= source_cell;
        read_free_stream <= source_stream;
      end else if (!mem_phase_a) begin
        read_free_valid <= 1'b0;
      end
    end
  end

  // next frame
  assign next_load = pick_go & ~source_from_pick;

  clock_gate_div u_next_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_cell <= pick_cell;
    next_rows <= pick_rows;
    next_length <= pick_length;
    next_class <= pick_class;
    next_stream <= pick_stream;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (source_from_next) begin
      next_valid <= 1'b0;
    end
  end

  // row metadata, one cycle behind the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
      meta_first <= 1'b0;
      meta_last <= 1'b0;
      meta_bytes <= '0;
      meta_frame_bytes <= '0;
      meta_class <= '0;
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_bytes <= '0;
      row_frame_bytes <= '0;
      row_class <= '0;
    end else begin
      meta_valid <= issue;
      if (issue) begin
        meta_first <= source_first;
        meta_last <= source_last;
        meta_bytes <= source_last ? last_row_bytes : 6'd32;
        meta_frame_bytes <= source_length;
        meta_class <= source_class;
      end
      row_valid <= meta_valid;
      if (meta_valid) begin
        row_first <= meta_first;
        row_last <= meta_last;
        row_bytes <= meta_bytes;
        row_frame_bytes <= meta_frame_bytes;
        row_class <= meta_class;
      end
    end
  end

  // data banks and read capture

  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic capture_clk;
    logic [31:0] capture;

    assign bank_write[b] = write_valid & (write_half == b[2]);

    clock_gate_div u_capture_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (meta_valid),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= bank_read_data[b];
    end

    assign row_data[32*b +: 32] = capture;
  end

  sram_bank u_bank0 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[0]),
    .wr_addr (write_addr),
    .wr_data (write_data[31:0]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[0])
  );

  sram_bank u_bank1 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[1]),
    .wr_addr (write_addr),
    .wr_data (write_data[63:32]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[1])
  );

  sram_bank u_bank2 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[2]),
    .wr_addr (write_addr),
    .wr_data (write_data[95:64]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[2])
  );

  sram_bank u_bank3 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[3]),
    .wr_addr (write_addr),
    .wr_data (write_data[127:96]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[3])
  );

  sram_bank u_bank4 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[4]),
    .wr_addr (write_addr),
    .wr_data (write_data[31:0]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[4])
  );

  sram_bank u_bank5 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[5]),
    .wr_addr (write_addr),
    .wr_data (write_data[63:32]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[5])
  );

  sram_bank u_bank6 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[6]),
    .wr_addr (write_addr),
    .wr_data (write_data[95:64]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[6])
  );

  sram_bank u_bank7 (
    .clk_root   (clk_root),
    .clk_divide (clk_divide),
    .scan_en (scan_en),
    .wr_en   (bank_write[7]),
    .wr_addr (write_addr),
    .wr_data (write_data[127:96]),
    .rd_en   (issue),
    .rd_addr (bank_read_addr),
    .rd_data (bank_read_data[7])
  );

endmodule

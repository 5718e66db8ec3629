// Ingress on clk_ing. Every port input is registered first, then a parse stage follows the open
// frame (length, configuration commands, budget lookup) and a check stage adds the budget to the
// header timestamp and drops frames that are late, too far ahead, of an unknown stream or seen
// while time is invalid. Beats leave two stages after the port registers, in order, with the
// metadata of their frame. Budget writes are applied in the parse stage, so the next header sees them.
module ingress
  import hfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_root,
  input  logic                   clk_divide,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [127:0]           ing_data,
  input  logic [15:0]            ing_be,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [63:0]            time_ns,
  input  logic                   time_valid,
  input  logic                   mem_down,
  output logic                   beat_valid,
  output logic [127:0]           beat_data,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [4:0]             beat_bytes,
  output logic                   beat_abort,
  output logic [STREAM_BITS-1:0] beat_stream,
  output logic [2:0]             beat_class,
  output logic [REL_BITS-1:0]    beat_release,
  output logic                   cmd_valid,
  output logic                   cmd_write,
  output logic [15:0]            cmd_addr,
  output logic [31:0]            cmd_wdata,
  output logic [31:0]            cmd_budget,
  output logic                   drop_valid,
  output logic [3:0]             drop_reason
);

  localparam int INDEX_BITS = $clog2(STREAMS);
  localparam logic [15:0] BUDGET_BASE = 16'h1000;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // port registers
  logic [127:0] port_data;
  logic [15:0] port_be;
  logic port_sop;
  logic port_eop;
  logic port_valid;
  logic port_ready;
  logic port_mem_down;

  // parse stage
  logic accepted;
  logic header;
  logic header_config;
  logic payload;
  logic data_beat;
  logic command;
  logic [1:0] command_op;
  logic [15:0] command_addr;
  logic budget_hit;
  logic budget_write;
  logic [4:0] last_bytes;
  logic [4:0] beat_size;
  logic [LEN_BITS-1:0] length_sum;
  logic too_long;
  logic too_short;
  logic frame_open;
  logic frame_config;
  logic [LEN_BITS-1:0] frame_bytes;
  logic [INDEX_BITS-1:0] budget_index;
  logic [31:0] budget_read;
  logic [31:0] budget_table [STREAMS];
  logic [STREAMS-1:0] budget_enable;
  logic [STREAMS-1:0] budget_clk;

  // check stage
  logic stage_header;
  logic stage_config;
  logic stage_header_eop;
  logic stage_beat;
  logic stage_first;
  logic stage_last;
  logic [4:0] stage_bytes;
  logic stage_length_abort;
  logic stage_kill;
  logic stage_command;
  logic stage_write;
  logic stage_budget_hit;
  logic [127:0] stage_data;
  logic [31:0] stage_budget;
  logic now_clk;
  logic [63:0] now_ns;
  logic now_valid;
  logic [7:0] header_stream;
  logic [63:0] release_time;
  logic [63:0] release_margin;
  logic release_late;
  logic release_far;
  logic header_drop;
  logic [3:0] header_reason;
  logic forward;
  logic length_drop;
  logic frame_alive;
  logic frame_sent;
  logic frame_clk;
  logic [STREAM_BITS-1:0] frame_stream;
  logic [2:0] frame_class;
  logic [REL_BITS-1:0] frame_release;
  logic held_drop;
  logic [3:0] held_reason;

  // port registers, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sop <= 1'b0;
      port_eop <= 1'b0;
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_mem_down <= 1'b0;
    end else begin
      port_sop <= ing_sop;
      port_eop <= ing_eop;
      port_valid <= ing_valid;
      port_ready <= ing_ready;
      port_mem_down <= mem_down;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ing_data;
    port_be <= ing_be;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= !mem_down;
    end
  end

  // beat classification
  assign accepted = port_valid & port_ready & !port_mem_down;
  assign header = accepted & port_sop;
  assign header_config = port_data[71:64] == CONFIG_STREAM;
  assign payload = accepted & !port_sop & frame_open;
  assign data_beat = payload & !frame_config;
  assign command = payload & frame_config;

  // configuration command
  assign command_op = port_data[17:16];
  assign command_addr = port_data[15:0];
  assign budget_hit = command_addr >= BUDGET_BASE && command_addr < BUDGET_BASE + 16'(STREAMS);
  assign budget_write = command & command_op == OP_WRITE & budget_hit;

  // byte count of the last beat, valid bytes contiguous from byte 0
  always_comb begin
    last_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (port_be[i]) begin
        last_bytes = 5'(i + 1);
      end
    end
  end

  assign beat_size = port_eop ? last_bytes : 5'd16;
  assign length_sum = frame_bytes + LEN_BITS'(beat_size);
  assign too_long = length_sum > LEN_BITS'(MAX_FRAME);
  assign too_short = port_eop & length_sum < LEN_BITS'(MIN_FRAME);

  // open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_config <= 1'b0;
      frame_bytes <= '0;
    end else if (port_mem_down) begin
      frame_open <= 1'b0;
    end else if (header) begin
      frame_open <= !port_eop;
      frame_config <= header_config;
      frame_bytes <= '0;
    end else if (data_beat) begin
      frame_open <= !(port_eop | too_long);
      frame_bytes <= length_sum;
    end else if (command & port_eop) begin
      frame_open <= 1'b0;
    end
  end

  // budget table, one clock gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_budget
    assign budget_enable[s] = budget_write & command_addr[INDEX_BITS-1:0] == INDEX_BITS'(s);

    clock_gate_div u_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (budget_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (budget_clk[s])
    );

    logic [31:0] budget;

    always_ff @(posedge budget_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        budget <= '0;
      end else begin
        budget <= port_data[63:32];
      end
    end

    assign budget_table[s] = budget;
  end

  // One read port serves the header lookup and budget reads.
  assign budget_index = port_sop ? port_data[64 +: INDEX_BITS] : command_addr[INDEX_BITS-1:0];
  assign budget_read = budget_table[budget_index];

  // parse to check stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_header <= 1'b0;
      stage_config <= 1'b0;
      stage_header_eop <= 1'b0;
      stage_beat <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_bytes <= 5'd0;
      stage_length_abort <= 1'b0;
      stage_kill <= 1'b0;
      stage_command <= 1'b0;
      stage_write <= 1'b0;
      stage_budget_hit <= 1'b0;
    end else begin
      stage_header <= header;
      stage_config <= header_config;
      stage_header_eop <= port_eop;
      stage_beat <= data_beat & !too_long & !too_short;
      stage_first <= frame_bytes == '0;
      stage_last <= port_eop;
      stage_bytes <= beat_size;
      stage_length_abort <= data_beat & (too_long | too_short);
      stage_kill <= port_mem_down;
      stage_command <= command & (command_op == OP_WRITE | command_op == OP_READ);
      stage_write <= command_op == OP_WRITE;
      stage_budget_hit <= budget_hit;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= port_data;
    stage_budget <= budget_read;
  end

  // The late check's time is sampled one clk_ing edge after the header transfer.
  clock_gate_div u_now_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (header),
    .scan_en   (scan_en),
    .gated_clk (now_clk)
  );

  always_ff @(posedge now_clk or negedge rst_n) begin
    if (!rst_n) begin
      now_ns <= '0;
      now_valid <= 1'b0;
    end else begin
      now_ns <= time_ns;
      now_valid <= time_valid;
    end
  end

  // release time and window
  assign header_stream = stage_data[71:64];
  assign release_time = stage_data[63:0] + {32'd0, stage_budget};
  assign release_margin = release_time - now_ns;
  assign release_late = release_margin[63] | release_margin == '0;
  assign release_far = |release_margin[62:38];

  // header checks in order
  always_comb begin
    header_drop = 1'b1;
    header_reason = DROP_LENGTH;
    if (!now_valid) begin
      header_reason = DROP_NOTIME;
    end else if (header_stream >= 8'(STREAMS)) begin
      header_reason = DROP_UNKNOWN;
    end else if (release_late) begin
      header_reason = DROP_LATE;
    end else if (release_far) begin
      header_reason = DROP_FAR;
    end else if (!stage_header_eop) begin
      header_drop = 1'b0;
    end
  end

  // A data frame that is still alive here is cut by the next header, so it ends as bad length.
  assign forward = frame_alive & stage_beat;
  assign length_drop = frame_alive & (stage_header | stage_length_abort);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_alive <= 1'b0;
      frame_sent <= 1'b0;
    end else if (stage_header) begin
      frame_alive <= !stage_config & !header_drop;
      frame_sent <= 1'b0;
    end else if (stage_kill | stage_length_abort | (stage_beat & stage_last)) begin
      frame_alive <= 1'b0;
      frame_sent <= 1'b0;
    end else if (forward) begin
      frame_sent <= 1'b1;
    end
  end

  // frame metadata, loaded at each header
  clock_gate_div u_frame_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (stage_header),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_stream <= header_stream[STREAM_BITS-1:0];
    frame_class <= stage_data[74:72];
    frame_release <= release_time[REL_BITS-1:0];
  end

  // beats to the buffer manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_bytes <= 5'd0;
      beat_abort <= 1'b0;
      beat_stream <= '0;
      beat_class <= 3'd0;
      beat_release <= '0;
    end else begin
      beat_valid <= forward;
      beat_first <= stage_first;
      beat_last <= stage_last;
      beat_bytes <= stage_bytes;
      beat_abort <= frame_alive & frame_sent & (stage_header | stage_length_abort | stage_kill);
      if (forward) begin
        beat_stream <= frame_stream;
        beat_class <= frame_class;
        beat_release <= frame_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= stage_data;
  end

  // commands to the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_budget <= '0;
    end else begin
      cmd_valid <= stage_command;
      cmd_write <= stage_write;
      if (stage_command & !stage_write & stage_budget_hit) begin
        cmd_budget <= stage_budget;
      end else begin
        cmd_budget <= '0;
      end
    end
  end

  assign cmd_addr = beat_data[15:0];
  assign cmd_wdata = beat_data[63:32];

  // Drop events. A header's own drop waits one cycle, behind any length drop of the frame
  // before it. The two never meet in one cycle, because a beat behind a dropped header
  // belongs to a frame that is not alive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_drop <= 1'b0;
      held_reason <= 4'd0;
      drop_valid <= 1'b0;
      drop_reason <= 4'd0;
    end else begin
      held_drop <= stage_header & !stage_config & header_drop;
      held_reason <= header_reason;
      drop_valid <= length_drop | held_drop;
      if (length_drop) begin
        drop_reason <= DROP_LENGTH;
      end else begin
        drop_reason <= held_reason;
      end
    end
  end

endmodule

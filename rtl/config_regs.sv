// Configuration and status registers on clk_mem. A command from ingress is taken at the end of
// the first clk_mem cycle of its clk_ing cycle and carried out in the second, so writes land and
// read data is captured exactly once per command. Each read queues its address and data as a
// response, which egress sends after the scheduler grants it a slot.
module config_regs
  import hfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_root,
  input  logic                          clk_divide,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          mem_phase_a,
  input  logic                          cmd_valid,
  input  logic                          cmd_write,
  input  logic [15:0]                   cmd_addr,
  input  logic [31:0]                   cmd_wdata,
  input  logic [31:0]                   cmd_budget,
  input  logic                          ing_drop_valid,
  input  logic [3:0]                    ing_drop_reason,
  input  logic                          bm_drop_valid,
  input  logic [3:0]                    bm_drop_reason,
  input  logic                          frame_queued,
  input  logic                          pick_valid,
  input  logic                          pick_drop,
  input  logic [31:0]                   overrun_count,
  input  logic                          time_valid,
  input  logic [7:0]                    free_cells,
  input  logic                          gate_running,
  input  logic                          commit_pending,
  output logic                          gc_write,
  output logic [9:0]                    gc_addr,
  output logic [31:0]                   gc_wdata,
  input  logic [31:0]                   gc_rdata,
  input  logic [CLASSES-1:0]            class_open,
  input  logic [CLASSES*CLOSE_BITS-1:0] close_ns,
  output logic [7:0]                    cell_limit,
  output logic                          resp_ready,
  input  logic                          resp_grant,
  output logic                          resp_valid,
  output logic [15:0]                   resp_addr,
  output logic [31:0]                   resp_data,
  output logic [2:0]                    resp_class,
  input  logic                          resp_taken
);

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STREAMS = 16'h0001;
  localparam logic [15:0] ADDR_CTRL = 16'h0002;
  localparam logic [15:0] ADDR_CELL_LIMIT = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0010;
  localparam logic [15:0] ADDR_OVERRUN = 16'h001D;
  localparam logic [15:0] ADDR_GATE_REGS = 16'h0020;
  localparam logic [15:0] ADDR_GATE_REGS_END = 16'h002B;
  localparam logic [15:0] ADDR_GATE_LISTS = 16'h0100;
  localparam logic [15:0] ADDR_GATE_LISTS_END = 16'h023F;
  localparam logic [3:0] ADDR_BUDGET_PAGE = 4'h1;
  localparam logic [31:0] ID_VALUE = 32'h48464231;

  // FRAMES_IN, FRAMES_OUT, one per drop reason in reason order, RESP_DROP
  localparam int COUNTERS = 13;
  localparam int COUNT_FRAMES_IN = 0;
  localparam int COUNT_FRAMES_OUT = 1;
  localparam int COUNT_DROPS = 2;
  localparam int COUNT_STALE = COUNT_DROPS + int'(DROP_STALE);
  localparam int COUNT_RESP_DROP = 12;

  // Responses need the gate open for 16 words plus the pick lead and stall allowance.
  localparam int RESP_NEED_NS = 13 * (RESP_WORDS + LEAD_CYCLES + 2 * STALL_CYCLES);
  localparam int POINTER_BITS = $clog2(RESP_DEPTH);
  localparam int FILL_BITS = $clog2(RESP_DEPTH + 1);

  // command intake
  logic intake;
  logic command_clk;
  logic command_pending;
  logic command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] command_budget;
  logic gate_hit;
  logic counter_hit;
  logic budget_hit;
  logic [3:0] counter_index;
  logic read;
  logic [31:0] read_data;

  // settings
  logic setting_write;
  logic setting_clk;
  logic [2:0] response_class;

  // events and counters
  logic ing_event;
  logic [3:0] ing_event_reason;
  logic bm_event;
  logic [3:0] bm_event_reason;
  logic queued_event;
  logic sent_event;
  logic stale_event;
  logic response_drop;
  logic [COUNTERS-1:0] ing_hit;
  logic [COUNTERS-1:0] bm_hit;
  logic [COUNTERS-1:0] local_hit;
  logic [31:0] counter [COUNTERS];

  // response queue
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0] fill;
  logic queue_full;
  logic push;
  logic pop;
  logic grant;
  logic taken_seen;
  logic [15:0] entry_addr [RESP_DEPTH];
  logic [31:0] entry_data [RESP_DEPTH];
  logic [RESP_DEPTH-1:0] entry_clk;
  logic response_clk;
  logic [CLOSE_BITS-1:0] response_close;

  // Commands and ingress drops are taken only at the end of a mem_phase_a cycle, so each
  // clk_ing event is seen once.
  assign intake = mem_phase_a & cmd_valid;

  clock_gate_div u_command_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (intake),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      command_budget <= '0;
    end else begin
      command_write <= cmd_write;
      command_addr <= cmd_addr;
      command_wdata <= cmd_wdata;
      command_budget <= cmd_budget;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= intake;
    end
  end

  // gate control registers
  assign gate_hit = (command_addr >= ADDR_GATE_REGS && command_addr <= ADDR_GATE_REGS_END) ||
                    (command_addr >= ADDR_GATE_LISTS && command_addr <= ADDR_GATE_LISTS_END);
  assign gc_write = command_pending & command_write & gate_hit;
  assign gc_addr = command_addr[9:0];
  assign gc_wdata = command_wdata;

  // CTRL and CELL_LIMIT
  assign setting_write = command_pending & command_write &
                         (command_addr == ADDR_CTRL || command_addr == ADDR_CELL_LIMIT);

  clock_gate_div u_setting_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (setting_write),
    .scan_en   (scan_en),
    .gated_clk (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_class <= 3'd7;
      cell_limit <= 8'd32;
    end else begin
      if (command_addr == ADDR_CTRL) begin
        response_class <= command_wdata[2:0];
      end
      if (command_addr == ADDR_CELL_LIMIT) begin
        cell_limit <= command_wdata[7:0];
      end
    end
  end

  // read data as it stands when the command is carried out
  assign counter_hit = command_addr >= ADDR_COUNTERS && command_addr < ADDR_COUNTERS + 16'(COUNTERS);
  assign counter_index = command_addr[3:0];
  assign budget_hit = command_addr[15:12] == ADDR_BUDGET_PAGE;

  always_comb begin
    read_data = '0;
    if (command_addr == ADDR_ID) begin
      read_data = ID_VALUE;
    end else if (command_addr == ADDR_STREAMS) begin
      read_data = 32'(STREAMS);
    end else if (command_addr == ADDR_CTRL) begin
      read_data = {29'd0, response_class};
    end else if (command_addr == ADDR_CELL_LIMIT) begin
      read_data = {24'd0, cell_limit};
    end else if (command_addr == ADDR_STATUS) begin
      read_data = {16'd0, free_cells, 5'd0, commit_pending, gate_running, time_valid};
    end else if (counter_hit) begin
      read_data = counter[counter_index];
    end else if (command_addr == ADDR_OVERRUN) begin
      read_data = overrun_count;
    end else if (gate_hit) begin
      read_data = gc_rdata;
    end else if (budget_hit) begin
      read_data = command_budget;
    end
  end

  // event registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_event <= 1'b0;
      ing_event_reason <= 4'd0;
      bm_event <= 1'b0;
      bm_event_reason <= 4'd0;
      queued_event <= 1'b0;
      sent_event <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      ing_event <= mem_phase_a & ing_drop_valid;
      ing_event_reason <= ing_drop_reason;
      bm_event <= bm_drop_valid;
      bm_event_reason <= bm_drop_reason;
      queued_event <= frame_queued;
      sent_event <= pick_valid & !pick_drop;
      stale_event <= pick_valid & pick_drop;
    end
  end

  // counter increments by source
  always_comb begin
    ing_hit = '0;
    bm_hit = '0;
    local_hit = '0;
    for (int i = COUNT_DROPS; i < COUNT_RESP_DROP; i++) begin
      ing_hit[i] = ing_event & ing_event_reason == 4'(i - COUNT_DROPS);
      bm_hit[i] = bm_event & bm_event_reason == 4'(i - COUNT_DROPS);
    end
    local_hit[COUNT_FRAMES_IN] = queued_event;
    local_hit[COUNT_FRAMES_OUT] = sent_event;
    local_hit[COUNT_STALE] = stale_event;
    local_hit[COUNT_RESP_DROP] = response_drop;
  end

  // counters, each clocked only when it counts
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [1:0] step;

    assign step = 2'(ing_hit[i]) + 2'(bm_hit[i]) + 2'(local_hit[i]);

    clock_gate_div u_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (step != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(step);
      end
    end

    assign counter[i] = count;
  end

  // response queue
  assign read = command_pending & !command_write;
  assign queue_full = fill == FILL_BITS'(RESP_DEPTH);
  assign push = read & !queue_full;
  assign response_drop = read & queue_full;
  assign grant = resp_grant & fill != '0 & !resp_valid;
  assign pop = resp_valid & resp_taken != taken_seen;

  for (genvar i = 0; i < RESP_DEPTH; i++) begin : g_entry
    clock_gate_div u_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (push & write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [15:0] address;
    logic [31:0] data;

    always_ff @(posedge entry_clk[i]) begin
      address <= command_addr;
      data <= read_data;
    end

    assign entry_addr[i] = address;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RESP_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RESP_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(pop);
    end
  end

  // The head response is ready when not yet granted and its class passes the gate check.
  assign response_close = close_ns[response_class * CLOSE_BITS +: CLOSE_BITS];
  assign resp_ready = fill != '0 & !resp_valid & class_open[response_class] &
                      response_close > CLOSE_BITS'(RESP_NEED_NS);

  // granted response, held until egress toggles resp_taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= resp_taken;
      if (grant) begin
        resp_valid <= 1'b1;
      end else if (pop) begin
        resp_valid <= 1'b0;
      end
    end
  end

  clock_gate_div u_response_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (grant),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_addr <= '0;
      resp_data <= '0;
      resp_class <= 3'd0;
    end else begin
      resp_addr <= entry_addr[read_pointer];
      resp_data <= entry_data[read_pointer];
      resp_class <= response_class;
    end
  end

endmodule

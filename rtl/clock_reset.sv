// Root clock select, the dividing enables and the domain resets. clk_mem and clk_ing come
// from clock gates on the root clock, enabled by a down counter (11, 10, 01, 00) so that
// both rise on the step from 00 to 11; every unit and bank gate of a divided domain takes
// its domain's enable as well. Reset and scan exit hold the counter at 00 with both
// enables off, and domain resets act only at chosen clk_line edges.
module clock_reset (
  input  logic       clk_line,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_line_n,
  input  logic       rst_mem_n,
  input  logic       rst_ing_n,
  output logic       clk_root,
  output logic       clk_mem,
  output logic       clk_ing,
  output logic       clk_ing_o,
  output logic       mem_divide,
  output logic       ing_divide,
  output logic       line_rst_n,
  output logic       mem_rst_n,
  output logic       ing_rst_n,
  output logic       mem_down,
  output logic       ing_down,
  output logic [1:0] line_phase,
  output logic       mem_phase_a
);

  logic line_sync_n;
  logic div_run;
  logic test_sync;
  logic test_open;
  logic div_hold;
  logic [1:0] div_q;
  logic [1:0] div_next;
  logic mem_req_n;
  logic ing_req_n;
  logic mem_open;
  logic mem_up;
  logic ing_up;

  // root select
  clock_root_mux u_root_mux (
    .clk_line  (clk_line),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_root  (clk_root)
  );

  // block reset
  sync_2ff u_line_sync (
    .clk     (clk_root),
    .clear_n (rst_line_n),
    .d       (1'b1),
    .q       (line_sync_n)
  );

  reset_mux u_line_rst_mux (
    .synced_n  (line_sync_n),
    .pin_n     (rst_line_n),
    .test_mode (test_mode),
    .rst_n     (line_rst_n)
  );

  // Counter hold. A synchronous copy of the reset and of test_mode holds the counter, so
  // that an enable never changes near a root edge and no gate passes a runt pulse.
  sync_2ff_plain u_div_run_sync (
    .clk (clk_root),
    .d   (rst_line_n),
    .q   (div_run)
  );

  sync_2ff_plain u_test_sync (
    .clk (clk_root),
    .d   (test_mode),
    .q   (test_sync)
  );

  assign div_hold = ~div_run | test_sync;

  // Dividing counter, held at 00 with both enables off. The first edge after the hold
  // ends is a common edge, as it was with divider registers.
  always_comb begin
    if (div_hold) begin
      div_next = 2'b00;
    end else begin
      div_next = div_q - 2'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    div_q <= div_next;
  end

  // Line-domain phase: 0 in the clk_line cycle after a common edge, 3 before the next.
  // It is kept apart from the counter so that no data logic loads the enables' drivers.
  always_ff @(posedge clk_root) begin
    line_phase <= ~div_next;
  end

  // Dividing enables. A gate latches its enable while the root clock is low and passes
  // the next rising edge when it is high. Test mode holds them high for shift and capture.
  // The hold rises with the synchronized test_mode, so that scan entry changes no enable
  // near a running root edge, and falls with test_mode itself, while the root select has
  // the root clock stopped, so that no extra pulse follows scan exit.
  assign test_open = test_mode & test_sync;
  assign mem_divide = (~div_q[0] & ~div_hold) | test_open;
  assign ing_divide = ((div_q == 2'b00) & ~div_hold) | test_open;

  // Gates for the divided domains' ungated registers and the forwarded clock
  clock_gate u_mem_gate (
    .clk       (clk_root),
    .enable    (mem_divide),
    .scan_en   (scan_en),
    .gated_clk (clk_mem)
  );

  clock_gate u_ing_gate (
    .clk       (clk_root),
    .enable    (ing_divide),
    .scan_en   (scan_en),
    .gated_clk (clk_ing)
  );

  clock_gate u_ing_o_gate (
    .clk       (clk_root),
    .enable    (ing_divide),
    .scan_en   (scan_en),
    .gated_clk (clk_ing_o)
  );

  // domain reset requests
  sync_2ff u_mem_sync (
    .clk     (clk_root),
    .clear_n (line_rst_n),
    .d       (rst_mem_n),
    .q       (mem_req_n)
  );

  sync_2ff u_ing_sync (
    .clk     (clk_root),
    .clear_n (line_rst_n),
    .d       (rst_ing_n),
    .q       (ing_req_n)
  );

  // Domain resets change in the clk_line cycle after a clk_mem falling edge, so that no
  // divided-clock register sees them change on its own rising edge. The memory domain is
  // first marked down for one clk_ing cycle, so that ingress closes ing_ready before the
  // logic behind it is reset; it comes up and opens together. The ingress domain changes
  // at the end of line phase 2, after the clk_mem edge that takes its last hand-off, so no
  // transfer from clk_ing to clk_mem is cut while under way.
  always_ff @(posedge clk_root or negedge line_rst_n) begin
    if (!line_rst_n) begin
      mem_open <= 1'b0;
      mem_up <= 1'b0;
    end else if (line_phase == 2'd0) begin
      mem_open <= mem_req_n;
      mem_up <= mem_req_n | mem_open;
    end
  end

  always_ff @(posedge clk_root or negedge line_rst_n) begin
    if (!line_rst_n) begin
      ing_up <= 1'b0;
    end else if (line_phase == 2'd2) begin
      ing_up <= ing_req_n;
    end
  end

  reset_mux u_mem_rst_mux (
    .synced_n  (mem_up),
    .pin_n     (rst_mem_n),
    .test_mode (test_mode),
    .rst_n     (mem_rst_n)
  );

  reset_mux u_ing_rst_mux (
    .synced_n  (ing_up),
    .pin_n     (rst_ing_n),
    .test_mode (test_mode),
    .rst_n     (ing_rst_n)
  );

  assign mem_down = ~mem_open;
  assign ing_down = ~ing_up;

  // clk_mem phase: 1 in the first clk_mem cycle of each clk_ing cycle
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mem_phase_a <= 1'b1;
    end else begin
      mem_phase_a <= ~mem_phase_a;
    end
  end

endmodule

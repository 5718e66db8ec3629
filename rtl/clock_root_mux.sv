// Glitch-free root select between clk_line and scan_clk. Each side enables its own
// clock gate only after the other side has stopped, so test_mode may change at any
// phase. The scan side is cleared directly by test_mode low, because scan_clk may be
// stopped in functional mode; scan_clk must be low or running when test_mode falls.
module clock_root_mux (
  input  logic clk_line,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_root
);

  logic line_meta;
  logic line_on;
  logic scan_meta;
  logic scan_on;
  logic scan_enable;
  logic line_gated;
  logic scan_root;

  // line side
  always_ff @(posedge clk_line) begin
    line_meta <= ~test_mode & ~scan_on;
    line_on <= line_meta;
  end

  // scan side
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_meta <= 1'b0;
      scan_on <= 1'b0;
    end else begin
      scan_meta <= ~line_on;
      scan_on <= scan_meta;
    end
  end

  sky130_fd_sc_hd__dlclkp_4 u_line_gate (
    .CLK  (clk_line),
    .GATE (line_on),
    .GCLK (line_gated)
  );

  // The scan gate also takes test_mode itself, so that its latch closes as soon as
  // test_mode falls. The clear of scan_on comes one clear-to-output delay later, and a
  // scan_clk edge inside that delay would pass one more pulse into the root clock.
  assign scan_enable = scan_on & test_mode;

  sky130_fd_sc_hd__dlclkp_4 u_scan_gate (
    .CLK  (scan_clk),
    .GATE (scan_enable),
    .GCLK (scan_root)
  );

  sky130_fd_sc_hd__or2_4 u_root_or (
    .A (line_gated),
    .B (scan_root),
    .X (clk_root)
  );

endmodule

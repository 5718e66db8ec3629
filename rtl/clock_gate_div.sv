// Kit clock gate on the root clock that both divides and gates. Its enable is the unit's
// own enable ANDed with its domain's dividing enable, which is high only ahead of the
// clk_line edges where the divided clock rises. The AND is a kit cell, so that synthesis
// keeps it as the last stage before the gate's latch: while the dividing enable is low
// its output stays low whatever the unit's enable does, which is what gives the unit's
// enable a whole divided-clock period (see the multicycle paths in the SDC).
module clock_gate_div (
  input  logic clk,
  input  logic divide,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate;

  sky130_fd_sc_hd__and2_1 u_and (
    .A (enable),
    .B (divide),
    .X (gate)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule

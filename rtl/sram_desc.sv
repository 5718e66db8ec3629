// One 256x32 descriptor macro, of which the lower 128 words are used
module sram_desc (
  input  logic        clk_root,
  input  logic        clk_divide,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic gated_clk;
  logic [31:0] port0_unused;

  clock_gate_div u_gate (
    .clk       (clk_root),
    .divide    (clk_divide),
    .enable    (wr_en | rd_en),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (gated_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  ({1'b0, wr_addr}),
    .din0   (wr_data),
    .dout0  (port0_unused),
    .clk1   (gated_clk),
    .csb1   (~rd_en),
    .addr1  ({1'b0, rd_addr}),
    .dout1  (rd_data)
  );

endmodule

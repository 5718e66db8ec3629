// Two-flop synchronizer without reset, for signals that must not act asynchronously
module sync_2ff_plain (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule

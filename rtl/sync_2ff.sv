// Two-flop synchronizer with asynchronous clear to CLEAR_VALUE
module sync_2ff #(
  parameter logic CLEAR_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= CLEAR_VALUE;
      q <= CLEAR_VALUE;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule

// 5GS time in ns on clk_line. The count advances 13, 13, 13, 13 and 12 ns over each five
// cycles, which is 64 ns in five 12.8 ns periods, and ts_load sets it to ts_time for the next
// cycle and restarts that sequence. The upper 48 bits change only on a carry out of the lower
// 16 bits or on a load, so they and the valid bit sit behind a clock gate. The divided
// domains read a copy that changes only on the clk_line edges between two clk_mem edges, so
// no divided-clock register samples time on the edge that updates it.
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] ts_time,
  input  logic        ts_load,
  input  logic [1:0]  line_phase,
  output logic [63:0] time_ns,
  output logic        time_valid
);

  localparam int LOW_BITS = 16;

  logic [2:0] step;
  logic [3:0] increment;
  logic [LOW_BITS:0] low_sum;
  logic [LOW_BITS-1:0] time_low;
  logic [63-LOW_BITS:0] time_high;
  logic high_enable;
  logic high_clk;
  logic copy_clk;

  // position in the 13, 13, 13, 13, 12 sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (ts_load || step == 3'd4) begin
      step <= 3'd0;
    end else begin
      step <= step + 3'd1;
    end
  end

  assign increment = (step == 3'd4) ? 4'd12 : 4'd13;
  assign low_sum = {1'b0, time_low} + {{(LOW_BITS - 3){1'b0}}, increment};

  // lower bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= '0;
    end else if (ts_load) begin
      time_low <= ts_time[LOW_BITS-1:0];
    end else begin
      time_low <= low_sum[LOW_BITS-1:0];
    end
  end

  // upper bits and valid, on carry or load
  assign high_enable = ts_load | low_sum[LOW_BITS];

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_enable),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
      time_valid <= 1'b0;
    end else if (ts_load) begin
      time_high <= ts_time[63:LOW_BITS];
      time_valid <= 1'b1;
    end else begin
      time_high <= time_high + 1'b1;
    end
  end

  // copy for the divided domains, taken at the end of line phases 0 and 2
  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (~line_phase[0]),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_ns <= '0;
    end else begin
      time_ns <= {time_high, time_low};
    end
  end

endmodule

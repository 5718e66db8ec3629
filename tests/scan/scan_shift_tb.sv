`timescale 1ns/1ps

module scan_shift_tb;

  localparam real LINE_PERIOD = 12.8;
  localparam real SCAN_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int TAIL = 64;

  logic clk_line = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_line_n;
  logic rst_mem_n;
  logic rst_ing_n;
  logic [63:0] ts_time;
  logic ts_load;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic test_mode;
  logic [127:0] ing_data;
  logic [15:0] ing_be;
  logic ing_sop;
  logic ing_eop;
  logic ing_valid;
  wire ing_ready;
  wire clk_ing_o;
  wire [31:0] eg_data;
  wire [3:0] eg_ctl;
  wire eg_valid;
  logic eg_ready;

  muriqui_hfb dut (
    .clk_line   (clk_line),
    .rst_line_n (rst_line_n),
    .rst_mem_n  (rst_mem_n),
    .rst_ing_n  (rst_ing_n),
    .ts_time    (ts_time),
    .ts_load    (ts_load),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode),
    .ing_data   (ing_data),
    .ing_be     (ing_be),
    .ing_sop    (ing_sop),
    .ing_eop    (ing_eop),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .clk_ing_o  (clk_ing_o),
    .eg_data    (eg_data),
    .eg_ctl     (eg_ctl),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready)
  );

  // clk_line runs so that the root clock mux can hand over to scan_clk
  always #(LINE_PERIOD / 2) clk_line = ~clk_line;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  int max_length;
  int marker_cycle;
  int last_cycle;
  int cycle;
  int found;
  int longest;
  int total;
  int errors = 0;
  logic [CHAINS-1:0] applied[];
  logic [CHAINS-1:0] seen[];
  logic [CHAINS-1:0] rest;
  logic [CHAINS-1:0] bits;
  logic [CHAINS-1:0] out_bits;
  logic [31:0] lfsr[CHAINS];
  int length[CHAINS];
  int checked[CHAINS];
  int mismatches[CHAINS];
  logic expected;
  string verdict;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 4096;
    end
    rst_line_n <= 1'b1;
    rst_mem_n <= 1'b1;
    rst_ing_n <= 1'b1;
    ts_time <= 64'd0;
    ts_load <= 1'b0;
    scan_en <= 1'b1;
    scan_in <= '0;
    test_mode <= 1'b1;
    ing_data <= 128'd0;
    ing_be <= 16'd0;
    ing_sop <= 1'b0;
    ing_eop <= 1'b0;
    ing_valid <= 1'b0;
    eg_ready <= 1'b0;
    foreach (lfsr[i]) begin
      lfsr[i] = 32'h1D872B41 * (i + 1);
      length[i] = -1;
      checked[i] = 0;
      mismatches[i] = 0;
    end
    marker_cycle = max_length;
    applied = new[3 * max_length + TAIL + 2];
    seen = new[3 * max_length + TAIL + 2];
    repeat (10) @(negedge scan_clk);

    // Flush with zeros, shift one marker, then a pseudo-random pattern. scan_in
    // changes at the falling edge and scan_out is sampled there, before the next shift.
    cycle = 0;
    found = 0;
    longest = 0;
    last_cycle = 3 * max_length + TAIL + 1;
    while (cycle <= last_cycle) begin
      @(negedge scan_clk);
      seen[cycle] = scan_out;
      if (cycle == marker_cycle) begin
        rest = scan_out;
      end
      if (cycle > marker_cycle) begin
        for (int i = 0; i < CHAINS; i++) begin
          if (length[i] < 0 && scan_out[i] !== rest[i]) begin
            length[i] = cycle - marker_cycle;
            longest = (length[i] > longest) ? length[i] : longest;
            found++;
          end
        end
        if (found == CHAINS && last_cycle > marker_cycle + 2 * longest + TAIL) begin
          last_cycle = marker_cycle + 2 * longest + TAIL;
        end
      end
      if (cycle < marker_cycle) begin
        bits = '0;
      end else if (cycle == marker_cycle) begin
        bits = '1;
      end else begin
        for (int i = 0; i < CHAINS; i++) begin
          lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
          bits[i] = lfsr[i][0];
        end
      end
      applied[cycle] = bits;
      scan_in = bits;
      cycle++;
    end

    // bit-by-bit comparison, allowing for a chain that inverts
    $display("%-6s %7s %9s %8s %10s  %0s", "chain", "length", "inverted", "bits", "mismatches", "result");
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      verdict = "ok";
      if (rest[i] !== 1'b0 && rest[i] !== 1'b1) begin
        $sformat(verdict, "FAIL unknown after %0d shifts", max_length);
      end else if (length[i] < 0) begin
        verdict = "FAIL no marker";
      end else begin
        for (int j = length[i]; j < cycle; j++) begin
          bits = applied[j - length[i]];
          out_bits = seen[j];
          expected = bits[i] ^ rest[i];
          checked[i]++;
          if (out_bits[i] !== expected) begin
            if (mismatches[i] == 0) begin
              $display("ERROR chain %0d: shift %0d gave %b, expected %b", i, j, out_bits[i], expected);
            end
            mismatches[i]++;
          end
        end
        if (mismatches[i] != 0) begin
          verdict = "FAIL mismatch";
        end
        total += length[i];
      end
      if (verdict != "ok") begin
        errors++;
      end
      $display("%-6d %7d %9b %8d %10d  %0s", i, length[i], rest[i], checked[i], mismatches[i], verdict);
    end
    $display("scan cells on chains %0d", total);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", errors);
    end
    $finish;
  end

endmodule

# Muriqui-HFB limits from the requirements: sky130hd, flat, one level.
kind = "block"
kit = "sky130hd"

# Twice the 38,000-cell estimate, since synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 4 mW for each active SRAM in the IR-drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clocks: mode-specific entries first, since the first match binds each key
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk_ing*"
modes = ["func"]
period_ns = 51.2
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# West: referenced to clk_ing at its output pin
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 23.0]
against = "pin"

# East: MAC egress on clk_line
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 5.9]

# South: 5GS time load on clk_line
[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput: one 32-bit word per clk_line cycle
[[goal]]
figure = "bench_egress_gbps"
min = 2.5

# Release time to first egress word, without contention
[[goal]]
figure = "bench_release_latency_cycles"
max = 18

# Outline fixed at RTL freeze: 3,552.58 x 2,365.96 um, landscape 3:2 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 8400000
max = 8410000

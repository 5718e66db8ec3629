# Sign-off configuration of muriqui_hfb; the limits file is the specification's part
include = "signoff/muriqui_hfb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/muriqui_hfb.v"
odb = "build/final/muriqui_hfb.odb"
gds = "build/final/muriqui_hfb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with run-time copies of the SRAM LEFs that give every input a gate
# area, so that antenna repair and the antenna check see the macros' pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_2kbyte.sv"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sram_1kbyte.sv"]
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_buffer_manager/u_bank*/u_macro/*", "u_buffer_manager/u_desc_*/u_macro/*"]
reason = "the SRAM Liberty limits input transition to 0.04 ns, its table's last point, which no cell of the kit drives; the pins are held to the constraints' 1.5 ns"

# Shift mode: the tester drives and strobes every port on scan_clk, with a quarter period
# each side; the specification gives budgets for the functional mode only
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan chains and their ports are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"

# A lockup latch stands wherever a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees, transparent while the launching clock is low"

# Crossings of functional mode
[[crossing]]
scheme = "reset"
from = ["rst_line_n"]
to = ["u_clock_reset.u_line_sync.meta", "u_clock_reset.u_line_sync.q", "u_clock_reset.u_div_run_sync.meta"]
modes = ["func"]
reason = "the block reset asserts at once and is released through two clk_line flops, and a plain copy of it holds the dividing counter"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
to = ["u_clock_reset.u_mem_sync.meta"]
modes = ["func"]
reason = "the memory domain's reset request is taken through two clk_line flops and acts only at the end of line phase 0"

[[crossing]]
scheme = "reset"
from = ["rst_ing_n"]
to = ["u_clock_reset.u_ing_sync.meta"]
modes = ["func"]
reason = "the ingress domain's reset request is taken through two clk_line flops and acts only at the end of line phase 2"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_root_mux.line_on", "u_clock_reset.u_root_mux.scan_on"]
modes = ["func"]
reason = "each side of the glitch-free root mux takes the other side's enable through two flops of its own clock"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries the last flop of each chain, which the tester reads only in shift mode, where every chain runs on scan_clk; which units end the chains follows the placement (in run full-19 gate control, the buffer manager and ingress, no longer the scheduler)"

# Hand-off views, committed from the release build (flow/views.tcl)
[[rebuilt]]
committed = "views/muriqui_hfb.lef"
built = "build/views/muriqui_hfb.lef"

[[rebuilt]]
committed = "views/muriqui_hfb_*.lib"
built = "build/views/muriqui_hfb_*.lib"

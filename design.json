{
  "top": "muriqui_hfb",
  "files": [
    "rtl/hfb_pkg.sv",
    "rtl/sync_2ff_plain.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_div.sv",
    "rtl/clock_root_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_desc.sv",
    "rtl/clock_reset.sv",
    "rtl/time_base.sv",
    "rtl/ingress.sv",
    "rtl/buffer_manager.sv",
    "rtl/release_scheduler.sv",
    "rtl/gate_control.sv",
    "rtl/config_regs.sv",
    "rtl/egress.sv",
    "rtl/muriqui_hfb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_line_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mem_n", "active": "low", "sync": false},
    {"port": "rst_ing_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "muriqui_hfb_tb",
    "files": [
      "tb/models/kit_cells.sv",
      "tb/models/sram_2kbyte.sv",
      "tb/models/sram_1kbyte.sv",
      "tb/hfb_model.sv",
      "tb/muriqui_hfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=config +seed=3",
      "+test=drops +seed=4",
      "+test=gates +seed=5",
      "+test=responses +seed=6",
      "+test=resets +seed=7",
      "+test=alignment +seed=8",
      "+test=traffic +seed=9",
      "+test=commit_before_time +seed=13",
      "+test=stale_back +seed=14",
      "+test=small_correction +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hfb_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

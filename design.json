{
  "top": "tnr",
  "files": [
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sram_base.sv",
    "rtl/tnr_sram_prefetch.sv",
    "rtl/tnr_sram_outgoing.sv",
    "rtl/tnr_sram_fine.sv",
    "rtl/tnr_sram_coarse.sv",
    "rtl/tnr_reduce.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_compress.sv",
    "rtl/tnr_decompress.sv",
    "rtl/tnr_store.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tnr_tb",
    "files": ["tb/tnr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+case=workload +workload=1"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tnr_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

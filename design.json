{
  "top": "tnr",
  "files": [
    "rtl/tnr_blend.sv",
    "rtl/tnr_blend_arbiter.sv",
    "rtl/tnr_blend_coarse.sv",
    "rtl/tnr_blend_fifo.sv",
    "rtl/tnr_blend_fine.sv",
    "rtl/tnr_blend_mix.sv",
    "rtl/tnr_blend_pack.sv",
    "rtl/tnr_blend_reader.sv",
    "rtl/tnr_blend_rows.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_collapse_add.sv",
    "rtl/tnr_collapse_coarse.sv",
    "rtl/tnr_collapse_fine.sv",
    "rtl/tnr_compress.sv",
    "rtl/tnr_compress_coarse.sv",
    "rtl/tnr_compress_fine.sv",
    "rtl/tnr_decompress.sv",
    "rtl/tnr_decompress_decoder.sv",
    "rtl/tnr_expand_h.sv",
    "rtl/tnr_expand_window.sv",
    "rtl/tnr_output_port.sv",
    "rtl/tnr_pack.sv",
    "rtl/tnr_quantize.sv",
    "rtl/tnr_reduce.sv",
    "rtl/tnr_reduce_cascade.sv",
    "rtl/tnr_reduce_level.sv",
    "rtl/tnr_reduce_line.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr_regs_apb.sv",
    "rtl/tnr_regs_core.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_sram_base.sv",
    "rtl/tnr_sram_coarse.sv",
    "rtl/tnr_sram_fine.sv",
    "rtl/tnr_sram_outgoing.sv",
    "rtl/tnr_sram_prefetch.sv",
    "rtl/tnr_store.sv",
    "rtl/tnr_store_axi_read.sv",
    "rtl/tnr_store_axi_write.sv",
    "rtl/tnr_store_base.sv",
    "rtl/tnr_store_sequencer.sv",
    "rtl/tnr_sync.sv",
    "rtl/tnr_unpack.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb_pixel_source.sv",
      "tb/tnr_tb_pixel_sink.sv",
      "tb/tnr_tb_checker.sv",
      "tb/tnr_tb_axi_memory.sv",
      "tb/tnr_tb_apb_master.sv",
      "tb/tnr_tb_reset_check.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +workload=1",
      "+case=ready_random +out_ready=60 +axi_delay=4 +seed=3",
      "+case=long_latency +rd_latency=300",
      "+case=axi_error",
      "+case=bounds",
      "+case=framing",
      "+case=stale_slot",
      "+case=apb_reset",
      "+case=raw_zero",
      "+case=registers",
      "+case=format_error +power_up=1 +verilator+rand+reset+2 +verilator+seed+12",
      "+case=core_reset +in_gaps=1 +out_ready=50 +axi_delay=6 +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

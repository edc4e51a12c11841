{
  "top": "bvhb",
  "files": [
    "build/d512_sources/rtl/bvhb_pkg.sv",
    "build/d512_sources/rtl/bvhb_sync.sv",
    "build/d512_sources/rtl/bvhb_handshake.sv",
    "build/d512_sources/rtl/bvhb_clock_gate.sv",
    "build/d512_sources/rtl/bvhb_sram_64x256.sv",
    "build/d512_sources/rtl/bvhb_sram_256x128.sv",
    "build/d512_sources/rtl/bvhb_control.sv",
    "build/d512_sources/rtl/bvhb_revision.sv",
    "build/d512_sources/rtl/bvhb_regs.sv",
    "build/d512_sources/rtl/bvhb_key.sv",
    "build/d512_sources/rtl/bvhb_bitonic_compare.sv",
    "build/d512_sources/rtl/bvhb_bitonic.sv",
    "build/d512_sources/rtl/bvhb_key_buffer.sv",
    "build/d512_sources/rtl/bvhb_box_store.sv",
    "build/d512_sources/rtl/bvhb_merge_queue.sv",
    "build/d512_sources/rtl/bvhb_merge_reader.sv",
    "build/d512_sources/rtl/bvhb_merge_selector.sv",
    "build/d512_sources/rtl/bvhb_merge_stage.sv",
    "build/d512_sources/rtl/bvhb_merge_realign.sv",
    "build/d512_sources/rtl/bvhb_merge.sv",
    "build/d512_sources/rtl/bvhb_emitter_fetch.sv",
    "build/d512_sources/rtl/bvhb_emitter_stack.sv",
    "build/d512_sources/rtl/bvhb_emitter.sv",
    "build/d512_sources/rtl/bvhb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bvhb_tb",
    "files": [
      "build/d512_sources/tb/bvhb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=sorted",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=errors",
      "+test=long_run",
      "+test=clear_completion",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bvhb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bvhb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Performance Hardware Merge Sorter",
      "Parallel Hardware Merge Sorter"
    ]
  }
}

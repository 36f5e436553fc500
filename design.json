{
  "top": "tiler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_gate.sv",
    "rtl/state_ram.sv",
    "rtl/block_ram.sv",
    "rtl/tri_skid.sv",
    "rtl/tri_setup.sv",
    "rtl/tri_queue.sv",
    "rtl/bin_walker.sv",
    "rtl/bin_lane.sv",
    "rtl/binning.sv",
    "rtl/bin_bank.sv",
    "rtl/request_queue.sv",
    "rtl/block_buffer.sv",
    "rtl/list_writer.sv",
    "rtl/pass_sequencer.sv",
    "rtl/list_builder.sv",
    "rtl/axil_regs.sv",
    "rtl/tiler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "axil_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiler_tb",
    "files": [
      "build/bench/tb/tiler_tb.sv"
    ],
    "inc": [
      "build/bench/tb"
    ],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +latency_min=60",
      "+test=lists",
      "+test=geometry",
      "+test=overflow",
      "+test=passes",
      "+test=registers",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=random +seed=2 +stall_pct=30",
      "+test=overflow +overflow_irq=timing",
      "+test=overflow +overflow_irq=resets",
      "+test=cull_front,pool_wrap +first_beat_writes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tiler_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tri_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

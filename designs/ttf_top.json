{
  "top": "ttf_top",
  "files": [
    "rtl/ttf_clock_gate.sv",
    "rtl/ttf_sync.sv",
    "rtl/ttf_reset_sync.sv",
    "rtl/ttf_fourvec_rom.sv",
    "rtl/ttf_gather.sv",
    "rtl/ttf_fourvec_unit.sv",
    "rtl/ttf_fourvec_store.sv",
    "rtl/ttf_enumerator.sv",
    "rtl/ttf_mass_unit.sv",
    "rtl/ttf_best_hold.sv",
    "rtl/ttf_tile.sv",
    "rtl/ttf_sram_128x64.sv",
    "rtl/ttf_input.sv",
    "rtl/ttf_event_buffer.sv",
    "rtl/ttf_seed_sorter.sv",
    "rtl/ttf_seed_bus.sv",
    "rtl/ttf_replay.sv",
    "rtl/ttf_spine_stage.sv",
    "rtl/ttf_arbiter.sv",
    "rtl/ttf_collect_chain.sv",
    "rtl/ttf_config_ring.sv",
    "rtl/ttf_config.sv",
    "rtl/ttf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttf_top_tb",
    "files": [
      "tb/ttf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=badlast",
      "+test=config",
      "+test=core_reset +case=resets",
      "+test=ring_reset +case=resets",
      "+test=ring_sweep +case=config",
      "+test=core_after_ring +case=resets",
      "+test=midframe +case=resets",
      "+test=status +case=corners",
      "+test=handover",
      "+test=corners +case=sector_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ttf_model.c",
  "macros": [
    "fakeregfile_128x64",
    "ttf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ttf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

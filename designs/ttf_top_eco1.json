{
  "top": "ttf_top",
  "files": [
    "build/eco1/source/rtl/ttf_clock_gate.sv",
    "build/eco1/source/rtl/ttf_sync.sv",
    "build/eco1/source/rtl/ttf_reset_sync.sv",
    "build/eco1/source/rtl/ttf_fourvec_rom.sv",
    "build/eco1/source/rtl/ttf_gather.sv",
    "build/eco1/source/rtl/ttf_fourvec_unit.sv",
    "build/eco1/source/rtl/ttf_fourvec_store.sv",
    "build/eco1/source/rtl/ttf_enumerator.sv",
    "build/eco1/source/rtl/ttf_mass_unit.sv",
    "build/eco1/source/rtl/ttf_best_hold.sv",
    "build/eco1/source/rtl/ttf_tile.sv",
    "build/eco1/source/rtl/ttf_sram_128x64.sv",
    "build/eco1/source/rtl/ttf_input.sv",
    "build/eco1/source/rtl/ttf_event_buffer.sv",
    "build/eco1/source/rtl/ttf_seed_sorter.sv",
    "build/eco1/source/rtl/ttf_seed_bus.sv",
    "build/eco1/source/rtl/ttf_replay.sv",
    "build/eco1/source/rtl/ttf_spine_stage.sv",
    "build/eco1/source/rtl/ttf_arbiter.sv",
    "build/eco1/source/rtl/ttf_collect_chain.sv",
    "build/eco1/source/rtl/ttf_config_ring.sv",
    "build/eco1/source/rtl/ttf_config.sv",
    "build/eco1/source/rtl/ttf_top.sv"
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
      "build/eco1/source/tb/ttf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +cases=build/eco1/source/tests/cases",
      "+test=corners +cases=build/eco1/source/tests/cases",
      "+test=badlast +cases=build/eco1/source/tests/cases",
      "+test=config +cases=build/eco1/source/tests/cases",
      "+test=core_reset +case=resets +cases=build/eco1/source/tests/cases",
      "+test=ring_reset +case=resets +cases=build/eco1/source/tests/cases",
      "+test=ring_sweep +case=config +cases=build/eco1/source/tests/cases",
      "+test=core_after_ring +case=resets +cases=build/eco1/source/tests/cases",
      "+test=midframe +case=resets +cases=build/eco1/source/tests/cases",
      "+test=status +case=corners +cases=build/eco1/source/tests/cases",
      "+test=handover +cases=build/eco1/source/tests/cases",
      "+test=corners +case=sector_full +cases=build/eco1/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/source/model/ttf_model.c",
  "macros": [
    "fakeregfile_128x64",
    "ttf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/synth.mk",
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

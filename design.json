{
  "top": "hekla_aob",
  "files": [
    "rtl/aob_pkg.sv",
    "rtl/aob_reset_sync.sv",
    "rtl/aob_clock_gate.sv",
    "rtl/aob_sram_256x128.sv",
    "rtl/aob_sram_256x64.sv",
    "rtl/aob_sram_128x64.sv",
    "rtl/aob_sram_64x256.sv",
    "rtl/aob_cfg.sv",
    "rtl/aob_range_table.sv",
    "rtl/aob_order_check.sv",
    "rtl/aob_atomic_queue.sv",
    "rtl/aob_ingress.sv",
    "rtl/aob_data_buffer.sv",
    "rtl/aob_header_store.sv",
    "rtl/aob_drain.sv",
    "rtl/hekla_aob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hekla_aob_tb",
    "files": [
      "tb/aob_tb_pkg.sv",
      "tb/hekla_aob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=5",
      "+test=atomic_mix +seed=2",
      "+test=ordering +seed=3",
      "+test=atomics +seed=4",
      "+test=acks +seed=6",
      "+test=single_beat +seed=7",
      "+test=config +seed=5",
      "+test=reset_data +seed=2",
      "+test=reset_cfg +seed=3",
      "+test=reset_both +seed=6",
      "+test=workload +seed=9",
      "+test=soak +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aob_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hekla_aob_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "tdmr_detector",
  "files": [
    "rtl/tdmr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256_sp.sv",
    "rtl/sram_128x64_tp.sv",
    "rtl/apb_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/nbr_delay.sv",
    "rtl/bmu.sv",
    "rtl/window_ctrl.sv",
    "rtl/bm_store.sv",
    "rtl/acs_radix4.sv",
    "rtl/alpha_store.sv",
    "rtl/llr_unit.sv",
    "rtl/tdmr_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "tdmr_tb",
    "files": [
      "tb/tdmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=sectors",
      "+test=neighbor",
      "+test=reset_neighbor",
      "+test=extreme",
      "+test=run",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_reset +core_period_ns=4.0",
      "+test=core_reset +core_period_ns=0.5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdmr_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

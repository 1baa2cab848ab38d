{
  "top": "hameln_rlt",
  "files": [
    "rtl/rlt_sync.sv",
    "rtl/rlt_clock_gate.sv",
    "rtl/rlt_sram_256x128.sv",
    "rtl/rlt_sram_256x64.sv",
    "rtl/rlt_core_reset.sv",
    "rtl/rlt_secded_enc.sv",
    "rtl/rlt_secded_dec.sv",
    "rtl/rlt_ingest.sv",
    "rtl/rlt_hist_store.sv",
    "rtl/rlt_hist.sv",
    "rtl/rlt_div.sv",
    "rtl/rlt_fit_lane.sv",
    "rtl/rlt_fit.sv",
    "rtl/rlt_valley.sv",
    "rtl/rlt_sched.sv",
    "rtl/rlt_offset_table.sv",
    "rtl/rlt_core_regs.sv",
    "rtl/rlt_ring.sv",
    "rtl/hameln_rlt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "hameln_rlt_tb",
    "files": [
      "tb/hameln_rlt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay +cases=interleave,refill,order,discard,multisweep,fail,config",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=1",
      "+test=ring_reset +seed=2",
      "+test=reset_sweep +seed=1",
      "+test=errors",
      "+test=lookup",
      "+test=rules",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rlt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

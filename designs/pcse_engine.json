{
  "top": "pcse_engine",
  "files": [
    "rtl/pcse_pkg.sv",
    "rtl/pcse_skid.sv",
    "rtl/pcse_icg.sv",
    "rtl/pcse_sram_256x64.sv",
    "rtl/pcse_coeff_slice.sv",
    "rtl/pcse_eval_column.sv",
    "rtl/pcse_stage.sv",
    "rtl/pcse_merge.sv",
    "rtl/pcse_sbuf.sv",
    "rtl/pcse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcse_top_tb",
    "files": [
      "rtl/pcse_clkmux.sv",
      "rtl/pcse_reset_sync.sv",
      "rtl/pcse_sram_64x256.sv",
      "rtl/pcse_intake.sv",
      "rtl/pcse_locq.sv",
      "rtl/pcse_dispatch.sv",
      "rtl/pcse_egress.sv",
      "rtl/pcse_top.sv",
      "tb/pcse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/locators.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=threshold_equal +seed=1",
      "+test=relocate +seed=1",
      "+test=stalled_delivery +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/pcse_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
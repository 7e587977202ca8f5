{
  "top": "vba_slice",
  "files": [
    "rtl/vba_pkg.sv",
    "rtl/vba_hash.sv",
    "rtl/vba_sram_256x128.sv",
    "rtl/vba_sram_256x64.sv",
    "rtl/vba_clock_gate.sv",
    "rtl/vba_dda.sv",
    "rtl/vba_walker_beat.sv",
    "rtl/vba_walker_ray.sv",
    "rtl/vba_walker_band.sv",
    "rtl/vba_walker_filter.sv",
    "rtl/vba_walker.sv",
    "rtl/vba_subbank.sv",
    "rtl/vba_pool.sv",
    "rtl/vba_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vba_slice_tb",
    "files": [
      "tb/slice/vba_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=backpressure +seed=3",
      "+test=pool +seed=4",
      "+test=bucket +seed=5",
      "+test=clear +seed=6",
      "+test=poolorder +seed=7",
      "+test=stamps +seed=8",
      "+test=holes +seed=9",
      "+test=packets +seed=10",
      "+test=latency +seed=11",
      "+test=filter +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vba_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vba_slice/config.mk",
    "sdc": [
      "constraints/vba_slice.func.sdc"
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
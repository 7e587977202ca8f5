{
  "top": "vba_top",
  "files": [
    "rtl/vba_pkg.sv",
    "rtl/vba_clock_gate.sv",
    "rtl/vba_config.sv",
    "rtl/vba_dda.sv",
    "rtl/vba_dispatch.sv",
    "rtl/vba_hash.sv",
    "rtl/vba_intake.sv",
    "rtl/vba_pool.sv",
    "rtl/vba_records.sv",
    "rtl/vba_reset_sync.sv",
    "rtl/vba_slice.sv",
    "rtl/vba_sram_256x128.sv",
    "rtl/vba_sram_256x64.sv",
    "rtl/vba_subbank.sv",
    "rtl/vba_sync2.sv",
    "rtl/vba_top.sv",
    "rtl/vba_walker.sv",
    "rtl/vba_walker_band.sv",
    "rtl/vba_walker_beat.sv",
    "rtl/vba_walker_filter.sv",
    "rtl/vba_walker_ray.sv",
    "rtl/vba_xbar.sv"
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
    "sync": false
  },
  "bench": {
    "top": "vba_tb",
    "files": [
      "tb/vba_tb_stream_check.sv",
      "tb/vba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=1",
      "+test=backpressure +seed=2",
      "+test=packets +seed=3",
      "+test=pool +seed=4",
      "+test=bucket +seed=5",
      "+test=origin +seed=6",
      "+test=clear +seed=7",
      "+test=holes +seed=8",
      "+test=repeat +seed=9",
      "+test=collide +seed=10",
      "+test=filter +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vba_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "vba_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vba_top/config.mk",
    "sdc": [
      "constraints/vba_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
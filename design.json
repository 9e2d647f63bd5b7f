{
  "top": "pvce",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "host_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "media_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "media_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pvce_tb",
    "files": [
      "tb/pvce_tb_pkg.sv",
      "tb/pvce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stops +seed=2",
      "+test=resets +seed=3",
      "+test=minreset +seed=4",
      "+test=remap +seed=5",
      "+test=order +seed=6",
      "+test=review_media +seed=7",
      "+test=review_core +seed=8",
      "+test=review_host +seed=9",
      "+test=stress +seed=10",
      "+test=backpressure +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pvce_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_iteration",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
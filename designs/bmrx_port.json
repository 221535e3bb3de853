{
  "top": "bmrx_port",
  "files": [
    "rtl/bmrx_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/bmrx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmrx_port_tb",
    "files": [
      "tb/port/bmrx_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/port"
    ],
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=seed",
      "+test=fresh",
      "+test=nodelim",
      "+test=resets",
      "+test=ahb",
      "+test=time",
      "+test=reports",
      "+test=hold",
      "+test=directed_reports",
      "+test=directed_seeds"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bmrx_port/config.mk",
    "sdc": [
      "constraints/bmrx_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

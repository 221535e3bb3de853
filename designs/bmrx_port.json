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
    "top": "bmrx_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/bmrx_top.sv",
      "tb/bmrx_tb_rx.sv",
      "tb/bmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=offsets +seed=1",
      "+test=seed +seed=1",
      "+test=fresh +seed=1",
      "+test=nodelim +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ahb +seed=1",
      "+test=time +seed=1",
      "+test=reports +seed=1",
      "+test=hold +seed=1"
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

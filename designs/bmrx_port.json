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
    {"port": "rx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bmrx_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/bmrx_top.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/bmrx_port/config.mk",
    "sdc": ["constraints/bmrx_port.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

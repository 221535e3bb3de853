{
  "top": "bmrx_top",
  "files": [
    "build/bmrx_top_eco/source/rtl/bmrx_pkg.sv",
    "build/bmrx_top_eco/source/rtl/common/*.sv",
    "build/bmrx_top_eco/source/rtl/port/*.sv",
    "build/bmrx_top_eco/source/rtl/bmrx_port.sv",
    "build/bmrx_top_eco/source/rtl/top/*.sv",
    "build/bmrx_top_eco/source/rtl/bmrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bmrx_tb",
    "files": [
      "build/bmrx_top_eco/source/tb/bmrx_tb_rx.sv",
      "build/bmrx_top_eco/source/tb/bmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bmrx_top_eco/source/tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=workload +seed=2 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=offsets +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=seed +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=fresh +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=nodelim +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=resets +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=resets +seed=2 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=ahb +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=time +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=reports +seed=1 +cases=build/bmrx_top_eco/source/tests/cases",
      "+test=hold +seed=1 +cases=build/bmrx_top_eco/source/tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/bmrx_top_eco/source/model/",
  "macros": [
    "fakeregfile_128x64",
    "bmrx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bmrx_top/config.mk",
    "sdc": [
      "constraints/bmrx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

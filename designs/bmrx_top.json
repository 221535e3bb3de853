{
  "top": "bmrx_top",
  "files": [
    "rtl/bmrx_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/bmrx_port.sv",
    "rtl/top/*.sv",
    "rtl/bmrx_top.sv"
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
      "tb/bmrx_tb_rx.sv",
      "tb/bmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+101",
      "+test=workload +seed=2 +verilator+rand+reset+2 +verilator+seed+102",
      "+test=offsets +seed=1 +verilator+rand+reset+2 +verilator+seed+103",
      "+test=seed +seed=1 +verilator+rand+reset+2 +verilator+seed+104",
      "+test=fresh +seed=1 +verilator+rand+reset+2 +verilator+seed+105",
      "+test=nodelim +seed=1 +verilator+rand+reset+2 +verilator+seed+106",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+107",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+108",
      "+test=ahb +seed=1 +verilator+rand+reset+2 +verilator+seed+109",
      "+test=time +seed=1 +verilator+rand+reset+2 +verilator+seed+110",
      "+test=reports +seed=1 +verilator+rand+reset+2 +verilator+seed+111",
      "+test=hold +seed=1 +verilator+rand+reset+2 +verilator+seed+112"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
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

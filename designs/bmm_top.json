{
  "top": "bmm_top",
  "files": [
    "rtl/common/bmm_pkg.sv",
    "rtl/common/*.sv",
    "rtl/chan/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "bmm_top_tb",
    "files": [
      "tb/phy_model.sv",
      "tb/ring_host.sv",
      "tb/ring_writer.sv",
      "tb/code_port_monitor.sv",
      "tb/memory_controller_model.sv",
      "tb/admission_checker.sv",
      "tb/event_sink.sv",
      "tb/event_scoreboard.sv",
      "tb/bmm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=admission",
      "+test=refresh_race",
      "+test=deadline",
      "+test=events",
      "+test=cap_restore",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_chan5.u_map.store.dq_low",
      "+test=ring",
      "+test=code_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmm_model.py",
  "macros": [
    "bmm_chan",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bmm_top.cfg.tcl",
    "sdc": [
      "constraints/bmm_top.sdc"
    ]
  },
  "goal": {
    "figure": "point_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SA-Based Test Scheduling to Reduce the Test Time of NoC-Based SoCs",
      "Clustering Based Asynchronous Clock Periods SoC Testing"
    ]
  }
}

{
  "top": "ical",
  "files": [
    "rtl/ical_reset_sync.v",
    "rtl/ical_clock_gate.v",
    "rtl/ical_sram.v",
    "rtl/ical_lane.v",
    "rtl/ical_coef_bank.v",
    "rtl/ical_estimator.v",
    "rtl/ical_stats.v",
    "rtl/ical_loop.v",
    "rtl/ical_registers.v",
    "rtl/ical_axi_slave.v",
    "rtl/ical.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "aclk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ical_tb",
    "files": [
      "tb/ical_tb_pkg.sv",
      "tb/axi_checker.sv",
      "tb/ical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=swap",
      "+test=registers",
      "+test=resets",
      "+test=stats_ring",
      "+test=full_scale",
      "+test=loop_offset",
      "+test=loop_schedule",
      "+test=loop_skew",
      "+test=loop_polarity",
      "+test=loop_polarity_third"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ical_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ical_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

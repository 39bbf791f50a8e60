{
  "top": "ical",
  "files": [
    "build/ical_eco2/src/rtl/ical_reset_sync.v",
    "build/ical_eco2/src/rtl/ical_clock_gate.v",
    "build/ical_eco2/src/rtl/ical_sram.v",
    "build/ical_eco2/src/rtl/ical_lane.v",
    "build/ical_eco2/src/rtl/ical_coef_bank.v",
    "build/ical_eco2/src/rtl/ical_estimator.v",
    "build/ical_eco2/src/rtl/ical_stats.v",
    "build/ical_eco2/src/rtl/ical_loop.v",
    "build/ical_eco2/src/rtl/ical_registers.v",
    "build/ical_eco2/src/rtl/ical_axi_slave.v",
    "build/ical_eco2/src/rtl/ical.v"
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
      "build/ical_eco2/src/tb/ical_tb_pkg.sv",
      "build/ical_eco2/src/tb/axi_checker.sv",
      "build/ical_eco2/src/tb/ical_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ical_eco2/src/tests/cases"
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
  "model": "build/ical_eco2/src/model/ical_model.py",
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

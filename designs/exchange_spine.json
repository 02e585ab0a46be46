{
  "top": "exchange_spine",
  "files": [
    "rtl/exchange_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/slice_clocking.sv",
    "rtl/injection_stage.sv",
    "rtl/ring_stage.sv",
    "rtl/select_path.sv",
    "rtl/receive_crossbar.sv",
    "rtl/revision_field.sv",
    "rtl/slice_apb.sv",
    "rtl/exchange_slice.sv",
    "rtl/turn_stage.sv",
    "rtl/read_mask.sv",
    "rtl/apb_fanout.sv",
    "rtl/scan_clock_controller.sv",
    "rtl/exchange_spine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exchange_spine_tb",
    "files": [
      "model/exchange_model_pkg.sv",
      "tb/exchange_spine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=window",
      "+test=lanes",
      "+test=errors",
      "+test=apb",
      "+test=xreset",
      "+test=preset",
      "+test=scan",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/exchange_model_pkg.sv",
  "macros": [
    "exchange_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exchange_spine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_receive_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "At-speed test design with on-chip PLL clock, section 3",
      "Design and implementation of scan chain test for a dual-core SoC chip, section 3.2"
    ]
  }
}

{
  "top": "exchange_slice",
  "files": [
    "rtl/exchange_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/slice_clocking.sv",
    "rtl/injection_stage.sv",
    "rtl/ring_stage.sv",
    "rtl/select_path.sv",
    "rtl/receive_crossbar.sv",
    "rtl/revision_field.sv",
    "rtl/slice_apb.sv",
    "rtl/exchange_slice.sv"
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
      "port": "shift_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "xrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "exchange_spine_tb",
    "files": [
      "rtl/reset_synchronizer.sv",
      "rtl/turn_stage.sv",
      "rtl/read_mask.sv",
      "rtl/apb_fanout.sv",
      "rtl/scan_clock_controller.sv",
      "rtl/exchange_spine.sv",
      "model/exchange_model_pkg.sv",
      "tb/exchange_spine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exchange_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

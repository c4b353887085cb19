{
  "top": "hornby_xbr",
  "files": [
    "rtl/xbr_pkg.sv",
    "rtl/hornby_xbr.sv",
    "rtl/xbr_clock_gate.sv",
    "rtl/xbr_clock_mux.sv",
    "rtl/xbr_column.sv",
    "rtl/xbr_egress.sv",
    "rtl/xbr_errors.sv",
    "rtl/xbr_fifo.sv",
    "rtl/xbr_filter.sv",
    "rtl/xbr_grant_merge.sv",
    "rtl/xbr_ingress.sv",
    "rtl/xbr_ingress_port.sv",
    "rtl/xbr_lockup.sv",
    "rtl/xbr_output.sv",
    "rtl/xbr_ranker.sv",
    "rtl/xbr_regs.sv",
    "rtl/xbr_reset.sv",
    "rtl/xbr_slot.sv",
    "rtl/xbr_sync.sv",
    "rtl/xbr_test_clock.sv",
    "rtl/xbr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbr_tb",
    "files": [
      "model/xbr_model.sv",
      "tb/xbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention +seed=2",
      "+test=credits +seed=3 +credit_latency=12",
      "+test=errors +seed=4",
      "+test=enable +seed=5",
      "+test=ready +seed=6",
      "+test=resets +seed=7",
      "+test=error_reset +seed=10",
      "+test=scan +seed=8",
      "+test=shift +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xbr_model.sv",
  "macros": ["xbr_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/hornby_xbr/config.mk",
    "sdc": [
      "constraints/hornby_xbr_func.sdc",
      "constraints/hornby_xbr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_permutation_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rsm",
  "files": [
    "rtl/rsm_pkg.sv",
    "rtl/rsm_clock_gate.sv",
    "rtl/rsm_clock_open.sv",
    "rtl/rsm_sync.sv",
    "rtl/rsm_reset_sync.sv",
    "rtl/rsm_bank.sv",
    "rtl/rsm_regfile.sv",
    "rtl/rsm_ingress.sv",
    "rtl/rsm_merge.sv",
    "rtl/rsm_complete.sv",
    "rtl/rsm_freelist.sv",
    "rtl/rsm_ager.sv",
    "rtl/rsm_egress.sv",
    "rtl/rsm_read_group.sv",
    "rtl/rsm_payload.sv",
    "rtl/rsm_regs.sv",
    "rtl/rsm_ring_node.sv",
    "rtl/rsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsm_tb",
    "files": [
      "tb/rsm_model.sv",
      "tb/rsm_stimulus.sv",
      "tb/rsm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=latency",
      "+test=idle",
      "+test=window",
      "+test=race",
      "+test=timeout",
      "+test=errors",
      "+test=ring",
      "+test=resets",
      "+test=rates",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rsm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

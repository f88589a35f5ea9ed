{
  "top": "nrm_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/ring_node.sv",
    "rtl/counter_port.sv",
    "rtl/mode_capture.sv",
    "rtl/lane_*.sv",
    "rtl/nrm_lane.sv",
    "rtl/search_*.sv",
    "rtl/nrm_search.sv",
    "rtl/top_*.sv",
    "rtl/nrm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "nrm_tb",
    "files": [
      "tb/nrm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=3",
      "+test=resets +seed=4",
      "+test=steps +transfer=mode +seed=5",
      "+test=steps +transfer=counter +seed=7",
      "+test=ring +seed=6",
      "+test=overlap",
      "+test=gather",
      "+test=tails",
      "+test=reset_mode +seed=8",
      "+test=reset_read +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nrm_model.py",
  "macros": [
    "nrm_lane",
    "nrm_search",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/nrm_top.mk",
    "sdc": [
      "constraints/nrm_top.func.sdc",
      "constraints/nrm_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_runend_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

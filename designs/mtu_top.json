{
  "top": "mtu_top",
  "files": [
    "rtl/mtu_clock_gate.sv",
    "rtl/mtu_half_merger.sv",
    "rtl/mtu_merge_node.sv",
    "rtl/mtu_leaf_port.sv",
    "rtl/mtu_tile_out.sv",
    "rtl/mtu_tile.sv",
    "rtl/mtu_sync.sv",
    "rtl/mtu_reset_sync.sv",
    "rtl/mtu_clock_mux.sv",
    "rtl/mtu_page_ram.sv",
    "rtl/mtu_page_tracker.sv",
    "rtl/mtu_fill.sv",
    "rtl/mtu_leaf_feed.sv",
    "rtl/mtu_drain.sv",
    "rtl/mtu_channel.sv",
    "rtl/mtu_ahb_regs.sv",
    "rtl/mtu_job_ctrl.sv",
    "rtl/mtu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtu_top_tb",
    "files": [
      "tb/mtu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_rate",
      "+test=run_counts +seed=2",
      "+test=many_jobs +seed=3",
      "+test=refusals +seed=4",
      "+test=ahb +seed=5",
      "+test=stalls +seed=6",
      "+test=tag_error +seed=7",
      "+test=core_reset +seed=8",
      "+test=reset_error_mux,reset_error_single,reset_idle_mux,reset_idle_single,fabric_reset +seed=9",
      "+test=reset_sweep,reset_entry +seed=10",
      "+test=model_case +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "mtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtu_top/config.mk",
    "sdc": [
      "constraints/mtu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

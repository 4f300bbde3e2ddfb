{
  "top": "mtu_tile",
  "files": [
    "rtl/mtu_clock_gate.sv",
    "rtl/mtu_half_merger.sv",
    "rtl/mtu_merge_node.sv",
    "rtl/mtu_leaf_port.sv",
    "rtl/mtu_tile_out.sv",
    "rtl/mtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mtu_tile_tb",
    "files": [
      "tb/mtu_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_rate",
      "+test=latency",
      "+test=back_to_back",
      "+test=back_to_back +seed=2",
      "+test=tails",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=equal_keys"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtu_tile/config.mk",
    "sdc": [
      "constraints/mtu_tile_func.sdc"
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

{
  "top": "tif_top",
  "files": [
    "rtl/common/tif_pkg.sv",
    "rtl/common/tif_clock_gate.sv",
    "rtl/common/tif_clock_mux.sv",
    "rtl/common/tif_sync.sv",
    "rtl/tile/tif_size_mask.sv",
    "rtl/tile/tif_request_register.sv",
    "rtl/tile/tif_entry_match.sv",
    "rtl/tile/tif_compare_group.sv",
    "rtl/tile/tif_summary_table.sv",
    "rtl/tile/tif_prefix_or.sv",
    "rtl/tile/tif_fill_compare.sv",
    "rtl/tile/tif_merge_rules.sv",
    "rtl/tile/tif_merge_unit.sv",
    "rtl/tile/tif_config_shadow.sv",
    "rtl/tile/tif_ring_node.sv",
    "rtl/tile/tif_tile.sv",
    "rtl/top/tif_reset_sync.sv",
    "rtl/top/tif_port_ready.sv",
    "rtl/top/tif_intake.sv",
    "rtl/top/tif_fill_router.sv",
    "rtl/top/tif_forward_spine.sv",
    "rtl/top/tif_lane_select.sv",
    "rtl/top/tif_tag_delay.sv",
    "rtl/top/tif_return_spine.sv",
    "rtl/top/tif_collector.sv",
    "rtl/top/tif_ring_stage.sv",
    "rtl/top/tif_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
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
    "top": "tif_tb",
    "files": [
      "tb/tif_tb_pkg.sv",
      "tb/tif_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=directed",
      "+test=ring",
      "+test=resets",
      "+test=reset_load",
      "+test=virus",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tif_model.py",
  "macros": [
    "tif_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tif_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

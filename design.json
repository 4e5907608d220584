{
  "top": "mce_top",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/lib/mce_clock_gate.sv",
    "rtl/lib/mce_clock_mux.sv",
    "rtl/lib/mce_reset_flop.sv",
    "rtl/lib/mce_sync.sv",
    "rtl/tile/mce_field_extractor.sv",
    "rtl/tile/mce_offset_decoder.sv",
    "rtl/tile/mce_copy_scheduler.sv",
    "rtl/tile/mce_rewrite_crossbar.sv",
    "rtl/tile/mce_tile.sv",
    "rtl/top/mce_clock_reset.sv",
    "rtl/top/mce_ingress_buffer.sv",
    "rtl/top/mce_credit_counter.sv",
    "rtl/top/mce_allocator.sv",
    "rtl/top/mce_ingress.sv",
    "rtl/top/mce_link_select.sv",
    "rtl/top/mce_port_map.sv",
    "rtl/top/mce_link_output.sv",
    "rtl/top/mce_copy_merge.sv",
    "rtl/top/mce_event_counter.sv",
    "rtl/top/mce_statistics.sv",
    "rtl/top/mce_register_port.sv",
    "rtl/top/mce_register_access.sv",
    "rtl/top/mce_register_block.sv",
    "rtl/top/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_shift_1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_shift_2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_shift_3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=random +seed=2",
      "+test=random +seed=3 +mode=capture +register_resets",
      "+test=maps",
      "+test=back_to_back",
      "+test=registers",
      "+test=core_resets +register_resets",
      "+test=fairness",
      "+test=back_pressure",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model.py",
  "macros": [
    "mce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mce_tile",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/lib/mce_clock_gate.sv",
    "rtl/tile/mce_field_extractor.sv",
    "rtl/tile/mce_offset_decoder.sv",
    "rtl/tile/mce_copy_scheduler.sv",
    "rtl/tile/mce_rewrite_crossbar.sv",
    "rtl/tile/mce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mce_tb",
    "files": [
      "rtl/lib/mce_clock_mux.sv",
      "rtl/lib/mce_reset_flop.sv",
      "rtl/lib/mce_sync.sv",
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
      "rtl/top/mce_top.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=random +seed=2",
      "+test=random +seed=3 +mode=capture",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mce_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rxe_top",
  "files": [
    "rtl/common/rxe_sync2.sv",
    "rtl/common/rxe_reset_sync.sv",
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_ram_256x32.sv",
    "rtl/common/rxe_ram_64x256.sv",
    "rtl/common/rxe_ram_256x64.sv",
    "rtl/common/rxe_ram_128x64.sv",
    "rtl/tile/rxe_counter_unit.sv",
    "rtl/tile/rxe_counter_array.sv",
    "rtl/tile/rxe_unit_regs.sv",
    "rtl/tile/rxe_unit_ctrl.sv",
    "rtl/tile/rxe_class_table.sv",
    "rtl/tile/rxe_context_store.sv",
    "rtl/tile/rxe_exit_reg.sv",
    "rtl/tile/rxe_tile_cfg.sv",
    "rtl/tile/rxe_tile.sv",
    "rtl/top/rxe_lane_ingress.sv",
    "rtl/top/rxe_egress.sv",
    "rtl/top/rxe_pending_buffer.sv",
    "rtl/top/rxe_slot_alloc.sv",
    "rtl/top/rxe_flow_directory.sv",
    "rtl/top/rxe_dispatcher.sv",
    "rtl/top/rxe_desc_queue.sv",
    "rtl/top/rxe_apb_slave.sv",
    "rtl/top/rxe_cfg_router.sv",
    "rtl/top/rxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rxe_top_tb",
    "files": [
      "tb/rxe_ref.sv",
      "tb/rxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=switch",
      "+test=review",
      "+test=table",
      "+test=backpressure",
      "+test=regmap",
      "+test=reset +room",
      "+test=sweep",
      "+test=stall",
      "+test=mix",
      "+test=flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "rxe_tile",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_top.cfg.tcl",
    "sdc": [
      "constraints/rxe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

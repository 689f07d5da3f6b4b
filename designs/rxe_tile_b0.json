{
  "top": "rxe_tile",
  "files": [
    "build/b0/src/rtl/common/rxe_clock_gate.sv",
    "build/b0/src/rtl/common/rxe_macro_clock_gate.sv",
    "build/b0/src/rtl/common/rxe_ram_256x32.sv",
    "build/b0/src/rtl/common/rxe_ram_64x256.sv",
    "build/b0/src/rtl/tile/rxe_counter_unit.sv",
    "build/b0/src/rtl/tile/rxe_counter_array.sv",
    "build/b0/src/rtl/tile/rxe_unit_regs.sv",
    "build/b0/src/rtl/tile/rxe_unit_ctrl.sv",
    "build/b0/src/rtl/tile/rxe_class_table.sv",
    "build/b0/src/rtl/tile/rxe_context_store.sv",
    "build/b0/src/rtl/tile/rxe_exit_reg.sv",
    "build/b0/src/rtl/tile/rxe_tile_cfg.sv",
    "build/b0/src/rtl/tile/rxe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxe_top_tb",
    "files": [
      "build/b0/src/rtl/common/rxe_sync2.sv",
      "build/b0/src/rtl/common/rxe_reset_sync.sv",
      "build/b0/src/rtl/common/rxe_ram_256x64.sv",
      "build/b0/src/rtl/common/rxe_ram_128x64.sv",
      "build/b0/src/rtl/top/rxe_lane_ingress.sv",
      "build/b0/src/rtl/top/rxe_egress.sv",
      "build/b0/src/rtl/top/rxe_pending_buffer.sv",
      "build/b0/src/rtl/top/rxe_slot_alloc.sv",
      "build/b0/src/rtl/top/rxe_flow_directory.sv",
      "build/b0/src/rtl/top/rxe_dispatcher.sv",
      "build/b0/src/rtl/top/rxe_desc_queue.sv",
      "build/b0/src/rtl/top/rxe_apb_slave.sv",
      "build/b0/src/rtl/top/rxe_revision.sv",
      "build/b0/src/rtl/top/rxe_cfg_router.sv",
      "build/b0/src/rtl/top/rxe_top.sv",
      "build/b0/src/tb/rxe_ref.sv",
      "build/b0/src/tb/rxe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=build/b0/src/tests/cases",
      "+test=random +cases=build/b0/src/tests/cases",
      "+test=switch +cases=build/b0/src/tests/cases",
      "+test=review +cases=build/b0/src/tests/cases +eco",
      "+test=table",
      "+test=backpressure +cases=build/b0/src/tests/cases",
      "+test=regmap",
      "+test=reset",
      "+test=sweep",
      "+test=stall",
      "+test=mix",
      "+test=flush"
    ]
  },
  "spec": "build/b0/src/doc/interface.rst",
  "model": "build/b0/src/model/rxe_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_tile.cfg.tcl",
    "sdc": [
      "constraints/rxe_tile.sdc"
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

{
  "top": "rxe_tile",
  "files": [
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_ram_256x32.sv",
    "rtl/common/rxe_ram_64x256.sv",
    "rtl/tile/rxe_counter_unit.sv",
    "rtl/tile/rxe_counter_array.sv",
    "rtl/tile/rxe_unit_regs.sv",
    "rtl/tile/rxe_unit_ctrl.sv",
    "rtl/tile/rxe_class_table.sv",
    "rtl/tile/rxe_context_store.sv",
    "rtl/tile/rxe_exit_reg.sv",
    "rtl/tile/rxe_tile_cfg.sv",
    "rtl/tile/rxe_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/rxe_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/rxe_tile.cfg.tcl", "sdc": ["constraints/rxe_tile.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "callanderine_ltm",
  "files": [
    "rtl/axil_slave.v",
    "rtl/axis_rx.v",
    "rtl/axis_tx.v",
    "rtl/blur_tree.v",
    "rtl/clock_gate.v",
    "rtl/coef_store.v",
    "rtl/coef_unit.v",
    "build/eco1/src/rtl/ctrl_regs.v",
    "rtl/curve_select.v",
    "rtl/curve_table.v",
    "rtl/expand_level.v",
    "rtl/collapse.v",
    "build/eco1/src/rtl/frame_ctrl.v",
    "rtl/level_scheduler.v",
    "rtl/reduce_level.v",
    "rtl/pyramid_builder.v",
    "rtl/remap_lane.v",
    "rtl/remap_engine.v",
    "rtl/reset_sync.v",
    "rtl/sliding_window.v",
    "rtl/sram_2048x39.v",
    "rtl/delay_line.v",
    "rtl/sram_256x128.v",
    "rtl/level1_memory.v",
    "rtl/sram_256x64.v",
    "rtl/level2_memory.v",
    "rtl/window_gen.v",
    "build/eco1/src/rtl/callanderine_ltm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axil_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "callanderine_ltm_tb",
    "files": [
      "build/eco1/src/tb/callanderine_ltm_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=curves",
      "+test=bypass",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=restart",
      "+test=axil",
      "+test=frame_done +then=frame_edges",
      "+test=frame_resets",
      "+test=status_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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

{
  "top": "pcd_top",
  "files": [
    "rtl/pcd_pkg.sv",
    "rtl/pcd_sram_256x64.sv",
    "rtl/pcd_sram_256x128.sv",
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_synchronizer.sv",
    "rtl/pcd_reset_synchronizer.sv",
    "rtl/pcd_complex_multiplier.sv",
    "rtl/pcd_lane_array.sv",
    "rtl/pcd_adder_tree.sv",
    "rtl/pcd_step_unit.sv",
    "rtl/pcd_antenna_state.sv",
    "rtl/pcd_channel_store.sv",
    "rtl/pcd_slice_control.sv",
    "rtl/pcd_slice.sv",
    "rtl/pcd_symbol_queue.sv",
    "rtl/pcd_sign_queue.sv",
    "rtl/pcd_channel_loader.sv",
    "rtl/pcd_scheduler.sv",
    "rtl/pcd_hub.sv",
    "rtl/pcd_parameter_transfer.sv",
    "rtl/pcd_apb_registers.sv",
    "rtl/pcd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcd_tb",
    "files": [
      "tb/pcd_tb_model.sv",
      "tb/pcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=queue_sets",
      "+test=bank_swap",
      "+test=load_race +seed=3",
      "+test=mid_load",
      "+test=registers",
      "+test=extremes",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_both +seed=7",
      "+test=stalls +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "pcd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
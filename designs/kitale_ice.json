{
  "top": "kitale_ice",
  "files": [
    "rtl/top/kitale_config_crossing.sv",
    "rtl/top/kitale_config_ring.sv",
    "rtl/top/kitale_fold_delay.sv",
    "rtl/top/kitale_group_sequencer.sv",
    "rtl/top/kitale_ice.sv",
    "rtl/top/kitale_readout_control.sv",
    "rtl/top/kitale_reset_synchronizer.sv",
    "rtl/top/kitale_snapshot_feeder.sv",
    "rtl/top/kitale_sram.sv",
    "rtl/top/kitale_synchronizer.sv",
    "rtl/tile/kitale_boundary.sv",
    "rtl/tile/kitale_clock_gate.sv",
    "rtl/tile/kitale_context_bank.sv",
    "rtl/tile/kitale_forgetting_scale.sv",
    "rtl/tile/kitale_gain_compensation.sv",
    "rtl/tile/kitale_micro_rotation.sv",
    "rtl/tile/kitale_rotation.sv",
    "rtl/tile/kitale_row_control.sv",
    "rtl/tile/kitale_store_controller.sv",
    "rtl/tile/kitale_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clock",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clock",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kitale_ice_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/kitale_ice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=quadrants",
      "+test=k_change",
      "+test=k_in_flight",
      "+test=readout",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=gated_reset",
      "+test=status_reset",
      "+test=forced_take"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kitale_model.py",
  "macros": [
    "kitale_tile",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kitale_ice/config.mk",
    "sdc": [
      "constraints/kitale_ice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

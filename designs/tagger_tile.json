{
  "top": "tagger_tile",
  "files": [
    "rtl/tagger_sched_pkg.sv",
    "rtl/tagger_tables_pkg.sv",
    "rtl/tagger_clock_gate.sv",
    "rtl/tile_lane.sv",
    "rtl/tile_lane_group.sv",
    "rtl/tile_pair.sv",
    "rtl/tile_softmax.sv",
    "rtl/tile_ports.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tile_state.sv",
    "rtl/tagger_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tagger_tb",
    "files": [
      "rtl/tagger_sync.sv",
      "rtl/tagger_cfg_port.sv",
      "rtl/tagger_regs.sv",
      "rtl/tagger_wmem.sv",
      "rtl/tagger_input.sv",
      "rtl/tagger_output.sv",
      "rtl/tagger_seq.sv",
      "rtl/tagger_exchange.sv",
      "rtl/tagger_cls_head.sv",
      "rtl/tagger.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/tagger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=overrun",
      "+test=edge",
      "+test=protocol",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tagger_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/tagger_tile.sdc"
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

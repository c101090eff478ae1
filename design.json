{
  "top": "ame",
  "files": [
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/ame_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/dadda_multiplier.sv",
    "rtl/ahb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/motion_ingest.sv",
    "rtl/pixel_ingest.sv",
    "rtl/affine_fit.sv",
    "rtl/merge_list.sv",
    "rtl/ctu_sequencer.sv",
    "rtl/subblock_vectors.sv",
    "rtl/fetch_address.sv",
    "rtl/tile_align.sv",
    "rtl/sad_tree.sv",
    "rtl/cost_store.sv",
    "rtl/mode_decision.sv",
    "rtl/result_stream.sv",
    "rtl/ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ame_tb",
    "files": [
      "tb/ame_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +case=workload +seed=3",
      "+test=edge",
      "+test=edge +seed=4",
      "+test=review",
      "+test=fabric",
      "+test=fabric +seed=5",
      "+test=fabric_then_core",
      "+test=reset",
      "+test=align"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ame_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
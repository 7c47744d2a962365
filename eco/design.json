{
  "top": "drava",
  "files": [
    "build/eco/src/rtl/drava.v",
    "build/eco/src/rtl/drava_ahb_slave.v",
    "build/eco/src/rtl/drava_builder.v",
    "build/eco/src/rtl/drava_clock_gate.v",
    "build/eco/src/rtl/drava_col_store.v",
    "build/eco/src/rtl/drava_cost.v",
    "build/eco/src/rtl/drava_fifo.v",
    "build/eco/src/rtl/drava_hfilter.v",
    "build/eco/src/rtl/drava_predictor.v",
    "build/eco/src/rtl/drava_regs.v",
    "build/eco/src/rtl/drava_reset_sync.v",
    "build/eco/src/rtl/drava_satd.v",
    "build/eco/src/rtl/drava_scaler.v",
    "build/eco/src/rtl/drava_scaler_component.v",
    "build/eco/src/rtl/drava_sequencer.v",
    "build/eco/src/rtl/drava_shuffle.v",
    "build/eco/src/rtl/drava_sram_256x128.v",
    "build/eco/src/rtl/drava_sram_256x34.v",
    "build/eco/src/rtl/drava_sync.v",
    "build/eco/src/rtl/drava_vfilter.v",
    "build/eco/src/rtl/drava_window_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "drava_tb",
    "files": [
      "build/eco/src/tb/drava_tb_source.sv",
      "build/eco/src/tb/drava_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=backpressure +seed=3",
      "+test=conflicts",
      "+test=outoftile",
      "+test=frac40",
      "+test=fills",
      "+test=tables",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drava_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

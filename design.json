{
  "top": "drava",
  "files": [
    "rtl/drava.v",
    "rtl/drava_ahb_slave.v",
    "rtl/drava_builder.v",
    "rtl/drava_clock_gate.v",
    "rtl/drava_col_store.v",
    "rtl/drava_cost.v",
    "rtl/drava_fifo.v",
    "rtl/drava_hfilter.v",
    "rtl/drava_predictor.v",
    "rtl/drava_regs.v",
    "rtl/drava_reset_sync.v",
    "rtl/drava_satd.v",
    "rtl/drava_scaler.v",
    "rtl/drava_scaler_component.v",
    "rtl/drava_sequencer.v",
    "rtl/drava_shuffle.v",
    "rtl/drava_sram_256x128.v",
    "rtl/drava_sram_256x34.v",
    "rtl/drava_sync.v",
    "rtl/drava_vfilter.v",
    "rtl/drava_window_store.v"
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
      "tb/drava_tb_source.sv",
      "tb/drava_tb.sv"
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

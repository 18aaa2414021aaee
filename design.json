{
  "top": "cre",
  "files": [
    "rtl/cre_sync2.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/gray_to_binary.sv",
    "rtl/ram_estimate.sv",
    "rtl/ram_set_state.sv",
    "rtl/ram_predictor.sv",
    "rtl/ram_sampler.sv",
    "rtl/event_counters.sv",
    "rtl/lookup_intake.sv",
    "rtl/estimator.sv",
    "rtl/predictor_bank.sv",
    "rtl/sampler.sv",
    "rtl/predictor.sv",
    "rtl/pin_table.sv",
    "rtl/timer_min_tree.sv",
    "rtl/timer_tree.sv",
    "rtl/victim_select.sv",
    "rtl/time_sync.sv",
    "rtl/axi_regs.sv",
    "rtl/cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_axi",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "clk_tb",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "sim/macros/fakeram_256x128.sv",
      "sim/macros/fakeram_256x64.sv",
      "sim/macros/fakeregfile_128x64.sv",
      "sim/macros/fakeregfile_64x64.sv",
      "tb/cre_tb_pins.sv",
      "tb/cre_tb_pkg.sv",
      "tb/cre_tb_bench.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bittrue",
      "+test=victims",
      "+test=drops",
      "+test=races",
      "+test=resets",
      "+test=time",
      "+test=timers",
      "+test=axi",
      "+test=races +seed=2",
      "+test=resets +seed=3",
      "+test=timers +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cre_func.sdc"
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
